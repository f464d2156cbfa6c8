Run 21: port and reset mends, and A0 laid out again
===================================================

Five behaviours at the block's ports broke rules of the interface, each
shown by a new testbench case that failed on the RTL of commit c553f61.
The RTL was mended at each cause, the chain question that one mend added
was split across its registers after the first placement, and A0 is being
laid out again from synthesis. B0 is built from the new A0 once its
repairs on the routed layout have closed.

RTL mends
---------

=====================================  ==================================  ==========================================
Case                                   Failing test on c553f61             Mend
=====================================  ==================================  ==========================================
A credit returned between the link     ``+test=resets``,                   ``tbu_link_tx`` counts ``ltx_credit``
reset and its acknowledgement let a    ``test_stray_credit``: "message     only after the acknowledgement
translation request leave early, and   type 1 before the link reset
gave nine class-0 credits after it     exchange has finished", "9 class-0
                                       flits sent after the
                                       acknowledgement without a returned
                                       credit, expected 8"
A fabric channel completed a           ``+test=resets``,                   The ready flops and the ``lrx_credit``
handshake at the first edge of a core  ``test_reset_before_edge``:         flops take the unit reset register as an
reset, and the reset lost the request  "channel 0 ready is 1 at edge 1 of  asynchronous clear
                                       the core reset", "lrx_credit is
                                       01 at edge 1 of the core reset"
A hit of the channel's last page left  ``+test=latency``,                  A head that matched the last-translation
at edge 8 when hits of another page    ``test_back_to_back``: "hit 5 (ID   register in the cycle before admission
had just reloaded the register         9) accepted at edge 8277 leaves at  is admitted with the translation of that
                                       edge 8285, 8 cycles later"          cycle (``covered_xlat``)
Hits of other IDs waited four cycles   ``+test=latency``,                  The chain question is asked for the slot
behind a hit that had to park          ``test_parked_hit_pass``: "hit of   expected at the head in the next cycle,
                                       ID 20 accepted at edge 10313        and compared in the miss queue as it
                                       leaves at edge 10324, 11 cycles     arrives
                                       later"
A ``cfg_rst_n`` that reached part of   ``make cfg-reset-test``: "context   Only the request, the acknowledge and the
a flop group before its edge sent a    0 field 2 reads 00000002 (cfg_err   front end's state take the register-port
mixed access into the core, or a       0), software wrote 00000000", 6     reset; the held access and both answer
mixed answer to the requester          failures in 16 cases                words load on register outputs alone
=====================================  ==================================  ==========================================

Each test passes after its mend, and the whole bench passes (``signoff run
--only design,bench,coverage``): lines 100%, branches 99.8%, with the
``test_mode`` arm of ``tbu_reset_sync`` the only branch not reached.

The first mend of the ready flops put an AND gate with the reset register
behind each flop. The interface gives ready and ``lrx_credit`` as flop
outputs, so the flops now take the clear themselves. Like the reset
registers, these six flops reset asynchronously and are not scan flops,
and ``scripts/check_floorplan.py`` allows them by name.

Chain question split
--------------------

The mended chain question, a register that takes the guessed head of the
next cycle, was the placement's worst endpoint:

::

   Startpoint: g_channel[0].u_egress.head_id[4]$_SDFF_PN0_
   Endpoint: g_channel[0].u_egress.query_id[4]$_SDFF_PN0_
                               -170.6   slack (VIOLATED)

The register was drawn towards its 34 comparators in the miss queue, and
its path from ``head_id`` through the park decision, the outbound issue and
the guess mux carried about 750 ps of wire buffers. The egress now
registers the IDs of the three slots that can be at the head and, apart,
the pick among them. The miss queue compares all three and picks the
answer after the compare. All twelve bench runs print the same lines at
the same edges with either form.

=========================  ==========  ==========
Placement, ideal clocks    WNS (ps)    TNS (ns)
=========================  ==========  ==========
RTL of c553f61 (run 20b)   -85.5       -0.484
Mends, one query register  -170.6      -1.514
Mends, split question      -85.1       -0.806
=========================  ==========  ==========

The mutant check on the split question left a new survivor,
``u_miss_queue.g_chain[11].id[1]`` stuck at 0 in the candidate compare,
since no bench run had more than a few chains in use when a hit of one
of their keys reached the head. ``+test=latency`` now fills all 32 chains
of AR0 in six rounds, with each ID bit at 0 and at 1 on every chain and
the parking hit in each position of its group, and checks that hits of
free IDs around it leave within 7 cycles. With that mutant written into a
copy of the RTL, the second round fails (free IDs' hits leave 342 to 348
cycles after acceptance).

Layout
------

Synthesis gives 143,009 cells (29,562 um2), 2,117 more than run 20's
netlist. The stages ran at eight threads beside the mutant check, so
their wall times are longer than run 20's.

=============  =========  =========  =========  ========  ========
Stage          WNS (ps)   TNS (ns)   Hold (ps)  Overflow  Area um2
=============  =========  =========  =========  ========  ========
placement      -85.1      -0.806     +33.3      not run   34,890
tree, repair   -66.0      -0.585     +14.9      not run   36,747
global route   -4.4       -0.005     +3.4       0         36,747
GR repair      -2.8       -0.003     +10.4      0         36,810
=============  =========  =========  =========  ========  ========

Setup is at SS and hold at FF, on the flow's constraints. On the database
after the tree and scan stitching (``4_2_chains.odb``), ``signoff run
--only rtl`` passes (7 of 7, with 8 of 76,172 compare points resting on
random cycles, ``covered_xlat[0]`` of AR0's ingress among them), and
``size``, ``structure`` and ``crossings`` pass (a configuration that names
that database, run with ``--only``). The worst path
after the tree runs from ``m1_ar_ready`` to the AR1 egress's tracker
question register ``look_id``, whose clock arrives 57 ps before the mean
that the port budget counts from.

Not run or not met
------------------

* No detailed route has finished on this RTL, and the repairs on the
  routed layout, B0 and both sign-off runs have not run on it.
* The pipeline model (``make model``) has not been changed for the chain
  question of the next cycle's head, nor run; ``rumur`` is not installed on
  this machine.
* ``make assertion-selftest`` ran 17 of its 24 patches on this RTL before
  the session ended it. Of those, 15 stop on their assertion.
  ``assert_p1_drop_held`` no longer fires on ``+test=park_races``, since
  that part no longer reaches a drop that becomes ready while the pick
  register or the stage holds an entry of its channel, and
  ``assert_p3_key_bound`` stays a miss as before.
* Detailed routing started from the repair with the global routes at
  twelve threads and was in its second pass, beside the CI check and the
  assertion self-test, when the session ended it.
