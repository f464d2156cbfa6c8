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

Not checked
-----------

Run 15b misses the placed bar, and run 15d misses setup by 4.1 ps after the
tree and repair. No change has been tried on the fabric pin's path into the
class register. None of the runs was routed, and no
equivalence, gate-level simulation, crossing check or scan check was run on
these netlists.
