Run 15: the context-table and register-port fixes of the A6 review
===================================================================

Run 15 places the RTL of design review Q1 and Q3 (``make place
NUM_CORES=4``). Run 15a is commit 2802273 and run 15b is commit a64b941.
Run 15c places commit c85f3d3, the RTL before the review, with the same
flow, as a control. All three are timed at SS with ideal clocks
(``logs/legalize.log`` and ``reports/placed_timing.rpt``).

Cause
-----

Q1 is fixed in the context table. Every write of SID, SSID or CFG now
queues a local invalidation and raises the hold of its context, so the
hold is the held bit or the table's write register alone, without the
entry's valid bit. Q3 is fixed in the register port: ``cross_rdata`` and
``cross_err`` lost their core reset, so that a read that the front end sees
acknowledged before the reset completes with its own data.

Without the reset, synthesis named nine of the read data flops after the
top-level net instead of the port of ``u_cfg_regs``. The held-data
constraint of ``constraints/common.sdc`` selects ``u_cfg_regs.cross_rdata*``
and no longer matched them, so run 15a timed them as one-cycle paths from
``clk`` into ``cfg_clk``::

   Startpoint: cross_rdata[10]$_SDFFCE_PP0P_
   Endpoint: u_cfg_port.cfg_rdata[10]$_SDFF_PN0_
                            -257.9   slack (VIOLATED)

Fix
---

Commit a64b941 puts a keep attribute on the ``cross_rdata`` port of
``tbu_cfg_regs``. The synthesized netlist of run 15b names all 32 flops
``u_cfg_regs.cross_rdata[n]``, and the crossing paths are gone from the
report.

Results
-------

=====  =======  ===========  ===========  ===========  ===========  =========
Run    Commit   Cells        Placed WNS   Placed TNS   Hold, SS     Area
                (synthesis)  (ps)         (ps)         (ps)         (um2)
=====  =======  ===========  ===========  ===========  ===========  =========
13c    8378d54  139,709      -32.8        -143.5       +33.3        34,242
15a    2802273  not read     -257.9       -2,299.9     +24.5        34,201
15b    a64b941  138,984      -85.0        -495.1       +29.6        34,220
15c    c85f3d3  139,709      -32.8        -143.5       +33.3        34,242
=====  =======  ===========  ===========  ===========  ===========  =========

Run 15b misses the placed bar of -55 ps. Its worst paths are::

   -85.0 s1_aw_user[0] g_channel[3].u_ingress.head_class[5]$_SDFF_PN0_
   -32.4 u_inval_engine.ltr_block$_SDFFE_PN0P_ g_channel[3].u_egress.ltr_valid$_SDFFE_PP0P_
   -31.9 u_inval_engine.ltr_block$_SDFFE_PN0P_ g_channel[3].u_egress.ltr_vpn[34]$_DFFE_PP_

The first path runs from the fabric pin, with its 500 ps input budget,
through the last-translation compare and the context decode into the bank
request of channel 3's class register. It passes about 180 ps of repeated
wire, 75 ps between the pin and the compare and 110 ps between the decode
and the class register. Of the two fixes, only the hold reaches this cone,
and the bank request's term of it is unchanged, since a valid context that
is not held is the same with or without the valid bit in the hold. Run 13c
placed the same path at +39.6 ps.

Run 15c gives run 13c's figures to the tenth of a picosecond, so the flow is
repeatable and the loss comes with the new netlist. Synthesis of run 15b
has 725 cells fewer than run 15c, far more than the two fixes remove, so
the flat technology mapping changed beyond the two units, and the placement
with it.

Run 15d takes run 15b through the tree, the chains and repair (``make repair
NUM_CORES=4``). Its ``logs/repair.log`` ends::

   After the tree:  SS setup -129.5  SS hold -86.2  FF setup 185.5  FF hold -66.0  slew misses 6650
   After setup repair:  SS setup -4.1  SS hold -86.2  FF setup 228.3  FF hold -66.0  slew misses 20
   Placed with the tree:  SS setup -4.1  SS hold 30.3  FF setup 228.3  FF hold 10.8  slew misses 33
   Design area 35417 um^2 66% utilization.

