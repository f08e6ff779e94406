Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. The table keeps the serious
findings (R1 to R11) and the lesser ones (L1 to L11), then three cases found afterwards by working the plan's own rules
(P1 to P3), the six counterexamples that the Murphi models gave against the first rules (M1 to M6), and one weakness
found by the testbench (W1). The first functional change after release 1.1 adds the case that it fixes (S1) and the
five findings of its own review (E1 to E5), and the plan of the 900 MHz grade the five findings of its review (G1 to
G5). Each row gives the failing case, the fix or the reason for none, and the
run or check that covers it. In the model cases, cycles count from the first event. Where a rule can be taken out of a copy of the RTL,
the copy is a sign-off fault (a patch in ``tests/cases/faults``), named in the last column, and sign-off's ``faults``
check expects the named run to fail on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A strided all-hit stream arms on its third access and then offers a candidate on each access. Each probe made
       its slot by dropping ``req_ready``, so only 500 lookups per 1,000 cycles were taken (333 with fills), and a
       same-page stream armed on stride 0 the same way.
     - high
     - Probes use idle slots only and never make a bubble. The candidate queue drops its oldest. A repeat of the last
       page neither trains nor predicts, and a candidate is offered only when the next prefetch page advances.
     - ``strided_hits``, ``same_page_hits``, ``random_hits``, each held to 1,000 lookups per 1,000 cycles. An RTL copy
       whose waiting probes make their own bubbles fails ``strided_hits`` and ``random_hits``, which see a walk in an
       all-hit stream (fault ``r1_probe_bubble``).
   * - R2
     - Entry 5 is freed without a fill while a lookup for page P is in L1 with its match bit for entry 5 set. A miss for
       page Q takes entry 5 in the next cycle, and at L3 the stale bit answers the lookup with Q's translation.
     - high
     - At L3 the match of an entry freed or allocated since L1 is dropped, and only a fresh compare against the recent
       allocations counts for it.
     - pipeline model, ``directed``. An RTL copy without the mask passes the bench. We read the RTL as making the case
       unreachable there: the free entry is picked a cycle ahead, so a freed entry is allocated again two edges after
       its free at the earliest, when no lookup that matched it before the free is still short of L3.
   * - R3
     - A demand for page P merges into the prefetch walk for P, and an invalidation then makes the entry older, so the
       walk is dropped on return with the demand inside. Under a demand backlog the prefetch entry could also never
       issue.
     - high
     - The first demand merge turns the entry into a demand entry, with demand priority, no threshold, and answers to
       its waiters whatever the epoch.
     - protocol model, ``directed``. An RTL copy in which a merge leaves the entry a prefetch entry fails ``directed``
       (fault ``r3_merge_keeps_prefetch``).
   * - R4
     - Merging was capped at four waiters, and later requests went to a replay queue served only in idle slots. One
       request per cycle to a missing page with a 60-cycle walk filled it, since a streaming requester leaves no idle
       slot, and an accepted lookup had nowhere to go.
     - high
     - A pool of 2 x ``MISS_QUEUE_ENTRIES`` waiting requests replaces the waiter slots and the replay queue.
       ``req_ready`` is high only while the queue, the pool and the response buffer have room for all lookups in
       flight.
     - ``miss_bursts``. An RTL copy whose ``req_ready`` ignores the pool fails there (fault ``r4_pool_unchecked``).
   * - R5
     - With ``rsp_ready`` low, hits for page P wait in the response buffer while an invalidation of P scans and is
       acknowledged. When ``rsp_ready`` rises, P's old translation leaves after the acknowledge.
     - high
     - The acknowledge also waits until the responses formed before the scan ended have left the west port (made
       stricter by P1).
     - protocol model, ``invalidation``. An RTL copy whose acknowledge does not wait for the responses already formed
       fails ``invalidation`` (fault ``r5_ack_before_responses``).
   * - R6
     - At an invalidation the queue holds demand entries and four unissued prefetch entries, with all credits out.
       Demand-first issue gives each returning credit to new demand misses, so the older prefetch entries never leave
       and the acknowledge never comes.
     - high
     - At the epoch change, unissued older prefetch entries are freed and issued ones are dropped on return.
     - ``invalidation``, in two cases under a demand-miss backlog. In the second the miss queue is full at the
       invalidation, with unissued prefetch entries among the demand entries and every credit out, the threshold is
       above the queue size, and new demand misses take each returning credit for 3,000 cycles. The acknowledge must
       come within the bound that the design gives with that walker, derived in the testbench, and came after 937
       cycles. An RTL copy that keeps the older unissued prefetch entries fails ``invalidation`` and ``directed``,
       whose acknowledges never come (fault ``r6_old_prefetch_stays``). A copy that keeps them and issues them after
       the demand entries, as the first rules did, fails ``invalidation``, where the acknowledge came only after the
       backlog ended, 4,120 cycles in (fault ``r6_old_prefetch_kept``).
   * - R7
     - A core reset of the block alone clears its credits and miss queue while the walker still holds requests. The old
       credits then overfill the count, and an old response for index 2 lands in the entry now walking another page,
       which is answered and filled with the wrong translation.
     - high
     - ``core_rst_n`` is the chip's core-domain reset, shared with the walker and the link layer, so both ends of the
       walk and invalidation links restart together.
     - ``core_reset``, with the bench's walker and link models reset with the block
   * - R8
     - With synchronous resets, up to three handshakes per port complete between ``core_rst_n`` falling and the logic
       clearing, and are then lost. At power-up with TCK stopped, the TAP and BIST control keep their power-up values,
       and a stray start takes the SRAMs once the core leaves reset.
     - high
     - Reset synchronizers assert asynchronously and hold their domain's readies and valids low at once.
       ``tap_trst_n`` clears the TAP controller, instruction and BIST control registers asynchronously. All of them
       stay off the chains.
     - ``core_reset``, ``ring_tap_reset``, ``reset_lengths``, four-state reset simulation with TCK stopped. An RTL
       copy whose reset synchronizers assert only at a clock edge fails every run at power-up (fault
       ``r8_sync_reset_assert``).
   * - R9
     - TDO launched at the falling edge (10 ns) must arrive 10 ns before the next rising edge, that is at its own
       launch, so slack is about -0.2 ns in ``func``, ``capture`` and ``mbist`` whatever the layout.
     - high
     - TDO is launched on the rising edge, and the chip's test chain provides the 1149.1 falling-edge stage at its pin.
     - sign-off timing on ``tap_tdo`` in all modes, which passed on the first routed layout (first complete sign-off
       record)
   * - R10
     - The plan's 14,400 flops as SDFHx1 alone took 5,249 um2, 87% of the 6,000 um2 allowed for all cells. With
       realistic logic and hold buffers the block would start at 56 to 61% instead of 52%, and the miss queue's region
       near 66 to 80%.
     - high
     - Cells are budgeted at 0.155 um2 each plus hold buffers, giving an L near 22,600 um2 in a box near 220 by 147 um,
       fixed from the first synthesis with scan flops in.
     - first synthesis (cell area), placement (utilization on the L, global-route overflow in the miss queue's
       region). The first routed layout started at 52.2% and ended at 55.0%, global route had no overflow, and
       detailed route converged in nine iterations.
   * - R11
     - Sign-off's power already takes the macros' clock energy from the kit's Liberty, so adding 2 and 3 mW per macro
       ran the IR check near 1.7 times the required load. The 50 um checkerboard also leaves each rail only four or
       five bumps.
     - high
     - No macro power is added. Sign-off holds the streaming workload to 2.4%, and the project's script holds both
       rails to 3% at 1.25 times the heavier of the streaming load (sign-off's activity) and the BIST load (the
       required SRAM figures). The bump grid starts 15 um in from the corner, which puts six whole pads of each rail
       over the L, and the core M5 straps stand 2.7 um apart.
     - first floorplan's static IR, sign-off IR, the own IR script, which fails when the solver's current differs
       from its load by over 1%. Its 3.21% on run 6 counted every cell's power twice. On the release layouts (runs 9, 10)
       it read 1.31% on VDD and 1.41% on VSS against 3%, and sign-off 1.05% and 0.88% against 2.4%.
   * - L1
     - Counted handshake to handshake, a hit took 5 cycles, with no margin to the limit.
     - low
     - The response is registered at the west edge in L3, giving 4.
     - ``max_hit_latency`` figure, all runs
   * - L2
     - When ``rsp_ready`` falls, each lookup in flight still needs a place in the response buffer.
     - low
     - The buffer holds all lookups in flight, and ``req_ready`` counts its room.
     - ``miss_bursts``, ``workload``, with random ``rsp_ready``
   * - L3
     - A bubble made for a fill or a walked response could be taken by other work, leaving its owner waiting.
     - low
     - Each bubble is kept for the work that made it, with priority fill, scan, walked response.
     - pipeline model
   * - L4
     - The stream state needed 129 bits, one more than a regfile pair holds.
     - low
     - The stored stride is 16 bits signed, and the state uses 106 bits.
     - ``strided_hits``, ``workload``
   * - L5
     - The stream regfiles power up random, so a stream could start from garbage state.
     - low
     - 256 stream valid bits in flops are cleared by core reset.
     - four-state reset simulation
   * - L6
     - Two fills in a row to one set picked the same victim, and the second overwrote the first.
     - low
     - A fill updates the set's PLRU state.
     - ``directed``. An RTL copy that picks the victim from the row as read, without the fill made to that set at the
       last edge, passes the bench.
   * - L7
     - BIST left tags and data at zero with valid bits set, and walk responses could arrive while BIST held the SRAMs.
     - low
     - The ports are held not-ready while BIST is selected. BIST runs after a core reset with the links idle, and a core
       reset follows it.
     - ``mbist``, followed by a reset and traffic. An RTL copy that keeps ``req_ready`` up while BIST is selected fails
       ``mbist`` and ``ring_tap_reset`` (fault ``l7_ready_during_bist``).
   * - L8
     - Done and the pass bits could cross into ``tap_tck`` separately, so a pass bit could be read before its compare.
     - low
     - Done rises after the last compare, and the pass bits cross as data qualified by it.
     - ``mbist``, sign-off clock-domain crossing check
   * - L9
     - Over the cache row only M6 runs east to west, so the buses between the macros and the miss queue can't cross the
       row.
     - low
     - The buses use the strip above the row, and the miss queue sits east of it.
     - placement (global-route congestion map)
   * - L10
     - The BIST cycle count was not defined, and could have included the TAP accesses.
     - low
     - It counts core cycles from the start reaching the sequencer to done.
     - ``mbist`` (``mbist_cycles`` figure)
   * - L11
     - A stream's epoch can wrap and look current again.
     - low
     - None. It costs at most a wasted prefetch, since every walk is issued in the current epoch.
     - not needed
   * - P1
     - After the scan ends, an older demand entry returns and forms walked responses with the old translation while
       ``rsp_ready`` is low. Counting only the responses formed before the scan ended, the acknowledge leaves while
       those responses still wait in the buffer.
     - high
     - The acknowledge waits until the scan is done and no older entry is left (an older demand entry counts until its
       last waiter's response is formed), then for every response formed up to then to complete its west handshake.
     - protocol model, ``invalidation``. An RTL copy that counts the responses once the scan ends, whatever older
       entries are left, fails ``invalidation`` and ``ring`` (fault ``p1_ack_ignores_old_entries``).
   * - P2
     - Prefetch issue that merely stops at the threshold leaves unissued prefetch entries in the queue for good, since
       they themselves keep the occupancy at the threshold. Once they fill the queue, ``req_ready`` stays low and the
       port hangs.
     - high
     - While occupancy is at or above the threshold, no prefetch entry is allocated and every unissued prefetch entry is
       freed, except one that gains a demand merge in that cycle.
     - ``directed`` (threshold lowered under unissued prefetches), ``workload``. An RTL copy that keeps the unissued
       prefetch entries at the threshold fails ``directed``, whose threshold sweep then sees the prefetch walk sent in
       every trial (fault ``p2_threshold_keeps_prefetch``).
   * - P3
     - ``req_ready`` takes a demand against the last free entry, and in the same cycle a probe at L3 allocates that entry
       as a prefetch. The demand reaches L3 with no entry left.
     - high
     - A prefetch allocates only when the free entries outnumber the demand lookups in flight, counting one being
       accepted in that cycle. Otherwise it is dropped.
     - pipeline model, ``miss_bursts``, ``directed``. An RTL copy in which neither ``req_ready`` nor the probe's
       allocation leaves an entry for the demand lookups in flight fails ``directed`` and ``core_reset`` (fault
       ``p3_probes_uncounted``). A copy without the probe's own rule passes, as ``req_ready`` still counts the probes
       in flight.
   * - M1
     - ``rsp_ready`` is low. Entry E returns with request A waiting while B, for the same page, is in flight and was
       taken against the last free buffer place. A's walked response takes that place, and B then hits through the
       fill and finds none. Two walked bubbles made in back-to-back idle cycles overflow the buffer the same way.
     - high
     - A walked-response bubble counts as a lookup in flight for the response buffer, and is made only while the buffer
       has room for every lookup and walked bubble in flight plus one.
     - protocol model, pipeline model, ``directed``. An RTL copy that leaves walked bubbles out of the buffer's count
       fails ``directed``, ``miss_bursts``, ``invalidation``, ``core_reset`` and ``reset_lengths`` (fault
       ``m1_answer_bubble_uncounted``).
   * - M2
     - A probe for P allocates entry 0 as an unissued prefetch at its L3 in cycle 4. A demand for P taken in cycle 1
       reaches L3 in cycle 5 and merges into entry 0 through the fresh compare. An invalidation taken in cycle 5 frees
       entry 0 at the epoch change, and the request is lost.
     - high
     - The epoch change, like the threshold, keeps an entry that gains a demand merge in that cycle.
     - pipeline model, ``directed``. An RTL copy in which a merge at the epoch change leaves the entry a prefetch entry
       fails ``directed`` (fault ``m2_epoch_frees_merged``).
   * - M3
     - A probe for P0 allocates entry 0 in cycle 4, a demand for P1 allocates entry 1 in cycle 5, and an invalidation is
       taken in cycle 5. Entry 0 is freed as an unissued older prefetch while the walk port, seeing no unissued demand
       entry, issues it. Its walk response later finds entry 0 free or reused. The threshold gives the same case.
     - high
     - The walk port never issues an entry that the epoch change or the threshold frees in that cycle.
     - pipeline model, ``directed``. An RTL copy whose walk port issues such an entry fails ``directed`` and
       ``core_reset`` (fault ``m3_issue_freed_prefetch``).
   * - M4
     - A probe for P allocates entry 0 in cycle 4 and issues in cycle 5. A demand for P taken in cycle 3 compares in L1
       in cycle 5. The walk returns a fault in cycle 6, and in cycle 7 the entry is freed as a faulting prefetch while
       the demand merges into it at L3.
     - high
     - An entry that gains a demand merge is never freed in that cycle. A prefetch entry that gains one as its walk
       returns becomes a demand entry and answers with the walk's result.
     - pipeline model, ``directed``. In two of its sweeps an invalidation is taken three cycles after the demand and
       new misses follow every cycle, so the merged waiter waits behind the scan while the misses reuse the lowest
       entries. An RTL copy without the rule fails there, because the freed entry walks another page and the waiter
       is answered walked with that page's translation instead of the fault (fault ``m4_free_on_merge``).
   * - M5
     - Request A for P, taken in cycle 0, misses and entry 0 walks. The walk returns a fault in cycle 6, and A's fault
       response is formed at L3 in cycle 12. Request B for P, taken in cycle 9, matched entry 0 in L1 and merges at L3
       in cycle 13, the cycle in which entry 0 is freed because its registered waiter count is zero.
     - high
     - As for M4.
     - pipeline model, ``directed``. In the RTL an entry is freed in the L3 cycle of its last answer, and a lookup
       merging at L3 in that cycle would need the answer's own cache slot. The sweep therefore goes straight from B
       merging one cycle before the free to B arriving one cycle after it, and an RTL copy without the rule passes.
       The rule itself is shown by the M4 case.
   * - M6
     - Prefetch entry 0 for P returns good in cycle 7 with no waiter and asks for its fill. A demand for P merges at L3
       in cycle 8, before the fill slot in cycle 10, and the fill frees the entry with its new waiter. A demand entry
       whose last waiter was answered just before its fill fails the same way.
     - high
     - A current good entry takes its fill slot as soon as it returns, and the fill does not free it. An entry is freed
       once it is filled or needs no fill, has no waiter left, has no bubble of its own in flight and gains no merge in
       that cycle.
     - pipeline model, ``directed``. An RTL copy whose fill frees the entry whatever waiters it has gained fails every
       run but ``same_page_hits`` (fault ``m6_fill_frees_entry``).
   * - W1
     - Waiters of one entry are answered lowest pool place first, and walked responses get only the bubbles that fills
       and scan steps leave. Under a sustained miss backlog a waiter in a high place can wait thousands of cycles, 3,473
       at 40 entries. At 48 entries an acknowledge took 4,547 cycles.
     - low
     - The next waiter is picked round robin over the pool places, a cycle ahead. The longest walked-response wait in
       the bench fell from 3,081 to 569 cycles and the acknowledge under backlog from 3,035 to 623.
     - ``invalidation``, which holds the acknowledge to 4,000 cycles, and the ``max_walked_wait`` figure
   * - S1
     - Entry 5's walk has returned and its waiters are being answered when the walker sends a second response for index
       5 with another translation. The pool wakes every waiter whose entry index is 5, whatever the entry's state, so
       a response on an index that was never sent, a second response, or one for an entry whose walk is not sent yet
       answers waiting requests from an entry that holds no translation for them, and ``WALK_FAULTS`` counts it.
     - medium
     - Release 1.2 takes a response only when its index names a valid entry whose walk was sent and has not returned.
       Any other response is discarded and sets ``STATUS`` bit 13 until a core reset (Interface, Responses that no
       walk awaits).
     - ``directed`` on the patched copy: stray responses of each kind in mid-traffic with waiters in the pool, each
       run against the same traffic without the stray and compared on every west response and counter, and a second
       response on each of the 40 entries with ``rsp_ready`` low. A copy without the rule fails ``directed`` (fault
       ``s1_stray_response_wakes`` of the ECO's configuration).
   * - E1
     - An ECO that routed only its 18 changed nets stopped three times on DRT-1231 at untouched pins among the pool
       places. The new logic of this change sits at all 80 pool places.
     - high
     - The ECO routes the nets of every cell within 2 um of a new or swapped cell too, and a stop on DRT-1231 is
       retried in a fresh session with that pin's net added.
     - the ECO's run record, and the ``routing`` and ``frozen`` checks of the ECO's configuration with its
       ``nets_rerouted`` goal
   * - E2
     - Copied back to registers, the fan-in cones of the 80 ``pool_ready`` updates hold the whole L3 merge decision and
       the 40 response decodes, about a thousand cells, and ``entry_valid[1]``, which launches release 1.1's worst
       setup path, gains sinks across the pool.
     - high
     - The changed registers are found by comparing next-state functions, and the patch stops at every net that equals
       a net of the layout. Where one gate on the part of a register's old cone that feeds only it gives the new next
       state, that gate is the patch. Each choice must hold on four independent random draws, since on one draw the
       search let through wrong fixes that gate simulation then caught. The 80 ``pool_ready`` updates each take one
       OR gate with the shared not-taken signal.
     - ``flow/eco_patch.py``'s report, the ``equiv`` and ``gatesim`` checks of the ECO's configuration, its
       ``cells_added`` goal and its setup goal
   * - E3
     - Entry 5 is freed while an answer waits with ``rsp_ready`` low, allocated again for page B and sent. A duplicate
       of its old response sampled at the edge before B's request transfers is taken as B's, so B is answered and
       filled with the old translation and B's real response is discarded.
     - medium
     - The block can't tell the two apart. The specification gives the window in port terms (Interface, Responses
       that no walk awaits), and the reference model follows it.
     - ``directed`` on the patched copy: random strays keep two edges away from a request on their index, and a
       directed case puts a stray at *T* - 2, *T* - 1, *T* and *T* + 1 around the transfer edge *T*
   * - E4
     - The new flop, placed among the CSR flops, sits beside chain 7's core-to-ring lockup. Linked there, the chain
       either crosses clock trees without a lockup or leaves the lockup clocked from the wrong flop.
     - low
     - The ECO links the flop between two flops of one chain on the same ungated ``core_clk`` tree, neither of them
       next to a lockup latch, and takes the clock leaf and scan enable of the flop after it.
     - ``make scan-check`` and ``make scan-shift`` on the ECO's layout
   * - E5
     - Release 1.1's repair removed one buffer. On a frozen layout a removed buffer on a changed net fails ``frozen``
       placement, and its name is unknown before the run.
     - low
     - Repair runs with buffer removal, gate cloning and pin swaps off, and sizes cells of the layout only within
       their footprint (a threshold-voltage swap). The ECO stops if a cell of the layout moved.
     - the ``frozen`` check of the ECO's configuration, whose exceptions name only the new flop and the twelve gates
       that the patch removes, and the ``cells_moved`` and ``cells_removed`` goals
   * - G1
     - The routing gate was taken from the layout after its ECO. Run 9 placed at +79.5 ps at SS, read +13.8 ps on the
       global-route estimates and signed off at -12.0 ps, and only its routed ECO reached +13.5 ps. A grade placed at
       +80 ps at 1.111 ns would route near -12 ps.
     - high
     - Each idea is judged at global route after repair. Detailed routing starts only with at least +26 ps on the
       global-route estimates at SS and no overflow, and a placement below about +92 ps at SS does not go on to the
       clock tree (Design plan, Speed grade).
     - the grade's runs in ``runs/speed_grade_900.rst``, each with its placed and global-route figures against the
       two gates
   * - G2
     - The 830 MHz period sat in shared settings: ``constraints/tpf_common.sdc`` created ``core_clk`` at 1205 ps and
       bounded seven reset and crossing paths at 1205 ps, the shared sign-off settings held the mode tables, the
       hand-off check expected 1205 ps and the IR script held the 830 MHz SRAM figures. The grade's crossing bounds
       would have stayed one 830 MHz period with no check to notice.
     - high
     - One period variable, ``TPF_CORE_PERIOD``, 1205 ps unless a product sets it, read by the clock and every
       one-period bound; each configuration's mode tables, the grade's design description and flow settings, the
       hand-off check and the IR script take it from the product's settings.
     - ``make period-check`` (``scripts/period_check.py``) on the grade's settings, design description and every
       constraints file that its flow wrote, in CI; the self-test holds it to fail on release 1.2's constraints; the
       ``sdc`` check of all three configurations
   * - G3
     - ``flow/pins.tcl`` spread the 156 west pins from the cache row's top and the 155 walk pins from its east end, so
       moving the cache macros would move them, and ``frozen`` pins would fail only at sign-off after a full route.
     - high
     - The grade gives both spans as release 1.2's fixed values, and its floorplan compares every pin with release
       1.2's pin table (``flow/tpf_pins.tsv``) and stops on a difference, before placement. ``make
       pin-reference-check`` holds the table to release 1.2's final database.
     - the grade's floorplan log (``pin_check``), the self-test's moved-pin case, ``make pin-reference-check`` and the
       ``frozen`` check of ``signoff/tpf_900.toml``
   * - G4
     - The locked bench holds a hit to exactly 4 cycles with ``rsp_ready`` high, an idle invalidation to an
       acknowledge after exactly 265 cycles and BIST to 2,560 to 2,576 cycles, so a fifth lookup stage fails three
       runs.
     - medium
     - An RTL patch for the grade may only move logic across existing registers, duplicate registers or decide a
       cycle earlier; a class that needs another stage stays a listed miss. No RTL patch was needed (Design plan,
       Speed grade).
     - the locked bench with the walk response ECO's bench patch on the grade's copy (``make bench PRODUCT=900``): the
       hit latency, acknowledge and BIST counts hold; the ``directed`` run fails its own stray-pair reach check at
       1.111 ns, a listed miss of the grade (runs/speed_grade_900, The grade's bench)
   * - G5
     - Both routed ECOs read ``ECO_ACCESS_PINS``, so the pins given to the walk response ECO would reroute two nets
       of release 1.1's layout in one make; and at 1.6 times release 1.2's clean-checkout times, three layouts with
       their sign-off, scripts and hand-off run well past six hours.
     - medium
     - Each routed ECO reads its own list (``TPF_ECO_ACCESS_PINS``, ``WALK_ERROR_ACCESS_PINS``,
       ``GRADE_ECO_ACCESS_PINS``), and a clean make gives none and retries. Each product has its own target from a
       clean checkout (``make -j2 release-830``, ``make -j2 release-900``), and the release may be recorded from the
       two at one commit.
     - the release record's commands and times
