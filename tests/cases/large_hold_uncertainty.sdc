# Hold uncertainty that no layout meets

# A 1 ns hold uncertainty on both clocks, so that the shift-enable-free check
# must fail at both corners
set_clock_uncertainty -hold 1000 [get_clocks {clk cfg_clk}]
