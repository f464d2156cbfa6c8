# Power grid

source flow/setup.tcl
read_stage 2_3_taps

# Supply nets
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 whose
# M9 straps are the block's supply pins. Signals keep M2 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M8 straps sit in the gaps between M6 pairs, so that the stacked vias
# from M5 up to M8 never land on an M6 strap of the other net. M6 joins only
# M5, since pdngen can't join it to the parallel M8.
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 0.6 -pitch 10.8 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 0.6 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Widen the cut pitch above M6, where pdngen's default via arrays break the
# deck's cut spacing. The stack from M5 up to M8 leaves an M6 pad as tall as
# its via array, and the deck allows M6 no more than 0.64 um across its
# direction (M6.W.2): with eleven rows under the 1.2 um M8 strap the pad was
# 1.194 um, and the run 08 GDS had 428 such markers in the deck's 114
# windows. Five rows make the pad 0.51 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4, joined to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $run/2_4_grid.odb
