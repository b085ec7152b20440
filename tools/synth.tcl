# Synthesis of vtu

set rtl_dir [expr {[info exists env(RTL_DIR)] ? $env(RTL_DIR) : "rtl"}]
set out_dir $env(SYNTH_DIR)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir
set_thread_count $env(NUM_CORES)

# Read the slow corner
# LVT comes first and gives the flops; SLVT is left to timing repair in layout, which spends it only on
# failing paths and so keeps it well under the specification's share.
foreach vt {L R} {
  set tag [expr {$vt eq "L" ? "LVT" : "RVT"}]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  foreach group {AO_${tag}_SS_nldm_211120 INVBUF_${tag}_SS_nldm_220122 OA_${tag}_SS_nldm_211120 SIMPLE_${tag}_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Read the wires of the process
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $env(PLATFORM_DIR)/lef/$macro.lef
}
flow_source [expr {[info exists env(SET_RC_TCL)] ? $env(SET_RC_TCL) : "$env(PLATFORM_DIR)/setRC.tcl"}]

# Bar cells
# Fractional drives are too weak at this clock, except the HB delay cells that hold repair needs. Flops must have
# a scan twin of the same polarity, on the rising edge, without a set or clear, and in LVT.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG* DFF*_ASAP7_75t_R}
unset_dont_use {HB*}

# Bar the cells of the kit update
if {[info exists env(BANNED_CELLS)]} {
  set banned [split [string trim [read [open $env(BANNED_CELLS)]]]]
  puts "synthesis: [llength $banned] cells of the kit update barred"
  set_dont_use $banned
}

# Keep every register of the source
# Registers stay under their own names and polarity, so the RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Allow wide register arrays
# Result slots and miss entries are register arrays larger than the default memory limit.
set_memory_limit 16384

# Read the design
set sources [list $rtl_dir/vtu_pkg.sv]
foreach file [lsort [glob $rtl_dir/vtu*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}
read_rtl -top vtu -parameter MISS_ENTRIES=$env(MISS_ENTRIES) {*}$sources
set_reset_inputs {rst_n apb_rst_n}
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Count port budgets from the registers
# Layout and sign-off count port delays from the mean clock arrival at the registers. A latency given here makes
# synthesis do the same, while it still counts the tree behind each clock gate.
set_clock_latency 1 [all_clocks]

# Leave room for layout
# A late cell derate of 10%, 5% over that of layout and sign-off, keeps carry chains from being built as ripples
# that meet the estimate and then miss once placed.
set_timing_derate -cell_delay -late 1.10

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_netlist $out_dir/vtu.v
