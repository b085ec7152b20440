# Final summary

source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]

# Read the extracted wires at each corner
foreach corner $::env(CLOCK_REPORT_CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Count hold buffers and threshold shares
set cells 0
set hold 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} { incr hold }
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# Report figures and paths
set report $::env(REPORTS_DIR)/6_summary.rpt
set channel [open $report w]
puts $channel [format "cells %d, hold buffers %d, SLVT %.1f%%" $cells $hold [expr {100.0 * $slvt / $cells}]]
close $channel
report_design_area >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
foreach corner $::env(CLOCK_REPORT_CORNERS) {
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
write_clock_report $::env(REPORTS_DIR)/6_clock.rpt
