Pipal-TBU interface
===================

Pipal-TBU sits between the two AXI4 ports of a compute chiplet's fabric and its
die-to-die controller. It takes the AR and AW channels of both ports,
translates each address, and passes the request on with a remapped ID. The
read and write data channels go around the block. Beside them, a response-ID
port sees every R beat and B response, retires the transaction and returns its
original ID. A link to the SMMU carries translation requests, fills,
invalidations and syncs, and a register port on its own clock holds the
context table.

Every port is on ``clk`` except the register port, which is on ``cfg_clk``,
and the reset and test pins, which are asynchronous or static. The channels
are numbered as in the specification: 0 (AR0), 1 (AW0), 2 (AR1) and 3 (AW1).

Ports
-----

In the table, ``P`` is the port (0 or 1) and ``X`` the channel (``ar`` or
``aw``), so each fabric and outbound row stands for four sets of pins.

.. list-table::
   :header-rows: 1
   :widths: 14 22 7 7 10 40

   * - Group
     - Signal
     - Width
     - Dir
     - Clock
     - Meaning
   * - Clocks
     - ``clk``
     - 1
     - in
     -
     - Core clock, 900 MHz
   * -
     - ``cfg_clk``
     - 1
     - in
     -
     - Register-port clock, 100 MHz, asynchronous to ``clk``
   * - Resets
     - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * -
     - ``cfg_rst_n``
     - 1
     - in
     - async
     - Register-port reset, active low
   * - Test
     - ``scan_en``
     - 1
     - in
     - static
     - Scan shift enable, also the test enable of every clock gate. Tie to
       0 in functional operation.
   * -
     - ``test_mode``
     - 1
     - in
     - static
     - 1 in test. Both resets then come straight from their pins.
   * -
     - ``scan_in``
     - 16
     - in
     - ``clk``, ``cfg_clk``
     - Chain inputs. Chains 0 to 14 are on ``clk`` and chain 15 on
       ``cfg_clk``.
   * -
     - ``scan_out``
     - 16
     - out
     - ``clk``, ``cfg_clk``
     - Chain outputs, in the same order, low while ``scan_en`` is 0
   * - Fabric AR, AW
     - ``sP_X_valid``
     - 1
     - in
     - ``clk``
     - Request valid
   * -
     - ``sP_X_ready``
     - 1
     - out
     - ``clk``
     - Request ready, from a flop. It falls as soon as ``rst_n`` is
       asserted.
   * -
     - ``sP_X_addr``
     - 48
     - in
     - ``clk``
     - Virtual address
   * -
     - ``sP_X_id``
     - 6
     - in
     - ``clk``
     - Original ID
   * -
     - ``sP_X_user``
     - 4
     - in
     - ``clk``
     - Context index
   * -
     - ``sP_X_len``, ``size``, ``burst``, ``lock``, ``cache``, ``prot``,
       ``qos``
     - 8, 3, 2, 1, 4, 3, 4
     - in
     - ``clk``
     - AXI attributes, passed on unchanged
   * - Outbound AR, AW
     - ``mP_X_valid``
     - 1
     - out
     - ``clk``
     - Request valid, from the outbound register
   * -
     - ``mP_X_ready``
     - 1
     - in
     - ``clk``
     - Request ready
   * -
     - ``mP_X_addr``
     - 40
     - out
     - ``clk``
     - Physical address
   * -
     - ``mP_X_id``
     - 7
     - out
     - ``clk``
     - Remapped ID
   * -
     - ``mP_X_len``, ``size``, ``burst``, ``lock``, ``cache``, ``prot``,
       ``qos``
     - 8, 3, 2, 1, 4, 3, 4
     - out
     - ``clk``
     - Copied from the request
   * -
     - ``mP_X_fault``
     - 1
     - out
     - ``clk``
     - Translation fault. The slave must end the request with an error
       response.
   * - Response IDs
     - ``rspP_r_valid``
     - 1
     - in
     - ``clk``
     - An R beat of port P is on the R channel
   * -
     - ``rspP_r_last``
     - 1
     - in
     - ``clk``
     - The beat is the last of its burst
   * -
     - ``rspP_r_id``
     - 7
     - in
     - ``clk``
     - Remapped ID of the beat
   * -
     - ``rspP_b_valid``
     - 1
     - in
     - ``clk``
     - A B response of port P is on the B channel
   * -
     - ``rspP_b_id``
     - 7
     - in
     - ``clk``
     - Remapped ID of the response
   * -
     - ``rspP_r_ovalid``
     - 1
     - out
     - ``clk``
     - Original ID of an R beat is valid
   * -
     - ``rspP_r_oid``
     - 6
     - out
     - ``clk``
     - Original ID of that R beat
   * -
     - ``rspP_b_ovalid``
     - 1
     - out
     - ``clk``
     - Original ID of a B response is valid
   * -
     - ``rspP_b_oid``
     - 6
     - out
     - ``clk``
     - Original ID of that B response
   * - Link transmit
     - ``ltx_flit``
     - 256
     - out
     - ``clk``
     - Flit to the SMMU
   * -
     - ``ltx_valid``
     - 1
     - out
     - ``clk``
     - Flit valid
   * -
     - ``ltx_credit``
     - 2
     - in
     - ``clk``
     - Bit k high for one cycle returns one class-k flit credit
   * - Link receive
     - ``lrx_flit``
     - 256
     - in
     - ``clk``
     - Flit from the SMMU
   * -
     - ``lrx_valid``
     - 1
     - in
     - ``clk``
     - Flit valid
   * -
     - ``lrx_credit``
     - 2
     - out
     - ``clk``
     - Bit k high for one cycle returns one class-k flit credit
   * - Register port
     - ``cfg_req``
     - 1
     - in
     - ``cfg_clk``
     - Transfer request
   * -
     - ``cfg_we``
     - 1
     - in
     - ``cfg_clk``
     - 1 for a write
   * -
     - ``cfg_addr``
     - 16
     - in
     - ``cfg_clk``
     - Byte address
   * -
     - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - Write data
   * -
     - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - Transfer done, high for one cycle
   * -
     - ``cfg_err``
     - 1
     - out
     - ``cfg_clk``
     - Transfer ended with an error, valid with ``cfg_ack``
   * -
     - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - Read data, valid with ``cfg_ack``

