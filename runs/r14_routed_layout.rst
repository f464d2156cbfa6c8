Run 14: the park handshake and the register port routed and signed off
======================================================================

Run 14 builds commit c85f3d3 (the RTL of runs 12 and 13, with the clock
stage of run 10) from synthesis to GDS at eight threads, with detailed
routing at twelve, and runs the sign-off command on it. It is the first
routed layout since the frozen RTL. The assertions of merge 4992bc2 leave
the synthesized netlist unchanged, byte for byte, so the build reran
synthesis alone and kept the layout (commit 180f7c3).

Flow
----

Every stage up to the repair with the global routes repeated runs 13c and
13d to the tenth of a picosecond. The global routes had no overflow.

=============================  ===========  ===========  ===========
Stage, SS                      Setup WNS    Hold, FF     Slew misses
                               (ps)         (ps)         (90 ps)
=============================  ===========  ===========  ===========
Placed, ideal clocks           -32.8        not timed    not counted
Tree and repair, placement     +2.3         +13.8        13
Global routes                  -12.6        +6.0         7,638
Repair with the global routes  -24.4        +10.1        105
Extracted, routed              -26.4        +4.4         8,235
=============================  ===========  ===========  ===========

The repair with the global routes ran without its setup repair
(``GR_SETUP_REPAIR=0``), which was left out when runs 06 and 08 entered it
400 ps short. The slew column counts pins over the flow's own 90 ps margin
(``constraints/flow_margins.sdc``), not the 120 ps limit.

Detailed routing
----------------

Detailed routing took 80 minutes at twelve threads and 27.1 GB at its peak,
and ended clean after its eighth pass:

=========  ==========  =========
Pass       Violations  Minutes
=========  ==========  =========
0          74,387      21.0
1          18,451      24.0
2          15,885      17.1
3          1,044       7.9
4          157         1.7
5          6           0.5
6 to 8     1, 1, 0     0.4
=========  ==========  =========

Run 11 (frozen RTL, old clock stage) had 92,241 after the first pass and
9,083 after the fourth, and had not converged after fifteen. The placement
differs in the units that the park handshake and the register port
changed, and in the tree, so the gain cannot be tied to one cause. The
pin density of the placed database (``scripts/pin_density.py``, tiles of
20 um) is highest in the trackers' and the miss queue's tiles, 16 to 18
signal pins per um2 against 13.1 over the block, the same tiles as run 11's
hot spots. The six violations left after pass 5 lay near the regfile and on
supply nets.

A trial of the global routes with M2 to M4 derated by 0.5, 0.35 and 0.3
(against 0.35, 0.25 and 0.2) routed the same database with no overflow in
50 iterations, cut the demand on M2 by 16% (547,319 to 459,797) and raised
M5 to M7 from 15, 26 and 4% to 23, 32 and 5% of their capacity, for 2.4%
more wire and the same slack (-12.0 ps against -12.6 ps). It was not
detailed-routed, so it is not taken yet.

Sign-off
--------

``signoff run signoff/pipal_tbu.toml -j 8`` ran on the final database for
88 minutes and was then stopped, because the repair stage on the routed
database (next section) needed the memory. By then lock, design, size,
structure, equiv, bench, coverage, crossings, placement, lvs, gatesim,
mutants, grid, macros, parasitics and corners had passed (gatesim after 26
minutes, drc after 35, rtl after 41, the grid after 51 and the timing
checks after 58), and routing, power, ir, clocks, sdc, constrained,
exceptions and goals had not reported. These had failed or were open:

=============  =====================================================================
Check          Result
=============  =====================================================================
slack          setup at SS in func mode -26.4 ps, 20 of 52,517 endpoints, -208 ps
               in all, from ``u_miss_queue.treq_valid`` to ``treq_entry[9]``.
               Every hold check passes at SS, TT and FF in both modes.
electrical     12 pins over 120 ps at SS (2 at TT and FF), all scan-enable pins of
               the miss queue's link clock gates on one net of 25 loads, worst
               128.2 ps
drc            the deck finds nothing outside the rules that stock blocks break;
               the check fails only because the pending row of run 08's M6.W.2
               markers is still listed, so commit a431b44 has cleared M6.W.2
rtl            open, as in run 11: 3 of 621 outputs and 9,556 registers differ
=============  =====================================================================

