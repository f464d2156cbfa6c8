Run 18: the hold of scan enable in shift, a third repair, and B0 again
======================================================================

Run 18 starts from run 17's repaired layout (``5_5_eco.odb`` and the
extraction that its stage wrote, ``5_5_eco.spef``). It repairs the hold of
``scan_en`` with the enable free in shift mode (design review case 5), which
was the one own check still failing, makes that repair an A0 stage that the
final stage reads, and builds revision B0 again from the new final A0
database.

Shift timing with scan_en free
------------------------------

``make shift-enable-free`` times shift mode with ``scan_en`` free and
``test_mode`` at 1 (``constraints/shift_enable_free.sdc`` with
``constraints/common.sdc``), one openroad session a corner. Run 17 had
reported it failing at SS by 17.1 ps, and FF had not been timed, since the
target stopped at the first failing corner. The target now times both
corners and fails if either fails, and ``make own-checks`` runs it.

The check's own figures were wrong
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first final database of this run the check failed at FF by 17.5 ps,
on the hold of ``u_miss_queue.u_slot_ram.u_ram/wdata_in[38]`` from
``u_miss_queue.park_payload[38]``, a path that sign-off had passed at FF
with +7.1 ps on run 17. The same path timed in ``func`` mode by the check's
script gave the same -17.5 ps, so the mode was not the cause. Timed in an
openroad session from the SPEF that the stage had written, the same path
read +14.7 ps, with the launching flop's clock at 199.6 ps instead of
134.6 ps. The check timed the layout straight after ``extract_parasitics``,
without writing and reading back a SPEF as the flow's extraction
(``flow/extract.tcl``, ``flow/eco.tcl``) and the views (``flow/views.tcl``)
do, and so read clock latencies about 65 ps short at FF; with the process
corner defined as in those scripts it read the same -17.5 ps, and without
``setRC.tcl`` too. Reading the SPEF, the check's worst hold at FF is +7.1 ps,
as sign-off's. ``scripts/shift_enable_free.tcl`` now writes the SPEF of its
extraction beside its report and times that. Every figure below is from
the fixed check:

==========================================  ===========  ===========
Layout                                      Hold at SS   Hold at FF
==========================================  ===========  ===========
Run 17 (``5_5_eco.odb``), before the fix    -17.1 ps     -17.5 ps
Run 17 (``5_5_eco.odb``)                    -31.5 ps     -22.5 ps
Run 18 final (``5_6_eco`` with filler)      +26.2 ps     +7.1 ps
==========================================  ===========  ===========

On run 17 the worst paths run from ``scan_en`` through its input buffer to
the SE pins of flops behind clock gates
(``g_channel[0].u_egress.g_slot[2].stored_xlat[14]`` and its neighbours),
whose clock arrives after the port budgets' reference. Setup with
``scan_en`` free is over 1.5 ns at both corners.

Cause
~~~~~

The flow's constraints (``constraints/flow.sdc``) time ``scan_en`` over
nine cycles and drop its hold check, so that a tree of some 25,000 loads
does not become the critical path of every repair. No stage therefore
repaired the hold of ``scan_en``, and the placement, the tree and the
routed repairs left those paths where they fell.

The third repair on the routed layout
-------------------------------------

``constraints/eco/scan_enable_hold.sdc`` restores the check for the repair
that reads it. The timer has no ``reset_path`` (the first trial stopped on
it), so the file takes the false path back with the timer's own
``sta::unset_path_exceptions -hold``, and a hold multicycle of 8 returns the
hold edge, which the 9-cycle setup multicycle moves 8 cycles on, to the
launch edge, as the shift-enable-free check times it. The flops of
``cfg_clk`` keep the false path: ``clk`` and ``cfg_clk`` have no common
period in the flow's constraints, and the timer put their hold edge some
71 ns away (-70,781 ps on ``u_cfg_port.cross_addr[1]``). The
shift-enable-free check, with both clocks at the tester's period, times
them.

``make eco-a0`` now runs ``5_6_eco``, the ECO stage on ``5_5_eco.odb`` and
its extraction, with the second repair's setup margin and this file, and no
setup passes. The final stage reads ``5_6_eco.odb``. The lines are the
flow's view, with the 43 ps setup uncertainty of the margin file (so setup
+1.0 ps there is +11.0 ps against the specification's 33 ps) and 5 ps of
hold uncertainty:

===========================  ===========  ==========  ==========  ==========
Step                         SS setup     SS hold     FF hold     Slew
                             (43 ps)                              misses
===========================  ===========  ==========  ==========  ==========
Extracted start (17d)        +1.0         -26.0       -20.4       15
repair_design                +1.0         -26.0       -20.4       15
Hold repair                  +1.0         +27.9       +8.5        15
After its route, extracted   +1.0         +27.9       +8.5        15
===========================  ===========  ==========  ==========  ==========