That is 1,220 pins on the north edge and 122 on the west edge.
``doc/integration.rst`` gives their order.

Address channels
----------------

Handshakes
~~~~~~~~~~

Both the fabric and the outbound channels use the AXI valid and ready
handshake, and a request moves at an edge where both are high. Every request
that a fabric channel accepts leaves exactly once, on the outbound channel of
the same number.

A fabric channel takes its pins straight into a two-entry skid buffer, and its
``ready`` comes from a flop. The channel can accept a request in every cycle.
``ready`` is low during a core reset and stays low until the tag SRAMs have
been cleared (STATUS bit 3). It also falls when the head of the skid buffer
cannot move, because its context is held by a context-table write or because
the channel's eight-slot result buffer is full. The result buffer fills when
the outbound channel is stalled, when the miss queue has no room to park, or
when the request at its head waits for a retirement.

An outbound channel drives ``valid``, the address, the remapped ID, the
attributes and ``fault`` from its outbound register. Once ``valid`` is high,
it and the rest of the request hold until ``ready`` is high. ``ready`` is not
registered. It enables the load of the outbound register at the same edge, so
that the channel can complete a handshake in every cycle.

A hit that meets no contention and is accepted at edge 0 is in the outbound
register after edge 6, and its outbound handshake completes at edge 7 when
``ready`` is high. A miss takes the remote round trip in addition.

Outbound request
~~~~~~~~~~~~~~~~

``mP_X_id`` carries the remapped ID in every case, and ``len`` through ``qos``
are copied from the request. A read channel needs read permission and a write
channel needs write permission. The address and fault bit are as follows.

