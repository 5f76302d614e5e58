# core clock
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]

# control clock
# axi_clk comes from the core clock's source outside the block and rises with every other clk edge, so both
# clocks start at zero and the paths between them are timed as ordinary synchronous paths
create_clock -name axi_clk -period $axi_clk_period -waveform [list 0 [expr {$axi_clk_period / 2.0}]] [get_ports axi_clk]

# test clock
create_clock -name tck -period $tck_period -waveform [list 0 [expr {$tck_period / 2.0}]] [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
