Run 17: the repair on the routed layout becomes the A0 final stage's input
==========================================================================

Run 17 starts from run 16's routed database (``5_3_route.odb``, the current
RTL) and its extraction (``5_3_route.spef``). It reads why setup lost 36 ps
between the global routes and extraction, runs the ECO stage with A0's
constraints (``make eco-a0``), and makes the final stage read its output
(``5_4_eco.odb``), so that the A0 layout is the repaired one.

Setup from the global routes to extraction
------------------------------------------

``scripts/path_net_delays.tcl`` picked the 100 worst setup paths of ``clk``
at SS on run 16's routed database with its extraction, and timed the same
paths through the same pins on ``5_2_gr_repair.odb`` with the global
routes' parasitics; ``scripts/net_delay_table.py`` compares them::

   Source            Worst slack ps  Mean slack ps    Wire ps    Cell ps
   extraction                 -27.4           24.5       54.8      849.7
   global_routing               8.5           34.2       47.4      845.0

Over the 100 paths the data part is 12.1 ps longer on average under
extraction and 47.9 ps at most, and the clock reaches the launching and
capturing registers 26.7 and 22.5 ps earlier, so the clock trees' wires
extract lighter than their global routes while the data wires extract
heavier. Nine of the 100 paths fail. The worst, from
``u_miss_queue.pick[13]`` to ``u_miss_queue.phit_held[0]``, has 28 cells,
21 of them repeaters that the repair inserted on long wires, and its data
part is 951.5 ps against 906.4 ps: each repeated stage is 1 to 2.4 ps
slower, with its input slew a few ps higher, and no single net accounts for
the loss. The first five paths all end on ``phit_held``, from ``pick``
bits across the miss queue; the 100 end on ``control_field`` (26),
``chain_waits_on`` (15), the ``g_phit`` gates (12), ``chain_head_ready``
(11), ``g_chain`` (10) and ``phit_held`` (9). The global routes read the
capacitance of nets of 3 to 10 fF about 8% low and that of longer nets
about 12% low (run 16's calibration), which is what these chains of
repeater nets show. A repair on the extracted layout is the direct fix, and
run 17 applies it.

The ECO stage with A0's constraints
-----------------------------------

Run 17a ran the ECO stage as run 16 had left it, with the slew repair aimed
10% under the flow's 90 ps margin and setup 5 ps under the limit:

===========================  ============  ===========
Step, SS (ps)                Setup         Slew misses
===========================  ============  ===========
Extracted start              -27.4         301
repair_design                -27.4         14
Setup repair                 +0.5          14
After its route, extracted   -12.5         220
===========================  ============  ===========

The route was clean after ten passes in 53 minutes (13,606, 1,946, 1,360,
194, 67, 33, 25, 25, 8 and 0 violations, one DRT-1231 retry on the same
pin as run 16's B0 route), but the extraction of the result was 13 ps worse
than the repair had seen, with the worst pins at 152 to 171 ps. The worst
of them are the outputs of buffers that the repair had inserted
(``load_slew41148``, a BUFx2 on seven loads over 26.6 um). The stage read
only the extraction, so a net that the resizer changed or created had no
parasitics at all: the resizer and the timer saw its pins and no wire.

The stage now estimates every net first with the placement repair's scaled
wire and then reads the extraction over the estimates. The ``Extracted
start`` line is the same as before (-27.4 ps, 301 pins), so the extraction
replaces every estimate, and the resizer now estimates each net that it
changes. With that, repair_design found 856 slew misses instead of 301
and inserted 1,369 buffers in 772 nets. Setup repair on the worst tenth of
the endpoints, without the last resizing pass, stopped at -1.5 ps (run
17b, stopped before routing); on every failing endpoint and with that pass
it reached +5.6 ps with 3 buffers and 23 resized cells, at ten passes as at
thirty (repair only, ``ECO_REPAIR_ONLY=1``). Run 17c is that stage routed.

Run 17c, the repair routed
~~~~~~~~~~~~~~~~~~~~~~~~~~

Its route ran at eight threads, took one DRT-1231 retry on the D pin of
``u_miss_queue.g_slot[9].next[6]`` again (an unchanged flop on a rerouted
net), and ended clean after nine passes (13,869, 2,095, 1,495, 161, 56, 11,
10, 10 and 0 violations); the stage took 74 minutes in all, 32 GB at its
peak. The stage's report (``5_4_eco.eco.rpt``):

===========================  ==========  ==========
Change                       17a         17c
===========================  ==========  ==========
Hold buffers added           0           1
Other cells added            1,145       1,372
Cells resized                142         139
Vt swaps                     34          15
Cells moved                  65          62
Largest move                 1.687 um    1.687 um
Nets rerouted                2,358       2,557
Extracted, SS setup          -12.5 ps    -9.2 ps
Extracted, FF hold           +6.7 ps     +8.5 ps
Pins over 90 ps              220         54
===========================  ==========  ==========

The new routes took back 14.8 ps of setup on one endpoint: the worst path
is again ``u_miss_queue.pick[3]`` to ``phit_held[7]`` (-23.7 ps at the
start), the same chain of 21 repeaters, now with the gates at its end
resized. The next path has +2.0 ps. The pins over 90 ps fell from 220 to
54, two of them over 120 ps (125.3 and 124.7 ps, both on the net
``_117947_``, six loads over 22 um, which was at 135 ps after run 17a's
route too).

Run 17d, a second repair
~~~~~~~~~~~~~~~~~~~~~~~~

A second repair (``5_5_eco``, the same script) starts from run 17c's
database and the extraction that it wrote after its route. It times setup
with 43 ps of uncertainty on ``clk`` instead of the specification's 33 ps
(``constraints/eco/setup_margin.sdc``, read by this repair only), so that it
aims 10 ps further under the limit, about what run 17c's new routes took
back. With 43 ps the start reads -19.2 ps; the lines below add the 10 ps
back, so that every figure is against the specification's 33 ps:

===========================  ============  ===========
Step, SS                     Setup (ps)    Slew misses
                                           (90 ps)
===========================  ============  ===========
Extracted start (17c)        -9.2          54
repair_design                -9.2          10
Setup repair                 +16.3         10
After its route, extracted   +11.0         15
===========================  ============  ===========

It added 67 buffers, resized 20 cells (2 Vt swaps), moved 10 (largest
move 1.957 um, a resized cell) and rerouted 175 nets. The route needed no
retry and ended clean after eight passes (1,095, 168, 123, 8, 4, 3, 3 and
0 violations); the stage took 52 minutes at eight threads, most of it in
the router's pin access of the whole block. Its new routes took back
5.3 ps. Hold at FF reads +8.5 ps, and the worst pin is at 115.2 ps, under
A0's 120 ps, on a scan-enable pin of a link clock gate.

The final stage now reads ``5_5_eco.odb``, adds the filler and writes the
final database and GDS in one minute.

Own checks
----------

``make own-checks`` ran on run 17's final database with the parasitics that
the sign-off run extracted (``CLOCK_SPEF``) and passed:

* scan shift through the 16 chains, 24,610 flops;
* the four-state run of 600 cycles from reset on the synthesized and the
  final netlist, every control output known;
* layout measures: 185,011 cells of 24,715.6 um2 beside 9 SRAMs of
  11,516.7 um2, 67.52% utilization of the core with the SRAMs, SLVT 11.70%
  of the cells (at most 32%), 2,441 hold buffers of 177.9 um2, 0.72% of
  the cell area (under 10%);
* the clock report, in both modes at SS, TT and FF, with no tree pin over
  120 ps:

=======  ======  ===============================  ========  =============
Clock    Corner  Insertion min, mean, max (ps)    Skew ps   Worst slew ps
=======  ======  ===============================  ========  =============
clk      SS      327.2, 376.4, 397.2              70.0      64.0
clk      TT      249.2, 284.0, 301.9              52.7      47.8
clk      FF      204.3, 231.0, 247.4              43.0      45.2
cfg_clk  SS      94.8, 96.4, 98.5                 3.7       26.4
=======  ======  ===============================  ========  =============

(func mode; in shift mode the 16,704 register clock pins behind clock
gates have no clock edge, and the skew of the rest at SS is 42.4 ps.) The
worst tree pin at SS is the output of ``clk_macro_0``. Run 08 had 30 tree pins over 120 ps at SS, the worst at
369 ps.

Hand-off views
--------------

``make views-a0`` wrote the A0 views from the final database in 16 minutes
at four threads, beside the sign-off run: GDS, LEF (1,344 pins), both
netlists, Liberty models ``pipal_tbu_A0_SS``, ``_TT`` and ``_FF``, SPEF of
each corner and the SDC of both modes. The latency of ``clk`` from its pin
in the models is 293.1 to 397.5 ps at SS, on the shortest and longest
path and both edges. No B0 view was written.

Sign-off run
------------

``signoff run signoff/pipal_tbu.toml -j 8 --record`` started on run 17's
final database and GDS (commit 7d5d8eb) with nothing else running beside it
but the views and the own checks. These checks had reported when this
record was written, in the order that they ended:

============  ==========  ===============================================
Check         Result      Figures and notes
============  ==========  ===============================================
lock          pass        2 of 2
size          pass        2 of 2
design        pass        14 of 14
structure     pass        7 of 7
equiv         pass        6 of 6, with ``scan_en`` at 0
bench         pass        16 of 16
coverage      pass        3 of 3
placement     pass        4 of 4
gatesim       pass        24 of 24
crossings     pass        6 of 6
drc           pass        3 of 3; 70,987 markers in the 18 rules that
                          stock blocks break too, on 114 of 570 windows
rtl           open        3 of 621 outputs differ (``cfg_rdata[22]``,
                          ``[26]`` and ``[28]``) and 9,558 of 24,418
                          registers' next states, under its pending row
mutants       pass        2 of 2, the same three survivors
grid          pass        7 of 7
lvs           pass        7 of 7, metal and vias traced to the cells' pins
electrical    fail        13 of 14: nothing fails under the pending row
                          ``pipal_tbu:electrical``, which must go
parasitics    pass        3 of 3
slack         fail        45 of 46: nothing fails under the pending row
                          ``pipal_tbu:slack``, which must go
corners       pass        11 of 11
macros        pass        11 of 11
power         pass        4 of 4; activity from a run without cell
                          delays, SRAM power from the configuration only
============  ==========  ===============================================

Timing, from the command's reports (worst slack of every path group, ps):

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +11.0     +26.5
func   TT      +179.4    +13.3
func   FF      +266.3    +7.1
shift  SS      +5,472    +26.5
shift  TT      +5,614    +13.3
shift  FF      +5,694    +7.1
=====  ======  ========  ========

Setup at SS is the +11.0 ps that the flow's own extraction read after the
second repair. The worst pin is at 115.2 ps at SS, the scan enable of a
link clock gate, ``u_miss_queue.g_slot[47].u_link_gate.u_icg_part3/SE``,
under A0's 120 ps. ``signoff/pending`` loses the rows of slack,
electrical and the own clock report, which now pass.

Shift timing with scan enable free
----------------------------------

``make shift-enable-free`` on the final database fails at SS: hold
-17.1 ps (run 08: -26.6 ps), setup +1,662.5 ps. The worst paths run from
the ``scan_en`` pin through its input buffer to the SE pin of flops behind
clock gates (``g_channel[0].u_egress.g_slot[0].stored_xlat[12]``), whose
clock arrives 42.5 ps after the port budgets' reference. The target stops
at the first corner that fails, so FF was not timed. The repairs do not
read ``constraints/shift_enable_free.sdc``, and hold buffers on those
``scan_en`` branches are the fix still to make.
