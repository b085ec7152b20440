# Flat port timing

set report [open $::env(REPORT) w]

# Load the netlist, its parasitics and constraints
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {$::env(SPEF) ne ""} { read_spef $::env(SPEF) }
read_sdc $::env(SDC)
puts "readback: $::env(NETLIST) linked"

# Count drivers with loads but no parasitics
# Unread inputs and unused macro outputs drive nothing, so they have no wire and are not counted.
set text ""
if {$::env(SPEF) ne ""} { with_output_to_variable text { report_parasitic_annotation -report_unannotated } }
set missing 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set object [get_ports -quiet $name]
  if {![llength $object]} { set object [get_pins -quiet $name] }
  if {![llength $object]} {
    puts $report "unknown $name"
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net] || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} {
    puts $report "unannotated $name"
    incr missing
  }
}
puts "readback: $missing loaded drivers without parasitics"

# Report the worst slack of the mode
foreach side {max min} {
  puts $report "slack $side [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]"
}

# Write one line for each path: port, side, edge, clocks, start and end arrival, required time, and the
# register or memory at the far end
proc report_paths {report direction name side edge paths} {
  if {![llength $paths]} { puts $report "none $direction $name $side $edge" }
  foreach path $paths {
    set clocks {}
    foreach key {startpoint_clock endpoint_clock} {
      set clock [get_property $path $key]
      lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
    }
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set far [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
    if {[get_property $far is_port]} {
      set kind port
    } else {
      set memory [get_property [get_property [get_property $far instance] liberty_cell] is_memory]
      set kind [expr {$memory ? "memory" : "cell"}]
    }
    puts $report "path $direction $name $side $edge [join $clocks] $start [get_property $path arrival]\
      [get_property $path required] $kind [get_full_name $far]"
  }
}

# Take out clock uncertainty and reconvergence pessimism
# The model carries no uncertainty, since the top adds its own. The budgets count from a reference register, so
# the pessimism removed differs from path to path, and the path of worst slack would not be the one of latest or
# earliest arrival.
if {$::env(PORT_POINTS) ne ""} {
  set_clock_uncertainty 0 [all_clocks]
  set sta_crpr_enabled 0
  foreach clock [all_clocks] { puts $report "clock [get_name $clock] [get_property $clock period]" }
}

# Time the ports at each slew and load of the comparison
# A load of "limit" gives each output the load of its line in the file LIMIT_LOADS.
foreach point $::env(PORT_POINTS) {
  lassign [split $point :] slew load
  set_input_transition $slew [all_inputs]
  if {$load eq "limit"} {
    set file [open $::env(LIMIT_LOADS)]
    foreach {name value} [read $file] { set_load $value [get_ports $name] }
    close $file
  } else {
    set_load $load [all_outputs]
  }
  puts $report "point $slew $load"

  # Time each input to its first registers
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      foreach edge {rise fall} {
        report_paths $report in [get_full_name $port] $side $edge \
          [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
      }
    }
  }

  # Time each output from its last registers
  foreach port [all_outputs] {
    foreach side {max min} {
      foreach edge {rise fall} {
        report_paths $report out [get_full_name $port] $side $edge \
          [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
      }
    }
  }
  puts "readback: ports timed at $slew ps edges and [expr {$load eq "limit" ? "limit" : "$load fF"}] loads"
}
close $report
