Release 1.4 (run 15)
====================

Release 1.4 mends three faults at the test ports (Design plan, Release 1.4) and builds both products anew from the
mended RTL: the 830 MHz product and the 900 MHz grade, each by a full run of the flow and a routed ECO stage
(``scripts/product.mk``). The run that this release stands on went on a new machine whose build folder began empty,
on six threads for each flow, both flows side by side. A first attempt on an earlier machine (below) ended with one
electrical miss on the 830 MHz product, whose mend in the routed ECO is part of this run; that machine was replaced,
and none of its databases remain.

Commands, in the checkout, from an empty build folder::

    make PRODUCT=830 eco        # at 72d1c6b, started 19:28, with PRODUCT_ECO_ACCESS_PINS (below)
    make PRODUCT=900 eco        # at 72d1c6b, started 19:28, beside it, with its own list
    make -j2 signoff SIGNOFF_ARGS=--record        # from the stamps, started 23:34: both sign-off runs and own scripts
    openroad -python -exit -no_splash -threads 1 scripts/routing_picture.py \
        build/tpf_830/results/asap7/tpf/eco/6_final.odb runs/tpf_routed.png   # and the grade's, runs/tpf_900_routed.png

``PRODUCT_ECO_ACCESS_PINS`` gave each routed ECO the pins on which the first attempt's ECO sessions had stopped
(DRT-1231, a pin without access point; ``scripts/routed_eco.mk``), so that it routed in one session: four pins for the
830 MHz product and three for the grade, from the first attempt's ECO logs. A clean ``make`` gives none and routes again in a fresh session after each
stop, which reaches the same final session, since that session's inputs are then the same.

The first attempt
-----------------

The first attempt started both flows at 16:24 at commit e7593ca (the same stages and settings, without the fast-corner
step of the routed ECO below). Its figures up to the routed ECO are those of this run (The layouts). Its routed ECOs
stopped on DRT-1231 and were routed again in fresh sessions, the 830 MHz product's with 689 nets and the grade's
with 897. ``make -j2 signoff SIGNOFF_ARGS=--record`` then ended:

- tpf_830: SIGNOFF FAIL on ``electrical`` alone: 15 pins over Liberty's 320 ps slew at FF, the worst
  ``u_miss_queue.gen_entry[8].u_result_gate.u_cell/SE`` at 328.4 ps. All 15 hang on one net, the scan enable of the
  miss queue's clock gates, driven by a BUFx24 to 76 loads in two clusters 20 to 30 um apart (36 page gates near
  (139 to 149, 35 to 39) um, 40 result gates near (156 to 169, 9 to 18) um). The routed ECO repaired slew at the slow
  corner only, where the net met the limit.
- tpf_900: the checks read before its last line were open on the rows of ``signoff/pending`` alone (bench,
  coverage, mutants, gatesim) and passed otherwise, ``electrical`` 25 of 25; its last line was not kept.

That run's ``--record`` rows stood in ``runs/signoff.csv`` at 72d1c6b; this run's replace them. The routed ECO now
ends its repair with a fast-corner step (``flow/eco.tcl``, Fast-corner slew): on every net with loads over the target
at FF (320 ps less the 10% margin), those loads move to one new BUFx12f at their centre. On the first attempt's
830 MHz layout it split that one net (40 loads to a buffer at (161.2, 12.3) um), after which the worst FF slew read
222 ps on the ECO's estimates.

The layouts
-----------

