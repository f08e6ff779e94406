900 MHz speed grade
===================

The grade is release 1.2's function with ``core_clk`` at 1.111 ns in ``func``, ``capture`` and ``mbist`` (Design plan,
Speed grade). This record keeps each run that decided something, in order. Times are at SS with 5% OCV and 36 ps of
setup uncertainty unless a line says otherwise.

The gap (run 13)
----------------

Before anything was changed, the sign-off command's timing checks judged release 1.2's routed layout (the walk
response ECO's ``6_final.odb`` of run 12) with the grade's configuration, ``signoff/tpf_900.toml``, at commit 73fa3c1
with the period set from each mode table (``-D results=... -D final=6_final``, its own ``--out``)::

    FAIL  slack: setup/mbist/SS: -0.080393 ns (at least 0), u_walk_port.response_index[0]$_DFFE_PP_/QN to
          u_walk_port.event_walk_fault$_SDFF_PN0_/D; 314 of 25564 endpoints miss, by 6.503 ns in all
    PASS  corners, constrained, clocks, exceptions, sdc
    figures: period_ns=1.111 setup_slack_ns=-0.080393 hold_slack_ns=0.007699

Hold is release 1.2's +7.7 ps, since the period does not enter it. The sign-off command does not time a placed
database (its extraction finds no routed net), so release 1.1's placed database (run 9's ``3_place.odb``) was timed
by ``scripts/timing_classes.tcl`` the way the flow judges placement: placement estimates and ideal clocks, with the
constraints read again at 1.111 ns. It reads -14.5 ps on 2 endpoints, and 649 endpoints lie below the +92 ps that a
placement needs before it goes on to the clock tree.

``scripts/timing_classes.py`` groups the failing endpoints by start and end unit; depth is the number of cells on the
worst path after the launching register, and the wire share is the part of that path's delay on wires.

Release 1.2 routed, signed-off parasitics, propagated clocks, ``func`` (``make timing-classes
CLASSES_DB=... CLASSES_SPEF=...``):

.. list-table::
   :header-rows: 1

   * - start unit -> end unit
     - worst (ps)
     - endpoints
     - depth
     - path (ps)
     - wire
   * - walk port -> walk port (``event_walk_fault``)
     - -80.4
     - 1
     - 13
     - 1072.6
     - 7.6%
   * - stream detector -> stream regfiles
     - -54.6
     - 30
     - 12
     - 1051.5
     - 5.1%
   * - walk port -> miss queue (``pool_ready``)
     - -48.6
     - 20
     - 14
     - 1089.4
     - 2.0%
   * - core reset -> miss queue
     - -47.9
     - 92
     - 11
     - 1057.0
     - 13.2%
   * - miss queue -> walk port (``credits``)
     - -40.5
     - 2
     - 17
     - 1072.5
     - 14.5%
   * - miss queue -> miss queue (``issue_index``)
     - -39.0
     - 72
     - 18
     - 1084.5
     - 10.0%
   * - stream detector -> miss queue (pool clock gates)
     - -36.5
     - 4
     - 6
     - 835.9
     - 12.7%
   * - west ports -> response buffer
     - -33.9
     - 52
     - 8
     - 522.4
     - 13.9%
   * - core reset -> invalidation
     - -30.5
     - 12
     - 11
     - 1037.7
     - 8.5%
   * - west ports -> lookup (``l2_translation``)
     - -22.6
     - 17
     - 9
     - 509.5
     - 8.4%
   * - south ports -> walk port (``response_fault``)
     - -20.5
     - 1
     - 6
     - 367.5
     - 0.4%
   * - miss queue -> prefetch issue
     - -18.2
     - 2
     - 18
     - 1053.5
     - 7.5%
   * - invalidation -> registers (``event_count``)
     - -16.8
     - 1
     - 18
     - 1012.8
     - 2.6%
   * - request port -> miss queue (``l1_match``)
     - -6.2
     - 1
     - 9
     - 1000.6
     - 11.9%
   * - core reset -> south ports (``walk_req_valid``)
     - -2.1
     - 1
     - 4
     - 407.3
     - 12.1%

308 endpoints fail in ``func`` (314 in ``mbist``). Release 1.1 placed, estimates, ideal clocks, endpoints below
+92 ps (``CLASSES_SLACK_MAX=92``), the eight worst of 15 classes:

