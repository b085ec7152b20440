# Functional mode

# Core clock
# A speed grade sets core_period before it reads this file.
if {![info exists core_period]} {
  set core_period 941
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Scan held off
# Functional timing sees the mux-scan flops and the clock-gate test pins in their capture state.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# SRAM derates
# The SRAM views are typical only, so their arcs carry 10% either way instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_clk]

# Request and fill channels
set request_in [get_ports {req_valid req_data[*]}]
set fill_in [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core_edge -max 376 [concat $request_in $fill_in]
set_input_delay {*}$core_edge -min 0 [concat $request_in $fill_in]
set_output_delay {*}$core_edge -max 471 [get_ports {req_ready fill_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {req_ready fill_ready}]

# Result channel
set_output_delay {*}$core_edge -max 424 [get_ports {res_valid[*] res_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid[*] res_data[*]}]
set_input_delay {*}$core_edge -max 376 [get_ports res_credit]
set_input_delay {*}$core_edge -min 0 [get_ports res_credit]

# Miss channel
set_output_delay {*}$core_edge -max 471 [get_ports {miss_valid miss_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {miss_valid miss_data[*]}]
set_input_delay {*}$core_edge -max 376 [get_ports miss_ready]
set_input_delay {*}$core_edge -min 0 [get_ports miss_ready]

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# Resets
set_input_delay {*}$core_edge -max 0 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set apb_reset_delay 4000
set_input_delay {*}$apb_edge -max $apb_reset_delay [get_ports apb_rst_n]
set_input_delay {*}$apb_edge -min 0 [get_ports apb_rst_n]

# Reset synchronizer inputs
# Both resets are asserted asynchronously into two-flop synchronizers, so the wire gets one period of its own
# clock and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# APB reset into the core clock
# Where apb_rst_n also has a synchronizer on clk (the reset token's), that wire gets one core period after the
# input delay, as rst_n does. The token clears while both resets are seen together, so the time from the end of
# an APB reset alone to a core reset must be bounded in core cycles, not by the APB reset's 10 ns.
set apb_reset_core_sync [get_cells -quiet {u_apb_reset_core_sync.first*}]
if {[llength $apb_reset_core_sync]} {
  set_max_delay [expr {$apb_reset_delay + $core_period}] -ignore_clock_latency -from [get_ports apb_rst_n] \
    -to $apb_reset_core_sync
}

# Core and APB crossing
# The handshake levels pass two-flop synchronizers and the command and read data are held while they cross.
# Bound every crossing wire by the core period, which is shorter than the handshake, and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Scan ports
# scan_in and scan_out carry data only while scan_en is high, which this mode holds low. Their shift timing is
# checked in the shift mode, so they are cut here. The last chain is the APB chain and keeps the APB clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 0 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core_edge -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core_edge -max 0 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
