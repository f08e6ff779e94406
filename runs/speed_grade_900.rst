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
and timed them again (``make vt-whatif``). ASAP7's flavours share a footprint, so a swap moves nothing::

    release 1.2 routed, SPEF, propagated clocks
      as built                              worst -80.4 ps, 308 failing, SLVT 0 of 62816 cells
      every flop and latch SLVT             worst -17.7 ps,  38 failing, SLVT 12396 (19.7%)
        then the paths below +30 ps         worst +31.1 ps,   0 failing, SLVT 12917 (20.6%)
      the paths below +30 ps, flops too     worst +30.4 ps,   0 failing, SLVT  2598 (4.1%)
    release 1.1 placed, estimates, ideal clocks
      as built                              worst -14.5 ps,   2 failing, SLVT 0 of 54972 cells
      every flop and latch SLVT             worst +44.4 ps,   0 failing, SLVT 12395 (22.5%)
        then the paths below +92 ps         worst +93.3 ps,   0 failing, SLVT 13042 (23.7%)
      the paths below +92 ps, flops too     worst +96.4 ps,   0 failing, SLVT  2554 (4.6%)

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
