# Detailed routing

source flow/setup.tcl
source flow/route_check.tcl
read_stage 5_2_gr_repair

set_routing_layers -signal M2-M7 -clock M4-M7
utl::teeStringBegin
detailed_route \
  -output_drc $run/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(DRT_END_ITER) \
  -verbose 1

# Stop here, without a database, unless the last pass is clean
route_violations [utl::teeStringEnd]

check_antennas
write_db $run/5_3_route.odb
