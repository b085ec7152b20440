# Functional mode with gaps

create_clock -name clk -period 941 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_case_analysis 0 [get_ports scan_en]

# Inputs
# The result credit is misspelt, so its delay lands nowhere.
set_input_delay -clock clk 376 [get_ports {req_valid req_data[*] fill_valid fill_data[*] miss_ready rst_n}]
set_input_delay -clock clk 376 [get_ports res_credits]
set_input_delay -clock apb_clk 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_rst_n}]

# Outputs
# The result data has no output delay.
set_output_delay -clock clk 471 [get_ports {req_ready fill_ready miss_valid miss_data[*] res_valid[*]}]
set_output_delay -clock apb_clk 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
