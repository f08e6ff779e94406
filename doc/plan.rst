Rawson-TPF design plan
======================

Rawson-TPF is the translation prefetcher of one scale-up port of the GPU, and the GPU carries twelve of them. It turns
the 42-bit fabric page of a request into a remote page, endpoint ID and permissions through a 4-way cache of 256 sets,
walks the fabric table on a miss, and walks ahead of strided requesters so that their later requests hit. It runs at 830
MHz (1.205 ns), the rate of the port's 1,024-bit flit datapath: eight lanes at 106.25 Gb/s give 850 Gb/s, and 850 Gb/s
over 1,024 bits is 830 MHz. It is built flat in ASAP7 as one level, ``tpf``, of about 50,000 cells and twelve SRAM
macros in an L-shaped outline.

What is seen at the ports and registers is given in the Interface document. This plan explains how the block works
inside, how it is clocked and tested, and how it is laid out.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Contents
   * - ``tpf_request_port``
     - west input and output registers, ``req_ready``, bubble requests
   * - ``tpf_lookup``
     - lookup pipeline, cache slot arbiter, valid bits and tree-PLRU state in flops, way compare and select
   * - ``tpf_miss_queue``
     - ``MISS_QUEUE_ENTRIES`` entries, page compare, merge, epochs, and a pool of 2 x ``MISS_QUEUE_ENTRIES`` waiting
       requests linked to their entries
   * - ``tpf_walk_port``
     - credit counter, demand-first issue, walk response register
   * - ``tpf_stream_detector``
     - stream hash, 256 stream valid bits in flops, 4-stage read-modify-write pipeline with bypass, training and
       prediction
   * - ``tpf_prefetch_issue``
     - candidate queue, probes in idle slots, occupancy threshold and room rule
   * - ``tpf_invalidation``
     - epoch counter, set scan, acknowledge ordering
   * - ``tpf_response``
     - response arbiter, a buffer of five places and the west output register
   * - ``tpf_ring_node``, ``tpf_csr``
     - ring protocol in the ring domain, registers and counters in the core domain, four-phase handshake between them
   * - ``tpf_tap``
     - 1149.1 TAP with ``IDCODE``, ``BYPASS``, ``BIST_CONTROL`` and ``BIST_STATUS``
   * - ``tpf_mbist``, ``tpf_mbist_collar``, ``tpf_mbist_collar_2p``
     - March C- sequencer and one collar per SRAM
   * - wrappers
     - ``tpf_sram_256x34``, ``tpf_sram_256x32``, ``tpf_sram_128x64_2p``, ``tpf_clock_gate``, ``tpf_synchronizer``,
       ``tpf_reset_synchronizer``

Lookup pipeline
---------------

A request goes through four cycles, counted from the edge that takes it:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - L0
     - request registered at the west edge, stream hash computed
   * - L1
     - cache slot granted, set index (page bits 7:0) sent to all eight cache SRAMs, page broadcast to all miss-queue
       entries and compared, match bits registered
   * - L2
     - tags and data out of the SRAMs, four tag compares (page bits 41:8) with the valid bits, the hit way's data
       selected and registered
   * - L3
     - hit: response formed and registered at the west edge, PLRU updated for a demand hit. Miss: merge into the
       matching entry of the current epoch, or allocate one.

An accepted lookup always has its slot in L1, so a hit takes 4 cycles handshake to handshake with ``rsp_ready`` high,
one under the specification's limit of 5. No accepted lookup ever waits or is retried, because ``req_ready`` is high
only while the miss queue, the waiting pool and the response buffer each have room for every lookup in flight plus one.
``req_ready`` comes from a register loaded a cycle ahead, so its room checks use the counts at the start of the cycle
and count one acceptance in the current cycle whether or not it happens. The check is conservative by one lookup at
most.

The cache SRAMs are single-port, so other work needs a slot that no lookup uses. A fill, an invalidation scan step and a
walked response each ask the request port for a bubble, a cycle with ``req_ready`` low. A bubble made in cycle t
becomes the L0 slot in t+1. A fill or scan step then uses the SRAMs in L1 (t+2), and a walked response is formed in L3
(t+4). While requests wait, at most one cycle in two is a bubble, and bubbles may follow each other while no request is
offered. A bubble is kept for the work that made it, and when several kinds wait the priority is fill, then scan, then
walked response. A walked-response bubble counts as a lookup in flight for the response buffer, and is made only while
the buffer has room for every lookup and walked bubble in flight plus one. Prefetch probes make no bubble and take only
idle slots, in which no request was taken and no bubble work runs. With nothing pending the pipeline takes a request
each cycle.

The victim of a fill is the lowest invalid way, else the PLRU way. A fill writes one way's tag and data in its L1 slot,
sets the valid bit and updates the set's PLRU, so the next fill of that set takes another way. The lookups in L2 and L3
read the set before the write, so in the same slot the fill's page is compared with theirs, and a matching lookup takes
the fill's translation and is answered as a hit. A probe hit or a lookup answered from a caught fill leaves the PLRU
state alone.

Miss queue and waiting pool
---------------------------

An entry holds a valid bit, the page, its kind (demand or prefetch), issued and returned bits, an older-epoch flag, the
returned translation and status, and the link to its waiting requests, about 70 bits of flops in all. The pool holds 2 x
``MISS_QUEUE_ENTRIES`` waiting requests, each with its tag, access, requester, context and entry index, about 30 bits. A
pool replaces a fixed number of waiters per entry, so a long burst to one missing page is held by backpressure and not
by a replay path.

At L3 a demand miss merges into an entry with the same page that is valid and of the current epoch at L3, not only at
L1, or allocates a free entry. The L1 match bits are two cycles old by then. For any entry freed or allocated at the
clock edges that end the lookup's L1 and L2 cycles, the registered bit is dropped, and only a fresh compare against
those allocations counts. Without this a lookup could merge into an entry that was freed and reused for another page
while it was in flight.

