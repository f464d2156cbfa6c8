# Filler and the final database, from the third repair on the routed layout

set corners {SS FF}
source flow/setup.tcl
read_stage 5_6_eco

# Fill the gaps in the rows with fillers of both flavours, since a gap next
# to SLVT cells takes only an SLVT filler. Decap cells are left out because,
# added after routing, they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Write the database and the DEF for streaming before any extraction, which
# drops the router's patches
file mkdir $run/final
write_db $run/final/final.odb
write_def $run/final/final.def
write_verilog $run/final/final.v
