Integration notes
=================

Rawson-TPF is the translation prefetcher of one scale-up port, and the GPU has twelve of them, one per port. Each is a
hard block ``tpf`` with an L-shaped outline whose northeast notch is left free for the link layer's replay-buffer
macros. Nothing of the block lies in the notch, and no bump sits over it. The ports, fields and handshakes are given in
the Interface document, and the block's layout and budgets in the Design plan.

Changes in release 1.4
----------------------

Release 1.4 mends three faults at the test ports, and both products are built again from its RTL by a full run of the
flow. What an integrator sees change:

- Test-Logic-Reset selects ``IDCODE`` and clears ``BIST_CONTROL`` at the TCK edge that enters it, so a tester that
  leaves BIST with five TMS ones may stop TCK there, and ``req_ready`` and ``inv_ready`` return a few core cycles later.
- While select is set, ``req_ready`` and ``inv_ready`` stay low through a core reset and in the cycles after it.
- ``BIST_STATUS`` read across a core reset gives the finished run's value or 0, never done with cleared pass bits.
- The same outline, ports, pins, pin order and supply landings as release 1.2, so its LEF abstract still fits. Macro
  and cell placement, the clock tree, the scan order and the routing are new, so every other hand-off view, the scan
  chain description among them, must be taken again, and the test patterns generated again.
- SLVT cells on the slowest paths, as in the grade, so it leaks a little more than release 1.2.

Changes in release 1.2
----------------------

Release 1.2 is an ECO on release 1.1's layout. Ports, pins, outline, macro places and the clock tree are those of
release 1.1, so its abstract and pin placement still fit. What an integrator sees change:

- A walk response that no sent walk awaits is discarded instead of answering the requests waiting on its index, and it
  sets the new read-only ``STATUS`` bit 13 (walk response error), which holds until a core reset. ``WALK_FAULTS``
  counts taken responses only. Software that polls ``STATUS`` can read bit 13 as a walker protocol error.
- A late duplicate response on an entry that has since been reused is taken as the new walk's response. The window is
  given in the Interface document (Responses that no walk awaits).
- The netlist gains one scan flop on ``core_clk``, so chain 6 is one flop longer (774 flops, the others 772 or 773),
  and the hand-off's ``tpf_scan_chains.tsv`` gives the new order. The patterns must be generated again from it.
- Every hand-off view (GDS, netlists, LEF, Liberty, SPEF, SDC) is built from the ECO's layout. The timing models
  change only where the ECO's cells sit.

The 900 MHz grade
-----------------

The grade is a second product of the same block: the 830 MHz product's function, outline, pins and pin order, with
``core_clk`` at 900 MHz (1.111 ns) in ``func``, ``capture`` and ``mbist`` (Design plan, Speed grade). It drops in
where the 830 MHz product sits. What differs for an integrator:

- The same LEF abstract: outline, pins, pin order and the supply landings under the bumps are release 1.2's, and the
  grade's sign-off holds its ports, pins, pin order and outline to the 830 MHz product's final database.
- Its own Liberty models, netlists, SPEF, SDC and scan chain description, from its own layout. Its SDC creates
  ``core_clk`` at 1111 ps, and the reset and crossing bounds are one 1.111 ns period. The port budgets are the same
  in absolute time (480 ps west, 660 ps south, 430 ps notch), so the neighbours keep their own budgets.
- Its own scan order: the chains are stitched by the grade's placement, so the test patterns come from its own
  ``tpf_scan_chains.tsv``.
- More SLVT cells on its slowest paths, within the specification's 25% of cells, so it leaks more than the 830 MHz
  product.
- Its views are built by ``make handoff-900`` into ``build/tpf_900/handoff``, beside the 830 MHz product's in
  ``build/tpf_830/handoff``.
