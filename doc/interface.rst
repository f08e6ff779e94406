Interface
=========

Rawson-TPF turns the 42-bit fabric page of a request into a remote page, endpoint ID and permissions. Requests come in
and responses leave on the west edge. Misses are walked by the fabric-table walker on the south edge, and invalidations
from the link layer arrive on the south edge of the notch. Registers are reached over the register ring, and memory BIST
is run through the TAP. This document gives what is seen at those ports, fully enough to verify the block from them.

All ports are sampled and launched on the rising edge of their clock. A valid/ready pair transfers at a rising edge
where both are high.

Ports
-----

The module is ``tpf``. Its one parameter, ``MISS_QUEUE_ENTRIES``, sets the miss-queue size (default 40, range 32 to 64).

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 22 38

   * - Port
     - Direction
     - Width
     - Clock
     - Edge of the outline
   * - ``core_clk``
     - in
     - 1
     - 1.205 ns (1.111 ns in the 900 MHz grade)
     - west, at the inner corner's height
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west, at the inner corner's height
   * - ``req_valid``
     - in
     - 1
     - ``core_clk``
     - west
   * - ``req_ready``
     - out
     - 1
     - ``core_clk``
     - west
   * - ``req_data``
     - in
     - 80
     - ``core_clk``
     - west
   * - ``rsp_valid``
     - out
     - 1
     - ``core_clk``
     - west
   * - ``rsp_ready``
     - in
     - 1
     - ``core_clk``
     - west
   * - ``rsp_data``
     - out
     - 72
     - ``core_clk``
     - west
   * - ``walk_req_valid``
     - out
     - 1
     - ``core_clk``
     - south
   * - ``walk_req_data``
     - out
     - 80
     - ``core_clk``
     - south
   * - ``walk_req_credit``
     - in
     - 1
     - ``core_clk``
     - south
   * - ``walk_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - south
   * - ``walk_rsp_data``
     - in
     - 72
     - ``core_clk``
     - south
   * - ``inv_valid``
     - in
     - 1
     - ``core_clk``
     - notch
   * - ``inv_ready``
     - out
     - 1
     - ``core_clk``
     - notch
   * - ``inv_data``
     - in
     - 96
     - ``core_clk``
     - notch
   * - ``inv_ack_valid``
     - out
     - 1
     - ``core_clk``
     - notch
   * - ``inv_ack_data``
     - out
     - 8
     - ``core_clk``
     - notch
   * - ``ring_clk``
     - in
     - 1
     - 8 ns
     - north of the west leg
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north of the west leg
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - north of the west leg
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - north of the west leg
   * - ``tap_tck``
     - in
     - 1
     - 20 ns
     - north of the west leg
   * - ``tap_trst_n``
     - in
     - 1
     - asynchronous
     - north of the west leg
   * - ``tap_tms``
     - in
     - 1
     - ``tap_tck``
     - north of the west leg
   * - ``tap_tdi``
     - in
     - 1
     - ``tap_tck``
     - north of the west leg
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck``
     - north of the west leg
   * - ``scan_enable``
     - in
     - 1
     - static in each mode
     - north of the west leg
   * - ``test_mode``
     - in
     - 1
     - static
     - north of the west leg
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - north of the west leg
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - north of the west leg

The three clocks are asynchronous to each other. In functional use ``test_mode`` and ``scan_enable`` are low.
``scan_out`` carries the ends of the 16 scan chains gated by ``scan_enable``, so it is low whenever ``scan_enable`` is
low. The chains are stitched in the layout, and ``scan_out`` is tied low in the RTL.

Translation requests and responses
----------------------------------

Field layouts
~~~~~~~~~~~~~

.. list-table:: Request, ``req_data``
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - page
     - 41:0
     - fabric page to translate
   * - tag
     - 53:42
     - requester's label, returned in the response
   * - context
     - 69:54
     - address-space context
   * - requester
     - 77:70
     - requesting unit
   * - access
     - 79:78
     - permissions asked for (bit 78 read, bit 79 write)

.. list-table:: Response, ``rsp_data``
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - tag
     - 11:0
     - the request's tag
   * - status
     - 13:12
     - 0 hit, 1 walked, 2 fault (3 is not used)
   * - access
     - 15:14
     - the request's access
   * - requester
     - 23:16
     - the request's requester
   * - context
     - 39:24
     - the request's context
   * - translation
     - 71:40
     - translation word, zero on a fault

