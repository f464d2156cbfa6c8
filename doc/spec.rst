Pipal-TBU specification
=======================

Pipal-TBU is a translation buffer unit for one die-to-die port of a compute
chiplet. It takes the AR and AW address channels of two AXI4 ports, translates
each 48-bit virtual address into a 40-bit physical address, and passes the
request on with a 7-bit remapped ID. Translations of 4 KB pages are cached in
4,096 entries. Misses travel over a die-to-die link to the SMMU on the I/O die,
which walks the page tables and returns fills, invalidations and syncs. The
write and read data channels never enter the block; a narrow response-ID port
retires each transaction and returns its original ID.

The block is one flat level, ``pipal_tbu``, on ASAP7 at 900 MHz (``clk``,
1.111 ns), with a register port on its own asynchronous 100 MHz clock
(``cfg_clk``).

.. contents::
   :local:

Channels and ports
------------------

The four fabric channels are numbered in pin order. Every table in this
document that is indexed by channel uses these numbers.

========  ==============  ===========  =========  ============
Channel   Fabric input    Outbound     Port       Direction
========  ==============  ===========  =========  ============
0         ``s0_ar_*``     ``m0_ar_*``  0          read
1         ``s0_aw_*``     ``m0_aw_*``  0          write
2         ``s1_ar_*``     ``m1_ar_*``  1          read
3         ``s1_aw_*``     ``m1_aw_*``  1          write
========  ==============  ===========  =========  ============

``doc/interface.rst`` gives every port and register bit with its timing.
Every port is registered next to its pin. The ready input of an outbound
channel is the one exception, since it drives the load enable of the outbound
register directly, so that each channel can move one request per cycle. The
address is split as follows.

===================  =========================================
Bits of ``addr``     Use
===================  =========================================
[11:0]               page offset, passed through
[47:12]              virtual page number (VPN, 36 bits)
VPN[1:0]             bank
VPN[9:2]             set within the bank
VPN[35:10]           tag, stored with the 4-bit context index
===================  =========================================

The context index arrives in ``AxUSER[3:0]``. The physical address leaving on
``mP_aX_addr`` is ``{PPN[27:0], addr[11:0]}``.

Pipeline
--------

A request is accepted at edge 0 when ``valid`` and ``ready`` are both high. A
hit that meets no contention is in the outbound register after edge 6, so its
outbound handshake completes at edge 7 when ``ready`` is high. No stage can be
added to this path. Hits that one channel accepts in consecutive cycles do not
contend with each other, since the channel issues one request per cycle, so
each of them completes its handshake at edge 7 after its own acceptance.

======  ===============================================================
Edge    Stage
======  ===============================================================
0       Ingress skid buffer takes the request, and the class of the
        request at its head (context decode, bank, last-translation
        match, bank request) is registered
1       Last-translation compare, crossbar grant; bank address register
        and result-buffer slot reserved
2       Tag and translation SRAMs read
3       Four tag compares; hit vector and translation row registered
4       Way select, permission check, physical page, epoch tag
5       Return wire to the channel; result slot written
6       Park decision at the result-buffer head, tracker lookup or
        allocation; outbound register
======  ===============================================================

Each channel admits at most one request per cycle, in acceptance order. A bank
admits a request only when the channel has reserved a result slot for it, and a
bank never stalls an admitted request, so results return to each channel in
admission order. Requests that need no bank (a last-translation hit, a bypass
context or an invalid context) pass through a three-stage delay line in the
ingress and reach the result buffer at edge 5 like any other, tagged at
edge 4 from the tracker's epoch copy of their port.

Ingress
~~~~~~~

Each channel has a two-entry skid buffer with a registered ``ready``. The
channel's reset register, which asserts with ``rst_n``, clears the flop
asynchronously, so no edge in a core reset completes a handshake. ``ready`` then stays low
until the core has left reset and cleared the banks.
The head of the skid buffer is admitted when its result slot can be reserved
and one of the following holds:

* its context is invalid: the result is a fault;
* its context is in bypass: the physical address is ``addr[39:0]``, with a
  fault if ``addr[47:40]`` is not zero;
* it matches the channel's last-translation register on VPN and context, in
  the cycle before the admission edge or in the admission cycle;
* the crossbar grants it its bank.

A head whose context is held by a context-table write waits in the skid buffer
until the local invalidation of that context has finished.

Admission reads only flops of its own channel, apart from the result-slot and
grant handshakes and the channel's last-translation register. At every edge
each ingress registers the class of the request that will be at the head of
its skid buffer after that edge: whether its context is valid, in bypass or
held, as the context table presents them in the cycle before the edge, its
bank, and whether it asks the crossbar for that bank. A change of valid or
bypass therefore reaches admission one edge after the context-table write.
The table raises the hold of a written context, valid or not, in the cycle
that ends with the edge at which its entry changes, from its own write
register (see `Register port`_), so the registered class holds that context
from that edge, and no request of it is admitted with the new entry before
its local invalidation has ended. A request accepted after the write's
``cfg_ack`` always sees the new entry.

The class of every context is kept in each ingress as a register of its own
(48 flops: lookup, direct and pass for each of the 16 contexts). The table
computes the class that its registers will give after each edge, from the
same terms that load them, and every ingress copy loads that value at the
edge. The copy therefore equals the class that the table presents in every
cycle, and the decode by the context index of a request at the fabric pins
reads only flops of its own channel. Without the copies, flat synthesis
shares one decode of the table between the four channels, and the context
index of channel 3 ran about 70 um west to that decode and back to the class
register (run 15b). An assertion in the table checks in simulation that its
class equals the value that it predicted one edge earlier.