.. list-table::
   :header-rows: 1

   * - start unit -> end unit
     - worst (ps)
     - endpoints
     - depth
     - path (ps)
     - wire
   * - miss queue -> prefetch issue
     - -14.5
     - 2
     - 16
     - 1057.8
     - 3.1%
   * - miss queue -> miss queue (``issue_index``)
     - -0.7
     - 260
     - 17
     - 1033.5
     - 1.1%
   * - stream detector -> stream regfiles
     - +7.0
     - 45
     - 12
     - 1018.0
     - 2.7%
   * - core reset -> invalidation
     - +15.7
     - 35
     - 12
     - 1028.0
     - 5.3%
   * - west ports -> response buffer
     - +24.9
     - 71
     - 7
     - 533.8
     - 2.0%
   * - west ports -> lookup
     - +29.2
     - 34
     - 9
     - 524.1
     - 7.5%
   * - core reset -> miss queue
     - +32.1
     - 130
     - 11
     - 1009.2
     - 9.5%
   * - invalidation -> registers
     - +37.0
     - 3
     - 18
     - 997.1
     - 2.2%

Every class is logic-bound: wires take 0.4 to 14.5% of the worst path, and the register-to-register paths run 11 to
18 cells. The port classes start from a 480 ps input budget and have 7 to 9 cells. The "core reset" classes start at
the synchronized core reset's second stage, which clears the miss queue, invalidation and pool registers through
their synchronous reset gates. Run 9 lost 91.5 ps from placement to sign-off, so the placed figures above would
route near -106 ps.

Threshold-voltage estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/vt_whatif.tcl`` swapped cells to their SLVT twins on the same two databases, with the same wires and tree,
and timed them again (``make vt-whatif``). ASAP7's flavours share a footprint, so a swap moves nothing. A swap drops
the parasitics of the swapped cell's nets, so after each round the placement estimate is made again, or the routed
SPEF read again; the first version did not, and read up to 16 ps too well (run 13a below)::

    release 1.2 routed, SPEF, propagated clocks
      as built                                   worst -80.4 ps, 308 failing, SLVT 0 of 62816 cells
      the paths below +30 ps, their flops too    worst +44.2 ps,   0 failing, SLVT  2521 (4.0%)
      every flop and latch SLVT                  worst -17.7 ps,  38 failing, SLVT 12396 (19.7%)
        then the paths below +30 ps              worst +31.1 ps,   0 failing, SLVT 12884 (20.5%)
    release 1.1 placed, estimates, ideal clocks
      as built                                   worst -14.5 ps,   2 failing, SLVT 0 of 54972 cells
      the paths below +92 ps, their flops too    worst +96.4 ps,   0 failing, SLVT  2554 (4.6%), 3 rounds
      every flop and latch SLVT                  worst +41.6 ps,   0 failing, SLVT 12395 (22.5%)
        then the paths below +92 ps              worst +98.6 ps,   0 failing, SLVT 13108 (23.8%)

Swapping only the cells on slow paths, their launching and capturing flops among them, closes every class of both
databases with a fifth of the cells that a blanket swap of the flops takes. This sets the grade's plan: SLVT by slack,
at placement and after the tree (Design plan, Speed grade).

The grade's bench
-----------------

``signoff run signoff/tpf_900.toml --only lock,design,bench`` on the grade's copy (the released RTL and bench with the
walk response ECO's two patches) at 1.111 ns passes 16 of the 17 items and fails one::

    fail run/test=directed: BENCH FAIL, after: ERROR 134589370 cycle 121143: traffic with second responses:
         bench error: no second response with waiters left in the pool, or none on a reused entry

The RTL is release 1.2's, cycle for cycle. The bench takes its core period from the design description
(``+period_ns=1.111``), which moves the ring and TAP clocks against the core clock and so shifts the random traffic of
the stray-response pairs. At 1.205 ns the same scene reached 3 second responses with waiters left and 2 on a reused
entry; at 1.111 ns it reached 8 and 0, and the bench's own check that the scene reached both cases fails. The check
guards the stimulus, not the design, but the bench may not be changed for the grade, so the run stays a listed miss.

Run 13a: placement, with a swap that judged stale parasitics
------------------------------------------------------------

The grade's flow (``make grade-place``, six threads, commit aa496dd) synthesized at 1.111 ns with SLVT barred,
floorplanned with release 1.2's pin spans, and its pin comparison passed before placement::

    pin_check: all 477 pins equal those of /work/main/flow/tpf_pins.tsv

After detailed placement the swap (``flow/vt_swap.tcl``, target +100 ps) reported::

    vt_swap: before                   worst    34.3 ps  tns       0.0 ps  below 100 ps:   650  SLVT     0 of 55368 cells (0.0%)
    vt_swap: round 1: 2416 swapped    worst   102.1 ps  tns       0.0 ps  below 100 ps:     0  SLVT  2416 of 55368 cells (4.4%)

