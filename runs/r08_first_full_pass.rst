Run 08: the frozen RTL to GDS
=============================

Run 08 is the first layout of the frozen RTL (commit 4e9f015), taken from
the run 07d placement (flow of commit 80f04a0) through the tree, the chains,
repair, global and detailed routing, filler and the GDS, and then through the
whole sign-off run. The tree, the chains and repair ran with the flow of
commit e6d4f31, and global routing and the stages after it with the flow of
commit 486d7cd, whose changes to those stages are the layer adjustments and
the default of ``GR_SETUP_REPAIR``.

Tree and repair
---------------

::

   After the tree:  SS setup -288.9  SS hold -76.3  FF setup 206.4  FF hold -62.7  slew misses 1289
   [INFO RSZ-0038] Inserted 553 buffers in 266 nets.
   After repair_design:  SS setup -288.9  SS hold -76.3  FF setup 206.4  FF hold -62.7  slew misses 1
   [INFO RSZ-0040] Inserted 12 buffers.
   After setup repair:  SS setup -197.8  SS hold -76.3  FF setup 226.5  FF hold -62.7  slew misses 17
   [INFO RSZ-0032] Inserted 8771 hold buffers.
   After hold repair:  SS setup -197.8  SS hold 26.1  FF setup 215.6  FF hold 15.0  slew misses 17
   Placed with the tree:  SS setup -197.8  SS hold 25.7  FF setup 215.5  FF hold 14.8  slew misses 17
   Design area 34143 um^2 63% utilization.

The tree leaves 3,612 endpoints short of hold at FF in the placement
estimate. Most are data pins of the channels' registers (1,648) and the
write-data pins of the bank SRAMs (773). The channels' share follows from the
registered head and the skid buffer of run 07, which move data from register
to register with no logic between. The count was read from
``find_timing_paths`` on ``4_2_chains.odb``; the paths themselves were not
read.

The placement estimate of the tree at TT had nine register clock pins over
the 60 ps limit, worst 69.9 ps, all on one BUFx8 leaf that drives nine
miss-queue registers and both 25 fF clock pins of the slot SRAM. Commit
938b996 gives such SRAM pins a BUFx12 of their own; on the same placement
the estimate then has no register clock pin over 45 ps (worst 33.9 ps). That
change came after run 08 and is not in its layout.

Global routing
--------------

With the adjustments of run 06 (0.5, 0.35 and 0.3 on M2 to M4), the run 07c
database overflowed by 11,401 after five iterations, all on the horizontal
layers (M2 3,105, M4 3,488, M6 4,733) and all at x 120 to 160 um, y 40 to
180 um. About 4,500 nets cross the line x = 140 um there, against 2,664 in
run 06. Traced to their registers, the crossing nets of the run 08 placement
are mostly inside the units that the line cuts: the miss queue (975), tracker
0 (399) and tracker 1 (366), which the placer spread in bands 137 um wide
along the north edge, then the trackers to the invalidation engine (328) and
the miss queue to the trackers (212). Fewer than 400 belong to the channels.

Lighter adjustments (0.35, 0.25 and 0.2) left 2,774 after five iterations on
the same database, and are now the flow's. Run 08 then routed without
overflow after 33 iterations and 71 minutes:

::

   M2 58.71%  M3 51.32%  M4 51.51%  M5 27.02%  M6 27.65%  M7 8.24%
   Total overflow 0, wirelength 1,938,121 um, 164,161 nets
   From the global routes:  SS setup -445.1  SS hold -67.7  FF setup 144.1  FF hold -97.6  slew misses 7886