The table keeps a held bit and a queued bit for each context. Both are set at
the edge at which the written entry changes. The queued bit asks the engine
for the local invalidation and clears when the engine takes it. The held bit
clears when a local invalidation of the context ends while its queued bit is
clear, that is, once a scan that started after the latest write has ended.
The hold that the ingresses see is the held bit, or the write register in
the cycle before that edge, so it is continuous from the write until that
scan has ended, however long the engine is busy with other work. HOLD reads
the same hold.

The last-translation register holds the VPN, context and translation of the
channel's latest bank hit. The egress clears it one edge after an invalidation
starts and keeps it clear until the scan has ended. The engine raises
``ltr_block`` for that time and keeps one copy of it for each channel, loaded
on the same edges, so that each copy sits beside its own ingress and egress. A head admitted at that
first edge can therefore still take the old translation, as a bank lookup
admitted at the same edge would, and it carries the old epoch tag, so the next
sync waits for it. The register is loaded only by a hit whose lookup was
admitted while no invalidation was in progress, and only at a time when none
is in progress, so no lookup admitted before a scan ended can load it.

The bank request is decided with the class, one cycle ahead of admission. A
head asks for its bank only when its context is valid, not in bypass and not
held in the cycle before the edge, so a held head makes no bank lookup. It
also does not ask when it matched the last-translation register on VPN and
context in that earlier cycle, while ``ltr_block`` was low. Such a head is
admitted without a bank, with the translation that the register held in that
earlier cycle, which the ingress keeps for one edge. A bank hit that loads the
register with another page at that edge therefore does not delay it. A head
that asked for its bank takes the bank lookup when it wins it. If it loses
but matches the register in the admission cycle, which can happen only in the
cycle after the register was loaded with its page, it is admitted without a
bank, with the translation that the register holds then.

Request crossbar and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar has a round-robin arbiter for each bank over the four channel
heads. Grant and the lookup are combinational in the admission cycle and are
registered in the bank's address register at edge 1. Each arbiter keeps its
pointer one-hot, so the rank of the channels comes from flops and a grant
waits only for the requests of the other channels. A channel's request
(``lookup_valid``) is its registered bank request gated by ``slot_free``, and
its bank comes from the same register, so a grant depends only on flops and on
the channels' ``slot_free``. A bank's block of
admission, on the two edges before a read-modify-write, also comes from a
flop.

Each bank has 256 sets of four ways, in two 256x128 SRAMs read together.

===============  =============================================================
SRAM             Row layout, way ``w`` in bits ``[32w+31:32w]``
===============  =============================================================
Tag              ``{spare, valid, context[3:0], tag[25:0]}``
Translation      ``{spare[1:0], write, read, PPN[27:0]}``
===============  =============================================================

A way hits when it is valid and its tag and context equal the request's. A read
channel needs ``read`` permission and a write channel ``write``; a hit without
it is a fault. A fault result carries a physical page of zero.

Fills and invalidation steps are read-modify-writes, since the SRAMs have no
write mask. A bank runs one at a time: the rows are read on one edge and
written on the next, and no lookup is admitted on the edges before those two.
Fills take priority over scan steps, and after each read-modify-write the bank
leaves one edge free for lookups. A fill overwrites the way that already holds
its page and context, else the lowest invalid way, else the way named by the
bank's two-bit replacement counter, which then advances. A fault fill is never
written into a bank.

Result buffer and park decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has an eight-slot result buffer, drained in acceptance order. The
slot holds the request's ID, VPN, context, offset and sideband from admission,
and its result from edge 5. At its head the park decision is one of:

* **park**, when the result is a miss, or when the channel and ID already have
  parked requests and one of them waits on an unresolved miss entry;
* **wait**, when the channel and ID have parked requests and every one of
  them waits on a resolved entry, so that the chain drains and cannot grow;
* **issue**, otherwise: the tracker gives the remapped ID and the request
  enters the outbound register.

A write channel keys its chain by channel alone, not by ID, so that AW
requests of one port leave in acceptance order. The W channel, which does not
pass through the unit, then stays paired with its AW at the slave. Read
channels key chains by channel and ID, so AR hits on other IDs pass a miss.

Each channel also has a one-entry release register, which receives requests
released from its chains. The release register has priority over the
result-buffer head, and the head issues only when the release register is
empty, so no request overtakes one released before it.

A request that parks moves from the head into the channel's park register,
and at the next edge from there into the channel's two-entry park queue,
which sits in the miss queue (see `Parking`_). The path is one way. The
channel holds one credit for each queue entry, spends one when its head
parks, and gets it back from a register of the miss queue in the cycle after
the entry has been taken from the queue. A returned credit can be spent in the cycle in
which it arrives. The head parks only while the channel has a credit, else it
waits. The park register and each queue entry report their epoch tags like a
result slot. The channel also keeps the ID, offset, sideband, epoch tag and
translation of each request that holds a credit in a two-entry drop buffer,
in park order, and frees the oldest entry when a credit returns.

A queued hit can no longer change its decision, and it may find no free
parked-hit entry. When no chain of its key is left, the miss queue therefore
drops the first queue entry, if it is a hit, into the channel's release
register, and marks it taken like a park, from which it issues as it would have from the head. The channel
takes the dropped request from the oldest entry of its drop buffer. That
entry is the queue's first one, because no credit returns in the cycle of a
drop: an entry that leaves the queue clears the drop flag, which is set again
one edge later at the earliest. A hit that waits in the queue for a
parked-hit entry while its chain drains thus never waits for other chains to
release theirs.

The channel knows exactly which keys it has parked. For each key (each ID of
a read channel, the one key of a write channel) it counts the requests that
it has parked and that have not yet reached its release register. A count
rises at the edge at which a request enters the park register, and falls one
edge after a released or dropped request of that key has entered the release
register, which holds the head in between. Each count has 8 bits and reaches
at most 130: 128 parked slots and the two requests that the credits allow in
the park register and the park queue. The head decides from its key's
count:

* a head whose count is zero issues when the release register is empty and
  its tracker answer is fresh;
* a miss parks;
* a hit whose count is above zero parks when a request of its key waits on an
  unresolved entry, and waits when all of them wait on resolved ones, so that
  the chain drains and cannot grow.

Whether they are resolved is known only in the miss queue. In each cycle the
channel sends, from a register, the ID of the slot that it expects at the
head in the next cycle, which is the ID that it sends to the tracker for the
head (see below). From that ID, its chains and the channel's park queue, the
miss queue answers in a register at the next edge whether every chained and
queued request of the key waits on a resolved entry, together with the ID of
the question. A queued miss counts as unresolved and a queued hit as
resolved. The answer describes the miss queue one edge before the channel
receives it, and it counts only for a head of that key. A hit whose count is
above zero waits until it has an answer for its key, so a wrong guess costs
it a cycle. The channel adds the requests that the answer cannot show: the
one in its park register and the one that left the park register at the last
edge. When either is a miss of the head's key, the key counts as unresolved.
A hit that must park behind a miss of its key is therefore decided in its
first cycle at the head, and the hits of other IDs behind it leave at edge 7
after their own acceptance.

The count alone decides whether a head may issue, so an old answer can only
choose between park and wait, and both keep the order:

* An answer that shows a key as unresolved after its entries have resolved
  makes a hit park behind its chain where it could have waited.
* An answer that shows a key as resolved after a cancel has made it
  unresolved again makes a hit wait until a later answer shows the cancel.
* An answer for a key whose chain has since ended makes no difference, since
  the count is then zero.

The tracker's answers are registered at the edge before the decision, so that
no path runs from the head into the tracker and back in one cycle. In each
cycle the channel sends, from a register, the ID of the slot that it expects
at the head in the next cycle: the slot behind the head when the head is done
and is either a miss or a hit with fresh answers and an empty release
register, else the head itself. The channel settles that ID in the cycle
before, from the head and the slots behind it as they will be after the edge
that ends that cycle. A result written at that edge counts, so a head whose
result is written then is taken as done, with the hit bit from the return
wire. The outbound ready, a drop and a release arrival choose among the
outcomes in the last gates. The second of two hits accepted in consecutive
cycles is thus asked for in the cycle in which the first one's result is
written, and it issues in the cycle after the first one. The tracker returns the remapped ID and the count
limit for that ID (see `Remapped IDs`_). Its answer counts only for the slot
that it was asked for, so a wrong guess costs one cycle.

Assertions in the miss queue check in simulation that no head issues while a
request of its key is in a chain, in its park queue or in its park register,
that no park arrives at a full queue and that no drop meets a returning
credit. They also check that no drop takes an entry that the choice, the pick
register or the stage holds, that no drop comes while its channel is closed
around a release, and that no chain, miss entry or parked-hit entry is freed
at an edge at which a park joins it or has its count wrap. The egress checks
that no count passes zero in either direction or exceeds 130.

Every signal between an egress and the miss queue leaves a register, or the
gates right behind miss-queue registers. The chain question leaves the
egress as the IDs of the three slots that can be at the head in the next
cycle and a pick among them, each from a register. The miss queue compares
all three as they arrive, the pick chooses among the answers, and the answer
is registered there, so that the path from the guess through the miss queue's
compares and back to the head takes two edges, as the tracker's does. No
egress register feeds logic in the miss queue whose result returns to the
egress in the same cycle, and no miss-queue register feeds egress logic
whose result returns to the miss queue in the same cycle.

======================================  ==========  ===========================
Signal                                  From        Source
======================================  ==========  ===========================
``park_valid``, ``park``                egress      park register
``query_candidate``, ``query_pick``     egress      registers, the IDs of the
                                                    head and the two slots
                                                    behind it, and which of
                                                    them is expected at the
                                                    head in the next cycle
``release_ready``                       egress      release register state
``park_credit``                         miss queue  register, set at the edge
                                                    at which an entry is
                                                    taken from the park queue
``chain_resolved``, ``resolved_id``     miss queue  registers
``park_drop``                           miss queue  the drop flag, the
                                                    release-free flop, the
                                                    pick and the stage
                                                    channel, gated together;
                                                    the flag keeps its
                                                    channel out of the pick
                                                    choice
``release_valid``, ``release_data``     miss queue  release channel register,
                                                    SRAM read data and the
                                                    registered translation
======================================  ==========  ===========================

Miss queue
----------

The miss queue holds ``MISS_DEPTH`` miss entries, 16 parked-hit entries, 32
chains, 128 parked-request slots and a two-entry park queue for each channel.
The parked requests themselves are in the 128x64 one-read one-write SRAM.

Parking
~~~~~~~

Each park queue is filled in order from its channel's park register and
presents its first and second entries straight from flops. The miss queue
copies the first entry of one channel's park queue into its pick register in
each cycle, round robin among the channels that have one, and moves the pick
register into its park stage at the next edge. In the stage cycle the stage
parks its request if every resource that it needs is there, and the entry is
marked taken at that edge. The queue skips a taken entry at its outputs and
shifts it out at the next edge, so that the park decision reaches one flag of
each queue and none of its data flops. Otherwise the request stays in the
queue for a later turn, and the other channels go on. While the pick register
holds a channel's first entry, the channel can offer its second one, which the
stage parks only if the first one parked. A channel whose entry is in the pick
register or the stage offers nothing else. A channel whose drop flag is set
offers nothing to the choice, and its drop waits while the pick register or
the stage holds any entry of the channel, so a drop and a park never take the
same entry. At most one request parks per
cycle. A request needs a free slot, its chain or a free chain, and its entry
(a chain count cannot pass 128, the number of slots):

