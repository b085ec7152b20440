# Reset-token netlist delta

set block [ord::get_db_block]
set db [ord::get_db]
set token_bits 8

# Index the registers by name
# Register instances carry synthesis's cell suffix after a '$', and their brackets are escaped, so both are dropped.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first {$} $name]
  if {$cut > 0} { dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst }
}

proc register {name} {
  set found {}
  if {[dict exists $::registers $name]} { set found [dict get $::registers $name] }
  if {[llength $found] != 1} {
    error "token netlist: [llength $found] registers are named $name, the delta needs exactly one"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "token netlist: [$inst getName]/$pin has no net"
  }
  $iterm getNet
}

# Refuse a database that has the delta already
foreach name {u_miss_table.reset_token[0] u_miss_table.core_reset_seen_n u_apb_reset_core_sync.first} {
  if {[dict exists $registers $name]} { error "token netlist: $name exists, the delta is in already" }
}

# Find the registers that the delta reads or patches
set reset_sync [register u_core_reset_sync.second]
set apb_sync [register u_apb_reset_sync.first]
set awaiting [register u_miss_table.awaiting_answer]
set accept [register u_miss_table.accept_enable]
set dropped [register u_miss_table.event_fill_dropped]
set notice [register u_miss_table.notice_pending]
set fill_held [register u_miss_table.fill_held]
set fill_local [register u_miss_table.fill_local]
set message {}
foreach bit {0 1 94 95} {
  dict set message $bit [register "u_miss_table.fill_message\[$bit\]"]
}
for {set i 0} {$i < $token_bits} {incr i} {
  dict set message [expr {9 + $i}] [register "u_miss_table.fill_message\[[expr {9 + $i}]\]"]
  dict set miss_data $i [register "u_miss_table.miss_data\[[expr {11 + $i}]\]"]
}
set found [expr {8 + [dict size $message] + [dict size $miss_data]}]
puts "token netlist: found the $found registers that the delta reads or patches"

# Find the raw APB reset as the design receives it
# The port's buffers are followed down to the net that fans out, so the new synchronizer taps what the APB one reads.
# The placement's repair may buffer the port with a hold buffer (HB) or a pair of inverters, so those are followed
# too, and the net reached must have the port's polarity.
set apb_reset_port [$block findBTerm apb_rst_n]
if {$apb_reset_port eq "NULL"} { error "token netlist: no port apb_rst_n" }
set apb_reset [$apb_reset_port getNet]
proc pins_of {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}
set inverted 0
for {set depth 0} {$depth < 6} {incr depth} {
  set loads [pins_of $apb_reset in]
  if {[llength $loads] != 1} break
  set buffer [[lindex $loads 0] getInst]
  set kind [[$buffer getMaster] getName]
  if {[string match INV* $kind]} {
    set inverted [expr {!$inverted}]
  } elseif {![string match BUF* $kind] && ![string match HB* $kind]} {
    break
  }
  set apb_reset [pin_net $buffer Y]
}
if {$inverted} {
  error "token netlist: apb_rst_n reaches [$apb_reset getName] through an odd number of inverters"
}
if {[pin_net $apb_sync D] ne $apb_reset} {
  error "token netlist: u_apb_reset_sync.first does not read the buffered apb_rst_n net [$apb_reset getName]"
}

# Check the cells against the kit's bars
# The updated kit's banned cells and the flow's list of cells not to use, which bars the fractional drives, both
# apply to every cell the delta adds.
set barred {}
if {[info exists ::env(ECO_BANNED)]} {
  set file [open $::env(ECO_BANNED)]
  set barred [split [string trim [read $file]] \n]
  close $file
}
proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "token netlist: the kit has no cell $name" }
  if {[lsearch -exact $::barred $name] >= 0} { error "token netlist: $name is banned on the updated kit" }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { error "token netlist: $name is on the flow's list of cells not to use" }
  }
  return $master
}

# Build cells and nets
# Each new cell is remembered with the place it should sit at: beside an existing cell for a tap or a patch, or
# nothing for a cell that follows its nets. A gate is named after its output net with '_gate' added, since sign-off
# reads the netlist with a tool that refuses a cell and a net of one name.
set new_insts {}
set anchors {}
set touched_nets {}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "token netlist: net $name exists already" }
  odb::dbNet_create $::block $name
}
proc add_cell {cell name pins {anchor ""}} {
  if {[$::block findInst $name] ne "NULL"} { error "token netlist: instance $name exists already" }
  set inst [odb::dbInst_create $::block [master ${cell}_ASAP7_75t_L] $name]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "token netlist: $cell has no pin $pin" }
    $iterm connect $net
  }
  lappend ::new_insts $inst
  dict set ::anchors $inst $anchor
  return $inst
}
proc gate {cell name inputs {anchor ""}} {
  set output [new_net $name]
  add_cell $cell ${name}_gate [dict merge $inputs [list Y $output]] $anchor
  return $output
}