The first demand merge into a prefetch entry makes it a demand entry. It then issues with demand priority, ignores the
occupancy threshold, and answers its waiters on return whatever the epoch. This holds even when the merge comes in the
cycle the prefetch walk returns, and the waiters are then answered with that walk's result.

From release 1.2 a walk response is taken only by a valid entry whose walk was sent and has not returned. The 40
per-entry response decodes feed the result clock gates as before, and their OR, the response-taken signal, now also
gates the pool's wake-up, the ``WALK_FAULTS`` event and the sticky walk response error flag that ``STATUS`` bit 13
shows. Release 1.1 woke every waiter whose entry index matched any response.

When a walk returns ok to an entry of the current epoch, the entry asks for its fill slot at once, and the fill does
not free it. Filling first also stops merges piling up on a returned entry. Fills are served lowest entry first. A
demand entry answers its waiters one per walked-response slot. The next waiter is picked a cycle ahead, round robin
over the pool places, so no place waits behind a busy low one. Fills are granted at most every second cycle. An entry is freed once it has
filled (or needs no fill, after a fault or an epoch change), has no waiter left and has no bubble of its own in flight.
An entry that gains a demand merge in a cycle is never freed in that cycle, whether by the threshold, the epoch change,
a fault or its last answer.

Stream detector
---------------

Each accepted demand request trains the detector in L0. Its stream is picked by a hash of context and requester,
``context[7:0] ^ context[15:8] ^ requester``, whose bit 0 selects one of two regfile pairs and bits 7:1 the row. A
stream's state is 128 bits, the low word in one regfile of the pair and the high word in the other:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Note
   * - last page
     - 42
     -
   * - stride
     - 16
     - signed, page difference
   * - confidence
     - 2
     - saturates at 3
   * - next prefetch page
     - 42
     - last page offered
   * - epoch
     - 4
     - epoch of the last update

The remaining 22 bits are zero. The 256 stream valid bits are flops cleared by core reset, since the regfiles power up
random. The state is read in the cycle after L0 and written back three cycles later, and a bypass forwards writes in
flight to a later access of the same stream.

The training rules are:

- A repeat of the last page neither trains nor predicts.
- An invalid or older-epoch stream starts untrained, even on a repeat of its last page: last page and next prefetch
  page are set to the page, stride and confidence to 0.
- The new stride is page minus last page, taken modulo 2^42 and read as signed. If it does not fit 16 bits signed, the
  stream restarts with stride 0 and confidence 0. If it equals the stored stride, confidence goes up by one. Otherwise
  the stride is stored and confidence goes to 0.
- A stream is armed at confidence 1 or more, that is after two equal strides in a row. An armed stream computes a
  target of page plus distance times stride modulo 2^42 (``CONTROL`` distance, 1 to 4), and when the target differs
  from the next prefetch page it stores it and offers it as a candidate.

For example, with distance 4, a requester that reads pages 0x1000, 0x1002, 0x1004, 0x1006, 0x1006 and 0x1008 goes
through these states:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 20 18

   * - Page
     - Stride
     - Confidence
     - Armed
     - Next prefetch page
     - Candidate
   * - 0x1000
     - 0
     - 0
     - no
     - 0x1000
     -
   * - 0x1002
     - 2
     - 0
     - no
     - 0x1000
     -
   * - 0x1004
     - 2
     - 1
     - yes
     - 0x100C
     - 0x100C
   * - 0x1006
     - 2
     - 2
     - yes
     - 0x100E
     - 0x100E
   * - 0x1006
     - 2
     - 2
     - yes
     - 0x100E
     -
   * - 0x1008
     - 2
     - 3
     - yes
     - 0x1010
     - 0x1010

Pages 0x1006 to 0x100A are walked on demand, since the stream arms only on its third access. From then on each new page
offers one candidate, four strides ahead. A same-page stream does not arm, because its repeats don't train.

A stream's epoch can wrap and look current again. We leave it that way, since it costs at most a wasted prefetch and
every walk is issued in the current epoch.

Prefetch issue
--------------

Candidates wait in a queue of four that drops its oldest when full and is cleared at each epoch change. While prefetch
is enabled, the head enters the lookup pipeline as a probe in an idle slot, whatever the occupancy. At L3 a probe that
hits, or whose page is already in the miss queue, is dropped. A probe that misses becomes a prefetch entry only under
two rules, and is otherwise dropped and counted in ``PREFETCH_DROPS``:

- While occupancy is at or above the threshold, no prefetch entry is allocated and every prefetch entry that has not
  issued is freed.
- A prefetch entry is allocated only when the free entries outnumber the demand lookups behind it in the pipeline plus
  one request accepted in that cycle. Like ``req_ready``, the rule uses the counts at the start of the cycle and counts
  that request whenever ``req_ready`` is high, taken or not. A probe needs no place in the pool or the response buffer.

The occupancy seen by the threshold is the count at the last edge, plus one if an entry was allocated at that edge, so
just after a free the rule can act a cycle early.

The walk port sends one request per cycle while it holds a credit. Demand entries go first, round robin over the
entries, because lowest index first could starve a high entry under a sustained miss backlog. Prefetch entries go
lowest index first, and only when no demand entry waits. The walk port never issues an entry that the threshold or the
epoch change frees in that cycle.

Invalidation and epochs
-----------------------

The epoch is a 4-bit counter that advances one cycle after an invalidation is taken, and at that edge all valid
miss-queue entries are marked older. An entry allocated in the cycle of the epoch change is current. An older prefetch
entry that has not issued is freed at once, and one that has issued is dropped on return. An older demand entry answers
only the requests that it already held, and its walk does not fill. Requests that miss later allocate a current entry.
A fill checks the epoch in its own slot, so an entry that turned older while it waited for the slot does not fill. The
candidate queue is cleared, and streams of the older epoch restart untrained.

