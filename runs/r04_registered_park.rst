Run 04: registered park request, and a first pass past placement
=================================================================

Two flows are recorded here. The first took the placed netlist of run 03
(commit 58ec935) through scan stitching, clock tree synthesis, repair and
routing. The second placed the RTL with the registered park request and
chain query, the pre-decoded ingress contexts and the smaller context table
and tracker.

Back end of the run 03 netlist
------------------------------

Sixteen chains were stitched (15 on ``clk`` with 1,323 or 1,324 flops, one on
``cfg_clk`` with 110), and the scan shift simulation passed on all of them.
The clock tree took 3.6 minutes. Setup repair was stopped after 50 minutes
without finishing its first pass, a sizing-only repair crashed in
``commitEco``, and hold repair was stopped after 35 minutes with 8,862 hold
endpoints left (SS -102 ps, FF -86 ps, mostly scan inputs of gated flops).
The stages then ran without repair to see the layout.

::

   global_route  overflow 3055 (M6 1777, M4 999, M2 239) after 5 iterations
   WNS SS -1521 ps  FF -443 ps  hold SS -203 ps  FF -177 ps (global routes)
   detail_route  iteration 0 at 30% after 29 min: 138347 violations, 21.6 GB

Detailed routing was stopped because it was not converging and its memory
grew by 4.6 GB for each tenth of the first pass. The cause is the routing
demand of the run 03 netlist in this outline, and the 156,000 cells are the
largest part of it. No GDS was written.

Clock report of the repaired tree (placement parasitics):

=========  ==============================  =========
Corner     clk insertion min/mean/max ps   Skew ps
=========  ==============================  =========
SS         502 / 562 / 634                 132
TT         389 / 424 / 484                 94
FF         315 / 347 / 399                 84
=========  ==============================  =========

Placement of the new RTL
------------------------

The working tree of this commit was synthesized and placed with
``make place NUM_CORES=4``.

==========================  ===========  ===========
Figure                      Run 03       Run 04
==========================  ===========  ===========
Cells after synthesis       156,054      116,000
Core (um)                   304.6x190.1  283.0x177.1
Setup WNS at SS (ps)        -1,290       -665
Setup TNS (ns)              -7,373       -1,063
Hold WNS at SS (ps)         +33.3        +29.3
==========================  ===========  ===========

The ``size`` check passes at 116,000 cells. The floorplan check and the early
sign-off passed on the placed database. Pin placement on the smaller west
edge first failed ("no free M6 track left for cfg_ack"), because an M6 strap
took the top of the range, and pins are now spread between the free tracks
of both layers.

With this RTL the bench fails one run: ``+test=ordering`` stops at edge 6530
("an ID-2 hit waits behind ID 1, which parks on exactly 16 pages"). It has
not been diagnosed, and the bench check stands in ``signoff/pending``. The
worst placed paths of run 04 have not been read yet.