# Move a register's D pin behind a new gate
proc patch_d {flop} {
  set old [pin_net $flop D]
  [$flop findITerm D] disconnect
  lappend ::touched_nets $old
  return $old
}

# Tap the core reset and the APB reset beside their drivers
set core_reset_n_low [gate BUFx2 token_core_reset_tap [list A [pin_net $reset_sync QN]] $reset_sync]
set apb_reset_driver [pins_of $apb_reset out]
set apb_reset_anchor [expr {[llength $apb_reset_driver] ? [[lindex $apb_reset_driver 0] getInst] : $apb_sync}]
set apb_reset_copy [gate BUFx2 token_apb_reset_tap [list A $apb_reset] $apb_reset_anchor]
lappend touched_nets [pin_net $reset_sync QN] $apb_reset
set taps [lrange $new_insts end-1 end]

# Synchronize the APB reset to the core clock
# Both stages are plain flops, so that the first drives only the second, through the inverter that restores the
# polarity that the QN output takes away.
set sync_first_n [new_net token_apb_reset_first_n]
set sync_first [gate INVx1 token_apb_reset_first [list A $sync_first_n]]
set apb_reset_core_low [new_net token_apb_reset_core_low]
set sync_flops [list \
  [add_cell DFFHQNx1 "u_apb_reset_core_sync.first\$_DFF_P_" [list D $apb_reset_copy QN $sync_first_n]] \
  [add_cell DFFHQNx1 "u_apb_reset_core_sync.second\$_DFF_P_" [list D $sync_first QN $apb_reset_core_low]]]

# Remember the first cycle of a core reset
set core_reset_n [gate INVx1 token_core_reset [list A $core_reset_n_low]]
set seen_low [new_net token_core_reset_seen_low]
set scan_flops [list [add_cell SDFHx1 "u_miss_table.core_reset_seen_n\$_DFF_P_" [list D $core_reset_n QN $seen_low]]]

# Count the token up in that cycle and clear it on a reset of both domains
# The flops give the token inverted, so the carry runs inverted as well: carry_low[i+1] = carry_low[i] | ~token[i],
# and each sum bit is carry_low[i] ^ ~token[i].
set keep [gate NAND2x1 token_keep [list A $core_reset_n_low B $apb_reset_core_low]]
set carry_low [gate OR2x2 token_carry_low_0 [list A $core_reset_n B $seen_low]]
set token_low {}
for {set i 0} {$i < $token_bits} {incr i} {
  lappend token_low [new_net token_state_low_$i]
}
for {set i 0} {$i < $token_bits} {incr i} {
  set state_low [lindex $token_low $i]
  set sum [gate XOR2x1 token_sum_$i [list A $state_low B $carry_low]]
  set next [gate AND2x2 token_next_$i [list A $sum B $keep]]
  lappend scan_flops [add_cell SDFHx1 "u_miss_table.reset_token\\\[$i\\\]\$_DFFE_PP_" [list D $next QN $state_low]]
  if {$i < $token_bits - 1} {
    set carry_low [gate OR2x2 token_carry_low_[expr {$i + 1}] [list A $carry_low B $state_low]]
  }
}

# Compare the answer's vpn bits with the token
set equal {}
for {set i 0} {$i < $token_bits} {incr i} {
  set vpn_low [pin_net [dict get $message [expr {9 + $i}]] QN]
  lappend touched_nets $vpn_low
  lappend equal [gate XNOR2x1 token_equal_$i [list A $vpn_low B [lindex $token_low $i]]]
}
set equal_low [gate AND4x1 token_equal_low [list A [lindex $equal 0] B [lindex $equal 1] \
  C [lindex $equal 2] D [lindex $equal 3]]]
set equal_high [gate AND4x1 token_equal_high [list A [lindex $equal 4] B [lindex $equal 5] \
  C [lindex $equal 6] D [lindex $equal 7]]]
set equal_all [gate AND2x2 token_equal_all [list A $equal_low B $equal_high]]

# Find a stale answer while the unit waits
# stale = awaiting_answer & fill_answer & ~equal, and core_reset_n as well, so that it can patch the event
# counter, whose register clears in reset, as it patches the two flags.
foreach flop [list $awaiting $fill_held $fill_local $notice] { lappend touched_nets [pin_net $flop QN] }
foreach bit {0 1 94 95} { lappend touched_nets [pin_net [dict get $message $bit] QN] }
set answer_low [gate OR5x1 token_answer_low [list A [pin_net $awaiting QN] B [pin_net $fill_held QN] \
  C [pin_net [dict get $message 0] QN] D [pin_net [dict get $message 94] QN] E [pin_net [dict get $message 95] QN]]]
