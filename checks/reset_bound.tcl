# APB reset bound into the core clock

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(SDC)

# Find the token's synchronizer of the APB reset
set sync [get_cells -quiet {u_apb_reset_core_sync.first*}]
if {[llength $sync] != 1} {
  puts "FAIL reset bound: [llength $sync] cells are named u_apb_reset_core_sync.first, the check needs exactly one"
  exit 1
}
puts "reset bound: apb_rst_n into [get_full_name $sync]"

# Report the path and read its bound
# The bound of a path delay exception is printed as max_delay, and the input delay as the external delay.
with_output_to_variable report { report_checks -from [get_ports apb_rst_n] -to $sync -path_delay max -format full }
set bound {}
set input {}
set slack {}
foreach line [split $report "\n"] {
  regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay\s*$} $line -> bound
  regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay\s*$} $line -> input
  regexp {^\s*(-?[0-9.]+)\s+slack\s} $line -> slack
}
if {$bound eq "" || $input eq "" || $slack eq ""} {
  puts $report
  puts "FAIL reset bound: the report of apb_rst_n's path gives no max_delay bound, input delay or slack"
  exit 1
}

# Hold the wire inside the block to one core period
set period [get_property [get_clocks clk] period]
set wire [expr {$bound - $input}]
puts [format "reset bound: max_delay %.1f ps after an input delay of %.1f ps leaves %.1f ps, core period %.1f ps, slack %.1f ps" \
  $bound $input $wire $period $slack]
if {$wire > $period + 0.05} {
  puts [format "FAIL reset bound: the wire from apb_rst_n to its synchronizer on clk may take %.1f ps, more than the core period" $wire]
  exit 1
}
if {$slack < 0} {
  puts "FAIL reset bound: the path misses its bound by [expr {-$slack}] ps"
  exit 1
}
puts "PASS reset bound: apb_rst_n reaches its synchronizer on clk within one core period of its input delay"