Its worst path is the same fabric pin into the class register (-4.1 ps),
against +2.3 ps in run 13d, and the engine's ``ltr_block`` into the egress
follows at +3.4 ps.

Tests
-----

On commit a64b941 with its testbench, ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` reads::

   PASS  bench        16 of 16 items passed, 437 s
   PASS  coverage     3 of 3 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 1127 s

with 100% of lines, 99.8% of branches, and 27 of 30 and 20 of 20 mutants
caught. The three survivors are those of ``signoff/pending``. The twelve
bench runs now take about 31 s of the 40 s allowed, against about 12 s
before, mostly because the testbench waits for the local invalidations of
its context setup.

Class register of channel 3
---------------------------

Runs 15e to 15g place the changes below with the same flow (``make place
NUM_CORES=4``), timed at SS with ideal clocks like runs 15a to 15c.

A timing query on the run 15b database shows where the 180 ps of wire goes.
The context index leaves its pin at x = 137 um and runs about 70 um west to
the decode, back east to the last-translation compare, and west again to the
class register beside the crossbar::

   Startpoint: s1_aw_user[0] (input port clocked by clk)
        9   43.2  627.1 ^ _218690_/Y (BUFx2_ASAP7_75t_SL)     x 67.9  y 120.2
        9   36.2  815.8 v wire15808/Y (BUFx4f_ASAP7_75t_L)    x 71.8  y 115.8
        2   32.3  995.4 ^ _235854_/Y (AND2x2_ASAP7_75t_L)     x 109.3 y 112.9
        1   25.3 1132.8 ^ wire1484/Y (BUFx2_ASAP7_75t_SL)     x 77.2  y 99.4
   Endpoint: g_channel[3].u_ingress.head_class[5]$_SDFF_PN0_  x 66.4  y 95.3
                              -85.0   slack (VIOLATED)

The decode sits at x = 68 um because flat synthesis built one class decode of
the context table for all four channels, since each ingress decoded the same
table flops. The valid bit of context 13 reaches it through an OR3 and a
buffer of fanout 10 at x = 58 um, so the 16-to-1 selects of every channel
were placed beside that shared decode, near channels 0 and 1, and the pin of
channel 3 had to travel to it. The pass bit of the same class register
(``head_class[2]``) failed as well, at -30.9 ps, with no compare in its path.

The second group has the same kind of cause. The single ``ltr_block`` flop
of the engine drives every ingress and egress, and its net was buffered as
one chain from x = 131 um west to x = 28 um and back, so that channel 3's
egress received it after about 550 ps of buffers.

The fix keeps the behaviour cycle for cycle:

* The context table computes the class of every context after the next
  edge from the terms that load its registers (``class_next``), and each
  ingress registers that into its own copy of 48 flops, with a keep
  attribute. The copy equals the table's class in every cycle, and an
  assertion in the table compares its class with the value that it
  predicted one edge earlier. The pin's decode now reads only flops of its
  own channel. The bank request is picked by the VPN compare from two
  precomputed bits of the context, with and without the last-translation
  register's cover (commits 9edca83 and df513fd).
* The engine keeps four copies of ``ltr_block``, one per channel, loaded on
  the same edges and kept apart in synthesis (commit d9a9880), with an
  assertion that they agree (commit 671a6b9).

Run 15e (commit d9a9880) lacked the keep attribute on the class copy, and
synthesis merged the four channels' copies into one set of 48 flops in
channel 3. The class group still passed (+15.4 ps), but the worst paths had
moved into the miss queue. Run 15f adds the attribute. Its class group reads
+43.9 ps and the ``ltr_block`` group +143.5 ps, but the miss queue's
``release_free[0]`` flop was placed at x = 39 um beside channel 0's egress,
which the drop that it gates reaches, 160 um from the release choice and the
slot SRAM that it also drives::

   Startpoint: u_miss_queue.release_free[0]$_SDFF_PN0_       x 39.2  y 124.7
   Endpoint: u_miss_queue.u_slot_ram.u_ram                   x 199.9 y 2.2
                             -165.8   slack (VIOLATED)

Run 15g gives the drop its own kept copy of each release-free flop, with the
same input and an assertion that both agree (commit 8fbf78b). The flops of
both copies then sit at x = 158 to 184 um. Its report reads::

   tns max -61.48
   wns max -44.47
   -44.5 u_miss_queue.pick[3]$_DFF_P_ u_miss_queue.phit_held[7]$_DFF_P_
    -7.4 u_miss_queue.drop_ready[1]$_SDFF_PN0_ u_miss_queue.u_slot_ram.u_ram
    -3.0 _246924_ u_link_rx.control_field[0][135]$_DFFE_PP_

A timing query on the run 15g database gives the groups of this change:

========================================  ===========  ===========
Group                                     15b (ps)     15g (ps)
========================================  ===========  ===========
Any path into ``head_class``              -85.0        +107.5
``s1_aw_user`` into channel 3's class     -85.0        +135.5
Into the last-translation registers       -32.4        +243.6
Into the class copies                     no copies    +326.7
========================================  ===========  ===========

The leading path of run 15g starts at bit 3 of the miss queue's pick
register (a bit of the parked translation), placed at x = 93 um, and runs to
the compare with the parked-hit entries at x = 284 um and back to
``phit_held[7]`` at x = 171 um. It was not changed.

Results of this change
----------------------

=====  =======  ===========  ===========  ===========  ===========  =========
Run    Commit   Cells        Placed WNS   Placed TNS   Hold, SS     Area
                (synthesis)  (ps)         (ps)         (ps)         (um2)
=====  =======  ===========  ===========  ===========  ===========  =========
15b    a64b941  138,984      -85.0        -495.1       +29.6        34,220
15e    d9a9880  138,738      -111.1       -7,322.7     +31.9        34,236
15f    df513fd  140,171      -171.7       -2,712.6     +21.3        not read
15g    8fbf78b  140,156      -44.5        -61.5        +33.2        34,330
=====  =======  ===========  ===========  ===========  ===========  =========

On commit 8fbf78b with its testbench, ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` reads::

   PASS  bench        16 of 16 items passed, 557 s
   PASS  coverage     3 of 3 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 1078 s

