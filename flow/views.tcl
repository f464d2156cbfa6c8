# Hand-off views

set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/setup.tcl
read_db $run/final/final.odb
set views $run/views
file mkdir $views

# Constraints as the flow reads them, with ideal drivers at the inputs,
# because a timing model would count the port's driving cell into every arc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

# Extract the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/pipal_tbu.spef

# Write the Liberty view of this corner, and the corner-free views once
write_timing_model -library_name pipal_tbu_$corner $views/pipal_tbu_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pipal_tbu.lef
  write_verilog $views/pipal_tbu.v
  write_sdc -no_timestamp $views/pipal_tbu.sdc
}
puts "Wrote the $corner views in $views"
