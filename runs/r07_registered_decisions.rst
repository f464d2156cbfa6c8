Run 07: registered decisions on the worst placed paths
======================================================

Run 05 placed with WNS -416 ps and TNS -181 ns at SS over 2,056 endpoints.
Its worst paths ran from one unit's decision through long wires into another
unit's registers and back: the miss queue's release choice, the egress head
into the trackers' lookups, the drop check into the park compares, and each
ingress's admission through the crossbar into the other channels. Each was
rebuilt so that the decision comes from registers (commit 7669d81; see the
commit for the unit-level arrivals with ideal wires).

Placements
----------

Runs 07a, 07b and 07d use the flow of commit 80f04a0 and its floorplan rule (a 1.6:1
core at 52% from the synthesized area).

==========================  ===========  ===========  ===========  ===========
Placed, SS, ideal clock     Run 05b      Run 07a      Run 07b      Run 07d
==========================  ===========  ===========  ===========  ===========
Cells (synthesis)           118,431      130,458      134,116      133,624
Cells and SRAMs, um2        26,555       27,841       28,127       28,121
Core, um                    287 x 179    294 x 184    294 x 184    294 x 184
WNS, ps                     -416         -722         -275         -207
TNS, ns                     -181         -38          -5.9         -9.0
Failing endpoints           2,056        351          101          119
==========================  ===========  ===========  ===========  ===========

Run 07a placed the ingress, egress, tracker and miss-queue changes alone.
Two groups were left, and both came from the changes of this round:

=========  =====  ==============================================================
Slack ps   Ends   Path
=========  =====  ==============================================================
-722       31     miss queue ``release_reading`` to the release translation
-486       5      miss queue ``release_reading`` to ``release_ref``
-196       209    ``u_core_reset_sync.stage2`` to logic in every unit (57 groups)
=========  =====  ==============================================================

The copy of the release grant stood about 500 ps of wire away from the
choice it feeds, and the translation of the chosen candidate was selected
from all 32 miss and parked-hit entries after the choice. The three
release-free terms are now one flop beside the choice, and each channel's
candidate reads its translation from its registered reference, so the grant
only picks one of four at the end. The reset came from one synchronizer flop
through about 24 buffers, arriving after 1 ns at the far units. Each unit now
takes it from a register of its own (``tbu_reset_stage``), asserted with the
synchronized reset and released one edge later, so that every unit leaves
reset on the same edge. A first version used plain flops, and synthesis
merged the 21 copies into one; it also failed ``test=reset_lengths``,
because an egress could still issue in the first cycle of a reset.

Run 07b has those changes. Its remaining groups:

=========  =====  ==============================================================
Slack ps   Ends   Path
=========  =====  ==============================================================
-275       8      egress ``park_read`` to ``query_id``
-210       3      miss queue ``entry_send`` to egress ``park_read``
-206       4      register port ``access_addr`` to ``cross_rdata``
-190       3      miss queue ``entry_send`` to ``chain_valid``
-147       1      miss queue ``entry_send`` to the slot SRAM
-81        10     miss queue ``stage_valid`` to ``miss_held``
-78        5      slot SRAM read data to tracker 1 ``look_read``
=========  =====  ==============================================================

The egress and miss-queue groups are the park handshake, which the
specification decides in one cycle (``park_valid`` to ``park_ack``), and
the egress's next-head query that follows it. Each crosses between the
egress and the miss queue twice, with 100 to 170 ps of wire on each
crossing. They need the park answer a cycle earlier or the two units closer
together, and neither was tried in this run. The register-port read selected
a context entry from the far context table and formed the read data in the
same cycle. It now registers the selected entry, the hold bit and the status
bits in the access cycle and answers one edge later, which the four-phase
handshake does not show.

Run 07d (commit 4e9f015) has the register-port change. The read path is
down to -76 ps, and the miss queue's park stage now leads the list:

=========  =====  ==============================================================
Slack ps   Ends   Path
=========  =====  ==============================================================
-207       6      egress ``park_read`` to ``query_id``
-150       24     miss queue ``stage_channel`` to ``chain_held``
-142       13     miss queue ``stage_channel`` to ``phit_held``
-130       2      miss queue ``same_page_held`` to ``drop_ready``
-114       8      miss queue ``drop_ready`` to ``chain_held``
-104       6      miss queue ``release_free`` to the slot SRAM
-76        4      register port ``access_addr`` to ``cross_rdata``
=========  =====  ==============================================================

The park-stage groups are the ones that a pick register ahead of the stage
would cut. A version of the miss queue with that register met about 690 ps
with ideal wires, but failed ``test=ordering`` (AR0 and AR1 did not return
to two translations per cycle after their fills), so it is not in the RTL.
The differences between runs 07b and 07d outside the register port are
placement noise of the same size as the changes.

Tree and repair of run 07b (07c)
--------------------------------

The clock stage with the leaf split moved 790 leaf buffers to their
registers and added 330 for spread leaves. Repair, timed with placement
parasitics:

::

   After the tree:  SS setup -409.4  SS hold -100.6  FF setup 202.0  FF hold -71.0
   [INFO RSZ-0038] Inserted 619 buffers in 295 nets.
   [INFO RSZ-0094] Found 327 endpoints with setup violations.
   After setup repair:  SS setup -232.9  SS hold -100.6  FF setup 223.0  FF hold -71.0
   [INFO RSZ-0046] Found 7492 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9261 hold buffers.
   Placed with the tree:  SS setup -233.6  SS hold 17.5  FF setup 223.1  FF hold 11.3
   tns max -2438.22

The tree adds about 130 ps to the worst setup path, and three setup passes
take back 177 ps of it. Hold after the tree was -100.6 ps at SS and
-71.0 ps at FF, the worst at a scan input in bank 0, against -77.8 and
-52.9 ps in run 05, and repair needed 9,261 hold buffers against 7,758. The
hold paths have not been read yet, so the part that the leaf split plays in
this is not known.

Global routing of run 07c with the adjustments of run 06 ran alongside the
other work of the session, with more threads busy than the machine has
cores. It was still in its extra congestion iterations after twenty of the
fifty (about 105 minutes, against 12 minutes for the whole run 06 global
route) and was stopped at the end of the session. Its overflow during the
iterations is not printed, so whether the run 07c placement routes without
overflow is not known yet.