.. list-table:: Translation word (response bits 71:40, walk response bits 39:8)
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - remote page
     - 21:0
     - page at the remote endpoint
   * - endpoint ID
     - 29:22
     - remote endpoint
   * - permissions
     - 31:30
     - bit 30 read, bit 31 write

Handshakes
~~~~~~~~~~

The requester raises ``req_valid`` with ``req_data`` and must not wait for ``req_ready`` to do so. It may change or
withdraw a request that has not been taken. ``req_ready`` is high only while all of these hold:

- the miss queue, the waiting pool and the response buffer each have room for every lookup in flight (a prefetch probe
  counts for the miss queue) plus one,
- no bubble is being made in this cycle,
- the core domain is out of reset,
- BIST is not selected.

Every request taken is answered exactly once, unless a core reset comes first. Once ``rsp_valid`` is high it stays high
with ``rsp_data`` unchanged until a rising edge where ``rsp_ready`` is high. Only a core reset can drop it earlier.

Status
~~~~~~

The status is fault when the walk returned a non-zero status, or when the access asks for a permission that the
translation lacks (``access & ~permissions`` is non-zero). An access of 0 asks for nothing and does not fault on
permissions. A fault response carries translation 0. Otherwise the status is hit when the translation came from the
cache (including a fill caught in flight, see `Where requests meet`_), and walked when it came from a returning walk.
Each waiting request of one walk gets its own status from its own access. A faulting walk does not fill the cache.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the request handshake to the response handshake. A hit takes 4 cycles when ``rsp_ready`` is high
and no older response is waiting in the block. The specification's limit is 5 cycles. A walked response comes no sooner
than a walk allows, and its time is not specified.

The block takes one request per cycle. ``req_ready`` drops for one cycle, a bubble, to make a cache slot for one of
three kinds of work:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Work
     - How many bubbles
   * - fill
     - one for each walk that returns ok in the current epoch, demand or prefetch
   * - walked response
     - one for each request waiting on a returning demand walk, fault or not
   * - invalidation scan step
     - 256 for each invalidation, one per set

While requests wait, at most one cycle in two is a bubble. A cycle in which no request is taken serves the same purpose,
so this work costs no throughput while requests are sparse. Prefetch probes make no bubble, so a stream of hits,
strided, same-page or random, is taken at one request per cycle (1,000 per 1,000 cycles) as long as nothing misses, no
invalidation is under way and ``rsp_ready`` stays high. A prefetch that misses and fills does cost a bubble when it
returns.

Ordering
~~~~~~~~

Responses may leave in any order. The tag matches them to their requests. The block does not read the tag, so tags may
be reused, but a requester that reuses a tag while it is outstanding can't tell its responses apart.

Walk port
---------

.. list-table:: Walk request, ``walk_req_data``
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - index
     - 5:0
     - miss-queue entry, returned by the walker
   * - kind
     - 6
     - 0 demand, 1 prefetch
   * - page
     - 48:7
     - fabric page to walk
   * - (zero)
     - 79:49
     - driven low

.. list-table:: Walk response, ``walk_rsp_data``
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - index
     - 5:0
     - the request's index
   * - status
     - 7:6
     - 0 ok, any other value fault
   * - translation
     - 39:8
     - translation word, ignored on a fault
   * - (ignored)
     - 71:40
     -

``walk_req_valid`` is a one-cycle pulse per request, at most one per cycle. The block holds 8 credits after reset,
spends one for each request and sends a request only while it holds a credit. ``walk_req_credit`` is a one-cycle pulse
that returns one credit, and a credit and a request in the same cycle both count. The walker must take each request and
may return its credit at any time after, independent of the response. ``walk_rsp_valid`` is a one-cycle pulse with no
backpressure, since each request has its entry reserved. The walker returns exactly one response per request, in any
order, with the request's index.

Responses that no walk awaits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walk response is taken only when its index names a miss-queue entry whose walk was sent and has not returned yet.
Any other response is discarded: an index that was never sent (40 to 63 never are), a second response for one request,
or the index of an entry whose walk is not sent yet. A discarded response changes no entry, waiting request, fill, west
response or counter, and sets the walk response error bit of ``STATUS``, which then holds until a core reset. Release
1.1 took such a response as an answer for the requests waiting on its index, and has no error bit.

