# Reset-token ECO repair

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] .. eco_common.tcl]
source [file join [file dirname [info script]] token_common.tcl]
read_wires $::env(ECO_SPEF)
read_mode $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set slow [lindex $::env(CORNERS) 0]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Bar the banned cells besides the flow's own list
set file [open $::env(ECO_BANNED)]
set_dont_use [concat $::env(DONT_USE_CELLS) [split [string trim [read $file]] \n]]
close $file

# Hold every cell of vtu_eco as it is
# Repair may resize and buffer the delta's own cells and add buffers, but it sizes no frozen cell, so that none
# has to move or grow. The flags are put back as they were before the database is written.
set file [open $::env(TOKEN_CELLS)]
set delta {}
foreach name [split [string trim [read $file]] \n] { dict set delta $name 1 }
close $file
set held {}
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $delta [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Report where the mode starts
proc report_state {label} {
  foreach corner $::env(CORNERS) {
    lassign [slack_figures $corner max] setup setup_total setup_failing
    lassign [slack_figures $corner min] hold hold_total hold_failing
    lassign [limit_counts $corner] slews loads
    puts [format "token repair: %s %s %s setup %.1f (%d ends), hold %.1f (%d ends), slew %d, load %d" \
      $label $::env(ECO_MODE) [corner_name $corner] $setup $setup_failing $hold $hold_failing $slews $loads]
  }
}
report_state before

# Read the watched groups and their slack before the ECO
set file [open $::env(TOKEN_WATCH)]
set rows [split [string trim [read $file]] \n]
close $file
set frozen_slack {}
set file [open $::env(TOKEN_BEFORE)]
foreach line [split [read $file] \n] {
  if {[regexp {^watch (.*)\|(\w+)\|(\w+)\|(\S+)\|(\S+)$} $line -> label row_mode corner setup hold]} {
    dict set frozen_slack $label $corner [list $setup $hold]
  }
}
close $file

# Paths of one group
proc group_paths {row corner side slack_max} {
  lassign $row label from through to
  set arguments {}
  foreach {option names} [list -from $from -through $through -to $to] {
    if {![llength $names]} continue
    set found [get_pins -quiet $names]
    if {![llength $found]} { return {} }
    lappend arguments $option $found
  }
  find_timing_paths -path_delay $side -scenes $corner {*}$arguments -slack_max $slack_max -sort_by_slack \
    -group_path_count 10000 -endpoint_path_count 1
}

# Check that every end under a margin is one the ECO reaches
# vtu_eco met both margins at every end, so an end that misses one now must lie in a watched group. One that
# does not would be repaired without cause, and stops the stage.
foreach side {max min} margin [list $setup_margin $hold_margin] {
  foreach corner $::env(CORNERS) {
    set watched {}
    foreach row $rows {
      foreach path [group_paths $row $corner $side $margin] { dict set watched [get_full_name [$path pin]] 1 }
    }
    set failing [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin -group_path_count 10000 \
      -endpoint_path_count 1]
    foreach path $failing {
      set end [get_full_name [$path pin]]
      set verdict [expr {[dict exists $watched $end] ? "watched" : "outside the watched groups"}]
      puts [format "token repair: %s %s end %s at %.1f ps, %s" [corner_name $corner] $side $end \
        [sta::time_sta_ui [$path slack]] $verdict]
      if {![dict exists $watched $end]} { error "token repair: an end outside the watched groups misses its margin" }
    }
  }
}

# Open the routing edit before the netlist changes
global_route -start_incremental

# Buffer a vpn bit whose page compare the new load slowed
# The buffer stands beside the bit's flop and takes the compare gate off the flop's own net, so that the page
# compare against every entry sees one small pin again. TOKEN_TAP_COST is the loss that calls for it.
set tapped 0
if {$mode eq "func"} {
  foreach row $rows {
    set label [lindex $row 0]
    if {![regexp {^vpn bit fill_message\[(\d+)\]} $label -> bit]} continue
    set paths [group_paths $row $slow max 1e30]
    if {![llength $paths] || ![dict exists $frozen_slack $label [corner_name $slow]]} continue
    set now [sta::time_sta_ui [[lindex $paths 0] slack]]
    set then [lindex [dict get $frozen_slack $label [corner_name $slow]] 0]
    if {$then - $now <= $::env(TOKEN_TAP_COST)} continue
    set flop_pin [lindex $row 2 0]
    set flop [$block findInst [string range $flop_pin 0 end-3]]
    set net [[$flop findITerm QN] getNet]
    set gate [$block findInst token_equal_[expr {$bit - 9}]_gate]
    if {$gate eq "NULL" || [$block findNet token_vpn_tap_$bit] ne "NULL"} continue
    set copy [odb::dbNet_create $block token_vpn_tap_$bit]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] token_vpn_tap_${bit}_gate]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $copy
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $copy
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    incr tapped
    puts [format "token repair: vpn bit %d lost %.1f ps of page compare, buffered beside its flop" $bit [expr {$then - $now}]]
  }
}

# Repair slew and load, then setup, then hold
# Thresholds are swapped only after sizing and buffering fall short, and hold repair pads only the ends under the
# margin, as in the kit-update ECO.
proc needs {side margin} {
  foreach corner $::env(CORNERS) {
    if {[lindex [slack_figures $corner $side] 0] < $margin} { return 1 }
  }
  return 0
}
set limits 0
foreach corner $::env(CORNERS) { incr limits [tcl::mathop::+ {*}[limit_counts $corner]] }
if {$limits} {
  repair_design
  report_state limits
}
if {[needs max $setup_margin]} {
  repair_timing -setup -setup_margin $setup_margin -skip_vt_swap {*}$::env(ECO_SETUP_ARGS)
  report_state sizing
}
if {[needs max $setup_margin]} {
  repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_SETUP_ARGS)
  report_state threshold
}
if {[needs min $hold_margin]} {
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS)
  report_state hold
}

# Find the cells and nets that changed
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend changed $inst }
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} { lappend touched $net }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} {
    puts "token repair: added [$inst getName] [[$inst getMaster] getName]"
  } else {
    puts "token repair: resized [$inst getName] to [[$inst getMaster] getName]"
  }
}
puts "token repair: [llength $changed] cells added or resized, $tapped vpn taps, [llength $touched] nets touched"

# Legalize the changed cells and route their nets again
if {[llength $changed]} {
  puts "token repair: [clear_fill_near $changed] fill cells cleared around them"
  legalize_only $changed
  filler_placement $::env(FILL_CELLS)
}
global_connect
destroy_wires $touched
global_route -end_incremental
detailed_route
report_state after

# Give the frozen cells their flags back and record the delta's cells
foreach inst $held { $inst setDoNotTouch 0 }
set file [open $::env(TOKEN_CELLS) a]
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} { puts $file [$inst getName] }
}
close $file

write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
