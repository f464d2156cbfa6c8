Model checking
==============

The ordering and replay rules of Pipal-TBU are checked by two Murphi models in
``model/murphi``. ``tbu_messages.m`` models the messages between the unit and
the SMMU, with both credit classes, the link reset exchange after a core reset
and the effect of invalidations and syncs on the miss entries and the cache.
``tbu_pipeline.m`` models one channel of the bank pipeline cycle by cycle,
with the result buffer, the park decision and its handshake with the miss
queue, the chains, the release register, the tracker counts and the epoch
flip. Both are built at the smallest size at
which requests collide, and every idle field is undefined so that equal states
compare equal.

Running the models
------------------

``make model`` runs ``model/run_models.sh``, which you can also call with a
build directory of your own::

    model/run_models.sh build/model

The script generates each verifier with rumur, compiles it with
``gcc -O2 -mcx16 -pthread`` and runs it with two threads under a limit of
300 seconds. It prints progress every 15 seconds and fails on any property
violation, deadlock, cover that is not reached, or time-out. The pipeline
model runs twice, as a read channel and as a write channel, because the two
channel types key their chains differently. ``THREADS`` and ``TIME_LIMIT``
in the environment override the thread count and the limit.

=====================  ==========  ===========  ========  =======
Run                    States      Rules fired  Time (s)  Result
=====================  ==========  ===========  ========  =======
tbu_messages           2,466,374   15,133,024   56        pass
tbu_pipeline, read     9,944,369   26,569,911   276       pass
tbu_pipeline, write    8,072,806   20,831,933   217       pass
=====================  ==========  ===========  ========  =======

These are the runs of ``make model`` with ``THREADS=4`` after the park
handshake of ``runs/r12_park_handshake.rst``. Times vary by about 20 %
between runs, and the read pipeline model is within 10 % of the 300-second
limit, so run it with four threads. With two threads it took 149 s before
the park register, the park queue and the counts were added.

Message model
-------------

The unit side holds two miss entries, a cache line for each of two pages, the
invalidation engine and the epoch. The SMMU side walks each translation
request with the mapping current at that moment and may hold the fill back,
changes the mapping of page 0 up to twice, each time followed by a page
invalidation, and issues syncs. Each direction of the link is one ordered
wire of flits, with the credit returns of that direction beside it. A credit
return never passes a link reset or its acknowledgement that is still in
flight, because the die-to-die link keeps the flits and credits of one
direction in order. Each side has a receive queue of one flit per class, and
the transmit credits start at that depth.

The model checks the following:

* every entry in WAIT has exactly one request or fill on the link, and every
  other entry has none;
* a fill is accepted only for an entry in WAIT, for its own page, and never
  with a mapping older than an invalidation that the unit has already
  processed;
* once the link is up, nothing from before the core reset is on the link;
* the credits of each class add up to the queue depth in both directions,
  and no credit counter goes below zero or above its initial value;
* a sync completion leaves, and the SMMU takes it, only when no cache line
  and no resolved entry holds a mapping older than the one the sync requires;
* a message that the receiving state does not expect is an error;
* from every state the model can reach a state in which the link is up and
  every entry, queue, walk and sync has drained (no deadlock or livelock).

Covers confirm that the run reaches a fill overtaken by two invalidations and
still outstanding (R6), a fill from before a core reset arriving before the
acknowledgement, a sync waiting for a parked request of the old epoch, and a
sync completion after a core reset.

Pipeline model
--------------

The pipeline model steps one clock edge per transition. The inputs of each
cycle are chosen freely: a new request (page and ID), a fill for an entry in
WAIT, the outbound ``ready``, a retirement of one ID, and an invalidation or a
sync. The stages follow the specification.

=====  ====================================================================
Edge   Modelled behaviour
=====  ====================================================================
0      Skid buffer takes the request
1      Admission when a result slot is free, through the last-translation
       register when it matches and ``ltr_block`` is low, otherwise through
       the bank when ``lookup_block`` is low; ``admit_clean`` recorded
2      Row read from the bank as it stood before this edge
4      Epoch tag from the bank copy, or from the tracker copy on the
       direct path
5      Slot written; the last-translation register loads from a bank hit
       with ``admit_clean`` set while ``ltr_block`` is low
6      Release register to the outbound register, else the park decision
       at the result head from the key's count and the registered chain
       answer (into the park register, wait or issue), tracker count
       updated
=====  ====================================================================