The block can't tell a late response from a new walk's response on the same index. A duplicate that arrives after its
entry was freed, allocated again and sent again is therefore taken as the new walk's response, and the new walk's own
response is then discarded. The window is set by the request's transfer: when the new request for index *i* is on
``walk_req_valid`` in the cycle that ends at rising edge *T*, a response for *i* sampled at edge *T* - 1 or later
belongs to the new walk, and one sampled at *T* - 2 or earlier is judged before the walk counts as sent. The entry
counts as sent at the edge that loads the request register (*T* - 1), and a response is judged one edge after it is
sampled.

Demand walks are sent ahead of prefetch walks. The order among walks of one kind is free. Within one epoch a page has at
most one miss-queue entry, so in a run without invalidations two walks for one page are not outstanding together.

Prefetch walks
~~~~~~~~~~~~~~

The stream detector predicts pages ahead of strided requesters, and each prediction is probed in the cache in an idle
slot. A probe that hits, or finds its page already in the miss queue, is dropped. A probe that misses becomes a prefetch
entry, and later a prefetch walk, under two rules:

- While the miss-queue occupancy is at or above the threshold (``CONTROL``), no prefetch entry is allocated and every
  prefetch entry that has not been sent is freed. An entry that gains a demand merge in that cycle is a demand entry and
  is kept. A probe allocated with the occupancy one below the threshold raises it to the threshold, so its entry is
  freed before it is sent, unless a demand merges into it, and it counts in no counter. Threshold 1 therefore sends no
  prefetch walk.
- A prefetch entry is allocated only when the free entries outnumber the demand lookups in flight, counting a request
  whenever ``req_ready`` is high, whether or not it is taken. Otherwise the probe is dropped.

A probe dropped by either rule counts in ``PREFETCH_DROPS``. A prefetch walk that returns ok in the current epoch fills
the cache. No west response comes from a prefetch walk unless a demand request merged into it.

Invalidation
------------

.. list-table:: Invalidation, ``inv_data``
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - ID
     - 7:0
     - returned in the acknowledge
   * - page
     - 49:8
     - any page of the range
   * - size
     - 55:50
     - log2 of the number of pages in the naturally aligned range, 42 or more for all pages
   * - (ignored)
     - 95:56
     -

A cached page P lies in the range when ``(P >> size) == (page >> size)``. For example, page 0x1234 with size 4 covers
pages 0x1230 to 0x123F.

``inv_ready`` is high when no invalidation is in progress, the core is out of reset and BIST is not selected. One
invalidation is handled at a time. ``inv_ready`` stays low from the accepting edge until the acknowledge pulse, and may
be high again in the cycle of the pulse. ``inv_ack_valid`` is a one-cycle pulse with the ID on ``inv_ack_data`` and no
backpressure.

Taking an invalidation advances the epoch (a 4-bit count that wraps) and starts a scan of the 256 sets, which clears
each cached way whose page lies in the range. The scan uses one cache slot per set, one per cycle while no request waits
and at most one in two cycles while requests wait, so it takes at least 256 cycles. Walks whose entries were allocated
before the epoch changed do not fill the cache. Such an older prefetch entry is freed at once if it has not been sent,
and is dropped when its walk returns if it has. An older demand entry answers the requests that it held when the epoch
changed. Requests taken later do not merge into it.

The acknowledge is sent only when all three of these hold:

- the scan is done,
- no older-epoch entry is left in the miss queue (an older demand entry counts until the response of its last waiting
  request has been formed),
- every response formed up to the moment both of the above held has completed its west handshake.