Both flows ran side by side from 19:28, six threads each; every figure up to the routed ECO equals the first
attempt's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - 830 MHz product
     - grade
   * - floorplan
     - all 477 pins equal ``flow/tpf_pins.tsv``
     - all 477 pins equal ``flow/tpf_pins.tsv``
   * - SLVT swap after placement (target +100 ps)
     - 581 cells (1.1%), worst +6.2 to +101.4 ps
     - 1,558 cells (2.8%), worst +7.4 to +100.1 ps
   * - after the tree, SLVT swap (+70 ps) and repair
     - setup +73.9 ps, hold +9.1 ps; 600 SLVT cells (1.0%)
     - setup +61.9 ps, hold +8.9 ps; 1,596 SLVT cells (2.8%)
   * - global route, after repair
     - no overflow; +11.53 ps (``u_miss_queue.entry_valid[6]`` to
       ``u_prefetch_issue.reached_after_allocation``); 665,019 um
     - no overflow; +11.80 ps; 661,285 um
   * - detailed route
     - 0 violations, 543,531 um
     - 0 violations, 539,899 um
   * - routed ECO, before
     - setup +1.0 ps, hold -2.4 ps; 5 clock pins over 55 ps
     - setup -14.6 ps, hold +0.7 ps; 7 clock pins over 55 ps
   * - routed ECO: clock leaves split
     - 1 (12 of 14 sinks of a pool place's leaf)
     - 2 (a pool place's leaf, and 7 sinks of a ``tap_tck`` leaf)
   * - routed ECO: fast-corner slew
     - 2 nets split: net19058 (40 loads, the scan enable of the first attempt's miss) and net25749 (9 loads)
     - 3 nets split (5, 12 and 25 loads)
   * - routed ECO, after, on its estimates
     - setup +15.8 ps, hold +2.3 ps; 19 new or changed cells, 780 nets routed again
     - setup +19.5 ps, hold +0.7 ps; 29 new or changed cells, 1,034 nets routed again

Times: synthesis 4 minutes, floorplan 4, placement 29, clock tree 16, route stage 1 hour 37 minutes for the 830 MHz
product and 1 hour 40 minutes for the grade (global route with its repair 25 minutes, the rest detailed route), final report
and GDS 11 minutes, routed ECO with its report and GDS 55 minutes: 4 hours 2 and 4 hours 5 minutes from the empty
build folder (19:28 to 23:30 and 23:33). CI's rehearsal (below) ran beside the detailed route, the final report and the start of the
routed ECO, from 21:45 to 22:41, and slowed them; the first attempt's detailed route, alone on the machine with the other flow,
took 40 and 42 minutes.

SHA-1 of the final layouts of this run, for later rebuilds to compare with (the GDS files carry a date and are left
out):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - ``6_final.odb``
     - ``6_final.v``
   * - the 830 MHz product's flow (``build/tpf_830/results/asap7/tpf/base``)
     - 0166f14e8d83
     - ee678fd47063
   * - the 830 MHz product after its routed ECO (``eco``), release 1.4
     - 18f6814c5e16
     - 0d19466fa5df
   * - the grade's flow (``build/tpf_900/results/asap7/tpf/base``)
     - 8cae76441674
     - 67a80b08c256
   * - the grade after its routed ECO (``eco``), release 1.4
     - a2855e3aa798
     - 61ea60ac9c00

Verdicts
--------

``make -j2 signoff SIGNOFF_ARGS=--record`` (23:34 to 00:47, exit 2 on the grade alone; the two sign-off runs side by side on 7 cores each,
then each product's own scripts)::

    SIGNOFF PASS tpf_830: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN tpf_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: antenna, rebuilt, levels, record

Each sign-off run took about 57 minutes. ``lock`` passed in both: 0 of 32 locked files missing or changed, and no
pending row off the locked list.
The ``--record`` runs wrote their 18 figures each to ``runs/signoff.csv`` under tpf_830 and tpf_900, in place of the
first attempt's.

The 830 MHz product, main figures:

- setup +19.297 ps at SS in func and capture, ``u_miss_queue.entry_valid[7]`` to
  ``u_prefetch_issue.reached_after_allocation``, the path that global route named; +221.9 ps at TT, +301.9 ps at FF;
  shift +4.48 ns.
- hold +1.563 ps at FF (``u_miss_queue.answer_read_entry[4]`` to a pool place's scan input), +14.9 ps at TT,
  +23.0 ps at SS.
- slew: 283.4 ps at SS, 255.1 ps at TT and 255.3 ps at FF, 0 pins over 320 ps in any mode; the first attempt's miss
  is gone. Register clock pins 53.26 ps at TT.
- bench 17 of 17 items, the three new tests in ``mbist`` among them; coverage 99.209% of lines and 95.588% of
  branches; mutants 29 of 30 (the one survivor as before, an inverted clock on an idle pool place) and 20 of 20;
  review cases 17 of 17 caught; gatesim 24 of 24 (every run on the synthesized and the routed netlist from three
  random starts and all ones).
- equivalence: the routed netlist proved equal to the synthesized one (12,394 registers, 174 outputs, 936 macro
  inputs), and the synthesized one to the copy's RTL (12,468 registers).
- crossings 16 of 16 items, with the new reason on the pass bits and cycle count (``signoff/tpf_common.toml``).
- power 54.85 mW at TT on the workload; IR 1.01% VDD and 0.80% VSS; 55,585 cells synthesized, 10,053 um2 of cells,
  543,430 um of wire; DRC 0 judged markers in the 77 of 384 windows drawn, 138,492 markers in the 17 rules that stock
  blocks break too, not judged; routing and LVS clean.

The grade, main figures: setup +24.054 ps at SS, +185.4 ps at TT, +238.3 ps at FF; hold +0.775 ps at FF, +12.2 ps
at TT, +18.9 ps at SS; slew 286.7, 251.2 and 246.2 ps; clock pins 52.53 ps at TT; ``frozen`` 0 changes of ports,
pins, pin order and outline against the 830 MHz product's final database of this run; power 59.38 mW; IR 1.09% VDD
and 0.86% VSS. Its open checks are the rows of ``signoff/pending``, all on the bench's ``directed`` run, which fails
its reach check at 1.111 ns as in release 1.3::

    fail run/test=directed: BENCH FAIL, after: ERROR 134589370 cycle 121143: traffic with second responses: bench error:
         no second response with waiters left in the pool, or none on a reused entry

gatesim 22 of 24 (``directed`` on both netlists), review cases 8 of 17 (the nine that name ``directed`` open).

The project's own scripts
-------------------------

``make -j2 signoff`` ran the project's own scripts (``make checks``) on each product's final layout after its
sign-off run, and every one passed on both. The target exited 2 only because the grade's run ends SIGNOFF OPEN
(``FAIL build/tpf_900/signoff.log does not end SIGNOFF PASS``). The utilization and SLVT figures were read again
from each product's databases alone after the step, since the two products' output interleaves in the log.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Target
     - the 830 MHz product
     - the grade
   * - ``pin-check``
     - all 477 pins equal ``flow/tpf_pins.tsv``
     - all 477 pins equal ``flow/tpf_pins.tsv``
   * - ``scan-check``
     - 16 chains of 772 to 773 flops (mean 772.56), 12,361 scan flops, 2 lockup latches on chain 7, 33 cells off
     - the same counts
   * - ``scan-shift``
     - 32 of 32
     - 32 of 32
   * - ``clock-check``, ``core_clk``
     - skew 52.4 ps at SS, 43.8 ps at TT, 40.5 ps at FF; insertion 377.6 to 430.0 ps at SS
     - skew 58.2 ps at SS, 48.9 ps at TT, 45.1 ps at FF; insertion 376.8 to 434.9 ps at SS
   * - ``slvt-check``
     - 0.9% (600 of 63,355 cells)
     - 2.5% (1,599 of 63,597 cells)
   * - ``ir-check``, at 1.25 times each load
     - VDD 1.25% (streaming), VSS 1.41% (BIST); streaming 54.5 mW, BIST 63.8 mW
     - VDD 1.36% (streaming), VSS 1.48% (BIST); streaming 59.0 mW, BIST 68.9 mW (SRAMs at 2.17 and 3.25 mW)
   * - ``utilization-check``
     - 52.4% placed, 56.6% routed, nothing in the notch
     - 52.5% placed, 56.7% routed, nothing in the notch
   * - ``reset-check``, ``reset-check-netlist``
     - 75 of 75 on the copy's RTL, 76 of 76 on the routed netlist
     - 75 of 75, 76 of 76

Hand-off
--------

The hand-off views were not built on this run's layouts (What was not run). ``make -j2 handoff`` builds them from
the final databases above.

What was not run
----------------

- ``signoff run --release`` on either configuration, and the hand-off views (``make -j2 handoff``): the session's
  time ran out after the ``--record`` runs and the own scripts. The release bars add ``record``, against the figures
  that this run wrote, and would fail the grade's open items as in release 1.3.
- The per-product targets (``make -j2 release-830``, ``make -j2 release-900``) alone from a clean checkout.
- A routed ECO without the access-pin lists, which would show the retries reaching the same final session.
- The DRC deck ran on its draw of 77 of 384 windows in each configuration.

CI's rehearsal ran ``.ci/run`` on a clean clone of 72d1c6b with an empty ``HOME``, from 21:45 to 22:41 beside this
run's detailed route: 11 passed, 0 failed, in 56 minutes. The commits after 72d1c6b change documents, records and the
layout pictures only.