set kind_high [gate INVx1 token_kind_high [list A [pin_net [dict get $message 1] QN]]]
set stale_low [gate OR4x1 token_stale_low [list A $answer_low B $kind_high C $equal_all D $core_reset_n_low]]
set stale [gate INVx1 token_stale [list A $stale_low]]

# Patch the wait, accept and dropped-event registers
set old [patch_d $awaiting]
[$awaiting findITerm D] connect [gate OR2x2 token_awaiting_next [list A $old B $stale] $awaiting]
set old [patch_d $accept]
[$accept findITerm D] connect [gate AND2x2 token_accept_next [list A $old B $stale_low] $accept]

# The dropped-event register stands far from the miss table's other cells, so its term is formed beside fill_local
# and only the new gate's output makes the long way. fill_local feeds much of the table and takes no long wire.
set dropped_term [gate AND2x2 token_dropped_term [list A $stale B [pin_net $fill_local QN]] $fill_local]
set old [patch_d $dropped]
[$dropped findITerm D] connect [gate OR2x2 token_dropped_next [list A $old B $dropped_term] $dropped]

# Load the token into the reset notice
# notice_pending already forces these miss_data bits to 0, so OR-ing the token in under it is the RTL's select.
for {set i 0} {$i < $token_bits} {incr i} {
  set flop [dict get $miss_data $i]
  set noticed [gate NOR2x1 token_notice_$i [list A [pin_net $notice QN] B [lindex $token_low $i]]]
  set old [patch_d $flop]
  [$flop findITerm D] connect [gate OR2x2 token_notice_next_$i [list A $old B $noticed] $flop]
}

# Set where each new cell starts
# A tap or a patch starts on the cell it belongs to. The others start at the middle of the miss-table registers
# that the delta reads and then move, round by round, to the middle of the cells on their nets. The taps stand far
# off beside their drivers and do not pull, so that their long wires carry the reset and not the logic.
set sum_x 0.0
set sum_y 0.0
set watched [concat [dict values $message] [dict values $miss_data] [list $awaiting $fill_held $notice]]
foreach flop $watched {
  lassign [$flop getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set center [list [expr {round($sum_x / [llength $watched])}] [expr {round($sum_y / [llength $watched])}]]
set position {}
foreach inst $new_insts {
  set anchor [dict get $anchors $inst]
  dict set position $inst [expr {$anchor eq "" ? $center : [$anchor getLocation]}]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[dict get $anchors $inst] ne ""} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || $peer in $taps} continue
        lassign [expr {[dict exists $position $peer] ? [dict get $position $peer] : [$peer getLocation]}] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# Tell an ungated leaf of the core clock
# Before the clock tree is built, the flops hang on the clock port's net itself.
set ungated {}
proc ungated_leaf {net} {
  if {[dict exists $::ungated $net]} { return [dict get $::ungated $net] }
  set result 0
  set step $net
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$step getBTerms]]} {
      set result [expr {[[lindex [$step getBTerms] 0] getName] eq "clk"}]
      break
    }
    set drivers [pins_of $step out]
    if {[llength $drivers] != 1} break
    set driver [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} break
    set step [pin_net $driver A]
  }
  dict set ::ungated $net $result
  return $result
}

# List the miss table's scan flops on ungated leaves
set neighbours {}
dict for {name insts} $registers {
  if {![string match u_miss_table.* $name]} continue
  set flop [lindex $insts 0]
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  set leaf [pin_net $flop CLK]
  if {![ungated_leaf $leaf]} continue
  lappend neighbours [list {*}[$flop getLocation] $flop $leaf [pin_net $flop SE]]
}
if {![llength $neighbours]} { error "token netlist: no miss-table scan flop hangs on an ungated leaf of clk" }