Seen from the ports, every response for a page in the range that completes its handshake after the acknowledge carries a
translation from a walk sent after the invalidation was taken. A handshake in the cycle of the acknowledge pulse counts
as before it. The block relies on the fabric table having been changed before the invalidation is sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Requests for one page in consecutive cycles, missing
     - One walk. The first request allocates the entry and the later ones merge into it, and all are answered walked (or
       fault).
   * - Requests for one page in consecutive cycles, hitting
     - Each is a hit, 4 cycles after its own request with ``rsp_ready`` high.
   * - Fill against a lookup of the same page in flight
     - A lookup that read the cache before the fill's write takes the fill's translation and is answered hit.
   * - Request for a page whose walk has returned and is still answering
     - Answered either hit or walked, with the same translation. Which one is free.
   * - Merge against an entry being freed
     - A request does not merge into an entry that was freed and reused for another page while it was in flight. If its
       page's entry was freed with a fill, the request is a hit. If it was freed without one (fault or older epoch), the
       request allocates a new entry and a new walk.
   * - Demand against its own prefetch
     - A demand miss merges into the prefetch entry of its page, sent or not. The entry becomes a demand entry: it is sent
       with demand priority, ignores the threshold, and answers its waiters walked whatever the epoch. If the prefetch
       has already filled, the demand is a hit.
   * - Demand and probe for one page in the pipeline together
     - Whichever reaches the miss queue second finds the other's entry. A later demand merges, a later probe is dropped.
   * - Prefetch against a nearly full miss queue
     - The prefetch is dropped unless the free entries outnumber the demand lookups in flight, counting one whenever
       ``req_ready`` is high. An accepted request always has an entry to take.
   * - Threshold or enable changed by a register write
     - The change takes effect before the ring's status byte for that write leaves the node. Lowering the threshold to
       the occupancy or below frees all unsent prefetch entries at once. Threshold 0 stops prefetch allocation.
       Clearing the enable stops new probes, and prefetch entries already allocated are still sent. Candidates keep
       queueing while the enable is clear, so up to four older ones are probed when it is set again.
   * - Fill of the current epoch against the scan, same set
     - The scan may or may not clear the new way if its page is in the range. Either is correct, and a later lookup then
       hits or walks again.
   * - Invalidation against walks in flight
     - Walks allocated before the invalidation do not fill. Their demand waiters are answered before the acknowledge.
   * - Invalidation against responses in flight
     - Responses formed before the acknowledge conditions held leave before the acknowledge. Later ones may leave before
       or after it.
   * - Lookup against the scan, same set
     - A lookup that read a way before the scan cleared it may still hit, and its response is formed before the
       acknowledge.
   * - Ring access against a core reset
     - An access in progress when the node sees the reset ends with status ``CORE_RESET`` or ``OK``. Either way the
       registers hold their reset values afterwards.
   * - Ring access against a ring reset
     - The packet is lost. A write may or may not have taken effect.
   * - Counter event against a clearing write
     - The event is counted, so the counter reads 1 afterwards.
   * - Walk response with no walk outstanding on its index
     - Discarded, and the walk response error bit is set (see `Responses that no walk awaits`_). The requests waiting
       in the block are answered as if the response had not come.
   * - Late walk response against a new walk on a reused entry
     - Sampled at the edge before the new request's transfer edge, or later, it is taken as the new walk's response,
       which then answers and fills with its translation. The new walk's own response is discarded and sets the error
       bit. Sampled two edges or more before the transfer edge, it is discarded.

Registers
---------

Registers are 32 bits wide and addressed by word over the register ring. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x54460100
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00004201
     - prefetch enable, occupancy threshold, prefetch distance
   * - 0x02
     - ``STATUS``
     - RO
     - 0x00080000
     - occupancy, epoch, invalidation busy, walk response error, walk credits
   * - 0x10
     - ``LOOKUPS``
     - RC
     - 0
     - requests taken at the west port, counted when their lookup completes
   * - 0x11
     - ``HITS``
     - RC
     - 0
     - requests that found their page in the cache or in a fill caught in flight, including those that fault on
       permissions
   * - 0x12
     - ``MISSES``
     - RC
     - 0
     - demand entries allocated
   * - 0x13
     - ``MERGES``
     - RC
     - 0
     - requests merged into an existing entry, demand or prefetch
   * - 0x14
     - ``PREFETCH_WALKS``
     - RC
     - 0
     - prefetch walk requests sent
   * - 0x15
     - ``PREFETCH_DROPS``
     - RC
     - 0
     - probes that missed and were dropped by the threshold or the room rule. Probes that hit or find their page in
       the miss queue, candidates lost from the full queue and freed prefetch entries are not counted.
   * - 0x16
     - ``WALK_FAULTS``
     - RC
     - 0
     - walk responses taken with a non-zero status, of either kind and any epoch. Discarded responses are not
       counted.
   * - 0x17
     - ``INVALIDATIONS``
     - RC
     - 0
     - invalidations, counted at the handshake

RC counters read their count and clear on any write, whatever the data. They wrap at 32 bits. Once the pipeline is
empty, ``LOOKUPS`` equals ``HITS + MISSES + MERGES``. A write to ``ID`` or ``STATUS`` is ignored and reports ``OK``. Any
other address reports ``NO_REGISTER``.