* a miss compares its VPN and context with every miss entry in the same cycle
  and merges into a match, else takes a free entry, so a miss to the same page
  in the next cycle merges;
* a hit merges into a parked-hit entry whose VPN, context, translation and
  epoch tag all equal its own, else takes a free one.

Only the picked request is compared, in its cycle in the pick register, and
the stage combines the registered matches with what changed at the edge in
between. The compare starts from the pick register, whose loads all sit in the
miss queue, so that the choice among the queue entries, which can be placed
anywhere between the egress units and the miss queue, stays off it. An entry
or chain freed at that edge drops out, and one that the park of that edge
allocated joins when the staged request has its page or key, so a miss to the
same page staged in the next cycle merges. When any resource is missing the
request waits in its park queue, the head behind it waits once the channel has
no credit, and the channel admits nothing new once its result buffer is full.
Other channels go on while the shared resources last. The parked-hit
entries, miss entries, chains and slots are shared by the four channels, and
a channel whose outbound ready is held low keeps those that its parked
requests hold, so it can stop other channels' requests that need to park
until it moves again.

A credit is spent when a request enters the park register and can be spent
again five edges later: the request enters the queue at the next edge, the
pick register takes it at the one after, the stage at the third, it parks at
the fourth, and the credit is back for the cycle that follows. With two
credits one channel parks up to two requests every five cycles, and two
channels together up to four.

A parked slot holds ``{id, offset, sideband, epoch}`` in the SRAM, and its
chain link and entry reference in flops. Two counters, one per epoch, count
the parked requests of each tag.

Miss entries
~~~~~~~~~~~~

=========  ================================================================
State      Meaning
=========  ================================================================
SEND       Needs a translation request on the link
WAIT       Its translation request has been taken by the link
           transmitter
RESOLVED   Holds a translation; waiting requests can be released
=========  ================================================================

An entry goes from SEND to WAIT at the edge at which the link transmitter
takes its translation request, and that is the edge at which the stream ID,
substream ID and substream valid bit are read from the context table into the
message. Until then the request register of the miss queue holds only the
entry's index, page and context. A request that the transmitter took before
a context-table write is therefore in WAIT when that write's local
invalidation cancels the context, so its fill is discarded, and a request
taken after the write carries the new entry's stream ID.

An entry has at most one request on the link at a time. A fill names its entry
by index. A fill for an entry in WAIT resolves it, unless the entry was
cancelled while waiting: the fill is then discarded and the entry returns to
SEND. A fill for an entry in any other state is dropped. A resolved entry
without a fault is also written into its bank. An entry is freed when it is
resolved, its last waiting request has been released and no bank write of it
is pending. A bank write first waits in a one-entry staging register, which
moves it into its bank's write register when that register is free and no
cancel is active.

An invalidation cancels every miss entry in its scope at once: WAIT entries
are marked to discard their next fill, RESOLVED entries return to SEND, and a
bank write that the bank has not yet accepted is dropped. Waiting requests
stay with their entry. The miss queue registers the engine's cancel and
applies it one cycle later, with the page compare made in the cycle before.
That is safe because a bank takes fills ahead of
scan steps and accepts no step in the two edges after a scan step, so every
fill that it accepts before the cancel has withdrawn the bank writes still
comes before the scan step of its set. A cancel drops a staged write and
withdraws one from a bank's write register that the bank has not taken. The
withdraw is what keeps out a write that entered the register in the cycle in
which the bank took the scan step of its set. The park stage
parks nothing in the cycle in which the cancel applies, because the cancel
borrowed its page comparators in the cycle before. A release chosen in that cycle leaves with the
translation it had, which is safe because it carries the epoch tag of its
lookup and the sync waits for it. No release starts in the cycle after the
cancel applies, since the release candidates of that cycle were chosen before
it.

Parked-hit entries hold a translation, the epoch tag of the lookup and a count
of waiting requests. They are never cancelled, because every request parked on
one carries the epoch tag of its own lookup and is counted by the sync (see
`Epochs and sync`_).

Chains and release
~~~~~~~~~~~~~~~~~~

A chain is identified by channel and ID (channel alone for a write channel),
and links its parked slots in acceptance order with a head, a tail and an
8-bit count. The head of a chain is released when its entry is resolved. Each
channel keeps a release candidate, chosen one cycle ahead and round robin
among its chains whose head is ready. One release per cycle reads the SRAM,
chosen round robin among the channels that have a candidate and whose release
register is free. The request joins its entry's translation and enters the
release register on the next edge, and the chain's head moves to the next
slot one edge later. A chain ends when its last request has been handed to
the release register.

The miss queue sees each release register through a flop of its own, so that
the choice starts from local registers. A channel stays closed in the cycle
of its SRAM read and in the cycle after, which the registered ready does not
cover yet, so one channel takes at most one release every four cycles. A
drop from a park queue closes its channel in the same way. A drop needs the
same release-free flop, which is low in the two cycles after the channel's
release choice and while the release register is full, and a channel whose
drop flag is set offers no release, so a drop never loads a release register
that a release has loaded or is about to load.

The release-free flop of each channel is kept as two copies with the same
input, one for the release choice and one for the drop. A single flop was
drawn towards the channel's egress by the loads of the drop, and its path to
the SRAM read address then crossed the block twice (run 15f).

A release and a join of one chain, miss entry or parked-hit entry at one edge
leave its count unchanged (count - 1 + 1), and it stays valid. A chain ends,
and an entry is freed, only at an edge at which nothing joins it.

Translation requests are chosen lowest index first, one per cycle. While
class-0 credits are short, the transmitter holds up to two requests and the
request register one more, so up to three requests chosen earlier can leave
ahead of a lower index. The entry in the request register is left out of
the choice whether or not the link takes it in that cycle, so the link's
ready only enables the load.

