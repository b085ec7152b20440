# ECO timing report

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source [file join [file dirname [info script]] eco_common.tcl]

# Read the wires of the updated kit
read_wires $::env(ECO_SPEF)

# Read the mode against the built tree
read_mode $::env(ECO_SDC)

# Report figures, paths and limits
set mode $::env(ECO_MODE)
set report [open $::env(ECO_REPORT) w]
puts $report "ECO timing: [file tail $::env(ECO_DB)], mode $mode, rules [file tail $::env(ECO_RULES)]"
puts $report ""
foreach corner $::env(CORNERS) {
  set name [corner_name $corner]
  foreach side {max min} check {setup hold} {
    lassign [slack_figures $corner $side] worst total failing
    puts $report [format "figure %s_wns_%s_%s %.2f" $check $mode $name $worst]
    puts $report [format "figure %s_tns_%s_%s %.2f" $check $mode $name $total]
    puts $report [format "figure %s_failing_%s_%s %d" $check $mode $name $failing]
  }
  lassign [limit_counts $corner] slews loads
  puts $report [format "figure slew_violations_%s_%s %d" $mode $name $slews]
  puts $report [format "figure cap_violations_%s_%s %d" $mode $name $loads]
}
puts $report [format "figure cells %d" [count_cells]]
close $report

# Report the long routes between the north band and the bank columns
# The crossbar stands in the north band under the request pins, and the bank logic beside the SRAM columns, so
# every path between the two crosses the macros.
set slow [lindex $::env(CORNERS) 0]
set north_registers [sequential_pins {u_req_in.* u_addr_gen.* u_lookup_xbar.*} clock]
set north_starts [concat [get_ports {req_* fill_*}] $north_registers]
set bank_ends [sequential_pins u_bank_* data]
set bank_starts [sequential_pins u_bank_* clock]
set xbar_ends [sequential_pins u_lookup_xbar.* data]
set report [open $::env(ECO_REPORT) a]
puts $report [format "figure north_to_bank_setup_%s_%s %.2f" $mode [corner_name $slow] \
  [worst_between $slow $north_starts $bank_ends]]
puts $report [format "figure bank_to_crossbar_setup_%s_%s %.2f" $mode [corner_name $slow] \
  [worst_between $slow $bank_starts $xbar_ends]]
close $report
puts_report "North band to bank columns at [corner_name $slow]" \
  [list report_checks -path_delay max -scenes $slow -from $north_starts -to $bank_ends \
     -group_path_count 10 -endpoint_path_count 1 -format end -digits 1]
puts_report "Worst north band to bank column path at [corner_name $slow]" \
  [list report_checks -path_delay max -scenes $slow -from $north_starts -to $bank_ends \
     -fields {fanout cap slew} -digits 1]
puts_report "Bank columns to crossbar at [corner_name $slow]" \
  [list report_checks -path_delay max -scenes $slow -from $bank_starts -to $xbar_ends \
     -group_path_count 10 -endpoint_path_count 1 -format end -digits 1]
puts_report "Worst bank column to crossbar path at [corner_name $slow]" \
  [list report_checks -path_delay max -scenes $slow -from $bank_starts -to $xbar_ends \
     -fields {fanout cap slew} -digits 1]

# Report the worst paths of each corner
foreach corner $::env(CORNERS) {
  set name [corner_name $corner]
  puts_report "Worst setup ends at $name" \
    [list report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack -format end -digits 1]
  puts_report "Worst hold ends at $name" \
    [list report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -format end -digits 1]
  puts_report "Worst setup path at $name" [list report_checks -path_delay max -scenes $corner \
    -to [worst_end $corner max] -fields {fanout cap slew} -digits 1]
  puts_report "Worst hold path at $name" [list report_checks -path_delay min -scenes $corner \
    -to [worst_end $corner min] -fields {fanout cap slew} -digits 1]
  puts_report "Slew and load violations at $name" \
    [list report_check_types -scenes $corner -max_slew -max_capacitance -violators -digits 1]
}