A fill or scan step is accepted by the bank, blocks admission at the next two
edges, and writes the row at the third, so that the next one can be accepted
at that edge and one free admission edge follows each read-modify-write.
Fills go before scan steps. An invalidation cancels the miss entries of its
page and raises ``ltr_block`` at its first edge, queues one scan step, and
ends six cycles after the bank accepts the step. A sync flips the engine's
epoch register, the bank and tracker copies follow one edge later, the
engine waits two cycles and then until no unit holds a request of the old
epoch, and then completes. A release reads the chain head at one edge and
loads the release register at the next, and the chain stays live until then.

The park handshake follows the specification. A request that parks enters
the park register, then the two-entry park queue, paid for with two credits
that return in the cycle after the entry leaves the queue. The queue feeds a
pick register and the stage, which parks the staged request when a slot, a
chain and an entry are there, and a second entry only when the first one
parked. A queued hit whose key has no chain left drops into the release
register from the drop buffer. The channel counts its parked requests per
key, asks about the key of the head of the cycle before, and receives the
answer two edges later from the chains and queue as they stood in between.
The RTL asks instead for the slot expected at the head in the next cycle,
and its answer describes the chains and queue one edge before the egress
receives it. The model has not been changed for that, and it has not been
run on it.
The stage compares in its own cycle, which the specification's registered
matches and their bypass are built to equal. A taken queue entry leaves the
queue at the edge of its park, where the RTL shifts it out one edge later
and skips it at the queue's outputs meanwhile. A new request may arrive at
the edge at which the head of the skid buffer is admitted, so that results
can follow each other in consecutive cycles.

The model checks the following:

* every parked slot is in exactly one chain, and every chain holds only its
  own key (ownership);
* the count of each miss entry and parked-hit entry equals the slots parked
  on it;
* no request tagged with the new epoch, at its tag or at its release, uses a
  translation older than the invalidations that ended before the flip;
* when a sync completes, no request anywhere (pipeline, result buffer,
  parked slot, release register, outbound register or issued and not yet
  retired) uses a translation older than the one the sync requires;
* the tracker count of each ID and epoch equals the transactions in flight
  with that tag, after retirements that decrement the older epoch first;
* requests of one ID on a read channel, and every request on a write
  channel, load the outbound register in acceptance order;
* the credits, the park register, the queue entries and the credit in
  flight add up to two, the drop buffer holds one entry for each credit in
  use, and no park arrives at a full queue;
* each key's count equals its requests in the park register, the queue, the
  parked slots and the release in flight, and the one that entered the
  release register at the last edge;
* a drop meets no returning credit and takes the queue's first request from
  the drop buffer;
* no reachable state is stuck (every transition returns to the same state)
  before every request, invalidation and sync has been handled.

Covers confirm that the run reaches the R5 case (a stale hit tagged with the
old epoch parked behind a miss that is still unresolved after the flip), a
last-translation hit, a stale translation tagged old leaving after the flip, a
hit of another ID meeting a parked miss (it passes on a read channel and parks
behind on a write channel), merged parked hits, parked hits of one page and
translation in both epochs, a head waiting for a resolved chain, the tracker
count at its limit, a miss entry cancelled while its request is on the
link, a full park queue, a queued hit ready to drop, and a hit in the park
register behind a queued miss of its key.

Counterexamples and decisions
-----------------------------

Each rule of the specification was also checked by changing it in a copy of
the model and looking for the counterexample. A counterexample that breaks
the specification as written is a decision, and the others show that the
check can fail. Each sequence below is a testbench case.

Link reset credits
~~~~~~~~~~~~~~~~~~

The specification returns a credit for every fill dropped before the link
reset acknowledgement and leaves open what the SMMU does with its own
transmit credits. Both readings fail. If the SMMU keeps its count across the
reset, a flit lost in the reset never returns its credit:

#. The core is reset and the unit sends the link reset.
#. The SMMU changes a mapping and sends the invalidation before the link
   reset reaches it.
#. The invalidation reaches the unit before the acknowledgement and is
   dropped, so its credit is lost.
#. The SMMU acknowledges the link reset. Its class 1 count stays one short
   for good, and at a queue depth of one it can never send an invalidation
   again.

If the SMMU restarts its count instead, the credits returned for flits sent
before the restart take it above its initial value. The decision is that from
the end of a core reset until the acknowledgement the unit drops every
received flit of both classes without returning a credit, and ignores
``ltx_credit``. When the SMMU receives the link reset it abandons every walk
and translation request received before it, empties its receive queues
without returning credits, takes every outstanding sync as completed, sets
its transmit credits to four flits per class, and only then sends the
acknowledgement. Credit returns must stay in order with the flits of the same
direction through the die-to-die link.

