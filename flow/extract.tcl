# Extraction of the routed database

source flow/setup.tcl
read_stage 5_3_route

# Extract in a session of its own. Extraction drops the router's patches from
# the database in memory, so a repair that extracted in its own session then
# routed beside wires without their patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/5_3_route.spef
puts "Wrote $run/5_3_route.spef"