Synthesis at the grade's period alone took the placed worst slack from release 1.1's -14.5 ps to +34.3 ps. A fresh
session on the written ``3_place.odb`` read +85.8 ps, below the +92 ps gate, on
``u_miss_queue.entry_valid[22]`` to ``u_prefetch_issue.reached_after_allocation``, whose capturing flop had been
swapped and whose path had not. A swap leaves the swapped cell's nets without their estimated parasitics, so in the
same session every path through a swapped cell read too well. The run stopped at the clock tree, and the swap now
makes the stage's estimate again after each round before it judges the paths. ``scripts/timing_load.tcl`` now also
stops on any standard cell without Liberty, since a first grouping of this placement loaded no SLVT Liberty and read
the same +102.1 ps with every path through an SLVT cell dropped.

Run 13b: placement at +102.1 ps
-------------------------------

The same placement with the corrected swap::

    vt_swap: before                   worst    34.3 ps  tns       0.0 ps  below 100 ps:   650  SLVT     0 of 55368 cells (0.0%)
    vt_swap: round 1: 2416 swapped    worst    85.8 ps  tns       0.0 ps  below 100 ps:     1  SLVT  2416 of 55368 cells (4.4%)
    vt_swap: round 2: 17 swapped      worst   102.1 ps  tns       0.0 ps  below 100 ps:     0  SLVT  2433 of 55368 cells (4.4%)

A fresh session (``make timing-classes``, the grade's Liberty) read +102.1 ps at SS with ideal clocks, above the
+92 ps gate, so the run went on to the clock tree. The placement report counts 118 signal nets over 100 um, 27 of them
between the upper west leg and the long leg's east (31 in release 1.1); design area 13,165 um2, 38% of the L's
area before the tree.

After the tree (``make grade-cts``), with the leaf balancing of release 1.1's flow (1,393 leaf groups within 402.4 to
423.2 ps at SS, 686 delay buffers), the swap ahead of repair and then setup and hold repair::

    vt_swap: before                   worst    54.6 ps  tns       0.0 ps  below 70 ps:     6  SLVT  2433 of 57729 cells (4.2%)
    vt_swap: round 1: 25 swapped      worst    77.6 ps  tns       0.0 ps  below 70 ps:     0  SLVT  2458 of 57729 cells (4.3%)
    [INFO RSZ-0032] Inserted 5080 hold buffers.
    post_cts: worst setup slack 37.4 ps, worst hold slack 11.1 ps

The tree took 47.5 ps (release 1.1's flow: 27.6 ps with its repair), and hold repair 40 ps more on one endpoint:
``walk_rsp_data[39]`` to ``u_walk_port.response_translation[31]``, four cells and two HB4 hold buffers (208 ps at
SS). An input's clock is the mean register's, through a reference pin, and shares no clock path with the capturing
flop, so the 5% derates on both clock paths count in full: the capturing clock reads 48 ps early for setup at SS and
42 ps late for hold at FF, and the hold buffers that FF needs cost twice as much at SS. The next endpoint stood at
+77.2 ps. The project's clock check on ``4_cts.odb`` read 26.2 ps of ``core_clk`` skew at SS (insertion 374.1 to
400.3 ps), 20.9 ps at FF and 21.4 ps at TT.

Global route (``do-5_1_grt``, run by hand so that the gate could be read before detailed routing) found no overflow
on any layer, and its repair added 377 hold buffers and found no setup violation. A fresh session on ``5_1_grt.odb``
with global-route parasitics::

    worst slack max 29.3    (u_walk_port.response_translation[31], then +40.3 ps on a pool clock-gate enable)
    worst slack min 12.2
    tns max 0.0

+29.3 ps is above the +26 ps gate, with no overflow, so detailed routing started.

Detailed routing (``do-5_2_route``) took 40 minutes on six threads, beside the release run, from 34,456 violations
after the first iteration to none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The fill step then stopped::

    [ERROR DPL-0050] No fillers found for SLVTN.

The grade's settings had kept only the RVT and LVT fillers, and a gap beside an SLVT cell needs an SLVT filler for its
implant. The fill list now holds all three flavours (fillers and decaps are left out of the SLVT share), and the run
went on from the routed database.

The final report's extraction of the routed layout read +7.9 ps of setup at SS and +3.2 ps of hold at FF, four
data pins over Liberty's 320 ps of slew (up to 336.4 ps) and sixteen register clock pins over the ECO's 55 ps
target at TT (up to 67.4 ps, on four pool-place leaves), so 21.4 ps of the global-route estimate went in extraction
(25.8 ps in release 1.1's flow). The routed ECO (``make grade-eco``, ``flow/eco.tcl`` with the grade's inputs, 31
minutes with the final report and GDS) split the four leaves, buffered ten nets for slew, swapped one cell to SLVT
for setup and routed 519 nets again (15 new or changed cells, 188 cells within 2 um)::

    eco: clock leaves split, worst register clock pin slew 54.9 ps at typical (...), 0 over 55 ps
    eco: after repair, changed nets estimated, worst setup slack 31.5 ps, worst hold slack 3.2 ps