The scan visits sets 0 to 255, one per scan slot, reading the four tag SRAMs and clearing the valid bit of each way
whose page lies in the range. The acknowledge waits for three things: the scan is done, no older entry is left (an older
demand entry counts until its last waiter's response has been formed), and every response formed up to the moment both
held has left the west port. A lookup that read a valid bit before the last clear reaches L3 at most 3 cycles later, so
the unit waits 3 cycles after the first two conditions hold, then counts the responses in the response buffer and output
register, and sends the acknowledge when that count reaches zero. One invalidation is in progress at a time.

Register ring
-------------

The ring node passes every byte through an eight-stage delay line in the ring domain and serves its own packets in
place. A read goes to the core once the address byte has been sampled, and its answer is written into the packet eight
edges later, as data byte 0 enters the output stage. A write goes once the last data byte has been sampled and is due
with the status byte. The access crosses by a four-phase handshake. Synchronizing the request and making the access
take 2 to 3 core cycles, and the acknowledge comes back in 2 ring edges (3 if it just misses one), so an access takes
16 to 24 ns of the 64 ns available. That leaves 4 to 5 ring cycles of margin, and the registers could take about 33 core
cycles before an answer is late. While the ring domain is in reset the node itself holds ``ring_out`` at idle.

Rules between units
-------------------

These rules hold the units together. Each comes from the plan or from a finding of the design review (the Design review
document lists them).

- An accepted lookup does not wait. ``req_ready`` reserves room in the miss queue, the pool and the response buffer for
  all lookups in flight plus one.
- Probes use only idle slots and make no bubble, so all-hit streams run at one request per cycle.
- Each bubble is kept for the work that made it, with priority fill, scan, walked response.
- A fill updates the set's PLRU, and is compared with the lookups in L2 and L3.
- At L3 the match of an entry freed or allocated since L1 is replaced by a fresh compare.
- The first demand merge turns a prefetch entry into a demand entry.
- Waiting requests live in a shared pool of 2 x ``MISS_QUEUE_ENTRIES``.
- The acknowledge waits for the scan, for the older entries, and for the responses formed before those two held.
- At the epoch change, older prefetch entries that have not issued are freed.
- Above the threshold, unissued prefetch entries are freed, so they can't hold the walk port.
- A prefetch does not take an entry that an accepted demand lookup needs.
- The response buffer holds all lookups in flight when ``rsp_ready`` falls.
- Each reset synchronizer's output holds its domain's readies and valids low at once, and ``tap_trst_n`` clears the TAP
  asynchronously.
- ``core_rst_n`` is shared with the walker and the link layer, so the walk and invalidation links restart from both
  ends.
- While BIST is selected the ports are held not-ready. BIST runs after a core reset with the links idle, and a core reset
  follows it.
- BIST done rises after the last compare, and the pass bits cross into ``tap_tck`` as data qualified by it.

What the models found
---------------------

We checked these rules with two Murphi models before the RTL froze, the protocol model and the pipeline model
(Protocol and pipeline models). Both run at the smallest size where requests collide: two pages in two sets, two
miss-queue entries and two epochs. The first rules failed in six cases, all found by the pipeline model and the first
also by the protocol model:

- a walked response took the response-buffer place kept for a lookup in flight,
- the epoch change freed a prefetch entry that a demand had merged into in the same cycle,
- the walk port issued an entry that the epoch change or the threshold freed in the same cycle,
- a faulting prefetch entry was freed in the cycle a demand merged into it,
- a finished demand entry was freed in the same way,
- a fill freed an entry that had gained a waiter after its walk returned.

The corrected rules are stated above where they belong, and the Design review lists the cases as M1 to M6. The models
also show that each of these rules is needed, since removing any one of them gives a counterexample:

- the L3 mask with its fresh compare,
- counting the request accepted in the same cycle in the probe's room rule,
- the pool's room in ``req_ready``,
- the epoch check on a fill,
- fill forwarding,
- the wait for lookups that read the cache before the last scan clear,
- the count of buffered responses before the acknowledge.

Writing the models also forced decisions that the specification left open, such as when a bubble's work uses the SRAMs,
which clock edges the L3 mask covers and which epoch an entry allocated at the epoch change belongs to. These too are
stated above. The models assume a walker that returns each credit when it answers and a link layer that offers the next
invalidation only after the previous acknowledge. In the protocol model a faulting walk carries the table version it
read, so a stale fault after the acknowledge counts as stale. Translation fields, permissions, ways and PLRU, the stream
detector, registers, resets and BIST are left out of both models and are covered by the testbench.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Clock
     - Functional
     - Shift
     - Tree
   * - ``core_clk``
     - 1.205 ns
     - 10 ns
     - everything not listed below, rooted near the inner corner
   * - ``ring_clk``
     - 8 ns
     - 10 ns
     - ring node
   * - ``tap_tck``
     - 20 ns
     - 10 ns
     - TAP controller and its data registers

The clocks are asynchronous to each other in all modes but shift. In shift all three trees run at 100 MHz from the
tester with one waveform and are timed together, so the lockup latches between trees are timed too. The SDC clock names
are the port names. The crossings are the ring node to the registers (a four-phase handshake with two-flop synchronizers
both ways), the core reset into the ring node, BIST select and start into the core, and BIST done, pass bits and count
into ``tap_tck``. Each has a ``set_max_delay`` of at most 1.205 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 24 32

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - Clocks
     - Timed
   * - ``func``
     - 0
     - 0
     - functional
     - all functional paths
   * - ``shift``
     - 1
     - 1
     - all at 10 ns, related
     - scan chains, lockups, scan ports
   * - ``capture``
     - 1
     - 0
     - functional
     - at-speed capture, launch off capture
   * - ``mbist``
     - 0
     - 0
     - functional
     - BIST paths into the SRAMs, BIST selected

ASAP7 scan flops have no asynchronous reset, so functional registers reset synchronously from their domain's
synchronized reset. ``core_rst_n`` and ``ring_rst_n`` each go through a two-stage synchronizer of DFFASRHQNx1 cells,
which asserts at once and releases on the domain's clock. Its output also gates the domain's readies and valids low at
once. In ``test_mode`` the synchronizer is bypassed so that the tester controls the reset. ``tap_trst_n`` has no
synchronizer and clears the TAP controller, instruction register and BIST control register asynchronously, as 1149.1
requires.

The minimum lengths follow from what each reset must clear. ``core_rst_n`` is held 48 core cycles (57.8 ns, about seven
ring cycles), so the ring node's synchronizer sees it with room to spare and the core pipelines clear. ``ring_rst_n`` is
held 4 ring cycles, which gives the ring registers several edges in reset. ``tap_trst_n`` is held 20 ns, one TCK period,
and needs no clock.

Clock tree
----------

``core_clk`` clocks 12,214 registers and the twelve SRAMs. 6,520 of the registers sit behind the 160 ICGx1 clock
gates (80 pool places of 44 flops, 80 miss-queue entry gates of 33 or 42 flops), and 5,694 hang on the clock
directly. The sinks' centroid lies at (97, 70) um, just south-east of the inner corner, and the clock pin enters the
west edge at (0, 77) um.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Design
   * - Trunk
     - A BUFx12 beside the pin drives the 115 um wire along the notch's south edge to the two roots.
   * - Roots
     - The tree builder stands the register tree's root and the gate tree's root at the middle of the sinks' box,
       (116, 66 to 76) um. The farthest flops are then about equally far in either leg (199 um to the north-west
       corner, 186 um to the south-east corner), which a root at the centroid would not give.
   * - Register tree
     - Six levels of BUFx12 (LVT) down to leaves of up to 30 flops within 50 um.
   * - Gate tree
     - Three levels down to the clock gates, with at most eight gates within 30 um on a leaf. Each gate drives one
       buffer and four leaves of about 11 flops.
   * - Wide leaves
     - A leaf whose flops span more than 40 um is cut at its widest gap, and the part further from the leaf buffer
       gets a copy of that buffer among its flops, on the same input net.
   * - Balancing
     - After the tree, every leaf is timed at the slow corner, and each subtree that is early against the latest
       leaf gets an LVT delay buffer at its top.
   * - SRAMs
     - Taken off before the tree and hung on it afterwards, one buffer each, fed like the nearest register leaf.
   * - Layers
     - M4 to M7, estimated as M5 while the tree is built, with no non-default rule.

The builder balances the gated branches against the free ones only on their averages. In the first routed layouts
the pool places' flops were clocked 32 ps later than the free flops at the typical corner. Most of that came from the
gate tree, whose leaves by default reach four gates up to 84 um apart, and whose wires to the pool gates in the
crowded west leg gained 28 ps at the slow corner once routed, against 10 ps on the register tree. Shorter gate-tree
leaves and the balancing step remove that offset, and right after the tree every sink of run 7 was within 20 to 28 ps
of the others at each corner. The balancing works at the slow corner, and
its delay buffers scale less than the tree between corners, so the fast corner keeps a few picoseconds more.

A leaf's flops sometimes lie in channels on both sides of a cache macro or a regfile. Routing then takes the leaf net
round the macro, and one such leaf of run 7 reached 158 ps of clock-pin slew at the typical corner against the limit
of 60 ps. The copied leaf buffers keep each part of a wide leaf short.

The SRAM clock pins are taken off before the tree is built, since the builder otherwise gives the macros a tree of
their own, balanced apart from the registers that they exchange data with. Each SRAM then gets a buffer of the
nearest register leaf's cell beside its pin edge, fed from that leaf's input net, and the balancing step treats it
like any other leaf. The SRAMs are clocked within 5 ps of the registers' mean.

Skew limit
~~~~~~~~~~

Skew between any two sinks is held to 60 ps at every corner. The limit comes from hold at the fast corner on the
scan chains, where a flop's QN drives the next flop's SI with no logic between.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Figure at the fast corner
     - Value
   * - Hold slack of a bare scan hop with ideal clocks, 8 ps uncertainty and 5% derate
     - at least 21 ps
   * - Clock latency of a flop
     - about 220 ps
   * - Part of it that two flops in different legs share (pin, trunk and root buffer)
     - about 70 ps
   * - Early and late derate on the 150 ps that they do not share
     - about 15 ps
   * - Skew at the fast corner for each picosecond at the slow corner
     - about 0.7 ps
   * - Delay of one RVT hold cell (HB1xp67)
     - about 16 ps

Two neighbours on one leaf share their whole clock path, so their hop keeps its 21 ps and needs no hold cell. A chain
that crosses the L joins flops whose clock paths part at the roots, and the derates on the 150 ps that they do not
share take 15 of the 21 ps, which leaves 6 ps for skew. At 60 ps at the slow corner the legs can differ by about
42 ps at the fast corner, so such a hop needs about 36 ps of hold cells. That is three RVT hold cells, or four with
the flow's 15 ps repair margin, and every further 23 ps of skew at the slow corner would cost each such hop another
cell. The same 60 ps is 5% of the period at the slow corner, where it comes off setup together with the 36 ps
uncertainty. The 16 chains cross the L on 18 hops. The two lockup latches need none of this budget, since each holds
its data for half of the 10 ns shift cycle against about 200 ps between the ``core_clk`` tree and the ``ring_clk``
and ``tap_tck`` trees at the slow corner.

Test
----

Scan replaces all flops with SDFHx1 except those listed to stay off the chains: the first stage of each
``tpf_synchronizer``, the DFFASRHQNx1 stages of the reset synchronizers, and the asynchronously cleared TAP controller,
instruction and BIST control registers. The 16 chains are stitched by placement after global placement. With about
12,000 scan flops a chain is about 750 flops long, and each must be within 2% (about 15 flops) of the mean. A DLLx1
lockup latch sits at each change of clock tree along a chain, and nowhere else. Clock gates are ICGx1 cells whose test
enable is ``test_mode``. The scan ports are in the RTL, with ``scan_out`` tied low until the flow stitches the chains.
The flow drives each ``scan_out`` through an AND with ``scan_enable``, so in ``func``, ``capture`` and ``mbist`` case
analysis holds it at 0 and the 3 ns output budget binds no core path.

MBIST runs March C- (10 operations per address, solid backgrounds) on all twelve SRAMs at once at 830 MHz. Each SRAM has
a collar that muxes the BIST side in while select is high and keeps a sticky fail bit. The 256-word memories take 2,560
cycles and the 128-word regfiles finish their sequence in 1,280, well inside the specification's 4,000. The count runs
in core cycles from the start reaching the sequencer to done. Select and start cross into the core through
synchronizers, and the sequencer's copy of select follows the TAP through a core reset too, so the ports and the SRAMs
stay with BIST in the first cycle after one. Done rises after the last compare and crosses into ``tap_tck``, and the
twelve pass bits and the count cross as data qualified by it. The fail bits and the count have no reset and change
only in a run, so a core reset, which clears done at once, leaves them still while the TAP's copy of done falls.

The TAP is reached from the chip's test chain. Its instruction register is 4 bits, and ``IDCODE`` is selected at reset.
``IDCODE`` and the cleared ``BIST_CONTROL`` take effect at the TCK edge that enters Test-Logic-Reset, since TCK may
stop there.
TDO is launched on the rising edge of TCK inside the block, since a falling-edge launch leaves no time in the 10 ns TAP
budget. The chip provides the 1149.1 falling-edge stage at its TDO pin.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 8 22 18 18 18

   * - Use
     - Count
     - Macro
     - Wrapper
     - LEF size (um)
     - Area, all (um2)
   * - cache tags
     - 4
     - ``fakeram7_256x34``, 1RW
     - ``tpf_sram_256x34``
     - 8.93 x 42
     - 1,500
   * - cache data
     - 4
     - ``fakeram7_256x32``, 1RW
     - ``tpf_sram_256x32``
     - 8.36 x 42
     - 1,405
   * - stream state
     - 4
     - ``fakeregfile_128x64``, 1R1W
     - ``tpf_sram_128x64_2p``
     - 8.36 x 33.6
     - 1,124

The twelve macros take 4,028 um2. Read data is valid in the cycle after a read and about 240 ps after the clock at the
slow corner. The regfile has no usable model in the kit, so the project writes a model with the LEF's pins. All twelve
Liberty views are typical-only, so they carry a 10% derate, and figures that rest on them are estimates.

Floorplan
---------

The outline is an L inside a 3:2 box (width to height), with a notch at the northeast of 0.6 of the width by 0.5 of the
height, 30% of the box, left for the link layer's replay-buffer macros. Its size is derived from the cell area:

- About 12,000 of the 50,000 cells are scan flops (SDFHx1, 0.36 um2), and the other 38,000 average about 0.09 um2, so
  cells average about 0.155 um2 and take 50,000 x 0.155 = 7,750 um2.
- The twelve macros take 4 x 375.1 + 4 x 351.1 + 4 x 280.9 = 4,028 um2.
- At the starting utilization of 52%, cells and macros over the L give (7,750 + 4,028) / 0.52 = 22,650 um2.
- The box is 22,650 / 0.7 = 32,360 um2, which at 3:2 is about 220.3 by 146.9 um (4,080 sites by 544 rows). The notch is
  132.2 by 73.4 um, the long south leg 220.3 by 73.4 um and the west leg 88.1 by 73.4 um.
- About 8,000 hold buffers (BUFx2 and larger, roughly 0.09 um2 each) add about 720 um2 after clock tree synthesis, so
  cells reach about 8,500 um2 and the routed L about 55%.

The first synthesis with scan flops in corrects these figures, and the outline is fixed at RTL freeze.

Placement follows the data flow:

- The eight cache macros stand along the south edge of the long leg, in its west part, as four way slices. A slice is
  one way's tag and data macro, mirrored so that their pin edges (the west edge in the LEF) face one 10 um channel that
  holds that way's compare and data masking. A slice is 8.93 + 10 + 8.36 = 27.3 um wide, so the row is about 110 um.
  The masked data is ORed across the slices just above the row.
- The lookup pipeline and request port sit above the cache row and in the lower west leg, with the ``req_`` and
  ``rsp_`` pins on the west edge at that height. ``core_clk`` and ``core_rst_n`` enter on the west edge at the inner
  corner's height.
- The miss queue, its pool and the walk port fill the east part of the long leg, with the ``walk_`` pins on the south
  edge below them. The notch pinches this route: the L3 allocation bus and the fill bus run east to west between the
  cache row and the miss queue. Over the macros only M6 runs that way (M5 and M7 are vertical, M1 to M4 blocked), so the
  buses mostly use the strip of about 31 um above the row.
- The four regfiles stand in two mirrored pairs in the upper west leg, with the stream detector beside them. The
  invalidation unit sits at the inner corner, with its pins on the notch's south edge near that corner.
- The TAP, ring node, registers and BIST sequencer sit under the north edge of the west leg, beside their pins. The BIST
  collars sit in the cache channels and beside the regfiles.
- Nothing of ours lies in the notch: no cell, row, wire or strap.

Left to itself, the global placer split the miss queue's pool between the upper west leg and the long leg. The flow
therefore moves the miss queue into the east of the long leg after the stock global placement and places again from
there (``flow/placement_guide.tcl``, trials in ``runs/placement_by_data_flow.rst``). The lookup path then fills the
strip above the cache row and the lower west leg.

Power grid and IR
-----------------

The grid uses the M1 and M2 rails, straps on M5 to M7, and a mesh of 2 um M8 and M9 straps at a 6 um pitch, the
widest that keep the 1 um spacing of wide metal. The core M5 straps stand every 2.7 um, like M6, so that a cell beside
a macro is at most 2.7 um of rail away from a via stack down from M5. The macros' M4 supply pins are strapped on M5
every 1.08 um. Signals route on M1 to M7 only.

Bump sites lie on a 50 um grid whose first site is 15 um in from the box's lower-left corner. A site is used only when
its whole 16 um pad lies over the L, and VDD and VSS alternate in a checkerboard. In the 230.85 x 153.90 um box the
sites are at x = 15, 65, 115, 165 and 215 um and y = 15, 65 and 115 um. The three sites of the top row east of the
notch's west edge (x = 92.34 um) are left out, so twelve remain:

.. list-table::
   :header-rows: 1
   :widths: 15 17 17 17 17 17

   * - y (um)
     - x = 15
     - x = 65
     - x = 115
     - x = 165
     - x = 215
   * - 115
     - VDD
     - VSS
     - (notch)
     - (notch)
     - (notch)
   * - 65
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 15
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

That gives six bumps per rail. A first site 25 um in would hold only eight whole pads, and would leave the southeast
corner about 75 um from the nearest VDD bump. Each bump's pad footprint on the M9 straps is its rail's IR feed.

The requirement is 3% per rail at 1.25 times the heavier of two loads, a prefetch-heavy streaming workload or MBIST
with every SRAM cycling. Static drop is linear in current, so that is 2.4% at the load itself, 16.8 mV of the 0.7 V
typical supply. The project's own IR check runs both loads at 1.25 times, fed at the bump pads alone, and holds each
rail to 3% under each of them:

- Streaming takes the toggle rates and duties that sign-off records for the sustained-workload bench run, for the
  cells and the SRAMs alike. The SRAMs then draw their Liberty power, 2.36 mW per 256-word macro and 4.6 mW per
  regfile at 830 MHz, which is above the requirement's 2 and 3 mW.
- MBIST puts every SRAM at the requirement's figure (8 x 2 + 4 x 3 = 28 mW) and the cells at their vectorless power,
  with every clock gate open and 10% activity on the data inputs. That clocks every flop at full rate. The collars'
  write data toggles more than 10% during a march, and the clocks of the idle functional logic are taken to cover it.
  On the routed layout this gives the cells 29.4 mW, where the streaming bench run measures 16.1 mW.

Both loads are taken at the typical corner with the placement's wire estimate, or with the SPEF when one is given. On
the release layouts (runs 9 and 10) the MBIST load is the heavier, 63.6 mW against 54.3 mW, and the worst drop at 1.25 times
is 1.31% on VDD (under the streaming load, between the regfile pairs) and 1.41% on VSS (under the MBIST load, at a pool
place's clock gate in the long leg). Sign-off's own IR check, on the streaming workload with its own extraction, is separate
and holds 2.4% at the load itself.

Timing budgets
--------------

Setup is timed at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF, in all four modes. The uncertainty is 36 ps for
setup and 8 ps for hold. At 1.205 ns this leaves about 0.95 ns of logic between flops, roughly 14 to 18 gate levels.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 32

   * - Ports
     - Edge
     - Input and output delay
     - Left inside, less uncertainty
   * - ``req_``, ``rsp_``
     - west, neighbor adjacent
     - 480 ps
     - 689 ps
   * - ``walk_``
     - south, walker across the die
     - 660 ps
     - 509 ps
   * - ``inv_``
     - notch
     - 430 ps
     - 739 ps
   * - ``ring_in``, ``ring_out``
     - north of the west leg
     - 4 ns
     - 3.96 ns
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - north of the west leg
     - 10 ns
     - 9.96 ns
   * - every other port, and every port in shift
     -
     - 3 ns
     -

Each port is registered next to its pin, with at most the reset gate after the flop, so these budgets are spent on wire
and one flop. The south budget is the tightest, which is why the walk port sits against the south edge.

The paths to watch are:

- the SRAM output through the way compare, with 240 ps of clock-to-output after derate,
- the 42-bit page broadcast in L1 to all miss-queue entries,
- the L3 merge decision across all entries,
- the stream detector's 42-bit stride subtract and next-page add between read and write.

Each is registered at both ends as above, since the cache read can't be pipelined further within the 5-cycle latency. In
shift, hold on chains that cross the L and on their lockup crossings competes with setup at speed, and is watched in the
placement and clock tree runs.

Size
----

About half the block is the miss queue and its pool, so ``MISS_QUEUE_ENTRIES`` sets the instance count. We synthesized
the block flat at three sizes, at the slow corner with RVT and LVT cells and after the scan-flop swap, and took the size
that comes nearest 50,000 instances. Instances are counted without buffers.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 16 14 16

   * - Entries
     - Logic
     - Flops
     - Clock gates
     - Instances
     - Buffers
     - Cell area (um2)
   * - 32
     - 34,444
     - 10,689
     - 128
     - 45,261
     - 3,960
     - 7,769
   * - 40
     - 37,902
     - 12,295
     - 160
     - 50,357
     - 4,358
     - 8,794
   * - 48
     - 40,776
     - 13,831
     - 192
     - 54,799
     - 4,680
     - 9,744

An entry costs about 600 instances, some 200 of them flops, and about 120 um2. 40 entries come nearest the target, 357
instances over it, so ``MISS_QUEUE_ENTRIES`` defaults to 40 and the pool holds 80 requests. The twelve macros add
4,028 um2. The synthesized netlist meets setup at the slow corner under the functional constraints with a worst slack
of +90.6 ps, on ideal wires.

A hierarchical synthesis at 48 entries, 56,263 instances in all, shows where they go:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Instances
   * - ``tpf_miss_queue``
     - 29,126
   * - ``tpf_lookup``
     - 14,036
   * - ``tpf_stream_detector``
     - 4,154
   * - ``tpf_response``
     - 2,338
   * - ``tpf_csr``
     - 1,772
   * - twelve BIST collars
     - 1,432
   * - ``tpf_prefetch_issue``
     - 904
   * - ``tpf_invalidation``
     - 543
   * - ``tpf_ring_node``
     - 480
   * - ``tpf_request_port``
     - 419
   * - ``tpf_mbist``
     - 397
   * - ``tpf_walk_port``
     - 397
   * - ``tpf_tap``
     - 251
   * - top level
     - 14

Verification
------------

The Murphi models under ``model/`` cover the rules, as described above. The protocol model follows requests, demand and
prefetch walks, fills, invalidations, acknowledges and the response path, and the pipeline model follows the lookup
pipeline with the miss queue, entry reuse, merges, fills against lookups in flight and bubbles.

The testbench is written from the Interface document. Its walker reads the table when it takes a request, and the table
changes when an invalidation is sent, so a walk taken before the invalidation returns the old translation. It has twelve
runs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``workload``
     - sustained mixed traffic with prefetch, which gives the activity for power
   * - ``strided_hits``
     - a strided all-hit stream, held to 1,000 lookups per 1,000 cycles
   * - ``same_page_hits``
     - a same-page all-hit stream, held to the same
   * - ``random_hits``
     - random all-hit pages, held to the same
   * - ``miss_bursts``
     - long same-page bursts on missing pages with slow walks and random ``rsp_ready``
   * - ``invalidation``
     - invalidations under traffic, with ``rsp_ready`` low and under a demand-miss backlog
   * - ``core_reset``
     - core resets in mid-traffic with walks outstanding, the walker and link models reset with it
   * - ``ring_tap_reset``
     - ring and TAP resets alone in mid-traffic
   * - ``reset_lengths``
     - each reset at its minimum length, alone and together, and an access in the first cycle after each
   * - ``ring``
     - all registers through the ring, and each status code that the bench can cause
   * - ``mbist``
     - BIST through the TAP, then a core reset and traffic
   * - ``directed``
     - directed collisions: free, reuse and merge in consecutive cycles, fills to one set, demand against its own
       prefetch across an invalidation, and the sequences of the model counterexamples (Design review, M1 to M6). The
       release 1.2 copy adds stray walk responses of each kind, each against the same traffic without the stray, a
       second response on every entry, and strays around a reused entry's transfer edge (Design review, S1 and E3)

Functional ECO
--------------

Release 1.2 changes the handling of walk responses (see Miss queue and waiting pool) as an ECO on release 1.1's routed
layout, which stays as it was built. The released ``rtl/``, ``tb/`` and ``sim/`` are not edited. The RTL and bench
changes are the patches in ``eco/``, which ``make`` applies to a copy under ``build/tpf/walk_error``, and the ECO has
its own sign-off configuration, ``signoff/tpf_walk_error.toml``, with the same limits, a ``[frozen]`` table against
release 1.1's final database and its own goals.

The ECO runs in three steps (``scripts/walk_error.mk``):

#. The patched copy is synthesized with the frozen settings, with only the RTL file list changed.
#. ``flow/eco_patch.py`` compares the next-state function of every register, clock-gate enable, macro input and output
   port between the frozen and the patched synthesis, by simulating both netlists on the same 32,768 random states
   and inputs, and on three more such draws. For each changed register it first looks for one AND or OR gate, on the
   part of the old cone that feeds only that register, that gives the new next state together with a net of the
   patched netlist. Otherwise the patched cone is copied down to nets whose function the layout already has, and
   which read no register or port that the patched net does not read. Each choice is found on the first draw and
   must hold on the other three, since a change that shows in few patterns lets a wrong choice among many look right
   on one draw. A new register becomes a scan flop on the clock leaf and scan enable of a nearby flop of the same
   clock, gated or not, linked into that flop's chain with no lockup latch next to either end. The script checks
   that the patched layout agrees with the patched synthesis at every compared input on all four draws, writes the
   edits as odb commands, and writes the patched synthesis with synthesis' numbered register copies named as in the
   layout, which the equivalence check reads.
#. ``flow/eco_walk_error.tcl`` replays the edits on release 1.1's layout inside an incremental global route, repairs
   slew, setup and hold with buffer removal, cloning and pin swaps off and cells of the layout held to their
   footprint, legalizes the new cells with every other cell locked, and routes again the changed nets and every net of
   a cell within 2 um of a new or swapped cell. A stop on a pin without access point (DRT-1231) is retried in a fresh
   session with that pin's net added.

The sign-off command's ``equiv`` check then proves the routed netlist against the patched synthesis, and ``frozen``
holds ports, pins, pin order, outline, placement and clock tree to release 1.1's.

Release 1.4
-----------

Release 1.4 mends three faults of the test ports. Test-Logic-Reset now selects ``IDCODE`` and clears ``BIST_CONTROL``
at the TCK edge that enters it, the sequencer's copy of select follows the TAP through a core reset, and the BIST fail
bits and cycle count hold through a core reset so that ``BIST_STATUS`` never mixes an old done with cleared data
(Test, above). The RTL and bench changes are a second pair of patches in ``eco/``, applied after release 1.2's.

Both products are built anew from this RTL rather than patched: the 830 MHz product and the 900 MHz grade each run
the whole flow, one with ``flow/tpf_830.mk`` and one with ``flow/tpf_900.mk``, which differ only in the period and the
work folder (``scripts/product.mk``). Both take the grade's flow settings (``flow/product.mk``), SLVT swap included,
and both keep release 1.2's pins (Pins, below). Release 1.1's flow, its routed ECO and the walk response ECO's patch
and routing scripts stay in the tree and are no longer built.

Speed grade
-----------

The 900 MHz grade is a second product beside the 830 MHz product: the same function (the released ``rtl/`` with the
patches of ``eco/``), the same outline, ports, pins and pin order, and ``core_clk`` at 1.111 ns in ``func``,
``capture`` and ``mbist``. Its limits are the specification's for the grade, ``signoff/tpf_900.limits.toml``: the
830 MHz limits with the core period changed, and the port budgets, uncertainty, OCV, slew, IR and every other bar kept
in absolute time. Chip integration places it where the 830 MHz product sits. Macro and cell placement, the clock tree,
scan order and routing are the grade's own, from a full run of the same flow.

One period for each product
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core period is one value for each product: ``TPF_CORE_PERIOD`` in ps, 1205 unless a product sets it.
``constraints/tpf_common.sdc`` reads it for ``create_clock`` and for the seven one-period bounds on the resets and the
crossings. Each sign-off configuration sets it in its four mode tables (1205 in ``signoff/tpf_830.toml``, 1111 in
``signoff/tpf_900.toml``). Each product's flow settings (``flow/tpf_830.mk``, ``flow/tpf_900.mk``) export it to every
stage, and its design description, written by ``make`` into its work folder, carries it as the ``core_clk`` period
that the bench and the ``power`` check read. The hand-off check takes it as an argument,
and the IR script scales the specification's 830 MHz SRAM figures to it (2.17 mW for a cache macro and 3.25 mW for
a regfile at 900 MHz).

Budgets at 1.111 ns
~~~~~~~~~~~~~~~~~~~

With 36 ps of setup uncertainty, 1.075 ns is left between flops, and after a scan flop's clock-to-output and setup
(about 200 ps for an RVT flop at SS, 150 ps for an SLVT one) about 0.9 ns of logic, 12 to 16 gate levels. The port
budgets stay in absolute time, so each edge loses the 94 ps:

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 32

   * - Ports
     - Edge
     - Input and output delay
     - Left inside, less uncertainty
   * - ``req_``, ``rsp_``
     - west, neighbor adjacent
     - 480 ps
     - 595 ps
   * - ``walk_``
     - south, walker across the die
     - 660 ps
     - 415 ps
   * - ``inv_``
     - notch
     - 430 ps
     - 645 ps
   * - ``ring_``, ``tap_`` and every port in shift
     -
     - as in release 1.2
     -

The reset and crossing bounds shrink to 1.111 ns with the period. The lookup latency of 4 cycles, the 265 cycles
from an idle invalidation's handshake edge to the edge that samples its ``inv_ack_valid``, and BIST's 2,560 to 2,576
cycles are counts of core cycles and do not change, so BIST ends 9% sooner in time.

The gap and the levers
~~~~~~~~~~~~~~~~~~~~~~

At 1.111 ns release 1.2's routed layout misses setup by 80.4 ps on 314 endpoints, and release 1.1's placed database
reads -14.5 ps with 649 endpoints below the +92 ps that a placement needs before the clock tree (runs/speed_grade_900,
The gap). Every class of failing endpoints is logic-bound, with wires at 0.4 to 14.5% of the worst path. The levers,
cheapest first, and what each is expected to close:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Lever
     - Use in the grade
     - Estimate
   * - Threshold voltage
     - SLVT by slack (``flow/vt_swap.tcl``): after placement, every cell on a path below +100 ps, and after the tree,
       ahead of repair, every cell on a path below +70 ps, their flops too, up to 20% of cells. Synthesis and repair
       use RVT and LVT only, so the share is set by this step alone.
     - Closes every class. On release 1.2's routed layout, the paths below +30 ps took 4.0% of cells to SLVT for
       -80.4 to +44.2 ps; on release 1.1's placement, the paths below +92 ps took 4.6% for -14.5 to +96.4 ps.
   * - Placement and floorplan
     - Release 1.1's floorplan, macro rows and placement guides as they are. The classes are not wire-bound.
     - None needed; kept for a class that the swap leaves.
   * - Clock tree
     - Release 1.1's tree and leaf balancing, within the project's 60 ps skew and 500 ps insertion. No scheduled skew.
     - None needed.
   * - RTL
     - None. A class that the levers above can't close would get a patch in ``eco/``, within the bench's cycle
       counts (4-cycle hit, 265-cycle idle acknowledge, 2,560 to 2,576 BIST cycles, no further cache read stage).
     - None needed.

The swap raises leakage: release 1.2 leaks 1.6 mW at TT with no SLVT cell. The grade's power run records its own.

The first lever was enough (runs/speed_grade_900, Run 13a and Run 13b). Synthesis at 1.111 ns alone placed at
+34.3 ps, the swap after placement took 4.4% of cells to SLVT for +102.1 ps, the tree left +37.4 ps after hold repair,
global route +29.3 ps with no overflow, and after the routed ECO the sign-off command read +19.9 ps at SS and +3.7 ps
of hold at FF, with 3.9% of the routed netlist's cells SLVT and 1.609 mW of leakage at TT. Release 1.3's run (run 14,
runs/release_1_3) rebuilt the grade from an empty build folder with the same figures.

Gates
~~~~~

Release 1.1's flow lost 91.5 ps from placement (+79.5 ps) to sign-off (-12.0 ps before its routed ECO): 27.6 ps to the
tree, 38.1 ps to the global-route estimates and 25.8 ps to extraction. The grade's runs are judged against that:

- a placement below about +92 ps at SS (scan flops, clock gates, OCV and uncertainty in, ideal clocks) does not go on
  to the clock tree,
- detailed routing starts only with at least +26 ps on the global-route estimates at SS after repair and no overflow,
- hold at FF, with the SLVT cells in, is repaired in the flow, and the last misses by a routed ECO stage on the
  grade's database (``flow/eco.tcl`` with the grade's inputs), as release 1.1's were.

Pins
~~~~

``flow/pins.tcl`` spreads the west pins from the cache row's top and the walk pins from its east end. Both products
give both as fixed values, release 1.2's 43.104 um and 113.48 um, and their floorplans compare every pin's layer and
box with ``flow/tpf_pins.tsv``, the table that ``flow/pin_check.tcl`` wrote from release 1.2's final database, and stop
on a difference, before placement. ``make pin-check`` compares the final layout with the same table. The table was
last compared with release 1.2's own database by ``make pin-reference-check`` at commit 43f8703, the last that builds
that database. The sign-off command's ``frozen`` check holds the grade's ports, pins, pin order and outline to the
830 MHz product's final database.
