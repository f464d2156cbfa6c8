# Estimated parasitics as SPEF

set corners {SS}
source flow/setup.tcl
read_stage $::env(ESTIMATE_STAGE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_adjustments

# Write both estimates, each with the wire setting that its stage uses
set folder $::env(ESTIMATE_FOLDER)
file mkdir $folder
estimate_parasitics -global_routing -spef_file $folder/global_routes.spef
puts "Wrote $folder/global_routes.spef"
if {[info exists ::env(ESTIMATE_WIRE_RC)]} {
  lassign $::env(ESTIMATE_WIRE_RC) resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -placement -spef_file $folder/placement.spef
puts "Wrote $folder/placement.spef"