Before routing, the repair-only trial (``ECO_REPAIR_ONLY=1``) gave the same
lines. The stage added 3 hold buffers on the ``scan_en`` branches and 12
buffers for 32 slew misses at the flow's 90 ps, resized and moved nothing
and rerouted 22 nets. Its route needed no DRT-1231 retry; the stage took
51 minutes at eight threads (40 minutes of it in detailed routing, most of
that the router's pin access of the whole block) and 32 GB at its peak.
The first attempt was ended by the kernel's out-of-memory killer at 10% of
the first routing pass, when two sign-off runs started beside it, and it
was run again alone.

Revision B0 from run 18's final A0 database
-------------------------------------------

The first B0 repair on the final database stopped in ``repair_design``
with EST-0104 (inconsistent parasitics state). Since run 17 the stage
estimates every net before it reads the start's extraction, and it took the
filler out after those estimates; the A0 repairs start from routed
databases that have no filler yet, so only B0 met it. B0 now repairs a copy
of the final A0 database without its filler: ``flow/b0_filler.tcl`` takes
out the 592,684 filler cells and lists each by place, master and
orientation, and after the repair and its route it fills again and gives
each filler cell that stands where one of the start stood that one's name.
B0 also reads ``constraints/eco/scan_enable_hold.sdc``, so that its hold
repair covers ``scan_en`` at B0's 10 ps of hold uncertainty.

The repair at B0's margins (10 ps of hold uncertainty, a 90 ps transition
limit, ``scan_en`` hold timed), in the flow's view:

===========================  ===========  ==========  ==========  ==========
Step                         SS setup     SS hold     FF hold     Slew
                                                                  misses
===========================  ===========  ==========  ==========  ==========
Extracted start (18a)        +11.0        +22.9       +3.5        15
repair_design                +11.0        +22.9       +3.5        15
Setup repair                 +11.0        +22.9       +3.5        15
Hold repair                  +11.0        +23.6       +8.0        15
After its route, extracted   +11.2        +23.6       +4.3        15
===========================  ===========  ==========  ==========  ==========

Hold repair added 67 buffers for 87 endpoints, and setup repair found no
violation. ``repair_design`` found 27 slew violations and inserted one
buffer, and the same 15 pins stay over 90 ps, as after every repair since
run 17d. These nets extract two to three times slower than the resizer's
estimate of them, which is what it buffers by, so it sees no need to
buffer them. At SS, ``u_miss_queue.g_slot[47].u_link_gate.u_icg_part3/SE``
reads 115.2 ps extracted against 50.0 ps estimated (``load_slew40723``, a
BUFx10 on four loads with a 58.5 um bounding box), and ``_173556_/A2`` reads 109.8 ps
against 33.2 ps. The net of the second, ``net41218``, is a BUFx4 on six
loads with a 23 um bounding box, and it extracts at 21.6 fF, 3.1 fF of it
coupling, about what 100 um of wire gives, so its route runs far longer
than its bounding box. A scaled wire cannot cover such nets. The repair
needs a step that takes the extracted slew of each pin still over the
margin after ``repair_design`` and buffers at those loads
(``insert_buffer -load_pins -location``) or upsizes the driver. That is a
change to ``flow/eco.tcl``, which reruns the three A0 repairs, so it was
not made in this run.

The stage took 71 minutes at four threads, 61 of them in detailed routing
(four passes, with 188, 9, 6 and 0 violations, and no DRT-1231 retry), and
32.5 GB at its peak. It added 70 hold buffers and one other buffer, resized
and moved no cell and rerouted 142 nets. The filler went back with 592,230
of the start's 592,684 cells kept in place and 276 new. Its new routes took
3.7 ps of the 8 ps hold margin at FF. The first two attempts at eight and
then four threads, beside the A0 sign-off run, were stopped for memory ten
minutes into their first routing pass, and this one ran after that run had
ended.

``make b0-checks`` first failed on 452 scan-enable pins, which it read as
driven by a loop: the check followed a scan net back through at most 64
buffers and inverters, and with B0's hold buffers the path from some SE
pins to the ``scan_en`` port crosses 82 nets. The check now follows a net
until it reaches a source or meets a net for the second time, and reports
the longest path. On B0 every check then passed: no cell moved, 71 of
185,026 start cells touched (0.04%, at most 4%), SLVT 11.69% (at most
32%), hold buffers 0.74% of the cell area (under 10%), macros, pins and
the 3,774 clock-tree cells unchanged, and all 51,717 SI and SE pins driven
from the same source with the same parity. Scan shift through the 16
chains of the B0 netlist passed. The self-tests of the scan check
(``b0-selftest-si``, ``b0-selftest-se``) and ``b0-selftest-same`` were run
again on the changed check.

B0 therefore meets setup (+11.2 ps at SS) and hold (+4.3 ps at FF with
10 ps of uncertainty) in the flow's view, but fails its 90 ps transition
limit on the 15 pins above, the worst at 115.2 ps, so it is not closed. Its
sign-off run has not run on it.

Sign-off
--------