.. list-table:: ``CONTROL``
   :header-rows: 1
   :widths: 12 28 12 48

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - prefetch enable
     - 1
     - probes enter the pipeline while set
   * - 10:4
     - occupancy threshold
     - 32
     - see `Prefetch walks`_
   * - 14:12
     - prefetch distance
     - 4
     - strides ahead of the demand page. 0 reads back as written and acts as 1, and 5 to 7 act as 4.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - occupancy
     - valid miss-queue entries at the last core edge, both kinds, any epoch
   * - 11:8
     - epoch
     - current epoch, 0 after reset
   * - 12
     - invalidation busy
     - set from an invalidation's handshake until the edge that raises its acknowledge
   * - 13
     - walk response error
     - set by a walk response that no sent walk awaits, cleared only by a core reset (release 1.2)
   * - 19:16
     - walk credits
     - credits held, 8 when the walk link is idle

A register read returns the value at one core cycle during the access. A write takes effect in the core before the
packet's status byte leaves the node.

Register ring
-------------

The ring is an 8-bit byte stream on ``ring_clk``, and 0x00 is the idle byte. A packet is seven consecutive bytes:

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Byte
     - Content
     - Set by
   * - 0
     - header
     - master, with bit 5 set by the serving node
   * - 1
     - register address
     - master
   * - 2 to 5
     - data, bits 7:0 first
     - master for a write, serving node for a read
   * - 6
     - status
     - serving node

.. list-table:: Header
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 7
     - start, always 1
   * - 6
     - write
   * - 5
     - response, set by the serving node
   * - 4:0
     - hop count

Each node passes each byte with a fixed delay of exactly 8 ring cycles. A byte that a node samples from ``ring_in`` at
one rising edge is sampled by the next node 8 edges later. A node that sees a header with bit 7 set and bit 5 clear
serves the packet if the hop count is 0. Otherwise it passes the header with the hop count one less. A header with bit 5
set, and any byte outside a packet, is passed unchanged. Nodes are addressed by position, and the first node after the
master is hop 0.

The serving node passes the packet's bytes with these changes. It sets bit 5 of the header. For a read with status
``OK``, the data bytes carry the register. Otherwise, and for every write, the data bytes pass unchanged. The status
byte carries one of:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Value
     - Name
     - Meaning
   * - 0x00
     - ``OK``
     - access done
   * - 0x01
     - ``CORE_RESET``
     - the node saw the core in reset at some time between the header and the answer
   * - 0x02
     - ``NO_REGISTER``
     - address not decoded
   * - 0x03
     - ``TIMEOUT``
     - the core did not answer before the bytes that need the answer left the node, or the node was still busy with
       an earlier access and made none

A read starts once the address byte has been sampled, and a write once its last data byte has been sampled. The access
crosses into the core by a four-phase handshake and is normally done long before the bytes that carry its result leave.
A node makes one access at a time, so packets to one node must be spaced, header to header, by at least 12 ring cycles
after a read and 16 after a write. After a ``TIMEOUT`` the node waits for the late answer before it takes new work, and
a timed-out write may still take effect. If the core clock has stopped, every later access returns ``TIMEOUT`` until
the next core reset.

The ring carries one packet at a time: the master sends the next header only after the previous packet's status byte has
come back. As an example, to read ``STATUS`` of the third node after the master, the master sends 0x82 0x02 0x00 0x00
0x00 0x00 0x00. The first two nodes pass it with hop counts 1 and 0, and the third returns 0xA0 0x02 0x00 0x00 0x08 0x00
0x00 after a reset with the links idle.

TAP
---

The TAP follows the 1149.1 state machine on ``tap_tck``, with a 4-bit instruction register that captures 0001. Data and
instruction registers shift least significant bit first, from ``tap_tdi`` towards ``tap_tdo``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``IDCODE``
     - 0001
     - 32
     - 0x07F10001. Selected by a TAP reset.
   * - ``BIST_CONTROL``
     - 1000
     - 2
     - bit 0 select, bit 1 start. Captures its current value, written at Update-DR, cleared in Test-Logic-Reset.
   * - ``BIST_STATUS``
     - 1001
     - 29
     - captured at Capture-DR: bit 0 done, bits 12:1 pass, bits 28:13 cycles. Update-DR writes nothing.
   * - ``BYPASS``
     - 1111
     - 1
     - captures 0. All other codes also select it.

