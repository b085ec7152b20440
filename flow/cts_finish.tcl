# Clock tree finish

source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

# Collect the core clock's buffered nets
# Gated branches are left out, so that no SRAM clock passes a clock gate.
set tree_nets {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
  }
}

# Time each tap of the tree
set taps {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set time [rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$time eq ""} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend taps [list $net $time [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
puts "clock tree: [llength $tree_nets] nets, [llength $taps] rising taps"

# Tap for an arrival near a point
# Near taps come first, so that the SRAM's clock wire stays short; the search widens until one lies within 6 ps
# of the wanted arrival.
proc pick_tap {taps want x y} {
  foreach radius {20 40 80 160 1000} {
    set best ""
    set best_miss 1e9
    foreach tap $taps {
      lassign $tap net time tap_x tap_y
      if {hypot($tap_x - $x, $tap_y - $y) > $radius} continue
      set miss [expr {abs($time - $want)}]
      if {$miss < $best_miss} { set best $tap; set best_miss $miss }
    }
    if {$best ne "" && $best_miss <= 6} break
  }
  return $best
}

# Hang each SRAM on the register tree
# Its clock pins get a buffer of their own, fed from the tap whose arrival puts them SRAM_CLOCK_LEAD ahead of the
# registers that launch the SRAM's inputs. That spares hold buffers at the inputs and gives the read path the time.
# Taps that early are upper levels of the tree, far from the macros, so the buffer stands halfway between tap and
# pin and drives half the wire.
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  dict lappend sram_pins $name $pin
}
set report {}
set count 0
dict for {name pins} $sram_pins {
  set inst [$block findInst $name]
  set launchers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach register [registers_before [$iterm getNet] 12] { dict set launchers [$register getName] 1 }
  }
  set times {}
  foreach register [dict keys $launchers] {
    set time [rise_arrival $register/CLK]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { error "clock tree: no timed register launches the inputs of $name" }
  set launch [mean $times]
  set want [expr {$launch - $lead}]

  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

  set buffer [odb::dbInst_create $block $buffer_master "clock_sram_buffer_$count"]
  set net [odb::dbNet_create $block "clock_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins { [$inst findITerm $pin] connect $net }
  $buffer setPlacementStatus PLACED

  # Pick the tap, then correct it for the buffer and wire seen
  set stage 40.0
  set best ""
  for {set round 0} {$round < 4} {incr round} {
    set tap [pick_tap $taps [expr {$want - $stage}] $pin_x $pin_y]
    lassign $tap tap_net tap_time tap_x tap_y
    if {[[$buffer findITerm A] getNet] ne "NULL"} { [$buffer findITerm A] disconnect }
    [$buffer findITerm A] connect $tap_net
    $buffer setLocation [ord::microns_to_dbu [expr {($pin_x + $tap_x) / 2}]] [ord::microns_to_dbu [expr {($pin_y + $tap_y) / 2}]]
    estimate_parasitics -placement
    set seen [rise_arrival $name/[lindex $pins 0]]
    if {$best eq "" || abs($seen - $want) < abs([lindex $best 1] - $want)} { set best [list $tap $seen] }
    if {abs($seen - $want) <= 6} break
    set stage [expr {$seen - $tap_time}]
  }
  lassign $best tap seen
  lassign $tap tap_net tap_time tap_x tap_y
  if {[[$buffer findITerm A] getNet] ne $tap_net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    $buffer setLocation [ord::microns_to_dbu [expr {($pin_x + $tap_x) / 2}]] [ord::microns_to_dbu [expr {($pin_y + $tap_y) / 2}]]
    estimate_parasitics -placement
  }
  set_dont_touch [list [$buffer getName] [$net getName]]
  lappend report [format "%-34s launch %7.1f  clock %7.1f  lead %6.1f ps  (%d registers, tap %s)" \
    $name $launch $seen [expr {$launch - $seen}] [llength $times] [[lindex $tap 0] getName]]
  incr count
}
foreach line $report { puts "clock tree: $line" }

# Stitch the chains again along the tree
source [file join [file dirname [info script]] scan_order.tcl]

# Time against the built tree
# The SDC counts port budgets from the registers' mean clock arrival once it knows the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Free the scan enable for repair
# Sign-off holds scan_en by case analysis in both modes. The flow releases it so that hold repair also sees the
# shift paths from each flop's QN to the next one's SI, and cuts its own paths, which neither mode times.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Time the scan ports
# The functional SDC cuts them, and the shift SDC gives them the same budgets from the mean arrival, so the flow
# times them at the core period to repair their hold.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# Buffer ports that meet logic directly
# Repair takes out port buffers that it finds on no timed path, and the scan stitch hangs each scan output on a
# flop's functional net. Sign-off wants a buffer at every switching port.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {[$bterm getIoType] eq "INPUT" && $direct} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer \
      -net_name port_net]
  } elseif {[$bterm getIoType] eq "OUTPUT" && ($direct || [llength [$net getITerms]] > 1)} {
    set buffer [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name port_buffer -net_name port_net]
  } else {
    continue
  }
  set_dont_touch $buffer
  incr port_buffers
}
puts "clock tree: $port_buffers ports buffered again"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree
source [file join [file dirname [info script]] clock_report.tcl]
write_clock_report $::env(REPORTS_DIR)/4_clock.rpt $report
