# Reset-token ECO netlist and placement

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] token_netlist.tcl]
source [file join [file dirname [info script]] token_common.tcl]

# Clear the fill around the new cells and legalize them alone
# A placed database without fill has nothing to clear.
set micron [$block getDbUnitsPerMicron]
set had_fill [expr {[fill_count] > 0}]
puts "token place: [clear_fill_near $new_insts] fill cells cleared around the new cells"
legalize_only $new_insts

# Report how far the new cells went from their start places
set furthest 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign [dict get $position $inst] x0 y0
  set moved [expr {abs($x - $x0) + abs($y - $y0)}]
  set furthest [expr {max($furthest, $moved)}]
  if {$moved > 5 * $micron} {
    puts [format "token place: %s moved %.2f um" [$inst getName] [expr {double($moved) / $micron}]]
  }
}
puts [format "token place: %d cells legalized, the furthest %.2f um from its start place" [llength $new_insts] \
  [expr {double($furthest) / $micron}]]

# Fill the cleared sites again
if {$had_fill} {
  filler_placement $::env(FILL_CELLS)
}

# Write the database and the nets to route
set output [file rootname $::env(ECO_OUTPUT)]
set file [open $output.nets w]
foreach net $touched_nets { puts $file [$net getName] }
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { puts $file [$net getName] }
  }
}
close $file
set file [open $output.cells w]
foreach inst $new_insts { puts $file [$inst getName] }
close $file
write_db $::env(ECO_OUTPUT)
write_def $output.def
if {[info exists ::env(ECO_VERILOG)]} {
  write_verilog $::env(ECO_VERILOG) -remove_cells [find_physical_only_masters]
}
