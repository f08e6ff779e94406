Scan chains
===========

Every flop of ``tpf`` except a listed few is an SDFHx1 scan flop, and the flops are stitched into 16 chains from
``scan_in[i]`` to ``scan_out[i]``. Synthesis leaves plain flops, which ``flow/scan_insert.tcl`` swaps for SDFHx1 with
``SE`` on ``scan_enable``. Once global placement has placed them, ``flow/scan_stitch.tcl`` (the flow's
``POST_GLOBAL_PLACE_TCL`` hook, so it runs before resizing and every repair) orders them by placement and wires the
chains. In shift mode ``test_mode`` and ``scan_enable`` are high, and the tester drives ``core_clk``, ``ring_clk`` and
``tap_tck`` from one 10 ns waveform.

Chain order
-----------

Each scan flop is given the clock tree that its ``CLK`` pin traces back to, through buffers and clock gates, so the
gated branches count as ``core_clk``. The core flops are cut into 16 regions by recursive bisection. Each cut runs
across the longer side of the flops' extent, at the point where the chain counts on the two sides come out exact, so
the chains differ by one flop at most. The ring and TCK flops (about 150, under the north edge of the west leg) enter
the bisection as one weighted point at their centroid. All of them therefore land in one chain, which we call the
mixed chain.

Inside a region the flops are taken in a serpentine over bands 2.2 um high, from south to north, and every chain ends on
its region's north side, nearest the scan pins. With about 1.9 um2 of the L outside the macros per flop, a band of
height h gives hops of about 1.9/h along the band and h/3 across it, which is least near 2.4 um. The placed design came
out at 1.5 um a hop and 18.8 mm of chain wire in all.

The mixed chain takes its core flops first, then the ring flops, then the TCK flops, each in its own serpentine.

Lockup latches
--------------

A chain changes clock tree only in the mixed chain, once from ``core_clk`` to ``ring_clk`` and once from ``ring_clk``
to ``tap_tck``. Each change has a DLLx1 lockup latch, and there are no others. The latch is clocked from the launching
flop's own clock pin (a gated branch where the flop sits behind a clock gate) and is transparent while that clock is
low. It gives the shift path half a cycle of hold margin against skew between the trees, and because the three clocks
share one waveform it adds no shift cycle.

Lockups are named ``scan_lockup_<chain>_<position>``, where the position is that of the first flop behind it. Repair
once grew the lockup on the long wire from the ring node to the TAP into a DLLx2, so the flow bars the larger DLL
latches and repair buffers that wire instead.

Outputs and inversion
---------------------

SDFHx1 has only ``QN``, so every stage inverts. ``SI`` of the first flop is ``scan_in[i]`` (behind its input
buffer), and ``SI`` of each later flop is the previous ``QN``, or the lockup's ``Q``. ``scan_out[i]`` is the AND of the
last ``QN`` and ``scan_enable``. Case analysis therefore holds every ``scan_out`` at 0 in the functional, capture and
BIST modes, and the 3 ns output budget constrains no core path there.

A bit shifted in at ``scan_in[i]`` before rising edge t is seen at ``scan_out[i]`` after edge t + L - 1, where L is the
chain's length. It arrives inverted when L is odd. The flop at position p (0 at ``scan_in``) holds the bit inverted p
times.

Shift and capture
-----------------

``test_mode`` stays high through shift and capture. It bypasses the reset synchronizers, so that the reset ports reach
the registers directly, and it opens the clock gates. With ``tap_tms`` high the TAP stays in Test-Logic-Reset while
``tap_tck`` pulses. Its registers off the chains then keep ``IDCODE`` and a cleared ``BIST_CONTROL``, and BIST stays
deselected.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Port
     - Shift
     - Capture
     - Note
   * - ``test_mode``
     - 1
     - 1
     -
   * - ``scan_enable``
     - 1
     - 0
     - changed with the clocks stopped
   * - ``core_rst_n``, ``ring_rst_n``
     - 1
     - 1, or a pulse
     - changed with the clocks stopped
   * - ``tap_trst_n``, ``tap_tms``
     - 1, 1
     - 1, 1
     - TAP in Test-Logic-Reset
   * - ``scan_in[15:0]``
     - data
     - held at 0
     -
   * - ``core_clk``, ``ring_clk``, ``tap_tck``
     - one 10 ns waveform, rising at 0 ns
     - pulses at the functional periods
     -