Second core reset
~~~~~~~~~~~~~~~~~

#. The core is reset and the unit sends link reset A.
#. The core is reset again before the acknowledgement of A arrives.
#. The acknowledgement of A reaches the unit, which takes it as the answer to
   its second link reset and raises link up. The acknowledgement of the
   second link reset then arrives unexpected, and the SMMU has restarted its
   credits a second time while flits sent after the first acknowledgement
   are still counted.

The unit cannot tell the two acknowledgements apart, since the reset clears
everything it could compare. The decision is an integration rule. Do not
assert ``rst_n`` again until STATUS bit 2 (link up) reads 1. The model resets
the core once per run, at any cycle with the link up.

Miss entries and invalidations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These counterexamples confirm the rules as written.

* Without the discard of the next fill, a stale fill is accepted. A miss to
  page 0 sends its request, the SMMU walks the old mapping and sends the
  fill, changes the mapping and sends the invalidation, which overtakes the
  fill in the receive queues. The unit cancels the entry and then accepts the
  fill.
* If an invalidation leaves resolved entries alone, a sync completes while
  the old mapping is in the bank. A fill resolves page 0 and its bank write
  is still pending when the invalidation scans the line, then the write lands
  and the sync completes.
* If fills share one receive queue with invalidations and syncs, the model
  deadlocks. A sync flips the epoch while a miss of the old epoch waits for
  its fill. An invalidation arrives and waits at the head of the queue,
  because the engine takes one message at a time, and the fill behind it is
  never delivered.

The pipeline model adds two rules that the specification does not state. A
fill and a cancel at the same edge are handled as fill first, so the entry
returns to SEND and its bank write is dropped. A translation request that
leaves at the cancel edge is cancelled as a request in WAIT. A bank write has
started, and is no longer dropped by a cancel, once the bank has accepted it
(``fill_ready``). It then completes before the scan step of its set, because
the bank runs one read-modify-write at a time.

Epochs and the drain
~~~~~~~~~~~~~~~~~~~~

* Tagging a parked miss when it is released, as the plan did before R5,
  breaks the tracker counts. Cycle 1, a read of page 1 with ID 0 misses.
  Cycle 5, a read of page 0 with ID 0 hits and parks behind it. Cycle 8, a
  sync flips the epoch. Cycle 9, the fill arrives. Both issue with ID 0, the
  miss now tagged with the new epoch, and at cycle 14 the retirement of the
  miss decrements the count of the old epoch, which belongs to the hit.
* A drain of two cycles lets a stale translation into the last-translation
  register. Cycle 1, a read of cached page 0 is accepted. Cycle 2, an
  invalidation of page 0 starts as the read is admitted with ``admit_clean``
  set. The read takes the row before the scan step writes it, and the
  invalidation ends before its slot is written at edge 5, so the slot write
  loads the register. Cycle 7, a sync flips the epoch and a second read of
  page 0 is accepted. It hits the register, is tagged with the new epoch, and
  the sync completes at cycle 10 while it uses the old translation.
* A drain of three, four or five cycles gives no counterexample. The binding
  constraint is the load of the last-translation register at edge 5, not the
  tag at edge 4, and the specification's six cycles leave three cycles of
  margin.
* With the drain, loading the last-translation register without the
  ``admit_clean`` check gives no counterexample either. The bit is a second
  guard.
* A sync that checks ``epoch_pending`` one cycle after the flip instead of
  two gives no counterexample. The second cycle is margin.
* A parked-hit merge that ignores the epoch tag breaks no property, because
  every parked slot keeps the tag of its own lookup. Only the cover of parked
  hits in both epochs is then lost. The specification keeps the compare.
* Retiring the tracker's own epoch first underflows a count at the first
  retirement after a sync.
* Without the discard of a cancelled fill, a request tagged with the new
  epoch uses an old translation. Cycle 1, a read of page 1 misses. Cycle 8,
  page 1 is invalidated. Cycle 9, the old fill is accepted and later written
  into the bank. Cycle 14, a read of page 1 hits it and at cycle 16 a sync
  flips the epoch, so the hit is tagged new with the old translation.

Chains and release
~~~~~~~~~~~~~~~~~~

