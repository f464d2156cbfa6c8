Run 22: the mended A0 routed
============================

Run 21's A0 layout of the mended RTL is routed in detail from its repair
with the global routes, and the repairs on the routed layout start on it.
The bench gained the park race that run 21's RTL no longer reached.

Park race in the bench
----------------------

After run 21 the patch ``assert_p1_drop_held`` (the park drop without its
stage and pick guard) no longer fired on ``+test=park_races``. In every
earlier round the queued hits behind the chain's miss were picked one or
two cycles before the chain ended, so the pick register and the stage were
empty again by the time the release register was free and the drop could
go.

``park_races`` now ends with four more rounds. AR1 first takes every
parked-hit entry with an ID-9 miss and 16 ID-9 hits. Two ID-3 hits then
queue on AR0 behind an ID-3 miss. They cannot park, so they are picked and
staged every four cycles, and the miss is filled one cycle later in each
round, so that in one round the first hit is picked in the cycle in which
the chain ends. The bench checks that both hits leave after the miss and
that no ID-9 hit has left. With the broken copy, ``drop_apart_from_pick``
fails at 24,536 ns.

scripts/assertion_selftest.py with ``--control`` on all 24 patches, as
``make assertion-selftest`` runs it but at three cores, took 65 minutes on
commit 5822f64 beside the detailed route. 23 patches stop their bench part
on the assertion that they name, and ``assert_p3_key_bound`` is the one
miss (signoff/pending). ``signoff run --only
design,bench,coverage,mutants -j 3`` passes on the same commit: lines
100%, branches 99.8%, 27 of 30 mutants caught and 20 of 20 in control
logic, with the same three survivors. The twelve bench runs took 63 s in
all, beside the route.

Detailed route
--------------

The route ran at twelve threads alone (with the self-test and the mutant
check at three cores beside it) for 9,938 s, 2 h 32 min of it in the
router's 14 passes (73,835, 20,401, 17,765, 1,621, 424, 178, 111 and so on
to 0). The router's peak was 28,034 MB. On the extraction that the first
repair reads (``flow/extract.tcl``, the flow's constraints), against run
20's route of the older RTL:

=================================  ===================  ===================
Extracted route                    Run 20               Run 22
=================================  ===================  ===================
SS setup                           -15.7 ps             -8.3 ps
SS hold                            +25.4 ps             +22.0 ps
FF hold                            +6.7 ps              +6.4 ps
Pins over the slew limit           388                  300
=================================  ===================  ===================

The repairs on the routed layout
--------------------------------

The three repairs of the routed A0 layout now run at the detailed route's
twelve threads, since they run alone. In the first repair (``5_4_eco``),
the slew repair, aimed 10 ps under the limit, found 872 pins to mend,
resized 151 cells and inserted 1,389 buffers on 771 nets, which left one
pin over the limit. The setup pass then took SS setup to +5.8 ps with 10
resizes (7 of them Vt swaps) and 2 buffers, and the hold repair took FF
hold from +6.4 to +8.5 ps with one buffer and SS setup back to -2.5 ps,
which the second repair, with its 10 ps of margin, is there to take up.

DRT-1231 came three times in the first repair, each time on the D pin of
an unchanged scan flip-flop of the miss queue's slot array
(``g_slot[104].next[6]`` at 20% of the first pass, ``g_slot[108].next_ref[2]``
at 90% of the second attempt's first pass, ``g_slot[74].next[0]`` in the
third attempt's third pass, where the second pass had left 12,702
violations). Each time the stage took that net's wires away and routed
again from pin access, so that each attempt cost 35 to 60 minutes. On the
repair's legalized database (the stage run again at three threads up to
its legalization, with the same slack lines, and written out), 1,551
cells are new, resized or moved, but none of the three flops has a
changed cell within one site in its row or within 0.3 um in the rows next
to it, so a changed neighbour is not the cause. The router's pin access alone
(``pin_access`` at twelve threads, 9 min 44 s) on that database gives every
signal pin a preferred access point, one for each of the three D pins, so
pin access ahead of the route does not name them (run 23 gives the
cause). The error comes
inside the route itself, as late as a third pass, among the violations of
the repair's new routes (24,365 after the first pass of the third
attempt); it has not been traced further. At this rate the stage does not converge in reasonable
time. Fewer new routes (a slew repair of 1,389 buffers is most of this
repair) or routing the kept nets of the crowded rows again as well are
the causes to weigh before the repair is run again.

Not run or not met
------------------

* The first repair on the routed layout was in the fourth attempt of its
  detailed route when it was stopped, since it could not end within the
  session; its result, the second and third
  repairs, the final stage, B0 and both sign-off runs have not run on this
  RTL.
* ``make test`` was not run on a clean checkout of this run's commits; the
  sign-off bench, coverage and mutant checks above ran in the working
  checkout.