- It is not signed off. Release 1.4 built and judged it (run 15): every check of the sign-off command that does not
  rest on the bench passes, but the bench's ``directed`` run fails its own stimulus reach check at 1.111 ns, so the
  bench, coverage, mutants, gate-level simulation and nine review cases stay open (release 1.4's record, Verdicts).

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Interface
     - Edge
     - Connects to
   * - translation request and response
     - west
     - the port's requesters, adjacent
   * - walk request and response
     - south
     - the fabric-table walker, across the die
   * - invalidation and acknowledge
     - south edge of the notch, near the inner corner
     - the link layer
   * - ``core_clk``, ``core_rst_n``
     - west, at the inner corner's height
     - the chip's core clock and core-domain reset
   * - register ring, TAP, scan and mode pins
     - north of the west leg
     - the chip's register ring and test chain

Reset
-----

``core_rst_n`` must be the chip's core-domain reset, shared with the walker and the link layer, so that both ends of the
walk and invalidation links restart together. Walk responses and credits have no ready and can't be refused, so a reset
of this block alone, while the walker still holds its requests, would return stale credits and responses into entries
that have been reused. When the reset ends, the walker must hold none of the block's 8 credits and have no request or
response in flight.

Each reset must be held for at least the minimum length that the Interface document gives, with its clock running
where one is needed. ``ring_rst_n`` must be the reset of the whole register ring (Interface, Resets). Apart from that
the resets may be given together or alone, and the same document says what a reset of one domain alone does to the
other two.

Register ring
-------------

The twelve blocks sit on the chip's register ring, and a node is addressed by its position. The hop count in a packet's
header is the number of nodes that pass it on before the one that serves it, and the first node after the ring master is
hop 0. Each node delays the ring by 8 ring cycles, so with only the twelve blocks on the ring a packet's header comes
back to the master 96 ring cycles after it leaves, with the status byte 6 cycles behind it. The master sends one packet
at a time and waits for its status byte before the next header, which also keeps packets to one node as far apart as the
node needs. All blocks answer ``ID`` with 0x54460100, so the chip tells the instances apart by position alone.

Test access
-----------

Each block's TAP is reached from the chip's test chain. ``tap_tdo`` is launched on the rising edge of ``tap_tck`` inside
the block, and the chip's test chain must provide the 1149.1 falling-edge stage at the chip's TDO pin. All twelve blocks
answer ``IDCODE`` with 0x07F10001.

The scan and mode pins are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``test_mode``
     - high in shift and capture. Bypasses the reset synchronizers so that the tester drives the resets, and enables
       the clock gates.
   * - ``scan_enable``
     - high in shift, low in capture
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, ordered by placement and balanced to within 2% of their mean length. The lockup latches between the
       clock trees are inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 1.205 ns (1.111 ns in the 900 MHz grade), ``ring_clk`` 8 ns, ``tap_tck`` 20 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - all three at 10 ns, from one tester waveform
   * - ``capture``
     - 1
     - 0
     - functional periods
   * - ``mbist``
     - 0
     - 0
     - functional periods, BIST selected

The Scan chains document describes the chains, which are also handed over as files with the layout (see `Hand-off
views`_).

Memory BIST
-----------

BIST runs March C- on all twelve SRAMs of a block at once, and it is started and read through the block's TAP alone.
The instruction register is 4 bits long and captures 0001. Every register shifts least significant bit first, from
``tap_tdi`` towards ``tap_tdo``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``IDCODE``
     - 0001
     - 32
     - 0x07F10001, selected by Test-Logic-Reset
   * - ``BIST_CONTROL``
     - 1000
     - 2
     - bit 0 select, bit 1 start. Captures its current value, is written at Update-DR and is cleared by
       Test-Logic-Reset.
   * - ``BIST_STATUS``
     - 1001
     - 29
     - read only, captured at Capture-DR, laid out below
   * - ``BYPASS``
     - 1111 and every other code
     - 1
     - captures 0

.. list-table:: ``BIST_STATUS``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - 0
     - done
   * - 4:1
     - pass, tag SRAMs of ways 0 to 3 (``gen_way[w].u_tag_sram``)
   * - 8:5
     - pass, data SRAMs of ways 0 to 3 (``gen_way[w].u_data_sram``)
   * - 12:9
     - pass, stream regfiles 0 to 3 (``gen_regfile[r].u_regfile``)
   * - 28:13
     - core cycles from the start reaching the sequencer to done, saturating at 65,535

While done is 0, the pass bits and the cycle count read 0.

Sequence
~~~~~~~~

The steps below start from a TAP reset. The cycle counts are those of a tester that goes through Run-Test/Idle
between scans, where an instruction scan takes 10 ``tap_tck`` cycles and a data scan of n bits takes n + 5.

.. list-table::
   :header-rows: 1
   :widths: 6 74 20

   * - Step
     - Action
     - ``tap_tck`` cycles
   * - 1
     - Hold ``tap_trst_n`` low for at least 20 ns and release it with ``tap_tms`` high, or clock five cycles with
       ``tap_tms`` high. The TAP is in Test-Logic-Reset with ``IDCODE`` selected and ``BIST_CONTROL`` at 00. Go to
       Run-Test/Idle.
     - 1
   * - 2
     - Give a core reset (``core_rst_n`` low for at least 48 ``core_clk`` cycles) with the walk and invalidation links
       idle.
     -
   * - 3
     - Shift 1000 into the instruction register, then 01 into ``BIST_CONTROL`` (select).
     - 10 + 7
   * - 4
     - Shift 11 into ``BIST_CONTROL`` (select and start). The scan shifts out 01.
     - 7
   * - 5
     - Wait at least 4,000 ``core_clk`` cycles (4.8 us, 241 cycles of a 20 ns ``tap_tck``).
     - 241
   * - 6
     - Shift 1001 into the instruction register and read 29 bits of ``BIST_STATUS``. Read it again while done is 0.
     - 10 + 34
   * - 7
     - Shift 1000 into the instruction register and 00 into ``BIST_CONTROL``, which gives the SRAMs and the ports back
       to the core.
     - 10 + 7
   * - 8
     - Give a core reset before functional use, since BIST leaves the SRAMs holding its patterns.
     -

From the TAP reset to the status read this takes 310 ``tap_tck`` cycles (6.2 us). The walker and the link layer must
stay idle from step 2 to step 8, because the block holds ``req_ready`` and ``inv_ready`` low while BIST is selected
and takes nothing from them. A good block reads done 1, all twelve pass bits 1 and 2,562 cycles, which is
``BIST_STATUS`` 0x1405FFF.

Cycles per macro group
~~~~~~~~~~~~~~~~~~~~~~

March C- makes ten operations per word (w0, r0 w1, r1 w0, r0 w1, r1 w0, r0), one per core cycle. The eight 256-word
SRAMs share one address sequence and the four regfiles run their own beside it.

.. list-table::
   :header-rows: 1
   :widths: 28 34 12 26

   * - Group
     - Macros
     - Words
     - Operations
   * - tag and data SRAMs
     - 4 ``fakeram7_256x34``, 4 ``fakeram7_256x32``
     - 256
     - 2,560
   * - stream regfiles
     - 4 ``fakeregfile_128x64``
     - 128
     - 1,280, then they wait

Done rises after the last compare of the longer sequence, so the count reads 2,562 core cycles (3.1 us at 830 MHz,
2.8 us at 900 MHz)
against the specification's limit of 4,000.

What a fail reports
~~~~~~~~~~~~~~~~~~~

Each SRAM's collar compares every read with the expected background in the next cycle. A mismatch sets the collar's
fail bit, which holds to the end of the run, and the run does not stop for it. A faulty SRAM therefore shows done 1
and the same 2,562 cycles, with its own pass bit at 0. A fault in the tag SRAM of way 2, for example, reads pass bits
0xFFB and ``BIST_STATUS`` 0x1405FF7. The status names the SRAM, not the address or the bit. A run that was cut short
by clearing select, by a core reset or by a TAP reset leaves done at 0, and done still 0 after step 5 means that the
block has failed.

Run on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's gate simulation runs the bench's ``mbist`` test on the routed netlist of the release layout, run 10 (the
routed ECO's layout, release 1.1). Sign-off writes that netlist from ``6_final.odb`` without the physical-only cells.
The four logs of run 10 equal run 9's line for line, apart from their paths and run times, so the figures below hold
for both. The test selects and starts BIST through the TAP with ``core_clk`` at
1.205 ns and ``tap_tck`` at 20 ns, reads ``BIST_STATUS`` until done is 1, and starts it again. It then plants one SRAM
fault at a time, twelve in all and one per macro, and runs BIST once for each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run 10 netlist
   * - starts simulated
     - three random (seeds 1, 2 and 3) and all ones, each ending in ``BENCH PASS``
   * - cycle count read from ``BIST_STATUS``
     - 2,562 at every start
   * - ``BIST_STATUS`` after a good run
     - not printed. The bench fails the run unless done and all twelve pass bits are 1 and a second run reads the same
       count, which with 2,562 cycles is 0x1405FFF.
   * - ``BIST_STATUS`` for each planted fault
     - done 1, 2,562 cycles and only that macro's pass bit at 0, the same at every start (below)
   * - ``req_ready`` and ``inv_ready`` while BIST is selected
     - not printed. The bench samples both after the select and at every status read while BIST runs, and fails
       the run if either is high.
   * - core cycles from the start to done
     - 2,562, the count field
   * - ``tap_tck`` cycles from the TAP reset to the status read
     - not printed. The log counts the whole test only (72,389 ``core_clk`` cycles and 4,359 ``tap_tck`` cycles,
       with traffic before and after BIST).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Planted fault (macro:kind:address:bit, and for a coupling fault the aggressor's address:bit)
     - ``BIST_STATUS``
     - Pass bits
   * - ``tag0:stuck0:0:0``
     - 0x1405FFD
     - 0xFFE
   * - ``tag1:stuck1:255:33``
     - 0x1405FFB
     - 0xFFD
   * - ``tag2:coupling:17:5:200:5``
     - 0x1405FF7
     - 0xFFB
   * - ``tag3:coupling:128:20:3:7``
     - 0x1405FEF
     - 0xFF7
   * - ``data0:coupling:255:31:0:0``
     - 0x1405FDF
     - 0xFEF
   * - ``data1:coupling:64:16:65:16``
     - 0x1405FBF
     - 0xFDF
   * - ``data2:stuck0:99:31``
     - 0x1405F7F
     - 0xFBF
   * - ``data3:stuck1:1:0``
     - 0x1405EFF
     - 0xF7F
   * - ``regfile0:stuck1:127:63``
     - 0x1405DFF
     - 0xEFF
   * - ``regfile1:coupling:0:0:127:63``
     - 0x1405BFF
     - 0xDFF
   * - ``regfile2:coupling:100:40:20:41``
     - 0x14057FF
     - 0xBFF
   * - ``regfile3:stuck0:64:32``
     - 0x1404FFF
     - 0x7FF

Port budgets
------------

The block takes these input and output delays at its pins, measured from the rising edge of the port's clock at the
mean arrival of that clock at the block's registers. The chip must deliver its paths within them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``req_``, ``rsp_``
     - west
     - ``core_clk``
     - 480 ps
   * - ``walk_``
     - south
     - ``core_clk``
     - 660 ps
   * - ``inv_``
     - notch
     - ``core_clk``
     - 430 ps
   * - ``ring_in``, ``ring_out``
     - north of the west leg
     - ``ring_clk``
     - 4 ns
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - north of the west leg
     - ``tap_tck``
     - 10 ns
   * - every other port, and every port in shift
     -
     -
     - 3 ns

Hand-off views
--------------

``make handoff`` builds the views of both products' final layouts, each into the ``handoff`` folder of its work folder
(``build/tpf_830/handoff`` and ``build/tpf_900/handoff``), and nothing of it is committed. ``make handoff-views`` builds
one product's (``PRODUCT``), and ``HANDOFF_DB``, ``HANDOFF_GDS`` and ``HANDOFF_FEEDS`` can name another database, GDS
or file of bump feed points. Every view is built again on each run, and
``scripts/handoff/check.py`` then fails the target if a view is missing, smaller than a whole one can be, unreadable or
at odds with the netlist. The figures in this section are from run 10 (commit 9411185), the release 1.1 layout, where
the target took 6.5 minutes with ``-j2`` (two OpenROAD sessions of one thread each at a time), and 8.1 minutes on
release 1.2's layout (run 12). Without ``-j2`` it took
11 minutes on run 6.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - File
     - Contents
     - Leaves out
   * - ``tpf.gds``
     - the ECO's GDS, copied, with the cell layouts merged in by the flow's GDS step (107 MB)
     - the SRAM layouts. The kit has none, so the twelve SRAM instances refer to empty cells named after their macros,
       which the memories' own layouts must replace
   * - ``tpf.v``
     - netlist from ``write_verilog`` of the final database, physical-only cells removed (62,703 instances). It is
       the same file as the ECO's ``6_final.v``.
     - supplies, taps, decaps and fillers
   * - ``tpf_pg.v``
     - the same with ``VDD`` and ``VSS`` ports and supply pins (``-include_pwr_gnd``), and with every cell of the
       layout (147,434 instances) for comparison with the GDS
     -
   * - ``tpf.lef``
     - abstract with the L, the signal pins, the supply landings on M9 and the obstructions
     - antenna data (the kit has no antenna rules), and any routing over the block
   * - ``tpf.spef``
     - parasitics of every signal net, one extraction for all corners
     - supply nets
   * - ``tpf_func.sdc``, ``tpf_shift.sdc``, ``tpf_capture.sdc``, ``tpf_mbist.sdc``
     - each mode's constraints as the final layout resolves them
     -
   * - ``tpf_func_ss.lib``, ``tpf_func_ff.lib`` and the same for ``shift`` and ``capture``
     - timing models of the block's ports at SS and FF. The func models serve the mbist mode too.
     - derates, power
   * - ``tpf_scan_chains.tsv``, ``tpf_scan_cells.tsv``
     - the scan chains, as the Scan chains document describes
     -
   * - ``tpf_manifest.txt``
     - size and SHA-256 of each view, written once every check has passed
     -

Abstract
~~~~~~~~

``write_abstract_lef`` gives the pins, and ``scripts/handoff/abstract.py`` rewrites the rest. A LEF macro's SIZE is a
box (230.85 x 153.90 um), so the L is given by obstructions:

- An OVERLAP obstruction holds the L as one polygon of six corners. This is LEF's own way to give a block a
  rectilinear outline for placement.
- Every routing layer from M1 to M9 is obstructed by the same polygon, so the L is closed to the chip's routing and
  the notch is open on every layer.

We did not obstruct the notch on every layer, the other way to express an L, because the notch is left free for the
link layer's replay-buffer macros and their wiring. The kit's technology LEF leaves its OVERLAP layer commented out.
OpenROAD then warns (ODB-0176, undefined layer OVERLAP) and drops that one shape, which is why it comes last, after
the routing obstructions that OpenROAD keeps. A chip flow that checks placement against OVERLAP needs the layer in its
technology LEF. OpenROAD's ``check_placement`` does not check blocks against each other at all, and with a macro placed
inside the L it reported nothing. The notch must therefore be checked by the chip's own flow.

The 477 signal pins are one rectangle each on M4 to M7 at the die edge where the Interface document places them. There
are 158 on the west edge, 155 on the south edge, 107 on the south edge of the notch and 57 on the north edge of the
west leg.

``VDD`` and ``VSS`` are pins on M9 only, where the bumps land. Each landing is the part of an M9 strap of its net under
a 16 um bump pad, 2 um wide and up to 16 um long. Sign-off feeds six bumps of each supply on a 50 um grid whose first
site is 15 um in from the lower-left corner, which gives 14 ``VDD`` and 14 ``VSS`` landings. Two ``VDD`` landings, under
the bump at (165, 65) um, are 15.08 um long because their straps end at 72.08 um. The landings are built from the bump
feed points that sign-off feeds the grid at, the ``[power]`` sources of the sign-off configuration (written by
``scripts/bumps.py``), which are copied once at the start of the target. The abstract fails if a feed point does not lie
on one M9 strap of its net. The rest of M9 is obstructed.

Parasitics
~~~~~~~~~~

The SPEF is extracted by OpenROAD's ``extract_parasitics`` with the platform's rules (``rcx_patterns.rules``) and the
via resistances of its ``setRC.tcl``, as the flow's final report and sign-off extract. ASAP7's rules hold one corner,
so one SPEF serves SS, TT and FF, with no minimum or maximum RC. Sign-off's three files are copies of one extraction
made the same way. On run 10 the hand-off SPEF was equal, line for line after its date, to the ECO's final SPEF and
to sign-off's.

Constraints
~~~~~~~~~~~

Each mode's committed SDC is sourced, after ``set clock_tree_built 1``, in a session that holds the final database,
its SPEF and the Liberty of SS, TT and FF. The clocks are propagated and OpenSTA's ``write_sdc`` writes the result. The
port budgets come out resolved. Every ``set_input_delay`` and ``set_output_delay`` names with ``-reference_pin`` the
clock pin of the register nearest the mean clock arrival at all three corners, the one that sign-off's helper picks. The
files source nothing and stay right at every corner, but they need the netlist, since the reference registers are
inside the block. Times are in ps and loads in fF, the kit's Liberty units. The mbist file equals the func file, as the
two modes set the same case values, and the shift file is 8 MB because its exceptions between clocks list every
register data pin. Each written file is read on ``tpf.v`` in a fresh OpenROAD session, and any warning or error from
``read_sdc`` onwards fails the target. On run 10 there was none. The logs of every session are kept in
``handoff_work/logs`` of the product's work folder.

Timing models
~~~~~~~~~~~~~

OpenSTA's ``write_timing_model`` writes one model for each mode and corner, each in a session of its own with only that
corner's Liberty and the SPEF. With SS and FF loaded together, the FF model took the SS clock-to-output (849 ps for
``rsp_valid`` against 455 ps in a session of its own), which would hide hold failures at the top. The constraints are
read without their ``set_driving_cell`` lines, because the model maker counts the clock port's driving cell into
every arc. With the BUFx2 driver left in, every arc at SS moved by 89 to 97 ps (``rsp_valid`` 947 against 850 ps).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Mode
     - Arcs
     - Differs from func by
   * - func
     - 534
     -
   * - shift
     - 596
     - setup and hold of every ``scan_in``, clock-to-output of every ``scan_out``, and the reset arcs of capture
   * - capture
     - 548
     - combinational arcs from ``core_rst_n`` to the core's readies and valids and from ``ring_rst_n`` to
       ``ring_out``, since the resets bypass their synchronizers in test mode
   * - mbist
     - 534
     - nothing. The check holds its models equal to the func models, so they are not handed over.

The kit's clock gates carry a condition on ``ENA`` and ``SE`` on their clock arc. With ``test_mode``, and so ``SE``,
held high in shift, OpenSTA stopped the clock at the gates, and six ``scan_in`` and six ``scan_out`` ports of the
shift model had no arc. As sign-off does, the sessions of every mode therefore read copies of the sequential Liberty
without that condition (``scripts/handoff/clock_gate_liberty.py``).

The model maker sets aside the SDC's derates, port delays, loads and source latencies, so the arcs carry no on-chip
variation and the chip must apply its own derates (sign-off's are 5%, and 10% on the SRAMs). Setup and hold are one
value for each port and clock edge, the worst over the port's registers, and clock-to-output is a table over the load
only. The SRAM Liberty of the kit is typical-only, so the SRAM paths inside the SS and FF models are at typical, and
figures that rest on them are estimates. The clock trees appear as clock-tree-path arcs (``core_clk`` 357 to 450 ps at
SS and 207 to 270 ps at FF on run 10). Power is not modelled, and the area is the sum of the cells.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Fails when
   * - files
     - a view is missing or under its least size (1 MB for the GDS and the SPEF, 100 kB for the netlists, 10 kB for the
       LEF, the SDC and the Liberty), or the folder holds anything else
   * - netlists
     - ``tpf.v`` lacks the twelve SRAMs, or ``tpf_pg.v`` lacks its ports, ``VDD`` and ``VSS``, an instance of
       ``tpf.v`` or a supply connection
   * - lef
     - the OVERLAP polygon is not an L that fills the SIZE box, an obstruction of M1 to M9 is not that L, a pin differs
       from the netlist's ports or lies off its edge, or a supply landing is off M9, outside the L, or without a feed
       point (and a feed point without a landing)
   * - gds
     - the GDS has a top cell other than ``tpf``, its extent is not the LEF's box, a cell of the netlist is placed a
       different number of times, or a cell other than the SRAMs is empty
   * - spef
     - the ports differ from the netlist's, or fewer than 99% of the nets are extracted
   * - sdc
     - a file sources a script or calls the arrival helper, a clock lacks its period or propagation, ``test_mode`` and
       ``scan_enable`` lack the mode's case values, the port delays lack reference pins, or reading it on ``tpf.v``
       printed a warning
   * - liberty
     - a model lacks its name, the netlist's ports, the clock-tree arcs or the arcs of the request, response, walk,
       invalidation, ring and TAP ports (every ``scan_in`` and ``scan_out`` in shift), the FF clock-to-output is not
       below the SS one, the mbist model differs from func, or a model does not read back into OpenSTA
   * - scan
     - the chain files do not name their script, list 16 chains, or add up to the netlist's sequential cells

An emptied view, for example, stops it at the first check with ``FAIL files``.

The area, power, IR drop and timing of the finished block follow from the run records and the sign-off report, and are
not repeated here.