* If a chain ends when its last request is read from the SRAM rather than
  when it is handed to the release register, a hit overtakes it. Cycle 1, a
  read of page 1 with ID 0 misses and parks. Cycle 5, a read of page 0 with
  ID 0 follows and hits. Cycle 9, the fill arrives. The release of the miss
  ends the chain one edge before the hit reaches the park decision, so the
  hit finds no chain and issues one edge before the released miss.
* If the head may issue while the release register is full, both load the
  outbound register at one edge and one request is lost. A similar sequence
  shows it (the hit accepted at cycle 6), with the miss in the release
  register and the hit at the head.
* If a hit parks only when it misses, a hit of the same ID leaves ahead of the
  miss before it. The same sequence shows it.

The model starts a release only when the release register is empty and no
release is in flight, both as registered state. That gives at most one
release per channel every three cycles. The specification should either
state this or allow ``release_ready`` in the cycle in which the release
register moves to the outbound register.

Park handshake
~~~~~~~~~~~~~~

* A count that falls one edge earlier than the specification states, at the
  edge at which its request enters the release register, gives no
  counterexample, since the release register holds the head in that cycle.
  The later fall of the specification takes its key from the registered
  release entry, which keeps the SRAM read data off the count.

What the models leave out
-------------------------

The message model leaves out:

* more than one context, stream and substream matching, and scopes other
  than page, so every invalidation cancels by page;
* the mapping of page 1, which never changes, and more than two mapping
  changes in a run;
* flit packing (one message per flit), receive queues deeper than one flit
  per class, and more than six flits on a wire;
* sync tags, since the SMMU keeps one sync outstanding;
* more than one core reset per run;
* requests after their release (the pipeline model counts them by epoch),
  the last-translation register, faults and the cache geometry (one line per
  page).

The pipeline model leaves out:

* more than one channel, so park and release arbitration between channels,
  merges from another channel and the AW order between ports are not
  covered;
* more than one bank, more than one way per set, and replacement (each page
  has its own set);
* more than three requests per run, a skid buffer deeper than one entry, a
  result buffer deeper than two slots, and a tracker count limit above one
  per ID and epoch (the real limit is 63);
* more than one invalidation and two syncs per run, scopes other than page,
  and the scan of all 256 sets;
* the link (a request leaves as soon as its entry is in SEND, and a fill can
  arrive at any later cycle with the mapping that was current when the
  request left), faults, bypass and invalid contexts, context holds, core
  reset and remapped IDs;
* round-robin release among chains (the first ready chain is released);
* wrong guesses of the tracker lookup, since the model's tracker answers at
  once.

Reference model
---------------

``model/tbu_model.py`` is a transaction-level model of the specification in
Python, with no package beyond the standard library, and
``tests/test_model.py`` tests it. A testbench drives it with the same events
that it drives into the unit and compares what leaves.

==============================  ==========================================
Call                            Effect
==============================  ==========================================
``write_context(n, ...)``       Context table write, with the local
                                invalidation of a valid context
``accept(channel, addr, ...)``  Request accepted on a fabric channel, with
                                ID, context, lock and sideband
``link_requests()``             Translation requests that leave, lowest
                                entry first
``fill(entry, ...)``            Fill from the SMMU, which returns False
                                when the fill is dropped or discarded
``invalidate(scope, ...)``      Invalidation from the SMMU
``sync(tag)``                   Sync, whose completion is appended to
                                ``sync_completions``
``candidates(channel)``         Requests that may leave next on the
                                channel
``issue(channel, request)``     Outbound transfer with its address, fault
                                and remapped ID
``r_beat(port, rid, last)``     R beat on the response-ID port, which
                                returns the original ID and retires on
                                the last beat
``b_response(port, rid)``       B response, which returns the original ID
                                and retires
``reset()``                     Core reset
``link_reset_ack()``            End of the link reset exchange
==============================  ==========================================

The model is not cycle-exact, so some outcomes are left free. Across
different order keys (IDs on a read channel) the order in which requests
leave depends on timing, and ``candidates`` returns every request that may
leave next. A request is looked up and tagged at acceptance, so a request
accepted within a few cycles of an invalidation or a sync may see either
side of it in the unit. The model takes the lowest free miss entry, which the
specification does not state, and frees an entry as soon as its fill
resolves it, so a miss that would merge into an entry that is still
releasing takes a new entry instead. A retirement on a live remapped ID whose
count of that direction is zero in both epochs is treated like a retirement
on a free remapped ID, since the specification does not say. The limits of
the miss queue resources other than the miss entries only delay requests and
are not modelled.