proc nearest {point candidates} {
  lassign $point x y
  lsort -integer -index end [lmap candidate $candidates {
    list {*}$candidate [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
  }]
}

# Clock each new flop from the leaf of its nearest miss-table flop
# A leaf buffer takes at most four new flops, so that none carries the whole delta. Before the clock tree is
# built every flop hangs on the port's net, which has no such bound. A scan flop takes the scan-enable net of the
# same neighbour.
set leaf_load {}
foreach flop [concat $sync_flops $scan_flops] {
  set chosen ""
  foreach candidate [nearest [dict get $position $flop] $neighbours] {
    lassign $candidate x y neighbour leaf scan_enable
    if {[llength [$leaf getBTerms]] || ![dict exists $leaf_load $leaf] || [dict get $leaf_load $leaf] < 4} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} { error "token netlist: no leaf of clk has room for [$flop getName]" }
  dict incr leaf_load $leaf
  [$flop findITerm CLK] connect $leaf
  lappend touched_nets $leaf
  if {[lsearch -exact $scan_flops $flop] >= 0} {
    [$flop findITerm SE] connect $scan_enable
    lappend touched_nets $scan_enable
  }
}
puts "token netlist: [llength [concat $sync_flops $scan_flops]] new flops on [dict size $leaf_load] clock nets of clk"

# Splice the new scan flops into the nearest chain
# The chain is cut in front of the miss-table flop nearest to the new flops: the net that fed its scan input now
# feeds the first new flop, and the last new flop feeds it.
set sum_x 0
set sum_y 0
foreach flop $scan_flops {
  lassign [dict get $position $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set splice [lindex [nearest [list [expr {$sum_x / [llength $scan_flops]}] [expr {$sum_y / [llength $scan_flops]}]] \
  $neighbours] 0 2]
set chain_in [pin_net $splice SI]
[$splice findITerm SI] disconnect
lappend touched_nets $chain_in
set net $chain_in
foreach flop $scan_flops {
  [$flop findITerm SI] connect $net
  set net [pin_net $flop QN]
}
[$splice findITerm SI] connect $net
puts "token netlist: [llength $scan_flops] scan flops spliced in front of [$splice getName],\
  after net [$chain_in getName]"

# Put the new cells on their start places
foreach inst $new_insts {
  $inst setLocation {*}[dict get $position $inst]
  $inst setPlacementStatus PLACED
}
set touched_nets [lsort -unique $touched_nets]
set kinds {}
foreach inst $new_insts { dict incr kinds [[$inst getMaster] getName] }
puts "token netlist: [llength $new_insts] cells added, [llength $touched_nets] existing nets changed"
dict for {kind count} $kinds { puts "token netlist: $count $kind" }

# Write the paths to watch
# Each row names the pins of one group of paths: through a net that the delta loads or routes again, into a
# patched register, launched or captured on a leaf that gains flops, or through the new registers. The timing
# reports read the same rows before and after the ECO, and a pin that is not there yet leaves its row empty.
if {[info exists ::env(TOKEN_WATCH)]} {
  set rows {}
  proc pins {insts pin} { lmap inst $insts { string cat [$inst getName] / $pin } }
  proc row {label from through to} { lappend ::rows [list $label $from $through $to] }
  for {set i 0} {$i < $token_bits} {incr i} {
    set bit [expr {9 + $i}]
    row "vpn bit fill_message\[$bit\] to the page compare" {} [pins [dict get $message $bit] QN] {}
  }
  foreach bit {0 1 94 95} {
    row "fill_message\[$bit\] to the answer decode" {} [pins [dict get $message $bit] QN] {}
  }
  foreach flop [list $fill_held $awaiting $fill_local $notice $reset_sync] {
    row "[regsub {\$.*} [string map {\\ {}} [$flop getName]] {}] output" {} [pins $flop QN] {}
  }
  row "apb_rst_n after its port buffer" {} [pins $apb_reset_anchor Y] {}
  foreach flop [list $awaiting $accept $dropped {*}[dict values $miss_data]] {
    row "[regsub {\$.*} [string map {\\ {}} [$flop getName]] {}] input" {} {} [pins $flop D]
  }
  dict for {leaf count} $leaf_load {
    set sinks [lmap iterm [pins_of $leaf in] { $iterm getInst }]
    row "clock leaf [$leaf getName], launch" [pins $sinks CLK] {} {}
    row "clock leaf [$leaf getName], capture" {} {} [concat [pins $sinks D] [pins $sinks SI]]
  }
  set enables {}
  foreach flop $scan_flops {
    set enable [pin_net $flop SE]
    dict set enables [$enable getName] [lmap iterm [$enable getITerms] { string cat [[$iterm getInst] getName] / SE }]
  }
  dict for {name enable_pins} $enables { row "scan enable net $name" {} {} $enable_pins }
  row "scan chain into [regsub {\$.*} [string map {\\ {}} [$splice getName]] {}]" {} {} [pins $splice SI]
  set tokens [lrange $scan_flops 1 end]
  row "reset_token, launch" [pins $tokens CLK] {} {}
  row "reset_token, capture" {} {} [pins $tokens D]
  row "core_reset_seen_n, launch" [pins [lindex $scan_flops 0] CLK] {} {}
  row "core_reset_seen_n, capture" {} {} [pins [lindex $scan_flops 0] D]
  row "u_apb_reset_core_sync, launch" [pins [lindex $sync_flops 1] CLK] {} {}
  row "u_apb_reset_core_sync, capture" {} {} [pins $sync_flops D]
  set file [open $::env(TOKEN_WATCH) w]
  foreach row $rows { puts $file $row }
  close $file
  puts "token netlist: [llength $rows] groups of paths to watch in [file tail $::env(TOKEN_WATCH)]"
}
