Run 16: the class-copy RTL routed, with the placement estimate scaled to extraction
===================================================================================

Run 16 builds the RTL of runs 15e to 15g (the fixes of design review Q1
and Q3, a class copy in each ingress, one ``ltr_block`` copy per channel
and a second release-free flop in the miss queue) from synthesis to GDS at
eight threads, with detailed routing at twelve. It is the first routed
layout of that RTL.

Estimates against extraction
----------------------------

Run 14 had read 105 pins over the flow's 90 ps margin on the global routes
and 8,235 on its extracted layout. ``scripts/estimate_spef.tcl`` wrote the
placement and global-route estimates of run 14's database as SPEF, and
``scripts/parasitics_ratio.py`` compared them, net by net, with the
extraction of its routed layout. The ratios are extracted over estimated
sums, with the nets grouped by their extracted capacitance:

=============  ==================  =========  ===========  ==========
Estimate       Extracted net       Nets       Capacitance  Resistance
=============  ==================  =========  ===========  ==========
Placement      0 to 1 fF           109,120    1.04         1.77
Placement      1 to 3 fF           37,537     1.12         1.50
Placement      3 to 10 fF          30,121     1.17         1.22
Placement      over 10 fF          1,534      1.30         0.98
Global routes  0 to 1 fF           109,120    0.68         0.70
Global routes  1 to 3 fF           37,537     0.97         0.90
Global routes  3 to 10 fF          30,121     1.08         0.99
Global routes  over 10 fF          1,534      1.12         1.03
=============  ==================  =========  ===========  ==========

The global routes give nearly the extracted resistance and read the long
nets' capacitance about 10% low. The placement estimate, one average wire
of the platform for every net, reads the resistance 22 to 77% low, most on
short nets, whose vias it leaves out. The repair after the tree therefore
buffered too little, and the repair with the global routes had 7,981 pins
over 90 ps to take, one global route at a time.

The placement repair now scales the signal wire by 1.4 in resistance and
1.15 in capacitance and aims 10% under the slew limit, and the repair with
the global routes aims 10% under it as well, then repairs setup with a
10 ps margin on every endpoint inside it (commit 2a5693f).

Flow
----

=============================  ============  ============  ============
Stage, SS (ps)                 16a platform  16b scaled    16c all
                               wire          wire          endpoints
=============================  ============  ============  ============
Placed, ideal clocks           -44.5         -44.5         -44.5
Tree and repair, placement     +19.3         -44.0         -44.0
Global routes                  -6.0          +2.5          +2.5
Slew misses on the routes      7,981         435           435
Repair with the global routes  stopped       -0.7          +8.5
Hold at FF after it            not reached   +10.3         +10.3
=============================  ============  ============  ============

Run 16a aimed the repair with the global routes 20% under the limit and was
stopped after 35 minutes inside repair_design, which routes every repaired
net again at once. With the scaled wire, the placement repair reads the
paths 63 ps worse and leaves them at -44.0 ps after three passes, yet the
global routes read +2.5 ps, 8.5 ps better than run 16a's. Run 16b's setup
repair took the worst 5% of the 12 endpoints inside the margin, one
endpoint; run 16c takes them all, with 12 resizes and 2 buffers. The global
routes had no overflow, with M2 to M7 at 61, 51, 50, 16, 27 and 4% of their
derated capacity.

Detailed routing
----------------

Detailed routing of run 16c's database (run 16d) took 87 minutes at
twelve threads, 27.4 GB at its peak, and ended clean after seventeen
passes:

=========  ==========  =========
Pass       Violations  Minutes
=========  ==========  =========
0          72,920      22.2
1          20,348      19.3
2          18,262      16.7
3          1,555       7.2
4          538         2.1
5 to 16    239 to 0    about 13
=========  ==========  =========

The first four passes match run 14's (74,387, 18,451, 15,885 and 1,044);
the tail is longer, with 18 violations standing for three passes.

The routed layout, extracted with the kit's rules in the ECO stage, reads
-27.4 ps of setup at SS, +3.5 ps of hold at FF under B0's 10 ps margin and
301 pins over 90 ps. The global routes had read +8.5 ps, so setup lost
36 ps between them and extraction, against 2 ps in run 14. The paths were
not read, and the sign-off command has not run on this layout.

B0 on the routed layout
-----------------------

``make b0`` ran the ECO stage with B0's constraints on run 16's final
database. Its repair is small now that A0 is repaired to B0's transition
limit:

===================================  ==========  ===================================
Step (B0 margins, scan nets free)    Seconds     Result
===================================  ==========  ===================================
Extraction read, both corners        113         SS setup -27.4 ps, FF hold +3.5 ps,
                                                 301 pins over 90 ps
repair_design                        44          304 buffers in 285 nets, 37 resized,
                                                 18 pins over 90 ps left
Setup repair, up to ten passes       28          +0.5 ps, 39 resized (35 Vt swaps)
Hold repair at SS and FF             10          7 buffers, FF hold +5.1 ps
Legalization of new and moved cells  5           no resized cell moved back
Incremental global route             2
===================================  ==========  ===================================

The first attempt extracted the layout in the repair's own session, as the
stage did in run 14. Its router reported no violation at 20% of the first
pass and 3,381,983 at 30%, over an ECO of about 400 cells. Extraction drops
the router's patches from the database in memory, so the kept wires had
lost their patches. The stage now reads the extraction of the routed
database from a session of its own (``flow/extract.tcl``), and the second
attempt had no violation at 20% of its first pass, so the millions of
violations of run 14's attempts most likely had this cause too.

That attempt stopped at about 15% of its first pass with DRT-1231, a pin
without an access point: the D pin of
``u_miss_queue.g_slot[9].next[6]``, a flop that the repair had not
changed, on a net that it had rerouted. The stage now takes away the wires
of such a pin's net and routes again in the same session.

The third attempt took the wires of that net away and routed again. The
second route ran pin access on the whole block (about 9 minutes) and then
kept the other wires. At eight threads and 33 GB it ended clean after
eight passes (6,231, 1,042, 734, 143, 16, 11, 11 and 0 violations), in
47 minutes with both pin-access runs. The stage's report
(``final.eco.rpt``):

===========================  ==========
Change                       Count
===========================  ==========
Hold buffers added           7
Other cells added            304
Cells resized                41
Vt swaps                     34
Cells moved                  18
Largest move                 1.687 um
Nets rerouted                777
Antenna violations           0
===========================  ==========

About 400 of some 183,000 cells were touched, 0.2%. Extracted again, the
B0 layout reads -2.7 ps of setup at SS, +1.3 ps of hold at FF under B0's
10 ps margin and 88 pins over 90 ps, so the new routes took back 3.2 ps of
setup and 70 of the slew repairs, and B0 is not closed yet. Neither B0's
sign-off nor ``make b0-checks`` has run on it.

Not run
-------

The sign-off command, the own checks and the shift timing with scan enable
free have not run on run 16's layout, and its worst setup paths on the
extraction were not read in this run (run 17 reads them,
``runs/r17_routed_repair.rst``). The ECO stage with A0's margins (``make
eco-a0``) was not run. The B0 route finished, but neither B0's sign-off
nor ``make b0-checks`` ran on it, and B0 was not closed.
