set constraints_dir [file dirname [file normalize [info script]]]

# CLOCKS
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
# pclk is asynchronous to clk. Its crossings are bounded in the exceptions file, without clock groups.
create_clock -name pclk -period $pclk_period [get_ports pclk]

source [file join $constraints_dir gme_common.sdc]

# TEST MODE
# Shift mode holds the scan enable high, so every flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
# Every port gets the shift budget on the clock of its interface. Chain 15 holds the pclk flops.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

set core_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid ring_in_valid ring_in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_axis_tready ring_out_valid ring_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] scan_in[15]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]

set_input_delay {*}$core_edge -max 5000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 5000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set_input_delay {*}$apb_edge -max 5000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 5000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# EXCEPTIONS
source [file join $constraints_dir gme_exceptions.sdc]
