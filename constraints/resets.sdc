# reset inputs
# rst_n and axi_rst_n enter two-flop synchronizers (every flop in test mode, where they change only while the
# clocks are stopped) and trst_n clears the TAP, so all three are bounded to one core clock period with hold and
# removal unchecked, and the zero input delays only give the timer a clock to count from
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] 0 [get_ports axi_rst_n]
set_input_delay {*}[at_mean_arrival tck] 0 [get_ports trst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n trst_n}]
