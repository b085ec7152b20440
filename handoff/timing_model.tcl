# Timing model of one corner

# Load the routed block at one corner
# Each corner has a session of its own. With several corners loaded, the fast model takes the slow
# clock-to-output delays, which hides hold misses at the top.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "model: $::env(CORNER)"
report_worst_slack -max
report_worst_slack -min

# Check that no port has a driving cell
# The model counts a driving cell on the clock port into every arc. The constraints as read are written out and
# searched, so that a driving cell set by a sourced file is found too.
write_sdc -no_timestamp $::env(READ_SDC)
set file [open $::env(READ_SDC)]
set drivers [regexp -all -line {^set_driving_cell} [read $file]]
close $file
if {$drivers} {
  puts "model: the constraints set $drivers driving cells"
  exit 1
}

write_timing_model -library_name vtu_$::env(CORNER) $::env(MODEL)

# Time each input at every edge of the model's tables
# The model's setup and hold constraints are then taken along the data edge from these figures. The clocks
# keep a sharp edge, as in the first row of each table.
set report [open $::env(EDGE_TIMING) w]
foreach clock [all_clocks] {
  puts $report "clock [get_name $clock] [lmap source [get_property $clock sources] { get_full_name $source }]"
}
foreach slew $::env(EDGES) {
  set_input_transition $slew [all_inputs -no_clocks]
  puts $report "edge $slew"
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      set period [get_property $clock period]
      foreach edge {rise fall} {
        foreach side {max min} {
          set path [lindex [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 1] 0]
          if {$path eq ""} {
            puts $report "none $name [get_name $clock] $edge $side"
            continue
          }
          set start [get_property [lindex [get_property $path points] 0] arrival]
          set delay [expr {[get_property $path arrival] - $start}]
          set required [get_property $path required]
          set value [expr {$side eq "max" ? $delay - ($required - $period) : $required - $delay}]
          puts $report "path $name [get_name $clock] $edge $side [format %.3f $value]"
        }
      }
    }
  }
  puts "model: inputs timed at $slew ps edges"
}
close $report
