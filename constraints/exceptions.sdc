# Timing exceptions, read after clocks and ports

# rst_n is asserted asynchronously at the pin and released through the core
# reset synchronizer, so its paths are bounded by one core period and not
# hold-checked against clk.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Hold does not apply to the asynchronous core reset input.
set_false_path -hold -from [get_ports rst_n]

# presetn is the asynchronous APB reset, released through the APB reset
# synchronizer and into the core through its own synchronizer. It gets the
# same one-period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# Hold does not apply to the asynchronous APB reset input.
set_false_path -hold -from [get_ports presetn]

# Configuration and status cross between the asynchronous clk and pclk over
# held registers and a handshake, so each crossing path is bounded by one core
# period, independent of the two trees.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The receiving synchronizer samples a held value, so hold has no meaning here.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status and the core-domain reset return to pclk the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held value at a synchronizer, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
