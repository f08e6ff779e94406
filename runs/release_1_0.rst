Release 1.0 (run 9)
===================

Release 1.0 is the layout of run 9, built in a fresh clone under ``/var/cache`` on six threads. Its build folder began
empty at commit 5433d9c and ran synthesis, floorplan and placement there. Commits e55bfb4 and c8314ad then changed
``flow/post_cts.tcl``, and ``make`` reran the flow from the clock tree each time (the first of those layouts is run 9a
in ``runs/closure.rst``). Every later commit leaves the flow's inputs unchanged, so their content hashes match and
nothing before sign-off ran again. The figures were recorded at commit 8b5194a, and the release run, at the release commit ce18aa5, compared
with them (the two commits differ only in the record and the pending list).

Commands, in the clone at the release commit::

    make finish
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/tpf.toml --release --out build/tpf/signoff-release
    make -j2 handoff

The sign-off command refuses ``--record`` together with ``--release``, so the record was written by ``make signoff``
and committed first, and the release run compared its figures with it.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Result
   * - synthesis
     - 55,366 cells (51,031 logic cells, 12,393 registers, 12,360 of them scan flops after the swap)
   * - placement
     - miss queue seeded into the long leg's east (5,105 um2), 16 chains of 772 to 773 flops, 2 lockups; 127 nets
       over 100 um, 31 of them between the legs, placed setup +79.5 ps at SS (the placement of run 7)
   * - clock tree
     - 37 leaves given a copy of their buffer across a macro, 485 wide leaves split, 684 delay buffers from the
       balancing, 4 buffers on the ``test_mode`` net; setup +51.9 ps and hold +11.0 ps after repair (5.5 minutes)
   * - global route
     - no overflow, setup +13.8 ps on its estimates (8.2 minutes)
   * - detailed route
     - 0 violations (37.6 minutes)
   * - final report and GDS
     - 4.5 minutes

Verdicts
--------

``make signoff SIGNOFF_ARGS=--record`` (25 minutes, the sign-off command about 16 of them) ended::

    SIGNOFF FAIL tpf (not signed off): 25 passed; failed: routing, drc; open: slack, electrical; not applicable:
      frozen, antenna, rebuilt, levels, record

At that commit the pending list held the slew and setup misses only. The routing and DRC misses, found by this run,
were then listed, and the release run judged the same layout with them. A release run counts a listed miss as a
failure, so its verdict stands as::

    SIGNOFF FAIL tpf (not signed off): 26 passed; failed: routing, drc, slack, electrical; not applicable: frozen,
      antenna, rebuilt, levels

It took 17 minutes. Its record check passed 20 of 20 items against the figures that ``make signoff`` wrote, and the
four failures are the four listed misses, with the same figures as below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Figure
   * - slack
     - open
     - setup -12.0 ps at SS in func, capture and mbist (2 of 25,562 endpoints, 16.6 ps in all), +216 ps at TT and
       +288 ps at FF; shift +1.07 ns; hold +37.1 ps at SS, +20.0 ps at TT, +8.1 ps at FF
   * - electrical
     - open
     - one pin at 321.6 ps at SS (``_57072_/C``); 284.0 ps at TT and 287.6 ps at FF; capacitance within limits
   * - routing
     - fail, then listed
     - one M4 end-of-line and spacing miss between VDD and ``clknet_2_1_0_u_miss_queue.gen_pool[51].place_clock``
       at (101.42, 62.39) um
   * - drc
     - fail, then listed
     - two M4.S.1 markers at that place; 136,792 markers in the 18 rules that stock blocks break too are not judged
   * - clocks
     - pass
     - worst register clock pin 56.2 ps at TT (0 of 12,395 over 60 ps); port skew 31.5 ps at SS against 60.25 ps
   * - ir
     - pass
     - 1.05% on VDD, 0.88% on VSS against 2.4% (workload 54.6 mW at TT)
   * - gatesim
     - pass
     - all twelve bench runs on the synthesized and the routed netlist, from three random starts and all ones
   * - bench, coverage, mutants, faults
     - pass
     - twelve runs; 99.2% lines, 95.3% branches; 29 of 30 and 19 of 20 mutants; 16 of 16 review cases caught
   * - the rest
     - pass
     - lock, design, size, equiv, rtl, structure, crossings, placement, macros, grid, power, lvs, corners,
       parasitics, sdc, constrained, exceptions, goals


Targets
-------

The project's own scripts in ``make signoff`` all passed on the release layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Run 9
   * - chains and lockups (``make scan-check``)
     - 16 chains of 772 to 773 flops (mean 772.5), 12,360 scan flops, 33 cells off the chains, 2 DLLx1 lockups on
       chain 7 (core to ring at position 621, ring to TCK at 736); 4 of 4 checks
   * - scan shift (``make scan-shift``)
     - 32 of 32 shift runs pass on the routed netlist
   * - clock tree (``make clock-check``)
     - ``core_clk`` skew 50.3 ps at SS, 42.8 ps at TT, 42.1 ps at FF against 60 ps; insertion 370.9 to 421.3 ps at SS
       against 500 ps; ``ring_clk`` 3.7 ps and ``tap_tck`` 3.0 ps of skew
   * - SLVT share (``make slvt-check``)
     - 0%
   * - static IR at 1.25 times the heavier load (``make ir-check``)
     - streaming 54.3 mW, BIST 63.6 mW; worst 1.31% on VDD (streaming) and 1.41% on VSS (BIST) against 3%
   * - utilization on the L (``make utilization-check``)
     - 52.3% placed (cells 8,981 um2), 56.3% routed (9,979 um2), nothing in the notch
   * - four-state reset simulation
     - 75 of 75 checks on the RTL, 76 of 76 on the routed netlist


Test integration
----------------

``make -j2 handoff`` built the 17 views in 7.7 minutes and its check passed (``PASS handoff: 7 checks, 17 views``):
GDS 107 MB, netlists of 62,693 instances (147,422 with the physical cells and supplies), the LEF abstract with 477
signal pins and 14 VDD and 14 VSS landings on M9, Liberty models at SS and FF for ``func``, ``shift`` and
``capture`` (the ``mbist`` model equals ``func``), one SPEF and the four modes' SDC. The hand-off check's bad-input
cases (``scripts/selftest.sh handoff``) were run against these views: the two controls passed and the four bad
inputs failed as expected.

Sign-off's gate simulation ran the ``mbist`` bench run on the routed netlist from four starts (three random and all
ones). Each read 2,562 core cycles from ``BIST_STATUS`` through the TAP, and each planted fault, one per macro,
cleared exactly that macro's pass bit (``doc/integration.rst``, Memory BIST). The chain description in the hand-off
(``tpf_scan_chains.tsv``) was generated from the routed netlist by ``scripts/handoff/scan_description.py`` and agrees
with the database trace.

CI (``.ci/run`` with an empty home folder) passed on a clean checkout of the release commit in 24 minutes.