Miss-queue depth
~~~~~~~~~~~~~~~~

``MISS_DEPTH`` is a parameter of ``pipal_tbu``, accepted between 16 and 48.
The remote round trip runs from a translation request leaving on
``ltx_flit`` to its fill arriving on ``lrx_flit``. Over a round trip of 200
cycles the block must take one new page every seven cycles at a depth of 32,
and the rate scales with the depth (14 cycles at 16, 4.67 at 48). The rest of
an entry's life is the block's own pipeline. The value that the design is
built with is recorded in `Size and floorplan`_.

Remapped IDs
------------

Each port has a tracker with 128 remapped IDs, shared by its AR and AW
channels. The tracker maps an original ID to a remapped ID while any read or
write of that original ID is in flight, so the read and the write of one
original ID always carry the same remapped ID, as exclusive access requires.
Original ID n owns remapped IDs n and n + 64. Each new mapping of n takes the
one that its previous mapping did not use, starting with n after a core
reset, so a late response to the previous mapping is always detected. A
shared pool with a free list would cost about 4,000 more cells a tracker and
could never run out either, since at most 64 mappings of a port are live.

Each live mapping keeps a read count and a write count for each of the two
epochs, each six bits wide. The counts are stored with the map entry of the
original ID, with the bit that names the half in use. A request issues only when its
count for its direction and epoch is below 63. Two issues and two retirements
are handled each cycle.

Each channel asks the tracker one cycle ahead for the request that can issue
next: its release register, an arriving release, or the slot that it expects
at the head. The ID of an arriving release goes from the SRAM read data into
the channel's lookup register, beside the release register, so that the
tracker's map read always starts from a register of the channel. A released
request therefore issues two edges after it enters the release register at
the earliest. The tracker registers the map entry as read for that ID, with
flags for what the edge changes: the held issue, the edge's retirements and
frees, and both channels' issues. It forms the mapping and counts after the
edge from them in the next cycle, so the answer equals a lookup in the cycle
of the issue. Only the last gates before these registers see the issue
itself, which depends on the outbound ready. The tracker writes an issue
into its map one edge after it, and every reader of the map (the lookups, the
response lookup, the retirement and the epoch report) adds the held issue
back, so the delay cannot be seen at the ports. Each count sits behind its own
clock gate.

A retirement is an R beat with ``r_last`` or a B response. It decrements the
count of its direction, older epoch first. A retirement on a remapped ID that
is not live (its original ID is not mapped, or is mapped to the other half),
or whose two counts of that direction are zero, changes no count
and sets the port's sticky error bit. A beat on a remapped ID that is not live
returns an original ID of zero. The
original ID of every R beat and every B response is returned on
``rspP_r_oid`` or ``rspP_b_oid`` exactly two cycles after the beat was
sampled.

A remapped ID is freed when all four of its counts are zero, unless its latest
read was exclusive (``lock`` set). Such a mapping is kept until a write or a
non-exclusive read of the same original ID issues, so the exclusive write that
follows an exclusive read carries the same remapped ID.

Epochs and sync
---------------

The engine holds a one-bit epoch register. Its copies in the four banks and
the two trackers load from it on the same edge; they carry keep attributes so
that synthesis does not merge them. Every request is tagged at edge 4 of its
lookup with the copy's value, hit or miss, and keeps the tag through parking,
fill and release. Requests of one channel and ID are looked up in acceptance
order, so the tags of one remapped ID never decrease in issue order, which
lets a retirement decrement the older epoch first.

Each unit reports which tags it still holds: the banks' stage-4 registers, the
ingress delay lines, the result buffers, park registers and release
registers, the park queues, the parked slots and the trackers' counts.

Every report is formed from the registers that hold the request in that
cycle, with no register after it, so that every unit reports with the same
latency. The engine registers the combined report once. A request that moves
from one unit to another at an edge is reported by the unit that gives it up
until that edge and by the unit that takes it from that edge, so it is never
missing from the report. That covers a bank or delay-line result written into
its result slot, a request that leaves its park register for the park queue,
a release or a drop into a release register, and an issue into the tracker's
counts. A report with one more register on one side would lose the request
for a cycle, and a sync could then complete before it has issued.
Assertions in the top level check the two moves between an egress and the
miss queue: a request in a park register at one edge is reported by the miss
queue in the next cycle, and a released request by its egress.

An invalidation from the SMMU is handled in this order:

#. Cancel the miss entries in scope, and clear and disable the
   last-translation registers.
#. Scan the banks. A page invalidation steps one set of one bank; any other
   scope steps all 256 sets of the four banks together.
#. Wait six cycles after the last step, so that every lookup that read a row
   before the scan wrote it has been tagged, then end the invalidation and
   re-enable the last-translation registers.

A sync is handled after every invalidation received before it has ended:

#. Flip the epoch register.
#. Wait until no unit holds a request tagged with the old epoch.
#. Send the sync completion with the sync's tag.

The engine takes one message at a time, so a second sync waits until the first
has completed. Invalidations and syncs arrive on their own link queue and
credits, so a waiting sync never blocks a fill.

Local invalidations from the context table share the engine with the link
messages. When both wait, the engine alternates: after a link message it
takes a local invalidation, and after a local invalidation a link message.
Queued contexts are taken lowest index first. A stream of link
invalidations therefore delays a queued local invalidation by one message
at a time. A local invalidation queued while a sync waits for retirements
starts after that sync has completed, and its context is held until then.

Every write of a context's SID, SSID or CFG starts a local invalidation of
that context, whether or not the context is valid. Requests of that context
wait at ingress from the write until its scan has ended. A local
invalidation has no sync and does not flip the epoch, and software must stop
the context's traffic before it rewrites the entry.

