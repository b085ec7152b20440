# Routed repair with the updated wires

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] eco_common.tcl]
read_wires $::env(ECO_SPEF)
read_mode $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Bar the banned cells besides the flow's own list
set banned {}
set file [open $::env(ECO_BANNED)]
foreach name [split [read $file] \n] {
  if {$name ne ""} { lappend banned $name }
}
close $file
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]

# Keep the cells as they stand
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Report where the mode starts
proc report_state {label} {
  foreach corner $::env(CORNERS) {
    set name [corner_name $corner]
    lassign [slack_figures $corner max] setup setup_total setup_failing
    lassign [slack_figures $corner min] hold hold_total hold_failing
    lassign [limit_counts $corner] slews loads
    puts [format "eco repair: %s %s %s setup %.1f (%d ends), hold %.1f (%d ends), slew %d, load %d" \
      $label $::env(ECO_MODE) $name $setup $setup_failing $hold $hold_failing $slews $loads]
  }
}
report_state before
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
proc needs {side margin} {
  foreach corner $::env(CORNERS) {
    if {[lindex [slack_figures $corner $side] 0] < $margin} { return 1 }
  }
  return 0
}
proc breaks_limits {} {
  foreach corner $::env(CORNERS) {
    if {[tcl::mathop::+ {*}[limit_counts $corner]] > 0} { return 1 }
  }
  return 0
}

# Open the routing edit before the netlist changes
# The fillers make way for new and larger cells and are laid again at the end.
remove_fillers
global_route -start_incremental

# Repair slew and load first
if {[breaks_limits]} {
  repair_design
  report_state limits
}

# Repair setup by sizing and buffering, then by threshold
# Threshold swaps come second, so that the SLVT share grows only where sizing and buffering fall short.
if {[needs max $setup_margin]} {
  repair_timing -setup -setup_margin $setup_margin -skip_vt_swap {*}$::env(ECO_SETUP_ARGS)
  report_state sizing
}
if {[needs max $setup_margin]} {
  repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_SETUP_ARGS)
  report_state threshold
}

# Repair hold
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
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set touched [lsort -unique $touched]
puts "eco repair: [llength $changed] cells added or resized, $removed removed, [llength $touched] nets touched"

# Legalize the changed cells and route their nets again
if {[llength $changed]} {
  legalize_new_cells $changed
}
filler_placement $::env(FILL_CELLS)
global_connect
destroy_wires $touched
global_route -end_incremental
detailed_route
report_state after

write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