Denser placements were tried on the run 08 netlist and judged by five
iterations of global routing without the tree: density 0.55 (the flow's)
left 392, 0.65 left 561 and 0.75 left 781, so density is not the remedy.

Repair with the global routes
-----------------------------

With setup left out (``GR_SETUP_REPAIR=0``), ``flow/gr_repair.tcl`` spent
30 minutes in ``repair_design``:

::

   From the global routes:  SS setup -445.1  SS hold -67.7  FF setup 144.1  FF hold -97.6  slew misses 7886
   [INFO RSZ-0034] Found 1730 slew violations.
   [INFO RSZ-0039] Resized 597 instances.
   [INFO RSZ-0038] Inserted 3142 buffers in 1728 nets.
   After repair_design:  SS setup -467.8  SS hold -77.2  FF setup 132.3  FF hold -98.6  slew misses 129
   [INFO RSZ-0046] Found 6278 endpoints with hold violations.

Its hold repair had not ended after 40 minutes, while the whole repair stage
with placement parasitics, its hold repair of 6,917 endpoints included, took
14 minutes. The stage was stopped, so its repairs are lost. Run 08 is routed
from the global routes directly (``make route GR_REPAIR=0``). Its layout therefore keeps the
slew and hold misses that the global routes show, and the sign-off figures
below include them.

The global routes read hold 80 to 110 ps worse than placement (FF -97.6
against +14.8 ps), and setup 250 ps worse (-445.1 against -197.8). The worst
hold endpoint with the global routes is a scan input of bank 3
(``stage2_tag[14]``), which suggests that skew between neighbouring leaves
grows once the clock nets are routed. That was not traced further.

Detailed routing
----------------

Detailed routing at 12 threads took 2 hours 23 minutes and 26.9 GB at its
peak, with 9.5 minutes of pin access, and ended with no violation and no
antenna violation:

==========  ==========  =========
Iteration   Violations  Time
==========  ==========  =========
0           75,496      27.0 min
1           23,594      28.2 min
2           22,498      26.8 min
3           2,891       14.1 min
4           915         4.3 min
5 to 12     359 to 24   15.4 min
13          1           12.3 min
14 to 16    1 to 0      1.9 min
==========  ==========  =========

The first pass left half again as many violations as run 06 (48,935), most
of them end-of-line keep-outs and shorts on M2 (19,623 and 6,521), from the
lighter M2 derating.

Filler, GDS and sign-off
------------------------

``flow/final.tcl`` and the GDS took 3 minutes. ``make layout-measures`` on
``final/final.odb``:

::

   core 53934.3 um2, 9 macros 11516.7 um2, 164056 cells 22439.8 um2, 6378 taps 186.0 um2
   utilization with macros      63.30%  (cells, taps and macros over the core)
   SLVT cells                   11.42%  (18739 of 164056, at most 32.0%)  ok
   hold buffers                  2.85%  (8771 named hold*, 639.4 um2, under 10.0%)  ok

The sign-off command ran on the layout in parts, each with its own
``--only`` set, ``--out`` folder and ``--record``, so that each part
recorded its figures as it ended. The bench, coverage, mutant, size and
design checks had run on the same RTL before, in their own part. The parts
that had not ended when the first session closed (routing, drc, the timing
group, clocks, rtl, power and ir) ran again from the start in the next one.
Each line below is the command's verdict for one check.

===========  ==========================================================================
Check        Verdict on run 08
===========  ==========================================================================
lock         pass (the part on the RTL)
design       pass (the part on the RTL)
size         pass, 133,615 cells (the part on the RTL)
bench        pass, 16 of 16 (the part on the RTL, and again with goals)
coverage     pass, lines 100% (1,796 of 1,796), branches 99.8% (515 of 516)
mutants      pass, 28 of 30 caught (93.3%), 20 of 20 in control logic
goals        pass
equiv        pass, 6 of 6
structure    pass, 7 of 7
crossings    pass, 6 of 6
placement    pass, 4 of 4
grid         pass, 7 of 7
macros       pass, 11 of 11
routing      pass, 6 of 6 items, 1,608,700 um of wire (the seventh was its pending row)
lvs          pass, 7 of 7 items (the eighth was the old pending row, now removed)
drc          fail, 3 of 4 items: M6.W.2, 428 markers in the 114 windows that the deck ran on
power        pass, 4 of 4, 76.0 mW
ir           pass, 2 of 2 items, 1.04% at most (the third was its pending row)
corners      pass, 11 of 11
parasitics   pass, 3 of 3
slack        fail, 37 of 45 items: setup at SS and TT, hold at every corner in both modes
electrical   fail, 1 of 13 items: slew and capacitance at every corner in both modes
sdc          pass, 23 of 23
constrained  pass, 19 of 19 (the resets are timed by set_max_delay alone)
exceptions   pass, 3 of 3, 14 exceptions over 536 endpoints
clocks       fail, 11 of 16 items: port-register skew at every corner, clock-pin slew at TT
gatesim      pass, 24 of 24
rtl          fail, 4 of 6 items: outputs and registers
antenna      not applicable, the kit has no antenna rules
frozen       not applicable, nothing is frozen
rebuilt      not applicable, no view is listed
levels       not applicable, no hardened block
faults       not applicable, no project fault is listed
record       each part recorded its figures in ``runs/signoff.csv``
===========  ==========================================================================

The whole verdict of run 08 is therefore a failure, with every failing item
in ``signoff/pending``. The timing figures, from the command's reports in
both modes (the shift mode has the same hold misses as func):

==========  ========================  ========================  =========================
Corner      Setup (ps, endpoints)     Hold (ps, endpoints)      Slew over 120 ps
==========  ========================  ========================  =========================
SS          -478.4 (653, -87.3 ns)    -87.1 (239)               19,061 pins, worst 1,019
TT          -115.6 (39)               -104.5 (2,252)            3,201 pins, worst 845
FF          +93.5                     -110.2 (5,234)            1,813 pins, worst 819
==========  ========================  ========================  =========================

These are the misses that the left-out repair with the global routes would
have worked on. The worst setup path at SS runs from the egress park queue
(``g_park[1].stored[110]``) into ``query_id``. The worst hold paths at FF
launch on the register tree and capture behind a clock gate. In the FF
report the clk pin's line reads 118 ps on the path to the root buffer of the
gated branch, 150 um from the pin, and 30 ps on the path to the first delay
buffer of the register tree, since only the port's BUFx4 drives that wire;
the gated branch's ``clkbuf_5_12__f_clk`` then adds 110 ps behind a 57.6 fF
net. Commit 553d988 buffers the wire from the pin.

The clocks check fails on two counts. The port registers of clk spread too
far from their mean arrival: 111 of 1,575 are more than 55.6 ps (5% of the
period) from it at SS and TT, and 2 at FF, worst
``g_channel[0].u_egress.query_id[0]`` at 66.8 ps early at SS. Nine register
clock pins are over 60 ps at TT, worst ``u_miss_queue.chain_count[1][91]`` at
79.2 ps: the leaf that the slot SRAM's clock pins share with miss-queue
registers, which commit 938b996 gives a buffer of its own, after run 08.

Five pins are over their capacitance limit at every corner, worst
``_157367_/Y`` at 66.5 fF for 46.1 fF.

The drc markers of M6.W.2 (M6 at most 0.64 um across its direction) are all
on the M6 pads of the supply via stacks from M5 to M8, 0.054 um wide and
1.194 um tall, since the stack has eleven cut rows under the 1.2 um M8 strap.
The deck's other markers (82,097 in 18 rules) are in rules that stock blocks
break too, and are not judged. Commit a431b44 limits the stack to five rows.

The rtl check compares the final netlist with the RTL register by register.
703 registers of the RTL have no partner in the netlist and 715 of the
netlist keep no RTL name, and the check could not compare 7,489 registers
whose next states read them. Of the others, 31 differ and 18 are undecided,
and three outputs differ: ``cfg_rdata[22]``, ``[26]`` and ``[28]``. Those
three were traced: synthesis merged the registers of bits 22, 26 and 28 of
``cross_rdata`` and ``cfg_rdata`` into those of bits 17 and 30, which carry
the same bit of INFO, so that the netlist has no register of their own. The
trackers' ``look_adds``, ``look_drops`` and ``look_held``, unpacked arrays in
the RTL, come out of synthesis under other bit names
(``look_adds[0][0]`` to ``look_adds[0][3]``). The other differing registers
were not traced. On the same layout equiv, which compares the synthesized
and the final netlist, passes, and so does gatesim with all 24 bench runs on
the final netlist.

The project's own checks on the same layout: ``make scan-shift`` passed
(16 chains, 22,181 flops, 361 s in Icarus) and ``make xprop`` passed on the
synthesized and the final netlist. ``make clock-report`` with the
command's extracted parasitics fails in both modes at every corner: 30, 22
and 20 pins of the clk tree are over the 120 ps transition limit at SS, TT
and FF, all inputs of tree buffers, worst the root buffer ``clkbuf_0_clk``
(369, 338 and 323 ps), then at SS the trunks of the egress park clocks and
the miss-queue stage clock (225 to 252 ps). Insertion delay at
SS runs from 575 to 828 ps, a skew of 253 ps, and cfg_clk has 4.2 ps.

What follows
------------

The hold and slew misses of run 08 come from the repair that was left out,
and much of the hold miss from the clock wire between the clk pin and the
gated branch. Three flow changes follow from this run and are in run 09
(``runs/r09_clock_trunk.rst``): the trunk from each clock pin (commit
553d988), the SRAM clock-pin buffers of the leaves (938b996) and the supply
via stacks with M6 pads under 0.64 um (a431b44).

The spread of the tree grows from the placement estimate (skew 124.3 ps at
SS) to the extracted layout (253.2 ps), and the port registers of clk, within 20 ps of their mean arrival in the
estimate (508.0 to 540.9 ps at SS, 1,564 registers counted by an own script
from the port paths), spread past 55.6 ps. Of 6,385 clock
nets driven by tree buffers, delay buffers and clock gates, the extracted
capacitance of the median net is 1.08 times the placement estimate, but 17
carry more than 10 fF over their estimate, all but one of them upper-level
nets of the main tree or of a gated tree: ``clknet_4_6_0_clk`` has 54.8 fF against 7.4 fF, routed over 96 um
(44 um of it on M7) for a 44 um span, and ``clknet_0_clk`` and
``clknet_0_clk_regs`` 30.1 and 32.4 fF against 12.1 fF. A routing rule with double spacing for
the trunk nets is not tried yet.

A repair of the routed run 08 database with its extracted parasitics was
tried as a stage of its own, outside the flow. Its ``repair_design`` took the
slew misses from 19,061 to 1,879 and its hold repair took FF hold from
-110.2 to +10.0 ps with 7,332 buffers, both seeing the new nets without wire,
in under half an hour together. The incremental global route of the 22,176
nets that it changed then took about 95 minutes, and detailed routing began
again on every net: it counted 1,862,484 violations 30% into its first pass
and was stopped. That stage is therefore not in the flow; a repair of the
routed database needs a routing step that keeps the unchanged wires.

The crossing at x 120 to 160 um also spreads the trackers and the miss queue
into long bands, which lengthens their own paths; keeping those units
compact in placement is not tried yet.