1. Shift. A full load takes 773 edges, the length of the longest chains. The tester may change ``scan_in`` from a rising
   edge until 3 ns after it, and strobe ``scan_out`` from 7 ns after the edge until the next one, which are the 3 ns
   port budgets of the shift constraints. A value captured in the flop at position p leaves ``scan_out`` after L - 1 - p
   edges, inverted when L - p is odd, where L is the chain's length.
2. Stop the clocks, lower ``scan_enable`` and wait one shift period (10 ns). Case analysis holds ``scan_enable`` in
   each mode, so its own paths are not timed, and the resets follow the same rule.
3. Capture by pulsing the clocks. The capture constraints time every path within a clock tree at the functional periods,
   so a launch and a capture pulse may be one period apart (1.205 ns for ``core_clk``, 1.111 ns in the 900 MHz
   grade). Paths between the trees have no hold check in capture mode, so only one tree may be pulsed in a capture
   cycle. ``scan_out`` reads 0 while ``scan_enable`` is low.
4. Stop the clocks, raise ``scan_enable``, wait 10 ns, and shift the next pattern in while this one comes out.

Cells off the chains
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 8 42

   * - Cells
     - Kind
     - Count
     - Reason, and what they do in test
   * - first stage of each ``tpf_synchronizer`` (``*first_stage*``)
     - DFFHQNx1
     - 6
     - A metastable node must not drive a chain. Shift does not load it, so a capture moves an unknown value into
       the second stage, which is on a chain.
   * - ``u_core_reset``, ``u_ring_reset`` stages
     - DFFASRHQNx1
     - 4
     - asynchronous reset, which SDFHx1 lacks. In test mode the reset ports bypass them.
   * - ``u_tap.state``, ``u_tap.tdo``, ``u_tap.instruction``, ``u_tap.bist_control``
     - DFFASRHQNx1
     - 23
     - cleared by ``tap_trst_n`` even with ``tap_tck`` stopped, as 1149.1 requires. ``tap_tms`` high holds them in
       Test-Logic-Reset through shift and capture.

The counts are those of run 10, the release 1.1 layout, 33 in all (the same as run 9's: the routed ECO changed no
chain).

No chain contains a synchronizer's first stage, so none can end on one.

Chain description
-----------------

The stitcher writes ``scan_chains.tsv`` into the flow's results folder, traced back from the database once the
chains are wired. ``make scan-check`` writes it again from any database, together with its netlist. It is a
tab-separated file with one header line and one row per element, in chain order from ``scan_in`` to ``scan_out``.
The cells off the chains follow at the end.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Content
   * - ``chain``
     - 0 to 15, or ``-`` for a cell off the chains
   * - ``position``
     - shift position of a flop, 0 nearest ``scan_in``, or ``-``
   * - ``kind``
     - ``in`` (scan_in port), ``flop``, ``lockup``, ``out`` (scan_out port), ``open`` (the trace stopped, with the reason
       as instance) or ``off``
   * - ``instance``
     - instance or port name as in the database
   * - ``cell``
     - library cell
   * - ``clock``
     - clock port at the root of the element's clock tree
   * - ``parity``
     - inversions from ``scan_in`` to the element's input, modulo 2. For ``out`` this is the inversion of the whole
       chain.

For example, chain 7 of the routed design of run 10 reads (columns aligned here)::

   7  -    in      scan_in[7]                                        -                   -         0
   7  0    flop    u_stream_detector.candidate_page\[12\]$_DFF_P_    SDFHx1_ASAP7_75t_R  core_clk  0
   ...
   7  620  flop    u_csr.event_count\[126\]$_SDFFE_PP0P_             SDFHx1_ASAP7_75t_R  core_clk  0
   7  -    lockup  scan_lockup_7_621                                 DLLx1_ASAP7_75t_R   core_clk  1
   7  621  flop    u_ring_node.csr_write_data\[6\]$_DFFE_PP_         SDFHx1_ASAP7_75t_R  ring_clk  1
   ...
   7  735  flop    u_ring_node.line\[63\]$_SDFF_PP0_                 SDFHx1_ASAP7_75t_R  ring_clk  1
   7  -    lockup  scan_lockup_7_736                                 DLLx1_ASAP7_75t_R   ring_clk  0
   7  736  flop    u_tap.data_shift\[6\]$_DFFE_PP_                   SDFHx1_ASAP7_75t_R  tap_tck   0
   ...
   7  772  flop    u_tap.instruction_shift\[3\]$_SDFFE_PP0P_         SDFHx1_ASAP7_75t_R  tap_tck   0
   7  -    out     scan_out[7]                                       -                   -         1

