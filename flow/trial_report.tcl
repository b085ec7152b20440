# Placed timing of the derivative's watched ends

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report the worst ends of the core clock
set report $::env(TRIAL_REPORT)
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $report

# Report the maintenance word, its clock gate and the behind flags
foreach pattern {u_miss_table.maint[*]*/D u_miss_table.u_maint_gate.u_icg/ENA u_miss_table.behind[*]*/D u_miss_table.maint_valid*/D} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    set channel [open $report a]
    puts $channel "watched: no pin matches $pattern"
    close $channel
    continue
  }
  report_checks -path_delay max -to $pins -format end -group_path_count 3 -digits 1 >> $report
}
report_checks -path_delay max -to [get_pins u_miss_table.maint[*]*/D] -digits 1 -fields {fanout cap slew} >> $report
