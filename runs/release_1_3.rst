Release 1.3 (run 14)
====================

Release 1.3 releases both products from one clean checkout: the 830 MHz pair (release 1.1's layout and release
1.2's walk response ECO on it) and the 900 MHz grade (Design plan, Speed grade). The run went in a fresh clone under
``/var/cache`` whose build folder began empty, on six threads for each flow, with no access-pin list for any routed
ECO. The first release attempt (run 13, ``runs/speed_grade_900.rst``, Release run) was stopped at the routed ECOs'
GDS merge and is not part of this release.

Commands, in the clone::

    make -j2 signoff SIGNOFF_ARGS=--record        # at daa5ff9, from an empty build folder, started 02:56
    make -j2 handoff-900                          # at 1fd8f96, beside the walk response ECO's routing
    make -j2 signoff SIGNOFF_ARGS=--record        # at cd75d7f, from the stamps: the sign-off runs and own scripts
    make -j2 handoff-830                          # at cd75d7f, beside the sign-off runs
    scripts/signoff_slot.sh signoff run signoff/tpf_walk_error.toml -j 7 --release \
        --out build/tpf/signoff-walk-error-release                           # at cd75d7f
    scripts/signoff_slot.sh signoff run signoff/tpf.toml -D results=build/tpf/results/asap7/tpf/eco -j 7 --release \
        --out build/tpf/signoff-release                                      # at cd75d7f
    scripts/signoff_slot.sh signoff run signoff/tpf_900.toml -j 7 --release \
        --out build/tpf_900/signoff-release                                  # at cd75d7f

``runs/signoff.csv`` at the release runs held release 1.1's and release 1.2's rows of commit daa5ff9 and the grade's
rows from the ``--record`` run; that is the file of the commit that records this release. Between daa5ff9 and
cd75d7f only ``scripts/tpf_900.mk``, the ``Makefile``'s sign-off recipe and the new
``scripts/signoff_slot.sh`` changed; no stage's hashed inputs changed, so no stage ran again.

Times: from the empty build folder to all three final layouts 2 hours 55 minutes (02:56 to 05:51); the sign-off step
of ``make -j2 signoff`` (three sign-off runs, two at a time, and both products' own scripts) 1 hour 17 minutes; so
``make -j2 signoff`` from a clean checkout takes about 4 hours 15 minutes on this machine without the two lost starts
below. Each release run took 28 to 34 minutes, and each hand-off about 8.5.

The layouts
-----------

Both flows ran side by side from 02:56, six threads each. Release 1.1's flow reached its final report at 04:25 and
the grade's at 04:31 (about 1.5 hours each, synthesis to GDS). The routed ECOs followed: release 1.1's ended at 04:54,
the grade's at 04:59. The walk response ECO's patch ended at 04:59; its first routing session stopped after 17
minutes on a pin without access point, as release 1.2's record foresaw for a run without the list::

    [ERROR DRT-1231] Pin u_miss_queue.gen_pool\[21\].entry\[4\]$_DFF_P_/SE does not have access point
    Error: eco_walk_error.tcl, 319 DRT-1231

and the second session, which routes that pin's net again too, routed in 29 minutes (05:51 with its GDS)::

    eco: net19095 routed again for u_miss_queue.gen_pool\[21\].entry\[4\]$_DFF_P_/SE
    eco: 2033 changed nets routed again

Release 1.2's own run had been given both pins of run 11c's stops and routed 2,034 nets again, one net more than
this run. The two layouts of the walk response ECO therefore differ in the wiring of one net; the ECO's patch, its
cells and its swaps are the same (137 cells added, 12 removed, 0 moved, 48 swapped).

SHA-1 of the final layouts of this run, for later rebuilds to compare with (the GDS files carry a date and are left
out):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - ``6_final.odb``
     - ``6_final.v``
   * - release 1.1's flow (``build/tpf/results/asap7/tpf/base``)
     - f2b5ab596b51
     - 64f61ec4e2cf
   * - release 1.1, after its routed ECO (``eco``)
     - b284a49d22d6
     - 5e72ed678c8b
   * - release 1.2, the walk response ECO (``walk_error``)
     - 2c9e67844eb6
     - dc0d5493b9fd
   * - the grade's flow (``build/tpf_900/results/asap7/tpf/base``)
     - b341763df48b
     - 87a0480349c2
   * - the grade, after its routed ECO (``eco``)
     - 864a1ab634eb
     - dd349cf0ea15

The databases of the earlier builds were on another machine and are gone, so this run could not be compared with
them byte for byte. Its sign-off figures were compared instead (Verdicts, below).

Two stops in the sign-off step
------------------------------

The first ``make -j2 signoff`` started the three sign-off runs within two minutes of each other, at 05:51 to 05:53,
each on all 15 cores. Within three minutes 9 GB of 48 were left and the load stood at 41; the machine stalled and
the run was lost at 06:20. ``make signoff`` then gave each run 5 cores (e653a9d); the three together left 5 GB
free within eight minutes and were stopped by hand at 06:28. Since cd75d7f each sign-off run of ``make signoff``
waits for one of two slots (``scripts/signoff_slot.sh``) and takes 7 cores, so the grade's run waits for one of the
830 MHz pair's. The third start ran from the stamps: nothing before the sign-off runs ran again. With two runs at
a time, samples every two minutes never showed less than 16 GB free.

The grade's first ``make handoff-900`` stopped in its first session::

    Error: views.tcl, 10 views: cannot read build/tpf_900/results/asap7/tpf/eco/6_final.odb

``handoff-900`` passed its paths to ``handoff-views`` on make's command line, and such variables reach the flow's
own make, which runs the OpenROAD sessions from its own folder, over each session's absolute path. Since 1fd8f96 the
paths are absolute.

Verdicts
--------

``make -j2 signoff SIGNOFF_ARGS=--record`` (the third start, 06:29 to 07:46, exit 0)::

    SIGNOFF PASS tpf-walk_error: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS tpf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN tpf_900 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: lock, antenna, rebuilt, levels, record

``lock`` had nothing to compare in these three runs, since the clone's folder had no copy of the locked files
beside it; ``signoff lock`` in the clone passed before the release runs (32 locked files, 0 missing or changed), and
each release run judged ``lock``.

Release 1.1's layout gave every recorded figure of ``runs/signoff.csv`` again, to the last digit written: setup
+13.495 ps, hold +7.874 ps, power 54.576 mW, wire length 535,980 um, 55,366 cells. Release 1.2's layout gave every
figure again but two: setup +13.48 ps against the recorded +13.607 ps, and wire length 539,210 um against 539,212
um, the one net that its routing stage handled differently (The layouts, above). Release 1.1's and release 1.2's
recorded figures were kept in ``runs/signoff.csv``; the release runs' ``record`` checks compare with them.

The grade gave run 13b's figures again: setup +19.891 ps at SS (``u_stream_detector.s2_valid`` to a pool place's
clock-gate enable), hold +3.729 ps at FF, power 59.25 mW at TT on the workload (SRAMs 40.57 mW), leakage 1.609 mW,
IR 1.14% at the workload, 55,407 cells synthesized, 10,038 um2 of cells. Its open checks are the rows of
``signoff/pending``, all on the bench's ``directed`` run, which fails its reach check at 1.111 ns
(``runs/speed_grade_900.rst``, The grade's bench)::

    fail run/test=directed: BENCH FAIL, after: ERROR 134589370 cycle 121143: traffic with second responses: bench error:
         no second response with waiters left in the pool, or none on a reused entry

Its 18 figures were added to ``runs/signoff.csv`` under tpf_900.

``make signoff`` exited 0 with the grade open, since the sign-off command exits 0 on SIGNOFF OPEN. Since 8f1d250
the target fails unless each run's last line is SIGNOFF PASS, so from a clean checkout it now fails on the grade.

The release runs, in the same clone at cd75d7f with ``runs/signoff.csv`` holding release 1.1's and release 1.2's
recorded figures and the grade's new ones, each through a sign-off slot on 7 cores::

    SIGNOFF PASS tpf-walk_error: 31 passed; not applicable: antenna, rebuilt, levels                # 07:05 to 07:37
    SIGNOFF PASS tpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels                   # 07:34 to 08:05
    SIGNOFF FAIL tpf_900 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, faults;
        not applicable: antenna, rebuilt, levels                                                    # 07:37 to 08:11

Each judged ``lock`` (3 of 3 items) and ``record`` (20 of 20 items): release 1.2's rebuild lies within 2% of release
1.2's recorded figures, release 1.1's equals its own, and the grade's equals the ``--record`` run's. The release bars
fail every open item, so the grade's five open checks fail there; they are the same items as its pending rows.

The project's own scripts
-------------------------

``make signoff`` ran the project's own scripts on release 1.2's layout (``signoff-830``) and on the grade's final
layout (``grade-checks``), and every one passed:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Target
     - release 1.2's layout, rebuilt
     - the grade
   * - ``scan-check``
     - 16 chains of 772 to 774 flops (mean 772.56), 12,361 scan flops, 2 lockup latches on chain 7, 33 cells off
     - 16 chains of 772 to 773 flops (mean 772.56), 12,361 scan flops, 2 lockup latches on chain 7, 33 cells off
   * - ``scan-shift``
     - 32 of 32
     - 32 of 32
   * - ``clock-check``, ``core_clk``
     - skew 51.5 ps at SS, 42.4 ps at TT and FF; insertion 369.8 to 421.4 ps at SS
     - skew 52.8 ps at SS, 41.8 ps at TT, 38.1 ps at FF; insertion 374.4 to 427.2 ps at SS
   * - ``slvt-check``
     - 0.0%
     - 3.9% (2,459 of 63,219 cells); 4.4% of the placed netlist (2,433 of 55,368)
   * - ``ir-check``, at 1.25 times each load
     - VDD 1.31% (streaming), VSS 1.41% (BIST); streaming 54.3 mW, BIST 63.6 mW
     - VDD 1.42% (streaming), VSS 1.63% (BIST); streaming 59.0 mW (SRAMs 40.4 mW at the bench's activity), BIST
       69.1 mW (SRAMs at 2.17 and 3.25 mW, the 900 MHz figures)
   * - ``utilization-check``
     - 52.3% placed, 56.4% routed, nothing in the notch
     - 52.5% placed, 56.6% routed, nothing in the notch
   * - ``reset-check``, ``reset-check-netlist``
     - 75 of 75 on the patched RTL, 76 of 76 on the routed netlist
     - 75 of 75 on the grade's RTL, 76 of 76 on its routed netlist

Release 1.2's figures equal those of its own record (Release 1.2, The project's own scripts on the ECO's layout). The
grade's equal run 13b's, and its IR check is the first on the grade.

Hand-off
--------

``make -j2 handoff-900`` built the grade's 17 views in 8.8 minutes (``build/tpf_900/handoff``), and ``make -j2
handoff-830`` release 1.2's in 8.3 minutes (``build/tpf/handoff``). Both checks passed, the grade's with its core
period of 1111 ps::

    scan: 16 chains, 12361 flops, 2 lockups, 33 off
    PASS handoff: 7 checks, 17 views

What was not run
----------------

The per-product targets (``make -j2 release-830``, ``make -j2 release-900``) were not run alone from a clean
checkout, so their times are not measured; this run's times give the parts. The DRC deck ran on its draw of 77 of
384 windows in each configuration. The walk response ECO was not rebuilt with release 1.2's access-pin list, which
would show whether its layout then equals release 1.2's.