Hand-off description
--------------------

``make handoff`` writes the chains for the chip's test engineers as two tab-separated files beside the other
hand-off views, each headed by a line that names the script that generated it. ``scripts/handoff/scan_description.py``
traces them in the hand-off netlist itself, from each ``scan_in`` port through ``SI`` and ``QN``, lockup latches,
buffers, inverters and the ``scan_out`` gate, takes each element's clock back through the tree and its clock gates,
and then compares every element, clock and parity with the trace that ``scripts/scan_chains.tcl`` makes of the
database. Instance names are the netlist's, without the Verilog escape.

.. list-table:: ``tpf_scan_chains.tsv``, one row per chain
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Content
   * - ``chain``, ``scan_in``, ``scan_out``
     - chain number and its ports
   * - ``length``
     - flops on the chain
   * - ``first_flop``, ``last_flop``
     - the flop behind ``scan_in`` and the one before ``scan_out``
   * - ``inversions``
     - inverting stages from ``scan_in`` to ``scan_out``: every flop's ``QN`` and any inverter
   * - ``scan_out_inverted``
     - 1 when a bit leaves ``scan_out`` inverted
   * - ``clocks``
     - clock trees of the chain's flops, in shift order
   * - ``lockups``
     - each lockup latch with the position of the flop behind it and the trees it joins

``tpf_scan_cells.tsv`` has one row per element in shift order, with the columns of ``scan_chains.tsv`` above except
that ``parity`` is called ``inverted``, and a ``note`` that gives a lockup's trees and a cell's reason to be off the
chains. The cells off the chains follow at the end.

On run 10 no chain passes an inverter, and the inversions equal the lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 24 32

   * - Chains
     - Length
     - ``scan_out`` inverted
     - Clock trees
     - Lockup latches
   * - 0 to 6
     - 773
     - yes
     - ``core_clk``
     -
   * - 7
     - 773
     - yes
     - ``core_clk``, ``ring_clk``, ``tap_tck``
     - ``scan_lockup_7_621`` before position 621 (``core_clk`` to ``ring_clk``), ``scan_lockup_7_736`` before
       position 736 (``ring_clk`` to ``tap_tck``)
   * - 8 to 15
     - 772
     - no
     - ``core_clk``
     -

Chain 7 runs from ``u_stream_detector.candidate_page[12]$_DFF_P_`` to ``u_tap.instruction_shift[3]$_SDFFE_PP0P_``.
The first and last flops of the other chains are in the file, and they change with every placement.

Checks
------

``make scan-check`` traces the chains of ``SCAN_DB`` (the placed database by default) and runs
``scripts/scan_chains.py`` on the description and the netlist. It requires that every chain starts at its
``scan_in`` and reaches its ``scan_out``, that every length lies within 2% of the mean, that a lockup sits at every
change of clock tree and nowhere else, clocked like the launching flop, and that every sequential cell of the netlist
is on exactly one chain unless it is one of the cells listed above.

``make scan-shift`` simulates the netlist in Icarus with the kit's combinational models, the three macro models and
the sequential models in ``tests/cases/scan_shift/cells.v``. Those give their outputs 50 ps after the clock, so that
flops behind clock gates and flops on the bare clock net sample before any scan input moves, in a clock tree of zero
delay.
The testbench holds ``test_mode`` and ``scan_enable`` high and runs the three clocks together at 10 ns. Each chain
gets two tests. In the first, random bits must leave ``scan_out`` after exactly the chain's length, with its parity,
and nothing known may leave it a cycle earlier. In the second, a constant load with one flipped bit in the middle of
the chain must come out constant except for that bit, in its own cycle.

The table gives the results on the routed design of run 10, the release 1.1 layout (``SCAN_DB`` set to the ECO's
``6_final.odb``), from the ``make signoff`` of the release. The chain trace equals run 9's line for line.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - scan flops
     - 12,360 (12,208 ``core_clk``, 115 ``ring_clk``, 37 ``tap_tck``)
   * - chain lengths
     - 772 to 773, mean 772.5 (limit 2%, 15 flops)
   * - lockup latches
     - 2 DLLx1, both on chain 7
   * - cells off the chains
     - 33
   * - ``make scan-check``
     - 4 passed, 0 failed
   * - ``make scan-shift``
     - 32 passed, 0 failed

The routed netlist holds the clock tree, the hold buffers and a BUFx2 between each chain's AND gate and its
``scan_out`` port, all of which the shift simulation runs through.
