# ECO session helpers

set corner_names {slow SS fast FF}
proc corner_name {corner} {
  dict get $::corner_names $corner
}

# Give the cut layers their resistance
# The technology LEF has none, and sign-off counts each cut, so the extraction takes the cuts of the layer RC file.
proc set_cut_resistance {layer_rc} {
  set tech [ord::get_db_tech]
  set file [open $layer_rc]
  foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kiloohms]} {
      [$tech findLayer $layer] setResistance [expr {$kiloohms * 1000.0}]
    }
  }
  close $file
}

# Extract the routed wires with the updated rules
proc extract_wires {spef} {
  set_cut_resistance $::env(LAYER_PARASITICS_FILE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $spef
}

# Read one extraction for every corner
proc read_wires {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Read a mode's constraints against the built tree, with the ECO's timer settings
proc read_mode {sdc} {
  if {[info exists ::env(ECO_TIMER_TCL)]} {
    source $::env(ECO_TIMER_TCL)
  }
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
}

# Worst slack, total negative slack and failing ends of one corner
proc slack_figures {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1]
  list $worst $total [llength $ends]
}

# End of the worst path of one corner
proc worst_end {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1]
  get_full_name [[lindex $ends 0] pin]
}

# Worst setup slack between two sets of pins
proc worst_between {corner from to} {
  set ends [find_timing_paths -path_delay max -scenes $corner -from $from -to $to -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return 1e9 }
  sta::time_sta_ui [[lindex $ends 0] slack]
}

# Slew and load violations of one corner
proc limit_counts {corner} {
  close [file tempfile file]
  report_check_types -scenes $corner -max_slew -max_capacitance -violators > $file
  set slews 0
  set loads 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^max slew} $line]} { set kind slews }
    if {[regexp {^max capacitance} $line]} { set kind loads }
    if {[regexp {\(VIOLATED\)} $line]} { incr $kind }
  }
  close $channel
  file delete $file
  list $slews $loads
}

# Placed cells without taps, fill and macros
proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr count
  }
  return $count
}

# Append a report under a heading
proc puts_report {heading command} {
  set report [open $::env(ECO_REPORT) a]
  puts $report "\n== $heading"
  close $report
  {*}$command >> $::env(ECO_REPORT)
}

# Clock or data pins of the registers and macros among instances
proc sequential_pins {patterns kind} {
  set pins {}
  foreach inst [get_cells -quiet $patterns] {
    set inst_pins [get_pins -quiet -of_objects $inst]
    set clocked 0
    foreach pin $inst_pins {
      if {[get_property $pin is_register_clock]} { set clocked 1 }
    }
    if {!$clocked} continue
    foreach pin $inst_pins {
      if {[get_property $pin direction] ne "input"} continue
      set is_clock [get_property $pin is_clock]
      if {($kind eq "clock") == $is_clock} { lappend pins $pin }
    }
  }
  return $pins
}

# Legalize new and resized cells with every other cell locked
proc legalize_new_cells {insts} {
  set moving {}
  foreach inst $insts { dict set moving $inst 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# Take the wires off changed nets
proc destroy_wires {nets} {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
