# Placement report

set report $::env(REPORTS_DIR)/3_place_summary.rpt
set block [ord::get_db_block]

# Count cells by kind and threshold
set cells 0
set flops 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match SDFH* [$master getName]]} { incr flops }
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# Report figures and paths
set channel [open $report w]
puts $channel [format "placed cells %d (scan flops %d, SLVT %.1f%%), cell area %.1f um2" $cells $flops [expr {100.0 * $slvt / $cells}] $area]
close $channel
report_design_area >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_failing_paths -format tsv -max_count 200 -file $::env(REPORTS_DIR)/3_place_failing.tsv

# Check routing on a copy
puts "report: routability"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set routable [check_routability -allow_congestion -report_file $::env(REPORTS_DIR)/3_place_congestion.rpt]
set channel [open $report a]
puts $channel "routable $routable"
close $channel
