# Routed timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# Time the routed design
# The design has one set of extraction rules, so one extraction serves the slow and the fast corner.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on extracted wires and route the changes
# Routing already met the clock tree's margins on estimates, so the round aims only at the ends that extraction
# shows short. Hold repair pads only the ends under the margin: by default it also pads those that meet it, which
# put 1,851 buffers around one short end in r15.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only] -extract_args $extract_args -route_args [list -droute_end_iter 64]
puts "eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Fill the rows again and connect supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco.sdc
