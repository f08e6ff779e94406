Release 1.1 (run 10)
====================

Release 1.1 is the layout of run 10: the flow's layout of run 9, repaired by the routed ECO. It was built in a fresh
clone under ``/var/cache`` on six threads. Its build folder began empty at commit e32e922, and ``make finish`` rebuilt
the flow's layout in 82 minutes; its databases from placement to the final one, and its netlist, were equal byte for
byte to run 9's (``runs/release_1_0.rst``), while the SPEF and the GDS differed only in their dates. The clone then
moved to commit 9411185, whose changes touch only the ECO, the sign-off targets and the records, so nothing before the
ECO ran again.

Commands, in the clone::

    make finish                              # at e32e922, from an empty build folder
    make eco                                 # at 9411185, 24.6 minutes
    make signoff SIGNOFF_ARGS=--record       # at 9411185, 30.7 minutes
    signoff run signoff/tpf.toml -D results=build/tpf/results/asap7/tpf/eco --release \
        --out build/tpf/signoff-release      # at 9411185, 22.3 minutes, beside make signoff
    make -j2 handoff

The sign-off command refuses ``--record`` together with ``--release``. The figures were first recorded at commit
9ee34b2, by ``make signoff SIGNOFF_ARGS=--record`` in a copy of run 9's build folder, where the ECO of commit 9fa42d8
(differing from 9411185 only in how it found the changed nets, see below) gave a final database and netlist equal byte for byte to
this clone's. The clone's own ``--record`` run rewrote ``runs/signoff.csv`` with the same figures, and the release run
compared its figures with that committed record.

The routed ECO
--------------

``make eco`` read the final database and the final SPEF at SS, TT and FF (``flow/eco.tcl``,
``runs/closure.rst``, Run 10)::

    eco: before, worst register clock pin slew 56.2 ps at typical (...gen_pool[72].echo[34]$_DFF_P_/CLK), 2 over 55 ps
    eco: before, worst setup slack -12.0 ps, worst hold slack 8.8 ps
    eco: clknet_2_2_0_u_miss_queue.gen_pool\[72\].place_clock, 7 of 13 sinks moved to eco_clock_buffer_0
    [INFO RSZ-0038] Inserted 10 buffers in 9 nets.
    [INFO RSZ-0059] Removed 1 buffers.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0033] No hold violations found.
    eco: 13 new or changed cells, 199 cells within 2 um, 704 more nets routed again
    eco: clknet_2_1_0_u_miss_queue.gen_pool\[51\].place_clock routed again by name
    eco: 734 changed nets routed again

The detailed router routed the 734 nets in the first session, with no DRT-1231, in six iterations (3,651, 186, 92, 7,
7 and 0 markers; 11.8 minutes, 16.4 GB), and ``make eco`` took 24.6 minutes with the final report and the GDS. The
first rebuild had stopped before routing, on a garbled name in the list of changed nets: repair had removed a buffer,
and the snapshot, which knew instances by id, looked its deleted net up as a freed object. Instances are now known by
name and nets by a checked id (commit 9411185). The ECO of 9fa42d8 in the copy of run 9's build folder had written that
garbage name into its list and routed the same 734 real nets, to the same layout.

Verdicts
--------

