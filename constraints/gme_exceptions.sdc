# RESETS
# rst_n and presetn assert asynchronously and carry no input delay. Each path from them is bounded
# by one period of the clock that it reaches, counted from the pin without the tree, and has no
# hold or removal check because the pins are not clocked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks pclk]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB TO CORE CROSSING
# The request level enters a two-flop synchronizer, and the access fields are held while it is
# high. Both are bounded by one clk period so that the held fields settle before the synchronized
# request can act on them. Hold does not apply across asynchronous clocks.
set apb_launch [get_cells {u_apb.request$* u_apb.access_*}]
set_max_delay $clk_period -ignore_clock_latency -from $apb_launch -to [get_clocks clk]
set_false_path -hold -from $apb_launch -to [get_clocks clk]

# CORE TO APB CROSSING
# The acknowledge level enters a two-flop synchronizer in pclk, and the read value is held while
# it is high. Same bound and reason as above.
set core_launch [get_cells {u_apb.ack$* u_apb.read_hold*}]
set_max_delay $clk_period -ignore_clock_latency -from $core_launch -to [get_clocks pclk]
set_false_path -hold -from $core_launch -to [get_clocks pclk]