A write to an invalid context needs its own scan because the cache can hold
translations of that context which no earlier scan removed. When a write
clears the valid bit, a request of the context that was already past ingress
can still miss after the cancel of that write's local invalidation, and its
translation request carries the old stream ID. Its fill lands in a set that
the scan may already have stepped. If software then changes the stream ID and
sets the valid bit again, only a further scan keeps requests accepted after
that write's ``cfg_ack`` from hitting the old stream's page.

Invalidation scopes
~~~~~~~~~~~~~~~~~~~

===========  ====================================================
Scope        Contexts and pages affected
===========  ====================================================
all          every context
stream       every valid context whose stream ID matches and,
             where the message has a substream ID, whose
             substream-valid bit is set and substream ID equal
page         as stream, for one VPN
local        one context, from a context-table write
===========  ====================================================

Link
----

The link carries 256-bit flits, each with two 128-bit message slots. Slot 0
occupies bits [127:0] and slot 1 bits [255:128]. A flit carries messages of
one credit class, slot 0 first. The type is in bits [127:124] of the slot, and
an unused slot has type 0. Credits count flits.

=====  ===================  =========  =====  ==================================
Type   Message              Direction  Class  Fields (bits of the slot)
=====  ===================  =========  =====  ==================================
1      translation request  to SMMU    0      [123:118] entry, [117:102] stream
                                              ID, [101:82] substream ID, [81]
                                              substream valid, [80:45] VPN
2      sync completion      to SMMU    1      [123:116] sync tag
3      link reset           to SMMU    1      none
4      fill                 from SMMU  0      [123:118] entry, [117:90] PPN,
                                              [89] read, [88] write, [87] fault
5      invalidation         from SMMU  1      [123:122] scope (0 all, 1 stream,
                                              2 page), [121:106] stream ID,
                                              [105:86] substream ID, [85]
                                              substream valid, [84:49] VPN
6      sync                 from SMMU  1      [123:116] sync tag
7      link reset ack       from SMMU  1      none
=====  ===================  =========  =====  ==================================

Transmit credits restart at eight flits per class when the link reset
acknowledgement arrives, and ``ltx_credit`` is ignored until then, because
the SMMU returns credits of its old count until it receives the link reset.
Each cycle with ``ltx_credit[k]`` high returns one class-``k`` flit credit.
The link reset flit needs no credit. Class 1 is sent ahead of class 0.

The receiver has a four-flit queue per class. It returns one credit on
``lrx_credit[k]`` for each class-``k`` flit that it has consumed. Fills are
delivered to the miss queue at one per cycle; invalidations and syncs to the
engine. Until the link reset acknowledgement arrives, every received flit
other than the acknowledgement is dropped and earns no credit, because the
SMMU restarts its credit count when it receives the link reset, and flits sent
before then used credits of the old count. The acknowledgement itself uses a
class-1 credit of the new count and is credited back like any other flit. You
must not reset the core again before the link is up (STATUS bit 2), since a
late acknowledgement of the first link reset would be taken for the second.

Register port
-------------

The register port runs on ``cfg_clk``. A transfer moves into ``clk`` by a
four-phase request and acknowledge handshake through two-flop synchronizers,
with the address and data held on both sides. The register map is in
``doc/interface.rst``.

On the core side the access register takes the address, write flag and data
at the edge that ends the cycle in which the synchronized request is first
seen high. The access is decoded in the cycle after that edge (the access
cycle), and the acknowledge rises two edges later. A read and a
context-table write use both of those edges:

==============================  ==============================================
Edge after the access cycle     Register access
==============================  ==============================================
1                               The table's write register takes the written
                                entry, decoded to one bit a context, and the
                                field. The read sources are sampled, and the
                                register decode of the access is registered
                                with them.
2                               The entry's field takes the data from the
                                access register. The acknowledge rises, with
                                the read data formed from the registers of
                                edge 1.
==============================  ==============================================

A STATUS write clears its sticky bits at edge 1, from the access register.
An error that sets a bit at that edge survives the clear. A read samples
STATUS at the same edge, so a new error survives a clear exactly when a read
at the same point would not have shown it.

The table's write register and ``cfg_err`` come from one decode of the access
register. The write register loads only for a write to an aligned SID, SSID
or CFG address (``cfg_addr[15:8]`` 0x01, ``cfg_addr[1:0]`` 0, field not
HOLD), which is exactly a context write that ends without ``cfg_err``. A
refused write therefore changes no entry, raises no hold and starts no local
invalidation.

The hold and the clock-gate enables of the entries come from the table's
write register, which sits in the context table, and never from the access
register in the same cycle, because the access register stands at the
west-edge pins, a wire across the block away from the table and the
ingresses. For the same reason the read data and ``cfg_err`` are formed from
the decode registered at edge 1, not from the access register. The edge-1
registers load at every edge, and the acknowledge's data register takes the
read data and ``cfg_err`` from them once, at edge 2, and holds them until the
synchronized request falls. ``cfg_rdata`` is therefore stable from edge 2
until the front end has taken it, whatever the sources do meanwhile. The data of a
write is taken straight from the access register, which keeps it until the
next access, since a new request can rise only after this acknowledge has
crossed into ``cfg_clk``. Assertions in the table check that no write
arrives while one is in its write register, and that the data holds across
the two edges. The entry changes no later than the acknowledge rises, so a
request accepted after ``cfg_ack`` sees the new entry, and HOLD of the
written context reads 1 from that ``cfg_ack``.

Clocks and resets
-----------------

