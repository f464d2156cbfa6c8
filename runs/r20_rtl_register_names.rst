Run 20: the rtl misses traced to synthesis, and A0 rebuilt from a new netlist
=============================================================================

Run 20 has two parts. First, ``make signoff SIGNOFF_FLAGS=--record`` ran on
a clean clone of commit 93ae91b beside the kept build folder (run 20a).
Second, the ``rtl`` check's misses were traced to two steps of synthesis,
synthesis was changed, and A0 is being rebuilt from the new netlist (runs
20b to 20h).

Run 20a: the sequential sign-off target on run 18's final layout
-------------------------------------------------------------------

The target found A0 and B0 current by their content stamps and rebuilt
nothing. Its A0 run, alone at ``-j 12``, took 6,272 s (its routing check
last) and ended:

::

   SIGNOFF OPEN pipal_tbu (not signed off): 27 passed; open: rtl;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it recorded in ``runs/signoff.csv`` equals run 19's on
the same layout (the file came out unchanged): setup +11.0 ps at SS, hold
+7.1 ps at FF, worst pin 115.2 ps, IR 1.36%, 71.16 mW, and the same
``rtl`` miss (3 of 621 outputs and 9,558 of 24,418 registers). The target
was then stopped at the start of its B0 run, to free the memory
for the detailed route of the rebuild below; B0's last whole run is run
19's, and the sequential target has still not run to its end.

Where the rtl misses come from
------------------------------

