Pipal-TBU design review
=======================

This table keeps the faults found in the plan of Pipal-TBU, each with its
failing case, before any design work began. R1 to R12 come from the first
review of the plan against the requirements, and S1 to S6 from a second
reading. The specification then changed parts of the plan, which rows A1
to A6 record, and P1 to P8 and Q1 to Q9 come from reviews of A5 and A6.
Every fix below is part of the specification.

A test is a testbench run, named by its plusarg. ``make model`` runs the two
Murphi models, one of the link messages and one of the bank pipeline with
park and release. Timing runs are ``signoff run`` on the extracted layout.
``make assertion-selftest`` applies each patch ``tests/cases/assert_*.patch``
to a copy of the RTL, runs the bench part that the patch names, and passes
for that patch only if every assertion that it names fails at the first
edge at which any assertion fails.
``+test=park_races`` is the part of ``+test=misses`` that runs alone there.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A read channel streams one ID into a cold cache. The first request
       misses and 127 more of that ID park behind it. A 7-bit chain count
       wraps to 0, and the next hit of that ID leaves ahead of all 128.
     - Serious
     - Chains carry an 8-bit count. When the parked slots, miss entries,
       parked-hit entries or chains run out, the channel's result buffer
       holds.
     - ``+test=ordering``
   * - R2
     - One ID misses a page and then reads 31 cached pages. Each parked hit
       takes a miss entry, so all 32 entries serve one page in flight, and
       misses on the other channels wait about 170 cycles.
     - Serious
     - Parked hits keep their translation in 16 parked-hit entries. A full
       table stops only the channel that parks.
     - ``+test=misses``
   * - R3
     - AR0 and AR1 both stream ID 0 and both miss. Every later ID-0 result
       parks, parking and release each run at one per cycle, and the backlog
       never drains, so the block stays at one translation per cycle.
     - Serious
     - Once every entry of a chain is resolved, new requests of that ID wait
       at the head of the result buffer instead of parking, so the chain
       drains.
     - ``+test=misses``
   * - R4
     - AR1 misses page Q. AR0 then misses page P on ID 5, and a request of
       ID 6 merges into Q. With one parked list per channel, ID 6 waits
       behind ID 5 until P resolves, and so does every later ID-6 hit.
     - Serious
     - Parked requests form 32 chains keyed by channel and ID, and the head
       of a chain is released when its own entry resolves.
     - ``+test=ordering``
   * - R5
     - A read of ID 5 misses and a stale hit of ID 5 parks behind it, both
       before an epoch flip. The miss's fill arrives after the flip and is
       tagged with the new epoch, so its retirement takes the old-epoch count
       of the hit, and the sync completes while the hit still uses the old
       translation.
     - Serious
     - Every request is tagged at its stage-4 lookup, hit or miss, and keeps
       that tag through parking, fill and release. Parked requests count in
       the sync.
     - Pipeline model, ``+test=inval``, ``+test=stress``
   * - R6
     - A miss entry requests page P. Two invalidations overtake the fill and
       each cancels and re-requests, so a one-bit generation returns to its
       first value and the stale fill is accepted after the sync.
     - Serious
     - A miss entry has at most one request on the link. A cancelled entry
       waits for its outstanding fill, discards it and then requests again.
     - Message model, ``+test=inval``, ``+test=stress``
   * - R7
     - In bank 1, set 40, a scan read, a fill read, the scan write and the
       fill write follow each other. The fill writes the old row back and
       restores an invalidated entry.
     - Serious
     - A bank runs one read-modify-write at a time.
     - ``+test=inval``, ``+test=stress``
   * - R8
     - After ``rst_n`` alone, a fill walked before the reset returns with an
       entry index that now belongs to another page, and a B response for a
       remapped ID issued before the reset frees an ID now used by another
       write.
     - Serious
     - After a core reset the block sends a link reset and drops fills until
       it is acknowledged, and its credits restart there. Link and response
       valids are ignored during the reset. ``rst_n`` must be applied
       together with the reset of the response sources and of the SMMU's
       link side.
     - Message model, ``+test=resets``, ``+test=reset_lengths``
   * - R9
     - With ``scan_en`` held at 1 in the flow's shift constraints, the timer
       passes no edge through a clock gate, so chain hops between gated flops
       get no hold repair, and sign-off, which does time them, finds hold
       misses at FF.
     - Serious
     - The flow's constraints leave ``scan_en`` free. Only the sign-off modes
       hold it by case analysis.
     - ``signoff run``, shift mode, SS and FF
   * - R10
     - Four channels stream bursts at 0.5 requests per cycle each. In about
       20% of page mixes three channels' current pages share a bank, which
       serves one per cycle, and the block averages about 1.9 translations
       per cycle.
     - Serious
     - Each channel keeps the translation of its last lookup and serves
       requests to that page without a bank access. Every invalidation
       clears it.
     - ``+test=workload`` (``translations_per_cycle`` at least 2)
   * - R11
     - With 2-bit counts only three transactions of one ID can be in flight,
       so a single-ID DMA stream with a 50-cycle response time gets 0.06 per
       cycle. Counts wide enough for real traffic add about 2,500 flops, and
       the cells no longer fit the outline at 52%.
     - Serious
     - 6-bit counts per remapped ID, holding the channel at 63. The flop
       budget is about 18,800, and the outline is derived from the first
       synthesis.
     - ``+test=remap`` (63 in flight on one ID, stall at the next), first
       synthesis for the size
   * - R12
     - Acceptance at edge 0 and the outbound register at edge 6 put the
       outbound handshake at edge 7, exactly the limit, so any added register
       slice breaks it.
     - Minor
     - The latency is counted to the outbound handshake, and no stage may be
       added to the hit path.
     - ``+test=latency``
   * - S1
     - AW0 sends a write that misses page P and then a write to cached page Q
       on another ID. The Q write leaves first, while the W data, which does
       not pass through the block, stays in the master's order, so the slave
       writes P's data to Q's address.
     - Serious
     - Write channels key their chains by channel alone, so the AWs of one
       port leave in acceptance order.
     - ``+test=ordering``
   * - S2
     - During a scan, the hit of a lookup that read its row before the scan
       reloads the last-translation register with the old page, and requests
       after the scan use it.
     - Serious
     - The register is cleared while an invalidation is in progress, and it
       is loaded only by a hit whose lookup was admitted while none was in
       progress, and only while none is.
     - ``+test=inval``, ``+test=stress``
   * - S3
     - A hit of page P parks before an epoch flip, holding the old
       translation. A request to P looked up after the flip parks, merges by
       page and leaves with the old translation, but carries the new epoch
       tag, so the sync does not wait for it.
     - Serious
     - Parked hits merge only on equal page, context, translation and epoch
       tag.
     - ``+test=inval``, ``+test=stress``
   * - S4
     - Software rewrites a valid context for a new stream. Until the local
       scan reaches their sets, the new stream's requests hit the previous
       stream's translations.
     - Serious
     - Requests of that context are held at ingress from the write until its
       local invalidation ends, as HOLD shows.
     - ``+test=registers``
   * - S5
     - The sign-off shift mode holds ``scan_en`` at 1, so the timer passes no
       edge through the clock gates, and hold on the shift paths of flops
       behind them is never signed off.
     - Serious
     - A timing run with ``scan_en`` free on each revision's extracted
       layout at SS and FF: ``make shift-enable-free`` on A0 with 5 ps of
       hold uncertainty, in ``make own-checks``, and the same run on B0 with
       10 ps, in ``make b0-checks``. ``make signoff`` runs both and fails if
       either fails.
     - ``make shift-enable-free``, ``make b0-checks``
   * - S6
     - An exclusive read and the exclusive write that follows get different
       remapped IDs, so the slave cannot pair them and the exclusive write
       fails.
     - Serious
     - The tracker maps by original ID alone, with separate read and write
       counts, and keeps the mapping after an exclusive read until a write or
       a non-exclusive read of that ID leaves.
     - ``+test=remap``
   * - A1
     - The plan cancelled parked-hit entries in the scope of an invalidation,
       and mapped remapped IDs by direction and original ID.
     - Change
     - Parked-hit entries are not cancelled, because every request parked on
       one carries the epoch tag of its own lookup and the sync waits for it.
       The tracker maps by original ID alone, as in S6.
     - ``+test=inval``, ``+test=remap``, pipeline model
   * - A2
     - The first tracker, with a shared pool and a lowest-free search, came
       to about 28,000 cells a port, and the block to 166,400 cells against
       the planned 48,000 (``runs/r01_first_synthesis.rst``).
     - Change
     - Original ID n owns remapped IDs n and n + 64 and alternates between
       them on each new mapping, which removes the pool's search and reverse
       compares (10,207 cells a port). ``MISS_DEPTH`` is 16.
     - ``+test=remap``, ``+test=stress``
   * - A3
     - At placement the worst path ran from a result-buffer head through
       the chain query, the park decision and the miss queue's grant, in one
       cycle across the block: -1,976 ps (``runs/r02_first_placement.rst``).
     - Serious
     - Not fixed yet. The park request must come from flops, one cycle
       later only for requests that park.
     - Placed timing
   * - A4
     - At placement at ``MISS_DEPTH`` 16, 11,884 endpoints failed, worst
       -1,290 ps (``runs/r03_placement_depth16.rst``). The chain query, the
       park grant and the head pop crossed between the egress units and the
       miss queue twice in one cycle, and the count limit crossed from the
       egress to the tracker and back. The cancel, the release choice and the
       link's ready each ran deep logic after a wire across the block. The
       netlist had 145,500 cells against the size bar of 144,000.
     - Serious
     - A head that parks moves into a two-entry park queue of its channel,
       and the miss queue stages one queue entry per cycle and parks it when
       every resource is there, comparing only the staged request, one
       cycle ahead, with a bypass for the park of the edge between. A queued
       hit whose key has no chain left is dropped into the release register.
       Chain answers and tracker lookups are registered one cycle ahead for
       the slot expected at the head, and the channel adds its own park queue
       and last taken park to the chain answer. The tracker writes each issue one edge late
       and adds it back in every lookup. The miss queue registers the cancel
       and the release registers' ready, and the link's ready only enables the
       request register. Per-slot and per-count clock gates and the single
       compare remove about 20,000 cells in unit synthesis.
     - All twelve bench runs, assertions in the miss queue and the tracker,
       unit synthesis. Placed timing not yet run.
   * - A5
     - At placement the worst groups were the park handshake: egress
       ``park_read`` to ``query_id`` at -207 ps, and the miss queue's
       ``stage_channel`` to ``chain_held`` at -150 ps and to ``phit_held``
       at -142 ps (``runs/r07_registered_decisions.rst``, run 07d). The miss
       queue's stage read the egress's park-queue registers and acknowledged
       the take in the same cycle, and the egress read the same registers for
       its chain check, so each cycle crossed between the units twice, with
       100 to 170 ps of wire on each crossing. A pick register ahead of the
       park stage failed ``+test=ordering``, because AR0 and AR1 did not
       return to two translations per cycle after their fills.
     - Serious
     - The park queue moves into the miss queue, behind a park register in
       each egress and two credits that return from a register. Each egress
       counts its parked requests per key, so whether a head may issue is
       decided from its own registers, and takes a dropped request from a
       drop buffer of its own. The chain question is asked for the slot
       expected at the head, from a register in the egress, its answer is
       registered in the miss queue, and it only chooses between park and
       wait. A pick register ahead of
       the park stage starts the compares from miss-queue flops, a taken
       queue entry is shifted out one edge later, and an arriving release is
       looked up in the tracker through the egress's lookup register.
     - All twelve bench runs, the order, queue-room, drop and count
       assertions, ``+test=ordering`` (R3 recovery within 400 cycles,
       which fails when hits of a parked key always park), pipeline model
       with the park register, queue, pick, stage, drop buffer and counts,
       placed timing of runs 12a to 12d (``runs/r12_park_handshake.rst``).
       Reviewed against the requirements and the specification, findings
       P1 to P8.
   * - P1
     - Review of A5. A hit of a key whose chain has ended is first in AR0's
       park queue, the release register is empty, and the round-robin
       choice moves on to channel 0 in the cycle in which the hit drops. The
       drop loads the release register while the pick register copies the
       same entry, which then parks into a new chain: the request leaves
       twice, the egress gets a third credit, and the per-key count falls
       while the request is still chained.
     - Serious as written
     - No fault in the RTL: a channel whose drop flag is set is left out of
       the choice (``pick_request``), and ``park_drop`` is gated by the pick
       register and the stage. The specification now says so.
     - Assertions ``drop_apart_from_pick`` and ``stage_parks_first``, the
       read-drop part of ``+test=ordering`` and the park races of
       ``+test=misses``. In ``make assertion-selftest``,
       ``drop_apart_from_pick`` fires on ``assert_p1_pick_drop`` in
       ``+test=ordering`` and on ``assert_p1_drop_held`` in
       ``+test=park_races``, and ``stage_parks_first`` fires on
       ``assert_p1_second_first`` in ``+test=ordering``
   * - P2
     - Review of A5. A release of channel 0 is chosen and read from the
       SRAM at edge r, and a queued hit whose chain has ended drops in cycle
       r + 1, while the miss queue's copy of ``release_ready`` still shows
       the release register of cycle r as empty. The drop loads the release
       register at r + 2 over the released request.
     - Serious as written
     - No fault in the RTL: ``release_free`` is cleared by the release
       grant, the SRAM read and a drop, so no drop follows a release choice
       until the release register is seen full. The specification now says
       so.
     - Egress assertions ``release_into_empty`` and ``one_release_source``,
       miss-queue assertion ``drop_closed``, and the park races of
       ``+test=misses``. In two of their rounds a queued hit is ready to
       drop in the cycle after a release choice of its channel, once the
       queued hit ahead of it parks. In ``make assertion-selftest``,
       ``release_into_empty`` fires on ``assert_p2_release_grant`` and
       ``assert_p2_release_read`` in ``+test=ordering`` and on
       ``assert_p2_release_drop`` in ``+test=park_races``, ``drop_closed``
       fires on ``assert_p2_choice_beside_drop`` in ``+test=park_races``,
       and ``drop_closed`` and ``one_release_source`` both fire on
       ``assert_p2_drop_after_choice`` in ``+test=park_races``
   * - P3
     - Review of A5. One key can reach a count of 130 in its egress (128
       parked slots and two queue entries); a narrower count wraps and a
       hit of that key issues ahead of 128 older requests.
     - Minor as written
     - No fault in the RTL: the counts are 8 bits wide. The specification
       now states it.
     - Assertions ``count_bound``, ``chain_count_bound`` and the count
       steps, and the key-limit part of ``+test=ordering``. In
       ``make assertion-selftest``, 7-bit counts wrap at 128 and fire
       ``count_rises`` (``assert_p3_key_width``) and ``chain_count_live``
       (``assert_p3_chain_width``), and parking without a free slot fires
       ``chain_count_bound`` (``assert_p3_slot_limit``), all in
       ``+test=ordering``. The bounds tightened by one fire there as well,
       so a chain reaches 128 and a key count 130. No break of the miss
       queue has made ``count_bound`` fire first (``assert_p3_key_bound``,
       listed in ``signoff/pending``): a key count above 130 needs more
       than 128 parked requests of one key, and the first park without a
       free slot breaks the miss queue's count sums one edge later. A
       count that never falls inside the egress fires ``count_bound`` in
       ``+test=ordering`` (``assert_p3_key_no_fall``, run alone)
   * - P4
     - Reviews of A5. A chain, miss entry or parked-hit entry whose last
       request is released at the edge at which the stage joins a new
       request to it can be read two ways: counted as minus one plus one, or
       freed at that edge, which leaves the joined request in a freed
       resource (a hang, or a release with another page's translation).
     - Serious as written
     - No fault in the RTL: a chain that is joined at its last release is
       kept, the count takes both steps at one edge, and entries are freed
       only at a count of zero with nothing merging. The specification now
       says so.
     - Assertions ``chain_kept_on_join``, ``entry_kept_on_join``,
       ``phit_kept_on_join``, the count steps, and the count sums
       ``chain_counts_add_up``, ``entry_counts_add_up`` and
       ``epoch_counts_add_up``, each of which must equal the parked
       requests. The join rounds of the park races of ``+test=misses``
       join a chain beside its releases and at the edge of its last one.
       In ``make assertion-selftest``, ``entry_kept_on_join`` fires on
       ``assert_p4_entry_free``, ``phit_kept_on_join`` on
       ``assert_p4_phit_free`` and ``count_falls`` on
       ``assert_p4_key_step``, all in ``+test=ordering``.
       ``chain_kept_on_join`` fires on ``assert_p4_chain_end``,
       ``chain_counts_add_up`` on ``assert_p4_chain_step``, and
       ``chain_counts_add_up`` with ``epoch_counts_add_up`` on
       ``assert_p4_count_step``, all in ``+test=park_races``. The count
       steps alone never fired on the last two, because a chain that loses
       a step still ends by its own count
   * - P5
     - Reviews of A5. The next-head query treats a head whose result is
       written at the edge that ends the settle cycle as not done, so the
       second of two back-to-back hits waits one cycle and leaves at edge 8.
     - Moderate as written
     - No fault in the RTL: the query is settled from the head and the
       slots behind it as they will be after the edge, and a result written
       at that edge counts as done, with its hit bit from the return wire.
       Back-to-back hits of one channel each leave at edge 7 after their
       own acceptance. The specification now says so.
     - The back-to-back part of ``+test=latency`` (two IDs, one ID, one
       bank, one page and runs of eight, on all four channels), which
       fails on a copy of the egress whose query leaves out the result
       written at the edge (a second hit at 8 cycles), while the single
       hits of that run still pass there
   * - P6
     - Reviews of A5. The specification does not require equal latency of
       the epoch-tag reports of the egress and the miss queue. With one more
       register on the miss queue's side, a request handed from the park
       register to the park queue at one edge is reported by neither unit
       for a cycle, and a sync can complete before it has issued.
     - Minor as written
     - No fault in the RTL: every unit forms its report from the registers
       that hold the request, with no register after it, and the engine
       registers the combined report once. The specification now requires
       equal latency and a report from each side of every move.
     - Assertions ``park_handoff_reported`` and
       ``release_handoff_reported`` in the top level, and the hand-off part
       of ``+test=inval``, which sweeps a miss's move into the park queue
       around the epoch flip. On a copy with one more register on the miss
       queue's park-queue report, the assertion fails as soon as the first
       misses park, and the hand-off part, with assertions off, fails when the sync
       completes before the miss has left; the other inval parts and
       ``+test=stress`` pass on that copy
   * - P7
     - Reviews of A5. The interface states that a request passes earlier
       requests of other IDs only while those wait for a fill, but a hit
       also passes a request whose fill has arrived and that is not yet
       released, and a queued hit that waits for a parked-hit entry.
     - Minor
     - The interface's ordering rule now says that a read passes earlier
       requests of other IDs while those are parked, queued or on their
       way to the release register, and why a parked request can wait
       after its fill.
     - The pass-resolved part of ``+test=ordering``: twelve AR0 chains of
       one page are released one by one after the fill, and hits of
       another ID accepted after the fill pass some of them. The case of
       a queued hit that waits for a parked-hit entry is not checked by a
       part of its own, and the part has not been shown to fail on a
       broken copy
   * - P8
     - Reviews of A1 to A3 against the final specification.
     - None
     - A1 and A2 hold. A3 is fixed in logic by A5, with placed timing only.
     - Placed timing of run 12d
   * - A6
     - With the egress and miss-queue change of run 12, placement at SS
       failed only on paths from the register port's access address
       (``u_cfg_regs.access_addr[8:7]``) through the context table's write
       decode and hold into the class register of every ingress
       (``g_channel[3].u_ingress.head_class[5]``), which crossed the block
       twice in one cycle: -268.7 ps with ideal clocks and -173.2 ps after
       the tree and repair.
     - Serious
     - The context table registers the written entry, decoded to one bit a
       context, and the field at the edge after the access cycle, and the
       entry changes at the next edge, the edge at which the acknowledge
       rises. The hold and the gate enables start from that register. The
       data comes from the access register, which holds it until the next
       access, and table assertions check that and the spacing of writes.
       The register port's read data, which placed at -11.2 ps in run 13a
       from the access address through the table's read mux and back, is
       formed from the address decode registered with the read sources.
     - All twelve bench runs, with the straddle part of ``+test=inval`` for
       a write in a stream of its own context's requests, which fails on a
       table whose hold rises two edges after the entry changes. Placed
       timing of runs 13a to 13d (``runs/r13_register_port_hold.rst``).
       Reviewed once, against the requirements and the specification
       alone, findings Q1 to Q9.
   * - Q1
     - Review of A6. Software disables context n, writes a new stream ID
       and enables it, while requests of n are past ingress. A request
       admitted just before the hold misses after the disable's cancel,
       and its translation request carries the old stream ID. Its fill
       lands in a set that the scan has already stepped. The two later
       writes find n invalid and start no scan, so a request accepted after
       the enable's ``cfg_ack`` hits the old stream's page.
     - Serious
     - Fault of the RTL, fixed: every write of SID, SSID or CFG starts a
       local invalidation and holds its context, valid or not. Starting
       one only for a context that is valid or held is not enough. When
       software waits for HOLD to clear after the disable, a miss that the
       cancel made discard its fill asks again under the old stream ID
       during the scan, and its fill is still in the bank when the rewrite
       finds the context neither valid nor held. Writes to invalid contexts
       now cost a scan of about 770 cycles each.
     - The disable part of ``+test=inval``, without and with polling of
       HOLD. Before the fix, the first form fails (34 errors). On a table
       that scans for valid or held contexts, the first form passes and
       the polled form fails (18 errors). Placed timing of run 15
       (``runs/r15_register_port_review.rst``) misses the -55 ps bar at
       -85.0 ps on a fabric pin's path into a class register, which the
       fix does not touch, against -32.8 ps before it, and reads -4.1 ps
       after the tree and repair.
   * - Q2
     - Review of A6. A translation request formed with the old stream ID
       in the cycle before the entry changes waits for class-0 credits. If
       its entry still counts as SEND, the local invalidation's cancel
       leaves it alone, and its fill lands after the scan.
     - Moderate as written
     - No fault in the RTL: the stream ID is read from the table at the
       edge at which the link transmitter takes the request, and the entry
       enters WAIT at that edge, so a request formed before the write is
       cancelled and one taken after it carries the new stream ID. The
       specification now says so.
     - The sid_credits part of ``+test=inval``, which fails on a copy of
       the transmitter that takes the stream ID from the cycle in which
       the request first stalled
   * - Q3
     - Review of A6. The core reset falls after the front end has sampled
       the acknowledge of a read of INFO but before it takes the data. The
       reset clears the read data and error bit, and the read completes
       without ``cfg_err`` and with zero data.
     - Moderate
     - Fault of the RTL, fixed: the core reset clears only the
       acknowledge, and the read data and error bit are cleared by the
       handshake alone. The specification and the interface's Resets
       table give one rule.
     - A core reset at each quarter ``cfg_clk`` period of a read of INFO
       in ``+test=resets`` (16 reads end normally and 8 with
       ``cfg_err``). Before the fix, 8 reads end without ``cfg_err`` and
       with zero data. Placed timing as for Q1.
   * - Q4
     - Review of A6. The hold of a rewritten context comes from the
       table's write register, which empties at the edge at which the
       entry changes. If the engine is busy, nothing holds the context
       until its local invalidation starts, and a stream of link
       invalidations could keep that invalidation from ever starting.
     - Moderate as written
     - No fault in the RTL: the table sets a held bit and a queued bit at
       that edge, and the held bit clears only when a scan that started
       after the latest write has ended. The engine alternates link
       messages and local invalidations. The specification now states the
       bits and the order.
     - The pending part of ``+test=inval``, which fails on a copy of the
       table whose held bit is set only when the engine takes the context
       (a stale hit and HOLD reading 0), and on a copy of the engine that
       serves link messages first (HOLD clears 3,022 cycles after the
       rewrite, against at most 2,700)
   * - Q5
     - Review of A6. The entries sit behind clock gates that only the
       write register enables, so the synchronous core reset never reaches
       them and a read after reset returns an old or unknown value.
     - Moderate as written
     - No fault in the RTL: each gate's enable includes the table's reset.
       The interface now lists the reset value of every register.
     - The context_reset part of ``+test=registers``, which programs four
       contexts and reads CFG in the first access after a core reset. It
       fails on a copy without the reset in the gate enables. The reset
       values read at the start of that run pass on that copy, because the
       testbench starts its flops at zero. The four-state run of
       ``scripts/xprop_sim.py`` makes no register access and does not
       cover this.
   * - Q6
     - Review of A6. If the table's write decode ignores ``cfg_addr[1:0]``
       or the HOLD field, a refused write still changes an entry and starts
       a local invalidation while it ends with ``cfg_err``.
     - Minor as written
     - No fault in the RTL: one decode drives the write register and
       ``cfg_err``. The specification now says so.
     - The refused part of ``+test=registers`` on a valid context, and the
       misaligned writes of that run, which fail on a copy whose write
       decode ignores ``cfg_addr[1:0]``
   * - Q7
     - Review of A6. If the sampled read sources run free, ``cfg_rdata``
       can change between the acknowledge and the front end's capture.
     - Minor as written
     - No fault in the RTL: the sources do load at every edge, but the
       acknowledge's data register takes the read data once, at edge 2,
       and holds it until the request falls. The specification now says
       so.
     - The status_edge part of ``+test=registers``, with a new retirement
       error between the sampling edge and the capture, which fails on a
       copy whose data register follows the sources while the acknowledge
       is high
   * - Q8
     - Review of A6. If the registered bank request leaves out the hold of
       the cycle before the edge, a held head wins its bank and is looked
       up with the new entry.
     - Minor as written
     - No fault in the RTL: a held head does not ask for its bank. The
       specification now says so.
     - The rewrite part of ``+test=inval``, which fails on a copy whose
       bank request leaves out the hold
   * - Q9
     - Review of A6. The edge at which a STATUS clear acts is not given, so
       the outcome of a new error in the cycle of the clear cannot be
       checked.
     - Minor as written
     - No fault in the RTL: the clear acts at edge 1, the edge at which a
       read samples STATUS, and an error that sets the bit at that edge
       survives. The specification and the interface now say so.
     - The status_edge part of ``+test=registers``: at each of 14 offsets
       an error that a read misses must survive a clear. It fails at one
       offset on a copy in which the clear wins over a new error.

The Murphi models and the testbench runs named here have been run; the
results and the runs that still fail are in ``doc/model_checking.rst`` and
``signoff/pending``. The timing runs of R9 and S5 need a routed layout and
have not been run. A4 has not had a review of its own. A5 was reviewed
twice, each time against the requirements and the specification alone:
an earlier form with the park queue beside the egresses showed eight
faults, of which the final form removes four (a drop that could pass its
own chain, a first entry copied twice into the stage, two arrivals on one
tracker read, and a drop racing a release in the cycle of its choice), and
P1 to P7 come from the final form. P1 to P6 are not faults of the RTL but
of the specification's wording, which now follows the RTL, and P7 is one of
the interface's wording. A6 was reviewed once, against the requirements and
the specification alone. Q1 and Q3 are faults of the RTL and are fixed, and
the other seven are of the specification's wording, each with a test that
fails on a copy of the RTL without the protection that the RTL has.