The worst setup path runs 1.07 ns of logic in the miss queue's request
choice, with the clock at the two flops about 380 ps after the pin::

   Startpoint: u_miss_queue.treq_valid$_SDFFE_PN0P_
   Endpoint: u_miss_queue.treq_entry[9]$_DFFE_PP_
     15   13.5147    0.0407    0.0505    0.3778 ^ clk_cluster_380/Y (BUFx5_ASAP7_75t_L)
                                         1.4461   data arrival time

The scan-enable net drives 25 clock-gate SE pins across the miss queue's
slots through a BUFx12f that the repair with the global routes had placed.
The extracted wire is longer than the global route's.

Design-rule markers
-------------------

The deck ran on 114 of the die's 570 windows and left 71,268 markers, all
in rules that stock blocks break too. The largest counts are V5.M6.AUX.2
(26,322), V4.M5.AUX.2 (18,848), M4.S.5 (10,386), V2.M3.AUX.2 (9,308) and
LIG.S.4-5 (8,063), with GATE.S.1 at 151. The kit's own gcd design, built
by the stock flow (``make drc`` of OpenROAD-flow-scripts, a few hundred
cells), gives 41 markers: GATE.S.1 22, V1.S.4 3, LIG.S.4-5 2, V4.M5.AUX.2 2,
V5.M6.AUX.2 2 and V2.M3.AUX.2 1. The via rules of the supply stacks lead in
both.

Not run
-------

The own checks (``make own-checks``) and the shift timing with scan enable
free have not run on this layout.

Repair on the routed database
-----------------------------

``make eco-a0`` and ``make b0`` ran ``flow/eco.tcl`` on run 14. The repair
steps worked on the routed layout and took under six minutes together:

===================================  ==========  ==========
Step (A0 margins, scan nets free)    Seconds     Result
===================================  ==========  ==========
Extraction of both corners           203         SS setup -26.4 ps, FF hold +4.4 ps,
                                                 8,235 pins over 90 ps
repair_design                        54          3,614 buffers in 2,336 nets, 741
                                                 resized, 93 pins over 90 ps left
Setup repair, up to ten passes       27          -12.7 ps, 128 Vt swaps
Hold repair at SS and FF             10          1 buffer, FF hold +7.3 ps
Legalization of new and moved cells  5           329 cells moved, at most 1.86 um
Incremental global route             24          7,390 nets to route again
===================================  ==========  ==========

With B0's margins the start read -0.6 ps of hold at FF, and the repair left
it at +5.1 ps with 15 hold buffers, again with 93 pins over 90 ps. With the
scan nets frozen, as the stage first had it, repair_design left 1,210 pins
over 90 ps. An SDFH flop drives its scan successor and its logic from one
QN pin, so the scan-input nets are mostly functional nets as well. B0 now
leaves them free, and ``make b0-checks`` holds each chain's source through
buffers instead of each scan pin's net (commit 511ea59).

Detailed routing of the changed nets failed in every form tried:

* In the repair's own session at eight threads, beside a 12 GB sign-off
  job, the router passed 33 GB in its first pass and was killed for memory.
* In a second session that read the repaired database, the router took
  the stored guides of all 182,062 nets beside the wires that were kept,
  and its first pass reported 3,115,017 violations at 30% and 7.9 million
  at its end, then crashed in checkConnectivity (commit ad1da11, reverted
  by 30dd61f).
* In the repair's own session at eight threads, alone on the machine
  (B0's margins), the first pass reported 3,114,069 violations at 30% and
  40 GB, and the run was stopped.

The counts of the last two attempts agree to within 0.03%, so the router
treats the kept wires the same way whether the global route's incremental
state is in memory or not. Neither attempt reached the end of its first
pass with a report, so the rules and places of these violations are not
known yet. No ECO database of run 14 exists, and the A0 final stage still
reads the detailed route.

As a control, the routed database of run 14 went through the same
incremental global route with no change and then one pass of detailed
routing at eight threads. That pass had 0 violations at 60% and 27.1 GB
when it was stopped, so the router keeps untouched wires, and the millions
of violations above come from the repair's changes (3,614 new buffers,
resized and moved cells and 7,390 nets without wires), not from routing
over a routed layout as such. The next attempt runs one pass with a
report at its end and sorts the violations with ``scripts/drc_summary.py``.
