# Pipal-TBU hold of scan enable, for the third repair on the routed A0 layout

# The flow's constraints drop the hold check from scan_en, so that a tree of
# some 25,000 loads does not slow every repair, and so no stage repairs it.
# With scan_en free in shift mode (the shift-enable-free check, design review
# case 5), the paths from scan_en to the scan-enable pins of the flops behind
# clock gates, whose clock arrives after the port budgets' reference, failed
# hold at SS by 17.1 ps on run 17. This file restores the check on clk for the
# repair that reads it. The timer has no reset_path: its own
# unset_path_exceptions takes the false path back, and the hold multicycle
# returns the hold edge, which the flow's 9-cycle setup multicycle moves 8
# cycles on, to the launch edge, as the shift-enable-free check times it.
# The flops of cfg_clk keep the false path: clk and cfg_clk have no common
# period here, and the timer then puts their hold edge some 71 ns away. The
# shift-enable-free check, with both clocks at the tester's period, times
# them.
sta::unset_path_exceptions -hold -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en] -to [get_clocks clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]
