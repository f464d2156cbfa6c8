# Clock slew limit that no tree meets

# Tighten the limit of both clocks to 5 ps, so that the clock report must fail
set_max_transition -clock_path 5 [get_clocks {clk cfg_clk}]