``clk`` clocks every unit and all nine SRAMs; ``cfg_clk`` clocks only the
register-port front end. Each reset is asserted asynchronously and released
through its own two-flop synchronizer. The core logic takes its synchronous
reset from that synchronizer, so every core flop can become a scan flop
without a reset mux. The exceptions are the fabric ``ready`` flops and the
``lrx_credit`` flops, which their units' reset registers clear
asynchronously, so that no edge in a core reset completes a handshake or
returns a credit. Like the reset registers, they are not on the scan
chains. Each core unit takes the reset through a register of
its own, so that its reset tree starts among its own flops. The register
asserts with the synchronized reset and releases one edge after it, on the
same edge for every unit. ``test_mode`` bypasses both synchronizers.

After a core reset the engine writes zero into every row of the tag SRAMs
before any fabric channel raises ``ready``. The clear steps follow the bank's
spacing of read-modify-writes, so the clear takes at most 768 cycles. The link
transmitter sends a link reset message, and fills are dropped until the SMMU
acknowledges it. While the core is in reset, ``lrx_valid`` and the response
valids are ignored and the link returns no credit.

The register port acknowledges no request while the core is in reset. An
access that has crossed into ``clk`` when the core reset starts ends with
``cfg_ack`` and ``cfg_err``, unless the front end sees the core's
acknowledge at an earlier ``cfg_clk`` edge than the reset. The access then
completes normally, with its own read data and error bit. When the front end
sees both at one edge, the reset wins and the access ends with ``cfg_err``.
The core reset clears the acknowledge at the next ``clk`` edge, but not the
read data and error bit beside it, which only the handshake clears. The
front end can take them up to two ``cfg_clk`` edges after the reset has
started, and by then a reset register would have cleared them.

===============  =====================  =====================================
Reset            Minimum length         Derived from
===============  =====================  =====================================
``rst_n``        40 ns, and four        the register-port front end must see
                 ``cfg_clk`` periods    the core reset through its two-flop
                                        synchronizer: three ``cfg_clk``
                                        periods (30 ns at 100 MHz), plus
                                        margin
``cfg_rst_n``    30 ns                  two ``cfg_clk`` edges through the
                                        reset synchronizer, plus one for the
                                        handshake flops
both together    as ``rst_n``           the longer of the two
===============  =====================  =====================================

A reset of ``rst_n`` alone clears every core unit, the cache, the miss queue
and the trackers, and restarts the link. The context-table entries sit behind
clock gates, and each gate is enabled while the table's reset register is
asserted, so the synchronous reset clears every field to zero. The SMMU and whatever returns
responses on ``rsp0_*`` and ``rsp1_*`` must be reset with it. A reset of
``cfg_rst_n`` alone clears the register-port front end; an access in flight on
the core side completes there, and the front end waits for the acknowledge to
fall before it starts the next one. Only the request to the core and
``cfg_ack`` take that reset. The held address and write data, ``cfg_err`` and
``cfg_rdata`` load on register outputs alone, so a reset that reaches some
flops before a ``cfg_clk`` edge and the rest after it drops or passes a whole
access. ``cfg_err`` and ``cfg_rdata`` are zero from the second ``cfg_clk``
edge after the assertion.

Clock trees
-----------

Both clocks enter on the west edge, between the register port's pins and the
resets (``flow/pins.tcl``). ``flow/cts.tcl`` builds the ``clk`` tree in four
tiers, from the registers up:

1. Every register is driven through exactly one cluster cell, placed at the
   centre of at most 16 registers within 30 um (half perimeter). For a
   gated register the cell is its clock gate, sized from ``ICGx1`` to
   ``ICGx4`` and cloned, on the same enable and test enable, for each
   further cluster of the gate's registers. The ungated registers get
   ``BUFx5`` cluster buffers, whose delay at SS is within 3 ps of the
   ``ICGx4``'s from 5 to 15 fF. Each SRAM gets a ``BUFx12`` at its clock
   pins.
2. The tree builder builds only the nets from its root buffer to the
   cluster cells (``-clk_nets``), as an H-tree of ``BUFx12`` with
   ``BUFx8`` leaf buffers of at most eight cluster cells within 40 um. It
   makes no allowance for a gate's delay, since every cluster has the same
   depth.
3. A trunk of ``BUFx16f``, at most 90 um apart, carries the clock from the
   pin to the root buffer at the centre of the registers.
4. Every net above the cluster cells, trunk and branches, is routed at
   double spacing on M4 to M7 (rule ``clock_double_spacing``). The kit's
   width table has no double width on M4 and M5. The cluster nets keep the
   default rule. Clock nets are routed on M4 to M7.

Two neighbouring registers therefore share the tree down to a leaf buffer
or further, whether or not either is gated, and the SRAMs are clocked with
the registers beside them. ``cfg_clk`` is built by the tree builder alone
and driven through the same kind of trunk, since its 112 registers lie
within 25 um of each other. The port registers take no branch of their own.

When you trace a clock in the layout, note that the clock gates are
``ICGx4`` cells there, and that a gate whose registers lie more than 30 um
apart has several copies, named after the gate with ``_part1``, ``_part2``
and so on. The ungated clusters are driven by ``clk_cluster_N`` and the
SRAMs by ``clk_macro_N``.

The tree is held to these targets. Insertion delay and skew are taken over
the clock pins of every register and SRAM of ``clk``, on the extracted
layout.

============================  ============================  ==========================
Figure                        Target                        Measured by
============================  ============================  ==========================
Insertion delay at SS         at most 500 ps                ``make clock-report``
Skew at SS                    at most 60 ps                 ``make clock-report``
Port registers, every corner  within 55.6 ps of their mean  sign-off ``clocks``
Tree pin transition at SS     at most 120 ps                ``make clock-report``
Register clock pins at TT     at most 60 ps                 sign-off ``clocks``
============================  ============================  ==========================

