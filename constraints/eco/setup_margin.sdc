# Pipal-TBU setup margin of the second repair on the routed A0 layout

# The first repair reached +5.6 ps at SS with estimated parasitics on the
# nets that it changed, and its new routes, extracted, read -9.2 ps (run
# 17c). The second repair aims 10 ps further under the limit by timing setup
# with 43 ps of uncertainty on clk instead of the specification's 33 ps.
# Only that repair reads this file. The final stage, the views and sign-off
# read the specification's constraints.
set_clock_uncertainty -setup 43 [get_clocks clk]
