# Scan chain stitch

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

source [file join [file dirname [info script]] scan_common.tcl]

# Sort the scan flops by clock
set units [dict create clk {} apb_clk {}]
foreach unit [scan_units $block] {
  set inst [lindex $unit 0]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $clock]} { error "scan stitch: [$inst getName] is clocked from '$clock'" }
  dict lappend units $clock [concat [place_of $inst] [list $unit]]
}

# Cut a domain into chains by location
# Each chain takes a vertical stripe, climbs its west half and comes down its east half, so that it starts and
# ends near the south edge, where the scan pins are.
proc cut_chains {units count} {
  set units [lsort -real -index 0 $units]
  set chains {}
  set size [expr {double([llength $units]) / $count}]
  for {set c 0} {$c < $count} {incr c} {
    set stripe [lrange $units [expr {round($c * $size)}] [expr {round(($c + 1) * $size) - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -real -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
    set chain {}
    foreach unit [concat $up $down] { lappend chain {*}[lindex $unit 2] }
    lappend chains $chain
  }
  return $chains
}
set chains [concat [cut_chains [dict get $units clk] [expr {$chain_count - 1}]] [cut_chains [dict get $units apb_clk] 1]]

# Free an output port from its tie driver
# The port's old net is left without loads, so its buffers and tie cell go too.
proc free_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set upstream "NULL"
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set upstream [$iterm getNet] } }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Stitch each chain
# The last flop must not drive an output port already, so one that does is moved off the end.
set report {}
for {set c 0} {$c < [llength $chains]} {incr c} {
  set chain [lindex $chains $c]
  for {set turn 0} {[llength [[output_net [lindex $chain end]] getBTerms]]} {incr turn} {
    if {$turn == [llength $chain]} { error "scan stitch: every flop of chain $c drives a port" }
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan stitch: no scan pins for chain $c" }
  set net [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  free_port $scan_out
  $scan_out connect $net
  lappend report "chain $c: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
puts "scan stitch: [llength $chains] chains"
foreach line $report { puts "scan stitch: $line" }