``make signoff SIGNOFF_ARGS=--record`` ended::

    SIGNOFF PASS tpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and every own script after it passed (the target exited 0). The release run ended::

    SIGNOFF PASS tpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its record check passed 20 of 20 items against the committed figures.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Figure
   * - slack
     - pass
     - setup +13.5 ps at SS in func, capture and mbist (``u_miss_queue.entry_valid[1]`` to
       ``u_prefetch_issue.reached_after_allocation``), +227 ps at TT, +306 ps at FF; shift +4.50 ns at SS; hold +37.6
       ps at SS (+12.4 ps in shift), +20.1 ps at TT, +7.9 ps at FF
   * - electrical
     - pass
     - slew 288.7 ps at SS, 256.2 ps at TT, 254.4 ps at FF against 320 ps; capacitance 15.6 fF against 23.0 fF
   * - routing
     - pass
     - 0 router-rule violations, 0 opens of 63,498 signal nets, 0 shorts
   * - drc
     - pass
     - no marker in a judged rule in the 77 of 384 windows that the deck ran on; 136,882 markers in the 18 rules that
       stock blocks break too are not judged. Two further draws, ``signoff run ... --only drc --seed 2`` and
       ``--seed 3`` (7.4 minutes each), passed too (139,456 and 134,113 unjudged markers). The other windows were
       not run.
   * - clocks
     - pass
     - worst register clock pin 53.1 ps at TT (0 of 12,395 over 60 ps); port skew 31.4 ps at SS against 60.25 ps
   * - ir
     - pass
     - 1.05% on VDD, 0.88% on VSS against 2.4% (workload 54.6 mW at TT)
   * - gatesim
     - pass
     - all twelve bench runs on the synthesized and the routed netlist, from three random starts and all ones
   * - bench, coverage, mutants, faults
     - pass
     - twelve runs; 99.2% lines, 95.3% branches; 29 of 30 and 19 of 20 mutants; 16 of 16 review cases caught
   * - record
     - pass (release run)
     - 20 of 20 figures within their tolerance of ``runs/signoff.csv``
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
     - Run 10
   * - chains and lockups (``make scan-check``)
     - 16 chains of 772 to 773 flops (mean 772.5), 12,360 scan flops, 33 cells off the chains, 2 DLLx1 lockups on
       chain 7 (core to ring at position 621, ring to TCK at 736); 4 of 4 checks. The trace equals run 9's.
   * - scan shift (``make scan-shift``)
     - 32 of 32 shift runs pass on the routed netlist
   * - clock tree (``make clock-check``)
     - ``core_clk`` skew 51.4 ps at SS, 42.5 ps at TT, 42.0 ps at FF against 60 ps; insertion 370.0 to 421.4 ps at SS
       against 500 ps; ``ring_clk`` 3.7 ps and ``tap_tck`` 3.0 ps of skew
   * - SLVT share (``make slvt-check``)
     - 0%
   * - static IR at 1.25 times the heavier load (``make ir-check``)
     - streaming 54.3 mW, BIST 63.6 mW; worst 1.31% on VDD (streaming) and 1.41% on VSS (BIST) against 3%
   * - utilization on the L (``make utilization-check``)
     - 52.3% placed (cells 8,981 um2), 56.3% routed (9,980 um2), nothing in the notch
   * - four-state reset simulation
     - 75 of 75 checks on the RTL, 76 of 76 on the routed netlist

Test integration
----------------

``make -j2 handoff`` built the 17 views of the ECO's layout in 6.5 minutes and its check passed (``PASS handoff: 7
checks, 17 views``): GDS 107 MB, netlists of 62,703 instances (147,434 with the physical cells and supplies), the LEF
abstract with 477 signal pins and 14 VDD and 14 VSS landings on M9, Liberty models at SS and FF for ``func``,
``shift`` and ``capture`` (534, 596 and 548 arcs; the ``mbist`` model equals ``func``), one SPEF of 63,426 nets equal
to sign-off's after its date, and the four modes' SDC. The hand-off check's bad-input cases (``scripts/selftest.sh
handoff``) were run against these views: the two controls passed and the four bad inputs failed as expected.

The scan chain description (``tpf_scan_chains.tsv``, ``tpf_scan_cells.tsv``) equals release 1.0's line for line
after its header: the ECO changed no chain. Sign-off's gate simulation ran the ``mbist`` bench run on the routed
netlist from four starts; each log equals run 9's apart from paths and run times, with 2,562 core cycles read from
``BIST_STATUS`` through the TAP and each planted fault clearing exactly its macro's pass bit (``doc/integration.rst``,
Memory BIST).

CI (``.ci/run`` with an empty home folder) passed on a clean checkout of commit 9411185 in 23 minutes.
