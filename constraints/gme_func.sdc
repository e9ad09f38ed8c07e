set constraints_dir [file dirname [file normalize [info script]]]

# CLOCKS
set clk_period 833
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
# pclk is asynchronous to clk. Its crossings are bounded in the exceptions file, without clock groups.
create_clock -name pclk -period $pclk_period [get_ports pclk]

source [file join $constraints_dir gme_common.sdc]

# TEST MODE
# Functional mode holds the scan enable low, so the flops load D and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. The ring's minimum of 0 lets each
# instance hold its own side of the abutted joint.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Tile stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -max 425 $stream_in
set_input_delay {*}$core_edge -min 0 $stream_in
set_output_delay {*}$core_edge -max 425 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# Result ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$core_edge -max 330 $ring_in
set_input_delay {*}$core_edge -min 0 $ring_in
set_output_delay {*}$core_edge -max 330 $ring_out
set_output_delay {*}$core_edge -min 0 $ring_out

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 5000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# Scan
# No budget is given for the scan ports outside shift. They take the stream's, on the clock of
# their chain (chain 15 holds the pclk flops), so that the chain paths are timed and hold-repaired
# in this mode too.
set scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 425 $scan_in
set_input_delay {*}$core_edge -min 0 $scan_in
set_output_delay {*}$core_edge -max 425 $scan_out
set_output_delay {*}$core_edge -min 0 $scan_out
set_input_delay {*}$apb_edge -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# EXCEPTIONS
source [file join $constraints_dir gme_exceptions.sdc]
