# Port register clock arrival

# Time the clock tree on placement wires
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Check that a tree drives the flops
set root_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$root_loads > 64} {
  puts "FAIL port clock: clk drives $root_loads pins directly, so the database has no clock tree"
  exit 1
}

set north [get_ports {req_* res_* miss_* fill_*}]
puts "port clock: [llength $north] north-edge ports"

# Find the flops behind the north ports
# Only flops count, since the SRAM clocks run early on purpose.
set clock_pins {}
foreach port $north {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    if {[string match fake* [get_property [get_property $inst liberty_cell] name]]} continue
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
set count [dict size $clock_pins]
puts "port clock: $count port flops"
if {!$count} {
  puts "FAIL port clock: no flops found behind the north ports"
  exit 1
}

# Gather the clock arrivals
set arrivals {}
dict for {name pin} $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL port clock: $name has no clock arrival"
    exit 1
  }
  lappend arrivals [list $arrival $name]
}
set arrivals [lsort -real -index 0 $arrivals]
set sum 0.0
foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
set mean [expr {$sum / $count}]
lassign [lindex $arrivals 0] earliest earliest_name
lassign [lindex $arrivals end] latest latest_name
set spread [expr {max($latest - $mean, $mean - $earliest)}]

# Report insertion delay and spread
set limit_ps 30.0
puts [format "port clock: insertion delay mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s)" \
  $mean $earliest $earliest_name $latest $latest_name]
if {$spread > $limit_ps} {
  puts [format "FAIL port clock: arrivals spread %.1f ps around their mean, the specification allows %.0f ps" $spread $limit_ps]
  exit 1
}
puts [format "PASS port clock: %d port flops within %.1f ps of their mean arrival of %.1f ps (the specification's limit %.0f ps)" \
  $count $spread $mean $limit_ps]
