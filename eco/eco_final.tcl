# ECO final views

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] eco_common.tcl]
read_mode $::env(ECO_SDC)

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Check the wiring
set antennas [check_antennas]
set drc_report $::env(ECO_OUTPUT_DIR)/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set markers [file size $drc_report]
puts "eco final: $antennas antenna violations, $markers bytes of routing markers in [file tail $drc_report]"
if {$antennas || $markers} { error "eco final: the wiring is not clean" }

# Write the database, netlist and constraints
write_db $::env(ECO_OUTPUT_DIR)/6_final.odb
write_verilog $::env(ECO_OUTPUT_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $::env(ECO_OUTPUT_DIR)/6_final.sdc

# Write the DEF without routing obstructions
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_OUTPUT_DIR)/6_final.def