The port budgets of ``doc/interface.rst`` count from the clock arrival at
the register nearest the mean (``at_mean_arrival``). The timer derates the
tree to that register early and the tree to a port register late, or the
reverse, with no common path to credit, so each port path at SS loses 10%
of the insertion delay to the 5% derates, on setup and on hold alike. At
500 ps that is 50 ps, or 8% of the 633 ps that an outbound channel keeps
after its 445 ps output delay and the setup uncertainty. On the hold side
an input register takes its data about 40 ps after the reference edge
(the input buffer and one gate), so at that insertion every input needs
hold buffers, and the room left beside the port registers takes them. The
farthest register lies about 400 um of wire from the pin along the tree
(165 um to the centre, then up to 240 um to a corner), and each stage costs
about 30 ps at SS, so the insertion delay is set by the number of stages
rather than by wire.

The skew target keeps every register within 30 ps of the mean, so that the
port registers meet the sign-off ``clocks`` check (5% of the period) with
room for extraction. Between units, a path pays the skew and 10% of the
tree below the point where its two ends part. For the long one-cycle wires
(up to 250 um, about 150 ps at SS) that point is near the root, and the
clock then costs at most about 90 ps, 8% of the period.

The cluster size follows from the hold of direct register-to-register
moves (skid buffers, channel registers). At FF an ``SDFHx1`` has about
30 ps from clock to output, and up to 10 ps of hold time and the 5 ps hold
uncertainty leave about 15 ps (10 ps in revision B0) for skew between
neighbours. Registers of one leaf buffer part only at their cluster cells,
whose delays differ by the load of at most 16 registers.

``make clock-report`` reads the slew at every pin of both trees in both
modes at each corner, and the insertion delay and skew, with the sign-off
parasitics, and fails where a pin is over its limit. The 120 ps limit is
the transition limit of ``constraints/common.sdc``, which holds at every
pin, clock tree included.

Test
----

Sixteen scan chains of SDFH flops are stitched by placement after synthesis:
fifteen on ``clk`` and one on ``cfg_clk``. No chain crosses a clock domain or
ends on a synchronizer's first stage. The scan ports are declared in the RTL,
with ``scan_out`` tied low until stitching. Clock gates are ``ICGx1`` cells
behind ``tbu_clock_gate``, with their test enable on ``scan_en``.

Model checking
--------------

The link messages and the bank pipeline with park, release and epochs are
model-checked in Murphi (``make model``). ``doc/model_checking.rst`` gives
what each model holds and leaves out, its results, and each counterexample
as a sequence of events. The checks settled these rules:

* From the end of a core reset until the link reset acknowledgement, every
  received flit of either class is dropped without a credit, as
  `Link`_ states.
* On a link reset the SMMU abandons its earlier walks, empties its queues
  without returning credits, treats outstanding syncs as complete, sets its
  credits to four per class and then acknowledges. Credit returns stay in
  order with the flits of their direction.
* A fill and a cancel at the same edge act as fill then cancel, so the entry
  returns to SEND and its bank write is dropped.
* The six-cycle wait at the end of a scan has three cycles of margin. Two
  cycles fail, because the last-translation register can then be loaded by a
  lookup that read its row before the scan wrote it.
* A key's count may fall at the edge at which its request enters the release
  register or later. The count falls one edge later, from the registered
  release entry.

Size and floorplan
------------------

The first synthesis of the full RTL (``runs/r01_first_synthesis.rst``)
counted 166,400 to 174,775 cells at ``MISS_DEPTH`` 32, against the planned
48,000, with about 24,000 flops. The flop count is near the plan's 18,800,
but the logic is about six cells a flop, not two. ``MISS_DEPTH`` is
therefore 16, the accepted value nearest the planned size, for which the
requirement is one new page every 14 cycles over a 200-cycle round trip
(see `Miss-queue depth`_). After the tracker was
restructured, synthesis at ``MISS_DEPTH`` 16 gives 155,979 cells, of which
10,798 are buffers and ties, about 20,000 flops, 15% SLVT cells, and
29,911 um2 with the SRAMs (11,283 um2).

The outline is fixed at a 1.6:1 core of 293.76 x 183.60 um with a 2.16 um
pin margin on each side (a die of 298.08 x 187.92 um, 56,015 um2), since
the north edge abuts a neighbour whose pins are already placed. It was
sized at 52% of the synthesized cells and macros of the frozen RTL, and the
floorplan stage takes it as fixed numbers, so utilization moves with the
netlist. At the first synthesis the derived core was 321.8 x 200.9 um,
larger than the plan's 256 x 160 um. The long north edge carries the 1,220
wide-interface pins at one pin per 0.48 um on each of M5 and M7.

=========  ================  ================================================
Band       y from south      Contents
=========  ================  ================================================
South      0 to 84 um        four bank pairs from x = 0, each a tag SRAM
                             mirrored (pins east), a 16 um channel for the
                             bank logic and a translation SRAM (pins west),
                             then the 128x64 SRAM east of bank 3
Middle     above the SRAMs   ingress, crossbar, egress, trackers, miss
                             queue, link and engine, placed by the tool
North      under the pins    port registers, with room left beside them and
                             beside the SRAM input drivers for the B0 change
=========  ================  ================================================

Main margins:

* The result buffer has eight slots. A slot is reserved at edge 1 and freed
  at edge 6 at the earliest, so six slots keep one admission per cycle, and
  two absorb stalls at the head.
* A 250 um repeated wire takes about 150 ps at SS, so the crossbar grant,
  the return wire and the epoch copies each keep most of the 1,078 ps left
  after the 33 ps setup uncertainty.
* Tracker counts of 6 bits allow 63 transactions of one ID, direction and
  epoch, which covers a single-ID stream with a 50-cycle response time at
  more than one issue a cycle.
* Eight transmit credits per class cover a credit round trip of 56 cycles at
  one translation request every seven cycles.
