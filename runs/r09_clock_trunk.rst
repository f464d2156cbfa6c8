Run 09: clock trunks from the pins, and the supply stacks under the M6 limit
=============================================================================

Run 09 takes the synthesized netlist and the taps database of run 08 (frozen
RTL, commit 4e9f015) through the grid, placement, the tree, the chains,
repair, global routing and the repair with the global routes. It carries
three flow changes that run 08 called for:

* the supply via stacks from M5 to M8 have five cut rows, so that their M6
  pads are 0.51 um tall (commit a431b44; 1.194 um and the drc check's
  M6.W.2 before);
* each clock tree is driven from its pin through a BUFx12 trunk with
  repeaters at most 40 um apart (commit 553d988);
* the SRAM clock pins of a leaf get a BUFx12 of their own (commit 938b996).

Placement
---------

The grid change alters the placement a little, since the placer's
routability estimate sees the supply shapes: setup at SS with ideal clocks
is -205.0 ps (TNS -13.9 ns) against -207.1 ps (TNS -9.0 ns) for run 08, on
32,058 um2 of cells.

Tree and repair
---------------

The tree stage reports::

   clk: trunk of 5 BUFx12 over 165.0 um to 1 root buffers, 1 delay chains laid out behind it
   cfg_clk: trunk of 1 BUFx12 over 24.8 um to 1 root buffers, 0 delay chains laid out behind it
   Moved 765 leaf buffers to their registers and added 390 for spread leaves and SRAM clock pins

``make clock-report`` on ``4_1_cts.odb`` with the placement estimate, func:

======  ==================  ===========  =====================================
Corner  Insertion (ps)      Skew (ps)    Worst tree pin slew
======  ==================  ===========  =====================================
SS      556.0 to 648.6      92.5         103.9 ps, none over 120 ps
TT      418.5 to 485.1      66.6         93.8 ps
======  ==================  ===========  =====================================

On the run 08 tree the same report at SS read 477.4 to 601.7 ps, a skew of
124.3 ps, and 165.1 ps at the root buffer's input.

Repair, from ``flow/repair.tcl``::

   After the tree:  SS setup -291.3  SS hold -86.9  FF setup 198.8  FF hold -72.3  slew misses 1271
   After setup repair:  SS setup -174.5  SS hold -86.9  FF setup 224.3  FF hold -72.3  slew misses 4
   [INFO RSZ-0032] Inserted 8283 hold buffers.
   Placed with the tree:  SS setup -175.3  SS hold 28.4  FF setup 201.6  FF hold 14.0  slew misses 10
   Design area 34114 um^2 63% utilization.

Global routing
--------------

Global routing ended without overflow after 16 iterations, in 17 minutes
(run 08: 33 iterations, 71 minutes), with 1,851,024 um of wire against
1,938,121 um. Its timing report, with the global routes' parasitics:

========  ================  ================
Corner    Setup (ps)        Hold (ps)
========  ================  ================
SS        -315.5            -3.3
FF        +169.2            -23.5
========  ================  ================

Run 08 read -445.1 ps of setup at SS and -97.6 ps of hold at FF at this
point, with 7,886 slew misses against 6,451 here. Total negative slack at
SS is -21.3 ns against -58.3 ns.

Repair with the global routes
-----------------------------

With the smaller hold miss, the repair with the global routes now ends::

   From the global routes:  SS setup -315.5  SS hold -3.3  FF setup 169.2  FF hold -23.5  slew misses 6451
   [INFO RSZ-0038] Inserted 2099 buffers in 1188 nets.
   After repair_design:  SS setup -356.4  SS hold -3.3  FF setup 170.1  FF hold -23.0  slew misses 72
   [INFO RSZ-0046] Found 820 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 602 hold buffers.
   After repair_timing:  SS setup -356.4  SS hold 23.4  FF setup 169.1  FF hold 9.2  slew misses 72

``repair_design`` moves setup at SS from -315.5 to -356.4 ps; the paths
behind that were not read. Setup repair with the global routes is left out
(``GR_SETUP_REPAIR=0``).

Of the 82 pins that the stage's report lists over their slew or capacitance
limit, 11 are inputs of clock tree
buffers: seven in the gated trees of the banks' stage-2 clocks, worst
``clkbuf_2_3_0_g_bank[3].u_bank.stage2_clk/A`` at 154.7 ps at SS, and four
in those of the egress park clocks. The placement estimate had no tree pin
over 104 ps. The wires behind them were not read.

Detailed routing
----------------

Detailed routing of ``5_2_gr_repair.odb`` at the flow's 12 threads took 9.4
minutes of pin access and then ten passes in about 2 hours 20 minutes, at
27.1 GB at its peak, and was stopped in its eleventh pass, since it would not
have ended before the session closed:

==========  ==========  =========
Iteration   Violations  Time
==========  ==========  =========
0           98,709      31.9 min
1           38,104      32.0 min
2           35,931      24.5 min
3           10,947      16.0 min
4           6,571       7.6 min
5           4,800       5.5 min
6           3,534       4.3 min
7           2,831       4.1 min
8           2,110       5.9 min
9           1,663       8.5 min
==========  ==========  =========

Run 08 was at 915 violations after its fifth pass and ended after 16. The
first pass leaves a third more violations than run 08's (75,496); they were
not sorted by rule. Run 09 has no routed layout and no sign-off yet; the
next step is to route ``5_2_gr_repair.odb`` again.
