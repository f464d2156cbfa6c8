# Timing repair after the clock tree

set corners {SS FF}
source flow/setup.tcl
read_stage 4_2_chains

# Port budgets count from the built tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Scale the platform's signal wire to the extraction of run 14. On its
# 30,121 nets of 3 to 10 fF the routed wires had 1.17 times the estimated
# capacitance and 1.22 times the resistance, and on shorter nets, where vias
# weigh more, up to 1.77 times the resistance.
set_wire_rc -signal -resistance [expr {3.23151e-02 * 1.4}] -capacitance [expr {1.73323e-01 * 1.15}]
estimate_parasitics -placement

slack_line "After the tree:"

# Repair slew and capacitance on the data nets, test mode free
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports test_mode]
slack_line "After repair_design:"

# Repair setup in three passes over the worst tenth of the failing
# endpoints. The remaining misses are long wires between units, which the
# RTL has to fix, and further passes gain little for their time (three took
# 24 minutes and moved WNS at SS from -454 to -338 ps).
repair_timing -setup -skip_last_gasp -max_passes 3 -repair_tns 10
slack_line "After setup repair:"

# Repair hold at both corners, shift paths included, with a margin for the
# difference between the placement estimate and extraction. HOLD_REPAIR=0
# leaves it out: on this netlist it found 8,862 failing endpoints and had
# not reported its first pass after 35 minutes.
if {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)} {
  repair_timing -hold -hold_margin 15 -allow_setup_violations
  slack_line "After hold repair:"
}

detailed_placement
check_placement
global_connect

write_db $run/4_3_repair.odb

# Reports at both corners
estimate_parasitics -placement
set report $run/reports/repair.rpt
sta::redirect_file_begin $report
timing_report
sta::redirect_file_end
puts "Wrote $report"
slack_line "Placed with the tree:"
report_design_area
