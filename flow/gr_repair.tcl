# Repair with the global routes

set corners {SS FF}
source flow/setup.tcl
read_stage 5_1_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_adjustments


# Reroute the nets that repair and legalization changed
proc reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
slack_line "From the global routes:"

# Repair slew and capacitance. The routes run longer than the placement
# estimate: on run 05 the routed layout had 9,745 pins over 120 ps at SS.
# The global routes still read low: run 14 left 105 pins over the 90 ps of
# the flow margins here and 8,235 on the extracted layout, where nets over
# 10 fF had 1.12 times the capacitance of their global routes. The repair
# therefore aims 10% under the limit. Each repaired net is routed again at
# once, so the repair slows with the number of nets that it takes: aimed
# 20% under, it had not ended after 35 minutes. Test mode is free while it
# runs, as in the earlier stages.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports test_mode]
reroute
slack_line "After repair_design:"

# Repair setup, then hold at both corners with a margin for the step from
# the global routes to extraction. The setup margin of 10 ps covers that
# step (run 14: -24.4 ps here, -26.4 ps extracted) and the hold buffers that
# follow, and every endpoint inside it is taken, since they are few once the
# placement repair sees the routed wires (12 in run 16). GR_SETUP_REPAIR=0
# leaves setup out: on the run 05 netlist, 400 ps short, its first pass had
# not reported after 13 minutes.
if {![info exists ::env(GR_SETUP_REPAIR)] || $::env(GR_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 10 -skip_last_gasp -max_passes 5 -repair_tns 100
}
repair_timing -hold -hold_margin 10 -allow_setup_violations
reroute
slack_line "After repair_timing:"

check_placement
global_connect

set violations [check_antennas]
if {$violations} { error "$violations nets break the antenna rules" }

write_db $run/5_2_gr_repair.odb

set report $run/reports/gr_repair.rpt
sta::redirect_file_begin $report
timing_report
sta::redirect_file_end
puts "Wrote $report"
