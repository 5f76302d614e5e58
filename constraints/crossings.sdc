# tck and clk
# the two clocks are asynchronous and every signal between them passes a two-flop synchronizer, so setup is
# replaced by a bound of one core clock period and hold is not checked
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
