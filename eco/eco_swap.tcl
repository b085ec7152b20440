# Banned cell swap

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] eco_common.tcl]
read_wires $::env(ECO_SPEF)
read_mode $::env(ECO_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the banned instances
set banned_masters {}
set file [open $::env(ECO_BANNED)]
foreach name [split [read $file] \n] {
  if {$name ne ""} { dict set banned_masters $name 1 }
}
close $file
set targets {}
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $banned_masters $master]} {
    lappend targets $inst
    dict set masters $master 1
  }
}
puts "eco swap: [llength $targets] banned instances of [dict size $masters] masters"

# Plan the replacements by function
# The plan reads the slow Liberty of every threshold and keeps to the flow's own cell list as well as the ban.
puts [exec python3 [file join [file dirname [info script]] eco_swap_plan.py] --liberty {*}$::env(SLOW_LIB_FILES) \
  --banned $::env(ECO_BANNED) --dont-use $::env(DONT_USE_CELLS) --masters {*}[dict keys $masters] \
  --out $::env(ECO_SWAP_PLAN)]
set plans {}
set file [open $::env(ECO_SWAP_PLAN)]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] banned final final_pins feeder feeder_pins
  dict lappend plans $banned [list $final $final_pins $feeder $feeder_pins]
}
close $file

# Open the routing edit before the netlist changes
# The fillers are laid again at the end. Their names follow their sites, so only those in changed gaps differ.
remove_fillers
global_route -start_incremental

# Choose each instance's replacement
# Every replacement that fits the instance's own sites is placed there, so that no neighbour moves. Among those,
# the one that sends the inputs with the most setup slack through the added stage is taken.
proc pin_slack {inst pin} {
  set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
  if {$slack eq "INF" || $slack eq ""} { return 1e9 }
  return $slack
}
proc mapping {text} {
  set result {}
  if {$text eq "-"} { return $result }
  foreach pair [split $text ,] {
    lassign [split $pair =] pin source
    dict set result $pin $source
  }
  return $result
}
proc master_width {name} {
  [[ord::get_db] findMaster $name] getWidth
}
proc free_name {base} {
  set block [ord::get_db_block]
  set name $base
  for {set index 1} {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {incr index} {
    set name ${base}_$index
  }
  return $name
}

set swaps 0
set touched_nets {}
set new_insts {}
foreach inst $targets {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $plans $master]} { error "eco swap: no replacement for $name ($master)" }
  set best ""
  set best_rank ""
  foreach plan [dict get $plans $master] {
    lassign $plan final final_pins feeder feeder_pins
    set width [master_width $final]
    if {$feeder ne "-"} { set width [expr {$width + [master_width $feeder]}] }
    set fits [expr {$width <= [[$inst getMaster] getWidth]}]
    set added_slack 1e9
    foreach pair [dict values [mapping $feeder_pins]] {
      if {$pair ne "@"} { set added_slack [expr {min($added_slack, [pin_slack $inst $pair])}] }
    }
    set rank [list $fits $added_slack]
    if {$best eq "" || [lindex $rank 0] > [lindex $best_rank 0] ||
        ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] > [lindex $best_rank 1])} {
      set best $plan
      set best_rank $rank
    }
  }
  lassign $best final final_pins feeder feeder_pins

  # Keep the instance's place and nets
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  # Build the final cell under the old name, and its feeder beside it
  set final_inst [odb::dbInst_create $block [$db findMaster $final] $name]
  $final_inst setOrient $orient
  $final_inst setLocation $x $y
  $final_inst setPlacementStatus PLACED
  lappend new_insts $final_inst
  set feeder_net ""
  if {$feeder ne "-"} {
    set feeder_name [free_name ${name}_feeder]
    set feeder_inst [odb::dbInst_create $block [$db findMaster $feeder] $feeder_name]
    $feeder_inst setOrient $orient
    $feeder_inst setLocation [expr {$x + [master_width $final]}] $y
    $feeder_inst setPlacementStatus PLACED
    lappend new_insts $feeder_inst
    set feeder_net [odb::dbNet_create $block [free_name ${name}_feed]]
    dict for {pin source} [mapping $feeder_pins] {
      set net [expr {$source eq "@" ? $feeder_net : [dict get $nets $source]}]
      [$feeder_inst findITerm $pin] connect $net
    }
    lappend touched_nets $feeder_net
  }
  dict for {pin source} [mapping $final_pins] {
    set net [expr {$source eq "@" ? $feeder_net : [dict get $nets $source]}]
    [$final_inst findITerm $pin] connect $net
  }
  lappend touched_nets {*}[dict values $nets]
  incr swaps
  set added [expr {$feeder ne "-" ? " + $feeder_name $feeder ($feeder_pins)" : ""}]
  puts "eco swap: $name $master -> $final ($final_pins)$added"
}

# Legalize the new cells alone
# Every other cell is locked, so only a replacement that does not fit its own sites can move.
legalize_new_cells $new_insts
filler_placement $::env(FILL_CELLS)

# Route the changed nets again
global_connect
destroy_wires $touched_nets
global_route -end_incremental
detailed_route
set routed [llength [lsort -unique $touched_nets]]
puts "eco swap: $swaps instances replaced, [llength $new_insts] cells placed, $routed nets routed again"

write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