``signoff run signoff/pipal_tbu.toml -j 8 --record`` ran on run 18's final
database and GDS (commit 0b69ebf) in 1 hour 58 minutes at ``-j 8`` (the
routing check ended last, at 7,098 s). Beside it ran two attempts of the B0
repair, each stopped for memory in its first routing pass, the
shift-enable-free runs and the own checks. Its last line:

::

   SIGNOFF FAIL pipal_tbu (not signed off): 26 passed; failed: clocks; open: rtl;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` passed every item and failed only on its row in
``signoff/pending``, which had nothing left under it; the row is now
removed, so the next whole run on this layout reads SIGNOFF OPEN, with
``rtl`` open under its row. This is the first whole run that has reported
every check.

============  ========  ==================================================
Check         Result    Figures and notes
============  ========  ==================================================
lock          pass      2 of 2
size          pass      2 of 2, 140,147 cells synthesized
design        pass      14 of 14
structure     pass      7 of 7
equiv         pass      6 of 6: 621 outputs and 24,635 registers proved
                        equal to the synthesized netlist
bench         pass      16 of 16
coverage      pass      3 of 3
gatesim       pass      24 of 24, both netlists
placement     pass      4 of 4
crossings     pass      6 of 6
drc           pass      3 of 3; 71,004 markers, all in the 18 rules that
                        stock blocks break (V5.M6.AUX.2 21,245,
                        V4.M5.AUX.2 15,222, M4.S.5 8,305, and 15 more)
rtl           open      4 of 6: 3 of 621 outputs (``cfg_rdata[22]``,
                        ``[26]``, ``[28]``) and 9,558 of 24,418 registers'
                        next states differ, as on run 17; clocks, resets
                        and 1,258 macro inputs proved equal
mutants       pass      2 of 2
lvs           pass      7 of 7
power         pass      4 of 4, 71.16 mW at TT on ``test=workload``
grid          pass      7 of 7
electrical    pass      13 of 13; worst slew 115.2 ps at SS, 109.3 ps at
                        TT, 106.9 ps at FF, all on
                        ``u_miss_queue.g_slot[47].u_link_gate.u_icg_part3/SE``;
                        worst capacitance 7.7 fF of 23.0
parasitics    pass      3 of 3
corners       pass      11 of 11
slack         pass      45 of 45; setup +11.0 ps at SS (TT +179.9, FF
                        +266.3), from ``u_miss_queue.entry_send[1]`` to
                        ``treq_vpn[9]``; hold +7.1 ps at FF in both modes,
                        from ``s1_ar_addr[26]`` to
                        ``g_channel[2].u_ingress.entry[1][61]``
ir            pass      2 of 2; VDD 1.36% (9.49 mV), VSS 1.36% (9.52 mV),
                        at the slot SRAM of the miss queue, with ideal
                        supplies on the M9 pins
exceptions    pass      3 of 3, 14 exceptions over 534 endpoints
clocks        fail      16 of 17: port registers of ``clk`` within 19.0 ps
                        of their mean arrival at SS (at most 55.6 ps),
                        14.7 at TT, 13.2 at FF; register clock pins at
                        most 40.5 ps at TT (at most 60); the 17th item is
                        the stale pending row
constrained   pass      19 of 19
sdc           pass      23 of 23
macros        pass      11 of 11
routing       pass      6 of 6: no open, short or rule violation in
                        186,594 signal nets
goals         pass      3 of 3
levels        n/a       no hardened block
faults        n/a       no project fault is listed
record        n/a       20 figures written to ``runs/signoff.csv``
============  ========  ==================================================

Against run 08, the last run whose ``clocks`` check had reported, the port
registers' spread fell from 66.8 to 19.0 ps at SS and the worst register
clock pin at TT from 79.2 to 40.5 ps, with the clock stage of run 10 and
the repaired layout.

Own checks
----------

``make own-checks`` on run 18's final database, with the parasitics of the
sign-off run for the clock report, passed: scan shift through the 16
chains (24,610 flops); the four-state run on the synthesized and the final
netlist; layout measures (185,026 cells, SLVT 11.70% of the cells, 2,444
hold buffers of 178.3 um2, 0.72% of the cell area); the clock report in
both modes at SS, TT and FF (``clk`` at SS: insertion 327.2 to 397.2 ps,
skew 70.0 ps, worst tree pin 64.0 ps at ``clk_macro_0/Y``); and shift
timing with ``scan_en`` free, +26.2 ps of hold at SS and +7.1 ps at FF.
``make selftest-shift-enable`` fails that check at both corners with a
1 ns hold uncertainty (``tests/cases/large_hold_uncertainty.sdc``).


``make signoff`` now builds B0 before the sign-off runs, since the B0
route needs the machine's memory to itself, and then runs the command on
``signoff/pipal_tbu.toml`` and ``signoff/pipal_tbu_b0.toml`` side by side,
each at ``-j 6`` (``SIGNOFF_CORES``) with its log beside its out folder,
before ``make own-checks`` and ``make b0-checks``.
