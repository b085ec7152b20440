# Static drop at the trial

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Feed each rail over its block pins on M9
# Without a workload the cells switch at the tool's default activity, so the figures compare outlines and
# regions, not the sign-off's drop.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $::env(IR_DIR)/$net.csv
}
report_power -corner slow
