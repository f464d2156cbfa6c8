Run 06: repair with the global routes, clock leaves and detailed routing
========================================================================

Run 06 took the run 05 placement, tree and hold repair (RTL of commit
e204ef2) through the new global-route stages, to see what the extracted run
05 layout had missed: 9,745 pins over the 120 ps transition at SS, hold at FF
short by 8.6 ps, and 44 register clock pins over the 60 ps clock slew at TT.
The RTL rework of run 07 came later and is not in this layout.

Global routing and repair
-------------------------

With fifty congestion iterations in place of ten, global routing with the
run 05 adjustments ended without overflow in 12 minutes:

::

   M2 57.01%  M3 50.57%  M4 53.09%  M5 21.91%  M6 28.98%  M7 3.37%
   Total overflow 0, wirelength 1,550,572 um
   From the global routes:  SS setup -551.9  SS hold 20.3  FF setup 164.2  FF hold -5.8  slew misses 3972

The new stage ``flow/gr_repair.tcl`` repairs with the global routes'
parasitics and reroutes what it changed. Setup repair was left out
(``GR_SETUP_REPAIR=0``): on this netlist, 400 ps short, its first pass had
not reported after 13 minutes. Without it the stage took 14.5 minutes and
3.4 GB:

::

   [INFO RSZ-0034] Found 751 slew violations.
   [INFO RSZ-0038] Inserted 1426 buffers in 749 nets.
   After repair_design:  SS setup -551.9  SS hold -1.0  FF setup 159.3  FF hold -10.4  slew misses 68
   [INFO RSZ-0046] Found 409 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 253 hold buffers.
   After repair_timing:  SS setup -551.9  SS hold 18.6  FF setup 159.3  FF hold 9.7  slew misses 68

Most of the 68 misses that remained lie on one net, a BUFx2 that drives ten
reset-bypass mux inputs across the die (721 ps at SS). The flow holds
``test_mode`` at 0, which makes the bypass branch constant, and repair skips
constant nets. Every ``repair_design`` of the flow now runs with
``test_mode`` free. That came after this run, so its layout still has the
net.

Clock leaves
------------

The sign-off ``clocks`` check on the run 05 layout (7,375 s) passed 14 of
16 items and failed the register clock-pin slew at TT, 103 ps at 44 of
21,433 pins, all on leaves of bank 3's stage-3 gated clock. The tree builder
places the leaf buffers of a small gated tree on a grid over the tree's whole
area, so those leaf buffers stood 45 to 70 um from their registers. The
clock stage now moves each leaf buffer to the centre of its registers and
splits a leaf whose registers spread over more than 30 um between copies of
its buffer. A trial of the tree stage on the run 05 placement, timed at TT
with placement parasitics (the estimate reads higher than the extracted
layout):

=====================================  ========  ===========
Register clock pins at TT              Run 05    Leaf split
=====================================  ========  ===========
Over 60 ps                             82        1
Over 45 ps                             145       4
Worst                                  159.7 ps  66.2 ps
Leaf buffers moved / added             none      663 / 340
=====================================  ========  ===========

The trial's tree is not in the run 06 layout, which keeps the run 05 tree.

Detailed routing
----------------

Detailed routing at 8 threads on the repaired global routes:

==========  ==========  =========  =======
Iteration   Violations  Time       Memory
==========  ==========  =========  =======
0           48,935      33.5 min   21.8 GB
1           9,242       33.4 min   23.2 GB
2           7,599       24.7 min   23.2 GB
3           414         8.6 min    23.2 GB
==========  ==========  =========  =======

The third pass gained only 18%, with the violations spread over M2 to M4
(2,007 end-of-line keep-outs on M2, 1,025 spacing violations on M3, 822
shorts). The fourth pass then took them to 414 (128 end-of-line keep-outs,
87 spacing, 82 shorts), and the run was stopped 39 s into the fifth, since
its netlist was already replaced by the RTL of run 07. An earlier version of
this record read the log only to the third pass. The figures show that the
router converges on this placement: about 2 hours to the fourth pass at 8
threads, pin access (14.8 min) included. No GDS was streamed from it, and
sign-off did not run on it.

Structure
---------

The 101 constant outputs and 109 unread inputs of the run 05 netlist are the
link slot bits below the lowest field of any message, the top two type bits
of each transmit slot, and the register-port bits that no register uses.
They are listed under ``[[allow]]`` with their reasons, and ``signoff --only
structure`` on the run 05 netlist passes 7 of 7 items.