with 100% of lines, 99.8% of branches, and 27 of 30 and 20 of 20 mutants
caught. The three survivors are those of ``signoff/pending``. One drawn
mutant falls in the new code (``active_ctx`` stuck in the table's
``held_next``) and is caught by ``+test=registers``. The twelve bench runs
take 33.1 s of the 40 s allowed.

Run 15h takes run 15g through the tree, the chains and repair (``make repair
NUM_CORES=4``). Its ``logs/repair.log`` ends::

   After the tree:  SS setup -72.9  SS hold -48.9  FF setup 287.5  FF hold -37.0  slew misses 6799
   After setup repair:  SS setup 19.5  SS hold -48.9  FF setup 287.6  FF hold -37.0  slew misses 0
   Placed with the tree:  SS setup 19.3  SS hold 30.9  FF setup 287.6  FF hold 13.0  slew misses 8
   Design area 35443 um^2 66% utilization.

Its worst path at SS is the miss queue's ``entry_send[1]`` into ``treq_vpn[3]``
(+19.3 ps), against -4.1 ps in run 15d and +2.3 ps in run 13d.

Run 15g meets the placed bar of -55 ps, but not run 13c's -32.8 ps. The
leading path moves between runs (from the class register in 15b to the miss
queue's release and pick registers in 15e to 15g), so much of the change in
WNS between runs comes from placement, not from these groups alone.

Not checked
-----------

Run 15b misses the placed bar, and run 15d misses setup by 4.1 ps after the
tree and repair. The pick register's path into the parked-hit compare, which
leads run 15g, was not changed. When these runs were made, no copy of the table
with a wrong prediction had been built, so the assertion
``class_predicted`` had only been seen to pass. The patch
``tests/cases/assert_copy_class_hold.patch`` of ``make
assertion-selftest`` later made it fire. Run 15f's
area was not read before run 15g overwrote its report. None of the runs was
routed, and no equivalence, gate-level simulation, crossing check or scan
check was run on these netlists.