The check lists what it could not prove in ``rtl/points.txt``. On run 19's
B0 netlist (the same as A0's with 87 buffers) the registers without a
partner are, on the RTL side, ``u_miss_queue.chain_waits_on[2][1]``,
``[2][8]``, ``[3][1]``, ``[3][8]`` and so on up to ``[31][8]``, and the
differing registers are led by ``u_miss_queue.chain_count[1][0]`` to
``[1][7]``. The netlist has ``chain_waits_on[0][0]`` to ``[0][255]`` and
``[1][0]`` to ``[1][255]``: the 32 words of 16 bits came out as 2 words of
256 bits. ``chain_waits_on[1][8]`` is then chain 16's bit 8 in the netlist
and chain 1's in the RTL, and the check paired them by name.

The stock synthesis script runs Yosys's ``memory`` pass on every unpacked
array. Its ``memory_share`` and ``opt_mem_widen`` steps merge the ports of
an array that is written all at once into fewer, wider words, and
``memory_map`` then names the flip-flops after the merged words. The check
reads the RTL with ``memory_collect`` and ``memory_map`` alone, so its
names keep the RTL's shape. Counting the flip-flops of each array by the
indices of their names in ``1_synth.v``, 20 arrays came out in another
shape, among them:

=================================  ============  ============  ============
Array                              RTL words x   Run 19        New netlist
                                   bits          netlist
=================================  ============  ============  ============
``u_miss_queue.chain_waits_on``    32 x 16       2 x 256       32 x 16
``u_miss_queue.chain_count``       32 x 8        2 x 128       32 x 8
``u_miss_queue.entry_count``       16 x 8        2 x 64        16 x 8
``u_miss_queue.phit_count``        16 x 8        2 x 64        16 x 8
``u_miss_queue.epoch_count``       2 x 8         1 x 16        2 x 8
``u_link_tx.request_msg``          2 x 79        1 x 156       2 x 77
``u_tracker0.look_read``           2 x 12        1 x 24        2 x 12
``u_tracker0.pend_id``             2 x 6         1 x 12        2 x 6
=================================  ============  ============  ============

The others are ``u_link_tx.credits`` and ``sync_msg``, the trackers'
``look_adds``, ``look_drops``, ``look_held`` and ``pend_value``, and
tracker 1's ``look_read`` and ``pend_id``. The RTL shapes are those of the
``memory`` pass with ``-nowiden`` on the RTL read as the check reads it;
``request_msg`` keeps 77 of its 79 bits, as before.

The change
----------

``flow/synth.tcl`` now inserts ``proc``, ``memory_collect``,
``memory_map`` and ``opt_clean`` ahead of the stock script's coarse steps,
so that every array becomes flip-flops word by word in its own shape before
``memory`` could merge anything. Synthesis then gave 140,892 cells and
29,298 um2 (run 19's netlist: 140,156 and 29,172 um2), 24,631 flip-flops
(24,635).

A first ``signoff run --only rtl`` on that netlist with scan inserted
(``2_6_scan.odb``, which the check reads as it reads the final netlist)
left 44 registers differing, all behind 4 RTL registers without a partner:
``g_channel[0..3].u_egress.release_valid``, the miss queue's
``release_channel``. The RTL holds that register beside ``release_reading``
with the same next state and reset, as a copy whose flops can sit near the
egresses, and marks ``release_reading`` with ``keep``; ``opt_merge`` folded
the copy into it. The script now sets ``keep`` on the copy's flip-flop cell
as well (and stops if the front end no longer names it
``$driver$release_channel``).

With both steps, the check on the new scan netlist:

::

   PASS  rtl          7 of 7 items passed, 488 s
           note: not a full proof: 4 of 75739 compare points rest on 20000
           random cycles (g_channel[0].u_egress.ltr_xlat[0], ...)

and the same with the ``[[retimed]]`` entry for ``cfg_rdata`` bits 22, 26
and 28 left out of the configuration (540 s), which is therefore dropped:
those registers are now proved. These two runs judged the scan netlist
before placement with ``--only rtl``; they are not the whole sign-off
run, and the routed netlist has not been judged yet.

The rebuild
-----------

The new netlist changes every stage after synthesis. The stages ran at the
Makefile's thread counts (8, and 12 for detailed routing), the floorplan
stages to the scan swap at 4 (run again at 8 into another folder, they gave
a byte-identical ``2_6_scan.odb``), beside the
sign-off run of run 20a until it ended. Against the logs that the same
stages left on the old netlist in the build folder of runs 16 to 19 (SS
setup with the flow's constraints, FF hold):

=================================  ===================  ===================
Stage                              Old netlist          Run 20, new netlist
=================================  ===================  ===================
Placed, ideal clock (WNS, TNS)     -44.5 ps, -0.061 ns  -85.5 ps, -0.484 ns
Tree and repair (setup, FF hold)   -44.0 ps, +14.6 ps   -24.7 ps, +14.5 ps
Global route (setup, overflow)     +2.5 ps, 0           +0.1 ps, 0
Repair with the global routes      +8.5 ps, +10.3 ps    +10.0 ps, +10.1 ps
=================================  ===================  ===================

The placed figure misses the placement stage's aim (-55 ps): the worst
paths run from ``u_miss_queue.drop_ready[1]`` to the slot RAM's read
address through 17 wire buffers (-85.5 to -27.8 ps, 7 paths); the old
placement had the same path at -7.4 ps. The tree and the repairs then
reach a better setup figure than the old netlist's, and the early sign-off of the
placed database (``make early``) passes.

Detailed routing at 12 threads took 5,573 s (the old netlist's last
route: 5,217 s) and ended with no violation after 33 passes (72,312,
20,426, 18,121, 1,746, 479 and so on; one violation stayed from the 17th
pass to the 32nd), where the old route ended after 17; the router's
peak was 27,573 MB. The extraction that the first repair on the
routed layout reads (``flow/extract.tcl``, the flow's constraints) against
the same stage of the old netlist:

=================================  ===================  ===================
Extracted route                    Old netlist          Run 20, new netlist
=================================  ===================  ===================
SS setup                           -27.4 ps             -15.7 ps
SS hold                            +28.5 ps             +25.4 ps
FF hold                            +8.5 ps              +6.7 ps
Pins over the slew limit           301                  388
=================================  ===================  ===================

The repairs on the routed layout
--------------------------------

The first repair (``5_4_eco``, ``flow/eco.tcl`` unchanged, 3,523 s at
eight threads, its detailed route 2,969 s) added 1,203 cells and one hold
buffer, resized 178 cells (3 Vt swaps), moved 78 cells (at most 4.1 um)
and rerouted 2,358 nets. The second (``5_5_eco``, 10 ps more setup margin)
followed. In the flow's view (SS setup with the flow's constraints, for
the second repair its log's figure plus the 10 ps of margin; FF hold),
against the same repairs of the old netlist in runs 17c and 17d:

=================================  ===================  ===================
Step                               Old netlist          Run 20, new netlist
=================================  ===================  ===================
First repair, estimated            +5.6 ps, +8.4 ps     +5.1 ps, +8.1 ps
First repair, extracted            -9.2 ps, +8.5 ps     -22.0 ps, +7.7 ps
Second repair, estimated           +16.3 ps, +8.5 ps    +15.2 ps, +8.0 ps
Second repair, extracted           +11.0 ps, +8.5 ps    -8.0 ps, +8.1 ps
=================================  ===================  ===================

The first repair's worst path on its extraction runs from
``u_miss_queue.candidate_ref[3][1]`` to ``release_data[10]`` (-22.0 ps):
its capture clock arrives 68.7 ps before its launch clock (322.6 against
391.3 ps of insertion), and 15 of the 27 cells between the two
flip-flops are wire or slew buffers.

The second repair added 92 cells and one hold buffer, resized 22, moved
14 and rerouted 219 nets. Its detailed route met DRT-1231 (no access
point) on the scan enable of an unchanged flip-flop
(``u_miss_queue.entry_xlat[16]``, net ``net25650``) in its third pass,
took that net's wires away as the stage does, and routed again from its
first pass: 1,715, 343, 309, 194 and so on to 157 violations at the 12th
pass, and 157 still at the 64th and last (``DRT_END_ITER``), 2,570 s in
all. In its report they are 82 shorts, 45 end-of-line keep-outs, 10
end-of-line spacings, 12 metal spacings, 6 cut spacings and 2 cut shorts, most of them on a handful of nets (``net41770``,
``net41747``, ``net41746``). The stage wrote ``5_5_eco.odb`` regardless,
since ``flow/eco.tcl`` does not stop on the router's count: a weakness
of the stage, which the sign-off ``routing`` and ``drc`` checks would
catch. Its extraction reads setup 8.0 ps short at SS (18.0 ps with the
margin), where the old netlist's second repair reached +11.0 ps. The
run was stopped in the third repair, so ``5_6_eco``, the final stage, B0
and the sign-off runs are still to run; as it stands the new layout
misses setup and has routing violations, and the repairs on the routed
layout need another well-founded step before its sign-off run.
