# Constraint check of one mode

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
set mode [file rootname [file tail $::env(SDC)]]
set failures 0

# Count queries that match nothing
# Every object query of the constraints passes through here, so a name or pattern that fits no object is caught
# even where its constraint then does nothing without a word.
set empty_queries 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      puts "constraint check: $::mode: QUERY $args matches nothing"
      incr ::empty_queries
    }
    return $found
  }]
}

# Read the mode
puts "constraint check: $mode: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "constraint check: $mode: $empty_queries queries match nothing"
if {$empty_queries} { incr failures }

# Find unconstrained ends and inputs
# A mode that holds scan_en low cuts the scan inputs of the flops, and the shift mode times them.
set report $::env(REPORT_DIR)/$mode.unconstrained.txt
check_setup -unconstrained_endpoints -no_input_delay -verbose > $report
set ends {}
set scan_ends 0
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  if {$::env(SCAN_CUT) && [string match */SI $pin]} {
    incr scan_ends
  } else {
    lappend ends $pin
  }
}
close $channel
foreach pin [lrange $ends 0 4] { puts "constraint check: $mode: $pin is unconstrained" }
puts "constraint check: $mode: [llength $ends] unconstrained ends or inputs, $scan_ends scan inputs left to the shift mode"
if {[llength $ends]} { incr failures }

# Report the verdict
if {$failures} {
  puts "FAIL constraint check: $mode"
  exit 1
}
puts "PASS constraint check: $mode"