==========================================================  ===========================  =========
Case                                                        ``mP_X_addr``                ``fault``
==========================================================  ===========================  =========
Translation with the permission of the channel              ``{PPN, addr[11:0]}``        0
Translation without that permission, or a fault fill        ``{28'b0, addr[11:0]}``      1
Context in bypass, ``addr[47:40]`` zero                     ``addr[39:0]``               0
Context in bypass, ``addr[47:40]`` not zero                 ``{28'b0, addr[11:0]}``      1
Context not valid                                           ``{28'b0, addr[11:0]}``      1
==========================================================  ===========================  =========

A request with ``fault`` set has taken a remapped ID and is in flight like any
other. The slave must end it with an error response in its ID order and, for a
write, accept and drop its W beats.

Ordering
~~~~~~~~

===============  ==============================================================
Channel          Order in which accepted requests leave
===============  ==============================================================
Read (AR)        After every earlier request of the same ID on that channel.
                 A request can pass earlier requests of other IDs only while
                 those are parked, queued or on their way to the release
                 register.
Write (AW)       Acceptance order, whatever the ID, so that the W data, which
                 does not pass through the block, stays paired with its AW.
Two channels     No order between them, on one port or on two.
===============  ==============================================================

A read is parked while it waits for a fill, and it stays parked after the
fill has arrived until its chain releases it, one release every four cycles
on a channel at most. A queued hit can wait in the park queue for a
parked-hit entry until its chain drains. Later requests of other IDs can
pass them in both cases.

These are the same-ID rules of AXI (*AXI Master ID Collision Prevention: How
SoC Interconnects Keep Order*, section "AXI Transaction IDs and Ordering
Rules"), with the write channels held to the stricter order.

A request also waits at the head of its channel when its port already has 63
transactions in flight with the same original ID, direction and epoch tag. It
leaves after one of them retires.

Response-ID port
----------------

Each port has its own response-ID port. You drive ``rspP_r_valid`` for every
beat on that port's R channel and ``rspP_b_valid`` for every B response, with
the remapped ID that the slave returned. There is no ``ready``, and an R beat
and a B response can arrive in the same cycle.

The inputs go into pin registers. A beat that is high at the pins at edge n is
registered there, its remapped ID is looked up in the tracker at edge n+1, and
``r_ovalid`` with ``r_oid`` (or ``b_ovalid`` with ``b_oid``) are registered at
edge n+2. They are high for one cycle, so your logic samples them at edge n+3.
Every R beat returns its ID, not only the last.

An R beat with ``r_last`` retires a read, and a B response retires a write.
The retirement changes the tracker's counts at edge n+2. It decrements the
count of its direction in the older epoch first, and the remapped ID is freed
once its four counts are zero, unless it is held for an exclusive access.

A beat on a remapped ID that is not live still raises ``r_ovalid`` or
``b_ovalid``, with an original ID of zero, so that the returned IDs stay one
for one with the beats. A retirement whose remapped ID has no transaction of
its direction in flight changes no count and sets the port's bit in STATUS,
which stays set until software clears it.

The block does not look at the response code.

Remapped IDs
~~~~~~~~~~~~

Each port maps an original ID to one remapped ID while any read or write of
that ID is in flight, so the AR and AW of one original ID carry the same
remapped ID. Original ID n owns remapped IDs n and n + 64, and each new
mapping of n takes the one that the previous mapping did not use, starting
with n after a core reset. After an
exclusive read, the mapping is kept with all counts at zero until a write or a
non-exclusive read of that original ID leaves, so the exclusive write that
follows carries the same remapped ID. An exclusive read and a write of its
original ID that issue in the same cycle keep the mapping. The remapping is a table from each
{port, original ID} pair to a remapped ID, as in *AXI Master ID Collision
Prevention: How SoC Interconnects Keep Order*, section "Advanced Technique:
Dynamic ID Remapping Tables", with two remapped IDs reserved for each
original ID.

Link
----

The link is a pair of 256-bit flit channels with credits. ``ltx_flit``,
``ltx_valid`` and ``lrx_credit`` come from flops, and ``ltx_credit``,
``lrx_flit`` and ``lrx_valid`` go into pin registers. The flit layout, the
message types and their credit classes are in the specification, section
Link.

After every core reset the first flit sent is the link reset, which needs no
credit, and you return no credit for it. The block then sends nothing else until the link reset
acknowledgement arrives, and from there it has eight flit credits in each
class. You return a credit by raising ``ltx_credit[k]`` for one cycle per
class-k flit consumed, and both bits can be high together. The block ignores
``ltx_credit`` from the core reset until the acknowledgement arrives, so the
credits of flits sent before the reset are not counted.

In the other direction the block has a four-flit queue per class, so you start
with four credits in each class after a reset of the link and must not send a
flit without one. The block raises ``lrx_credit[k]`` for one cycle per class-k
flit that it has consumed. Until the link reset acknowledgement arrives,
every other flit is dropped and earns no credit, because it was sent on the
credits that the SMMU held before it received the link reset. The
acknowledgement itself is credited back.

Register port
-------------

Protocol
~~~~~~~~

All register-port signals are sampled on the rising edge of ``cfg_clk``. You
start a transfer by raising ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and, for
a write, ``cfg_wdata``, and you hold them until ``cfg_ack`` is high. ``cfg_ack``
is high for exactly one cycle, together with ``cfg_err`` and, for a read,
``cfg_rdata``. You must then drop ``cfg_req`` for at least one cycle before the
next transfer. ``cfg_rdata`` is zero after a write and after an error.

Registers
~~~~~~~~~

Addresses are byte addresses of 32-bit registers. An access to an address that
is not listed, to an address with ``cfg_addr[1:0]`` not zero, or a write to a
read-only register ends with ``cfg_err`` and changes nothing.

=================  ======  ====================================================
Address            Access  Contents
=================  ======  ====================================================
0x0000 INFO        RO      [7:0] ``MISS_DEPTH``, [15:8] contexts (16),
                           [31:16] 0x5442
0x0004 STATUS      RW1C    [0] retirement on a free remapped ID, port 0
                           (sticky, write 1 to clear), [1] the same for port 1,
                           [2] link up (RO), [3] bank clear after reset done
                           (RO), [4] invalidation engine busy (RO): the bank
                           clear after a core reset, a link or local
                           invalidation, or a sync until its completion has
                           been handed to the link transmitter, [5] current
                           epoch (RO)
0x0100 + 16n SID   RW      context n: [15:0] stream ID
0x0104 + 16n SSID  RW      context n: [19:0] substream ID, [31] substream valid
0x0108 + 16n CFG   RW      context n: [0] valid, [1] bypass
0x010C + 16n HOLD  RO      context n: [0] local invalidation in progress
=================  ======  ====================================================

Context n runs from 0 to 15. Unused bits read as zero. After a core reset
every SID, SSID, CFG and HOLD register reads 0, STATUS bits 0, 1 and 5 read
0, bits 2 and 3 read 0 until the link is up and the banks are cleared, and
bit 4 reads 1 until the banks are cleared.

Every write of SID, SSID or CFG that ends without ``cfg_err`` starts a local
invalidation of its context, whether or not the context is valid, and new
requests of the context wait at ingress until it has finished, as HOLD shows.
A write that ends with ``cfg_err`` changes nothing and starts no invalidation.

HOLD of the written context reads 1 from that write's ``cfg_ack`` until the
local invalidation has ended. The invalidation can wait for the one in
progress, for one link invalidation and for a sync that waits for
retirements, and HOLD reads 1 all that time. A write to a context that is
already held is applied at once, and HOLD then stays 1 until a local
invalidation that started after that write has ended.

A read takes its data at the core's first edge after the access cycle and
holds it until ``cfg_ack``. A STATUS write clears at that same edge, so a
new error that a read at that point would not show survives the clear.

Port budgets
------------

Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output drives 10 fF.
Budgets count from the mean arrival of the clock at the block's port
registers. An input budget is how late after the clock edge the pin may
change. An output budget is the time that the receiving side needs after the
pin, so the block must drive the pin by the period less that budget.

====================  ===================================  ========  ===================================  ========
Interface             Inputs                               Budget    Outputs                              Budget
====================  ===================================  ========  ===================================  ========
Fabric AR, AW         ``valid``, address, ID, user,        500 ps    ``ready``                            500 ps
                      attributes
Outbound AR, AW       ``ready``                            445 ps    ``valid``, address, ID, attributes,  445 ps
                                                                     ``fault``
Response IDs          ``r_*``, ``b_*``                     610 ps    ``r_ovalid``, ``r_oid``,             500 ps
                                                                     ``b_ovalid``, ``b_oid``
Link transmit         ``ltx_credit``                       390 ps    ``ltx_flit``, ``ltx_valid``          390 ps
Link receive          ``lrx_flit``, ``lrx_valid``          390 ps    ``lrx_credit``                       390 ps
Register port         ``cfg_req``, ``we``, ``addr``,       4.0 ns    ``cfg_ack``, ``err``, ``rdata``      4.0 ns
                      ``wdata``
====================  ===================================  ========  ===================================  ========

The register port budget is 40% of the 10 ns ``cfg_clk`` period. On ``clk``
the tightest input is the response-ID port, which leaves the block 501 ps of
the 1,111 ps period to reach its pin registers, and the tightest output is an
outbound channel, which must be at its pin 666 ps after the edge. Both figures
are before the 33 ps setup uncertainty.

In the shift mode both clocks run at 100 MHz, and ``scan_in`` and
``scan_out`` take 40% of that period, as the register port does.

Resets
------

No port accepts a transfer while the logic behind it is in reset. Inputs that
arrive then are ignored.

==================================  ====================================  ====================
Output                              During ``rst_n``                      During ``cfg_rst_n``
==================================  ====================================  ====================
``sP_X_ready``                      0 from the instant ``rst_n`` falls,   unaffected
                                    and 0 until the tag SRAMs are
                                    cleared after the reset
``mP_X_valid``                      0 from the first ``clk`` edge of      unaffected
                                    the reset
``rspP_r_ovalid``, ``b_ovalid``     0 from the first ``clk`` edge of      unaffected
                                    the reset
``ltx_valid``                       0 from the first ``clk`` edge of      unaffected
                                    the reset, and the first flit
                                    after the reset is the link reset
``lrx_credit``                      0 from the instant ``rst_n`` falls    unaffected
``cfg_ack``                         0, except that an access already      0 from the first
                                    inside the core ends with             ``cfg_clk`` edge
                                    ``cfg_ack`` and ``cfg_err``, or       after the
                                    with its own data and no error        assertion. An
                                    when the front end saw the core's     acknowledge high
                                    acknowledge before the reset          at that edge
                                                                          completes its
                                                                          access.
==================================  ====================================  ====================

A register access that you raise while the core is in reset waits and
completes normally after the reset ends. After a ``cfg_rst_n`` alone, an
access that had already reached the core completes there (a write takes
effect), but its acknowledge is lost. The front end takes the next access
once that acknowledge has fallen.

Collisions
----------

The table gives the outcome wherever two requests meet on one address or
resource. Where it says that the order is free, the testbench must accept
either order.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Collision
     - Outcome
   * - Two requests to one page and context, on one channel or on several
     - Hits are independent. Misses share one miss entry. A miss compares
       with every entry in the cycle it parks, so one that parks in the next
       cycle merges, and the link carries at most one translation request
       at a time for the page while its entry lives. A miss that arrives after the entry has
       been freed takes a new entry and a new walk, even when the bank
       already holds the page. The order between channels is free.
   * - One page in two contexts
     - Separate entries and separate walks. The bank holds one way for each
       context.
   * - Two pages in one set of one bank
     - The bank admits one lookup per edge, round robin over the channels,
       so the order between channels is free. A fill overwrites the way that
       holds its page and context, else the lowest invalid way, else the way
       named by the bank's replacement counter. A lookup whose row was read
       before a fill wrote it sees the old row.
   * - Two requests with one ID on one read channel
     - They leave in acceptance order. A hit that follows a parked request of
       that ID parks or waits behind it.
   * - Two requests on one write channel
     - They leave in acceptance order, whatever their IDs.
   * - One original ID on the AR and AW channels of one port
     - Both carry the same remapped ID. The order between them is free.
   * - Two transactions on one remapped ID
     - Every transaction in flight with one original ID on one port carries
       the same remapped ID, reads and writes alike, so the slave keeps
       their same-ID order in each direction.
   * - One original ID on two ports
     - Independent. Each port has its own pool, so ``m0`` and ``m1`` can
       carry the same remapped ID for unrelated transactions.
   * - Two channels of one port allocating one original ID in one cycle
     - Both get the same remapped ID, and each channel's count goes up.
   * - Two channels of one port allocating two new original IDs in one cycle
     - Each gets a remapped ID of its own original ID.
   * - Retirement against allocation of one remapped ID
     - A retirement sampled at edge n changes the counts at edge n+2. A request
       whose outbound register loads at that edge sees the mapping as it was,
       and both changes apply, so a mapping in use stays live. A freed
       mapping's remapped ID is used again only by the second new mapping of
       the same original ID.
   * - R retirement and B retirement of one remapped ID in one cycle
     - Both apply, each to the count of its direction.
   * - Fill against a scan step in one bank
     - A bank runs one read-modify-write at a time, fills first. An
       invalidation cancels its miss entries before its first scan step, and
       the cancel drops any bank write that has not started. A bank write
       that has started completes, and the scan step of its set, which comes
       later, clears it if it is in scope. After the invalidation ends, no
       in-scope translation is in a bank unless it came from a translation
       request sent after the cancel.
   * - Invalidation against a miss
     - Miss entries in scope are cancelled at the start, whether waiting or
       resolved. Their waiting requests stay, the entry discards the fill it
       is waiting for and requests the page again, and those requests leave
       with the new translation. Requests released before the cancel keep
       the old translation.
   * - Invalidation against a lookup or a parked hit
     - A lookup that read its set before the scan step cleared it, and a hit
       parked behind a miss of its ID, leave with the old translation. They
       carry the epoch tag of their lookup, so the next sync waits for them
       to retire.
   * - Invalidation against the last-translation register
     - The egress clears the register one edge after the invalidation starts,
       and it stays clear to its end. A request admitted at that first edge
       can take the old translation, as a bank lookup admitted then would,
       and it carries the old epoch tag. The register is loaded only by a hit
       whose lookup was admitted while no invalidation was in progress, so
       no request admitted after an invalidation has ended gets an older
       translation from it.
   * - A fill racing its own cancel
     - A fill that reaches the miss queue in the cycle of the cancel, or
       after it, is discarded, and the entry requests the page again. If the
       fill resolved its entry before the cancel, the requests already
       released keep its translation, and the cancel returns the entry to
       SEND and drops its bank write if that has not started.
   * - Fill for an entry that is not waiting, or for an index at or above
       ``MISS_DEPTH``
     - Dropped. Its flit is credited back as usual once the link is up.
   * - Sync against traffic
     - Traffic goes on. The sync completion leaves after every invalidation
       received before the sync has ended and every request looked up before
       the epoch flip has retired, faulted requests included. Requests looked
       up after the flip do not delay it.
   * - Sync or invalidation against an earlier invalidation or sync
     - The engine handles one message at a time, in arrival order, so a
       message waits while an earlier sync waits for retirements. A fill
       never waits for a sync.
   * - Context write against traffic of that context
     - The context is held at ingress from the write until its local
       invalidation ends. Software must stop the context's traffic before the
       write. A request of that context already past ingress still leaves
       once and in order, but its translation may come from the old or the
       new entry, or from a later entry when several writes follow each
       other. A translation request that the block sends after the write
       carries the new stream ID, and the fill of one sent before it is
       discarded. Requests accepted after the last write's ``cfg_ack`` never
       see an earlier entry's translation.
   * - Context write against traffic of other contexts
     - A held request at the head of a channel also stops the requests
       behind it on that channel. Other channels go on.
   * - Write to a context whose valid bit is clear
     - Held and invalidated like a write to a valid context, because fills
       requested under the context's earlier stream ID can still be in the
       banks. Requests accepted after the write's ``cfg_ack`` wait for the
       local invalidation and then see the new entry.
   * - STATUS clear against a new retirement error
     - The clear acts at the core's first edge after the access cycle. An
       error that sets the bit at that edge or later leaves it set.
   * - Core reset against a register access
     - See Resets above.