``tap_tdo`` is launched on the rising edge of ``tap_tck``, not the falling edge of 1149.1. In Shift-IR and Shift-DR it
carries bit 0 of the captured value from the edge that enters the state, and the next bit after each shifting edge, so a
tester that samples it at the next rising edge reads the standard sequence. Outside those two states it carries no data.

The instruction register and ``BIST_CONTROL`` are written at the rising edge of ``tap_tck`` that leaves Update-IR or
Update-DR. Test-Logic-Reset, whether reached through ``tap_trst_n`` or through TMS, selects ``IDCODE`` and clears
``BIST_CONTROL``.

Memory BIST
-----------

BIST runs March C- on all twelve SRAMs at once: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, one operation
per core cycle with solid backgrounds. The eight 256-word memories take 2,560 operations and the four 128-word
regfiles finish their own sequence in 1,280.

Select and start are written through ``BIST_CONTROL`` and cross into the core. A rising start begins a run once select
is set, and a start that arrives first waits for select while it stays high. The run clears the fail bits and drops
done. While select is set, ``req_ready`` and ``inv_ready`` are low and the SRAMs belong to BIST. Done rises after the
last compare, and done, the pass bits and the cycle count then hold until the next start or core reset. While done is
0, the pass bits and the cycle count read 0. Clearing select during a run aborts it, and done stays 0.

.. list-table:: ``BIST_STATUS`` fields
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - 0
     - done
   * - 4:1
     - pass, tag SRAMs of ways 0 to 3
   * - 8:5
     - pass, data SRAMs of ways 0 to 3
   * - 12:9
     - pass, stream regfiles 0 to 3
   * - 28:13
     - core cycles from the start reaching the sequencer to done, saturating at 65,535. A run takes 2,562, against
       the specification's limit of 4,000.

BIST is run after a core reset with the walk and invalidation links idle: write select, then select and start, wait at
least 4,000 core cycles, read ``BIST_STATUS``, write 0 to ``BIST_CONTROL``, and give a core reset before functional use.
A core reset during a run aborts it and done reads 0 until another run ends. Because ``BIST_CONTROL`` keeps its value
through a core reset, start must be written low and high again to rerun. A start written while ``core_rst_n`` is low
begins no run either.

Resets
------

Each domain has its own active-low reset port. It acts at once when it falls, even between clock edges: the domain's
readies and valids go low (``req_ready``, ``rsp_valid``, ``walk_req_valid``, ``inv_ready``, ``inv_ack_valid`` for the
core, ``ring_out`` to 0x00 for the ring), so no port takes a transfer while the logic behind it is in reset. After
``core_rst_n`` or ``ring_rst_n`` rises, the domain's reset ends at the second rising edge of its clock (the third if the
rise comes too close to the first edge). When their other conditions hold, ``inv_ready`` can then take an invalidation
at the next edge, and ``req_ready`` takes its first request one edge later. The ring node handles each byte sampled
after the reset has ended. ``tap_trst_n`` is asynchronous at both edges and needs no clock. With ``test_mode`` high,
each domain's reset follows its port directly.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Reset
     - Minimum length
     - What it does in its own domain
     - What the other domains see
   * - ``core_rst_n``
     - 48 ``core_clk`` cycles, clock running
     - Requests, walks and invalidations in flight are lost and get no response or acknowledge. Cache and stream
       valid bits clear, credits return to 8, the epoch to 0 and the registers to their reset values. A BIST run stops.
     - The ring keeps running. The node answers packets for it with ``CORE_RESET`` and data passed unchanged, from at
       most 3 ring cycles after the reset falls to at most 4 ring cycles after it rises. The TAP keeps running, and
       ``BIST_STATUS`` reads done 0.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, clock running
     - Bytes in the node's delay line become idle, and a packet in flight through the node is lost.
     - The core keeps running. A register write in progress may or may not take effect.
   * - ``tap_trst_n``
     - 20 ns, with or without ``tap_tck``
     - The TAP goes to Test-Logic-Reset with ``IDCODE`` selected, and ``BIST_CONTROL`` clears.
     - BIST is deselected, so the SRAMs and the ports return to the core. If a run was in progress, a core reset must
       come before functional use. The core and the ring keep running.

``core_rst_n`` is shared with the walker and the link layer, so both ends of the walk and invalidation links restart
together with credits back at 8 and nothing in flight. Walk responses and credits can't be refused during a reset, and
a core reset of this block alone would break the link. ``ring_rst_n`` reaches the ring master and every node together,
so no packet is on the ring when it ends.
