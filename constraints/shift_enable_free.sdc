# Pipal-TBU scan shift with scan enable free

# Clocks, both from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Hold test mode high. Scan enable stays free, because with it held at 1 the
# timer passes no edge through the clock gates and the shift paths of the
# gated flops would go untimed.
set_case_analysis 1 [get_ports test_mode]
