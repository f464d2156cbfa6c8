include = ["signoff/pipal_tbu.limits.toml", "signoff/pipal_tbu.common.toml"]
design = "design.json"

# The build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build"

# Revision B0 is built from the A0 final database, and the unchanged RTL's
# synthesis stays the reference of the equivalence check
[files]
synth = "$build/pipal_tbu/synth/1_synth.v"
odb = "$build/pipal_tbu/b0/final/final.odb"
gds = "$build/pipal_tbu/b0/final/final.gds"

# The B0 margins are read after the A0 files. The locked limits already set
# max_slew_ns to 0.120, which this file cannot set again, so the 90 ps limit
# of B0 is judged from the SDC.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/common.sdc", "constraints/b0/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/common.sdc", "constraints/b0/b0.sdc"]

# Hold uncertainty of revision B0, on both clocks in both modes
[[timing.clock]]
name = ["clk", "cfg_clk"]
uncertainty_ns = [0.010, 0.033]

# Revision B0 starts from the routed A0 layout. It adds buffers and resizes
# and moves cells, so the netlist and placement are not kept. The moves, the
# macros and the scan connections are held by make b0-checks.
[frozen]
start = "$build/pipal_tbu/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# At most 4% of the cells touched, as a share of the start's placed cells
# (no fill, decap or tap). make b0-checks takes the share of every instance
# of the start, with Vt swaps.
[[goal]]
figure = "b0_touched_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

# Nets that B0 rerouted, recorded only
[[goal]]
figure = "b0_nets_rerouted"
value = "nets_rerouted"
