# Scan chain order along the clock tree

set block [ord::get_db_block]

proc is_clock_cell {inst} {
  regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]
}

source [file join [file dirname [info script]] scan_common.tcl]

# Order the leaf nets of a tree
# The walk goes depth first, children sorted by place, so that leaves of one parent come in a row.
proc leaf_order {root} {
  set order {}
  set stack [list $root]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    lappend order $net
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_clock_cell $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend children [concat [place_of $inst] [list [$out getNet]]]
        }
      }
    }
    set children [lsort -real -index 1 [lsort -real -index 0 $children]]
    set stack [concat [lmap child $children { lindex $child 2 }] $stack]
  }
  return $order
}

# Walk a leaf's flops nearest first
proc nearest_walk {units x y} {
  set walk {}
  while {[llength $units]} {
    set best 0
    set best_distance 1e12
    for {set i 0} {$i < [llength $units]} {incr i} {
      lassign [lindex $units $i] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$distance < $best_distance} { set best $i; set best_distance $distance }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lassign $unit x y
    lappend walk [lindex $unit 2]
  }
  return $walk
}

# Collect the scan flops by leaf
set units [scan_units $block]
set leaf_units {}
foreach unit $units {
  set inst [lindex $unit 0]
  dict lappend leaf_units [[$inst findITerm CLK] getNet] [concat [place_of $inst] [list $unit]]
}

# Find the current chains
# Each chain keeps its scan pins and its clock. Its head is the net after any port buffer or delay cell that
# repair put on the scan input, its tail the pin that drives the scan output through any port buffer.
set chain_count $::env(SCAN_CHAINS)
set heads {}
set tails {}
set chain_clocks {}
for {set c 0} {$c < $chain_count} {incr c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set si ""
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { set si $iterm }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { lappend buffers $iterm }
    }
    if {$si ne "" || [llength $buffers] != 1} break
    set net [[[lindex $buffers 0] getInst] findITerm Y]
    set net [$net getNet]
  }
  if {$si eq ""} { error "scan order: no flop behind scan_in\[$c\]" }
  lappend heads $net
  set clock_net [[[$si getInst] findITerm CLK] getNet]
  lappend chain_clocks $clock_net

  set bterm [$block findBTerm "scan_out\[$c\]"]
  set tail $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  lappend tails $tail
}

# Order each domain along its tree and cut it into chains
# Neighbours in a chain then share a leaf buffer, or hang on leaves of one parent, so their clocks part only at the
# last stage and the shift path needs no hold buffer.
set new_chains {}
set domains {}
for {set c 0} {$c < $chain_count} {incr c} {
  dict lappend domains [clock_root [lindex $chain_clocks $c]] $c
}
dict for {root chain_list} $domains {
  set order {}
  set x 0.0
  set y 0.0
  set flop_count 0
  foreach leaf [leaf_order $root] {
    if {![dict exists $leaf_units $leaf]} continue
    set walk [nearest_walk [dict get $leaf_units $leaf] $x $y]
    lassign [place_of [lindex [lindex $walk end] end]] x y
    lappend order {*}$walk
    dict unset leaf_units $leaf
    foreach unit $walk { incr flop_count [llength $unit] }
  }
  set size [expr {double($flop_count) / [llength $chain_list]}]
  set count 0
  set piece {}
  set pieces {}
  foreach unit $order {
    lappend piece {*}$unit
    incr count [llength $unit]
    if {$count >= round(([llength $pieces] + 1) * $size) && [llength $pieces] < [llength $chain_list] - 1} {
      lappend pieces $piece
      set piece {}
    }
  }
  lappend pieces $piece
  foreach c $chain_list chain $pieces { dict set new_chains $c $chain }
}
if {[dict size $leaf_units]} {
  error "scan order: [dict size $leaf_units] leaves are reached by no chain's clock"
}

# Take the old shift wires off
foreach inst [concat {*}$units] { [$inst findITerm SI] disconnect }
foreach tail $tails { $tail disconnect }

# Stitch again
# A chain may not end on a flop that drives an output port, so such a flop moves to the front.
set report {}
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [dict get $new_chains $c]
  for {set turn 0} {[llength [[output_net [lindex $chain end]] getBTerms]]} {incr turn} {
    if {$turn == [llength $chain]} { error "scan order: every flop of chain $c drives a port" }
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  set net [lindex $heads $c]
  set leaves 0
  set last_leaf ""
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $last_leaf} { incr leaves; set last_leaf $leaf }
  }
  [lindex $tails $c] connect $net
  lappend report "chain $c: [llength $chain] flops on $leaves leaf runs"
}

# Remove buffers left without loads
# Buffers that drove only the old shift wires, hold buffers among them, now drive nothing.
set removed 0
for {set round 0} {$round < 20} {incr round} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "scan order: $chain_count chains stitched along the clock tree, $removed idle buffers removed"
foreach line $report { puts "scan order: $line" }