The sign-off command on the ECO's layout, every check but the bench-based ones (``--only`` without bench, coverage,
mutants and faults, 18 minutes), with its own ``--out``::

    PASS  frozen       4 of 4 items passed
    PASS  slack        84 of 84 items passed
    PASS  electrical, clocks, corners, parasitics, sdc, constrained, exceptions, power, ir, routing, drc, lvs,
          equiv, structure, crossings, rtl, size, placement, macros, grid, design, lock
    FAIL  gatesim      22 of 24 items passed
          fail synth/test=directed: fails from seed1, seed2, seed3, ones: ... traffic with second responses: bench
          error: no second response with waiters left in the pool, or none on a reused entry
          fail final/test=directed: (the same)
    figures: power_mw=59.252 period_ns=1.111 setup_slack_ns=0.019891 hold_slack_ns=0.003729

Setup +19.9 ps at SS, hold +3.7 ps at FF. The netlists fail only the ``directed`` run's reach check that the RTL
fails (The grade's bench, above); the other eleven runs pass on the synthesized and the routed netlist from every
start, MBIST among them. Power at TT on the sustained workload is 59.25 mW against release 1.2's 54.56 mW (the SRAMs
40.57 mW against 37.59 mW), leakage 1.609 mW against 1.571 mW.

The project's own scripts on the same layout (``make grade-checks``) all passed: 16 chains of 772 and 773 flops with 2
lockup latches, 32 of 32 shift runs; ``core_clk`` skew 52.8 ps at SS, 41.8 ps at TT and 38.1 ps at FF, insertion 374.4
to 427.2 ps at SS; SLVT 3.9% of the final netlist's cells (2,459); utilization 52.5% placed and 56.6% routed; reset
simulation 75 of 75 on the RTL and 76 of 76 on the routed netlist. IR was left to the release run, which records the
workload's activity.

The bench-based checks on the grade (``--only lock,design,bench,coverage,mutants,faults``, its own ``--out``) end on
the same run: coverage and mutants need every run to pass and stop with an error, and the nine review cases that name
the ``directed`` run can catch nothing there::

    OPEN  bench        16 of 17 items passed
    ERROR coverage     error run: run test=directed of tpf_tb does not pass: ...
    ERROR mutants      error run: with no mutant on, run test=directed of tpf_tb does not pass on the RTL as Yosys reads it
    FAIL  faults       8 of 17 items passed
          fail s1_stray_response_wakes: bench:run/test=directed fails without the fault too, so it can catch nothing

The eight cases that name other runs are caught. Of the nine that name ``directed``, six made another run fail
(``miss_bursts``, ``core_reset``, ``workload``, ``invalidation``); the configuration still names ``directed`` for
them, as release 1.2's does. These items stand in ``signoff/pending`` with their reasons.

Release run (run 13)
--------------------

``make -j2 signoff SIGNOFF_ARGS=--record`` then ``make -j2 handoff`` started in a fresh clone at commit bcfde71 at
18:47, with an empty build folder and no access-pin list for any routed ECO. Both products' flows went side by side on
six threads each. Release 1.1's databases through the tree came out equal byte for byte to those of release 1.2's
build (``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``), and the grade's through the tree equal
to run 13b's. At 20:03 and 20:35 the kernel's out-of-memory killer stopped both detailed routes (13.5 GB each), while
two release-mode sign-off runs of the development build ran beside them; those were stopped, and the release run
went on at 20:36 from its stamps, rerunning the routing stage of both products. By 22:00 both flows had routed and
finished: release 1.1's flow layout (``6_final.odb`` and ``6_final.v``) was equal byte for byte to release 1.2's
build, and the grade's flow layout and the layout after its routed ECO were equal byte for byte to run 13b's, whose
routing, fill and finish had been run by hand from the flow's own targets. A release-mode sign-off of tpf-walk_error
in the development build, started at 21:25 beside the release run, was stopped by a memory guard when less than 3 GB
were left. The release run then stopped in both routed ECOs' GDS merge::

    ERROR: RuntimeError: Unable to open file: .../results/asap7/tpf/eco//6_final.def (errno=2) in Layout.read

Each ECO called the flow once with the final report and the GDS merge as two goals, and under ``make -j2`` the flow
ran them side by side, so the merge read ``6_final.def`` before the report had written it. The three routed ECOs now
call the two goals one after the other. The fix came after this run. Release 1.3 was made by the next release run
(run 14), recorded in ``runs/release_1_3.rst``; its grade gave the same sign-off figures as run 13b.
