Closure of the clock tree, slew, IR and the routed ECO (runs 7 to 10)
=====================================================================

Run 6 missed four items: one register clock pin at 67.4 ps against sign-off's 60 ps at TT, four long nets at up to
336 ps against the 320 ps slew limit at SS, ``core_clk`` skew of 109.5 ps at SS against the project's 60 ps, and the
own IR script at 3.21% against 3%. Runs 7 to 9 took them on at their causes, and run 10 repaired the last three
misses of run 9 by the routed ECO. Each run was built with ``make`` in a clone under ``/var/cache`` on six threads, and
runs 8 to 10 reused the stages whose inputs had not changed.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Run
     - Commit
     - What changed
   * - 7
     - 6853794
     - Placement by data flow (``runs/placement_by_data_flow.rst``); M5 straps every 2.7 um and bumps 15 um in; the
       builder's own leaf diameter again, clock-gate leaves of 8 gates within 30 um, a BUFx12 at the ``core_clk``
       pin and leaf balancing after the tree. Built from an empty folder.
   * - 8
     - 741f502
     - Run 7's placement; clock leaves whose flops span more than 40 um are split.
   * - 9a
     - e55bfb4
     - Built from an empty folder; leaves with flops across a macro get a copy of their buffer ahead of the wide-leaf
       split. The routed ECO stage was then run on it.
   * - 9
     - c8314ad
     - Run 9a's placement; the ``test_mode`` net is repaired after the tree. The release 1.0 layout
       (``runs/release_1_0.rst``).
   * - 10
     - 9fa42d8, 9411185
     - Run 9's layout, repaired by the routed ECO with the nets of neighbouring cells routed again: first in a copy
       of run 9's build folder at 9fa42d8, then, as the release 1.1 layout, on run 9 rebuilt from an empty folder at
       9411185, with the same result byte for byte (``runs/release_1_1.rst``).

Clock tree
----------

Run 6's skew came from the gated branches. The tree builder balances the clock gates' branches against the free
registers only on average, and the pool places' gate tree ran into the crowded west leg, where routing added 28 ps
against 10 ps on the register tree. Holding every leaf to 20 um made the levels above uneven. Run 7 went back to the
builder's diameter, held the gate tree's leaves to 8 gates within 30 um, and timed every leaf at SS after the tree,
putting an LVT delay buffer at the top of each subtree that was early (244 in run 7). Right after the tree the skew
read 28.4 ps at SS and 20.3 ps at FF, and once routed 64.7 ps at SS::

    FAIL slow core_clk: 12226 sinks, insertion 365.7 / 381.4 / 430.4 ps (min / mean / max), skew 64.7 ps, ...
      slew 162.3 ps at clock pins and 162.3 ps at u_miss_queue.fill_translation[4]$_DFFE_PP_/CLK

Most of the routed spread and all of the clock-pin slew came from a few leaves. The worst, ``clknet_leaf_188``, held
30 flops in three cache channels over 66 um, and its routed net reached 158.2 ps at a clock pin at TT (48 pins over
60 ps in sign-off's ``clocks``). Run 8 cut every leaf whose flops span more than 40 um at its widest gap and gave the
far part a copy of the leaf buffer (507 leaves, most of them pool places' gated leaves that the new placement spread
over up to 80 um). The routed skew fell to 45.5 ps at SS, 43.4 ps at TT and 42.9 ps at FF, within the project's 60 ps.
One leaf of 30 flops in two cache channels, 39 um across and so under the limit, still read 84.0 ps at TT, with 21
other pins over 60 ps. Run 9a gave the flops that a leaf buffer reaches only across a macro a copy of the buffer among
them, ahead of the wide-leaf split (37 copies and 485 splits). Its routed tree passed sign-off's ``clocks`` (44 of
44 items, worst register clock pin 52.9 ps at TT) and the project's skew limit (51.8 ps at SS, 45.1 ps at TT, 43.1
ps at FF).

Slew
----

The long nets of run 6 ran from the pool's half in the west leg to the miss queue in the long leg. With the pool in
the long leg, run 7's ``electrical`` passed all 26 items. Run 8 failed 12 of 25 items: the scan-enable pins of the
miss queue's entry clock gates read up to 335 ps at TT and 351 ps at FF (a BUFx24 driving 72 pins from 13 um outside
their box), and one NAND2 input 338 ps at SS, all against 320 ps::

    fail slew/func/FF: 38 pins over; worst u_miss_queue.gen_entry[9].u_page_gate.u_cell/SE 0.3507 ns (at most 0.32)
    fail slew/func/SS: 23 pins over; worst _57072_/C 0.3384 ns (at most 0.32)

Run 9a failed the same items worse, 65 to 69 pins in every mode, up to 531 ps at FF, all of them test enables of the
miss queue's clock gates::

    fail slew/func/FF: 69 pins over; worst u_miss_queue.gen_entry[22].u_page_gate.u_cell/SE 0.531 ns (at most 0.32)

Those pins hang on ``test_mode``, which the functional constraints hold at 0 by case analysis. The placement step
frees the test ports for its repair, but every repair after it passes over a constant net, so the buffering chosen at
placement met the clock tree's 1,200 new cells and the routed wires unrepaired. Run 9 frees ``test_mode`` for one
electrical repair after the tree (``flow/post_cts.tcl``) and holds it again before timing repair.

The routed ECO
--------------

The ECO tried in run 6 failed because it extracted parasitics in its own session. Extraction rewrites every routed
wire in the database (3,468,759 wire entries became 651,006), and the detailed router then took the rewritten wires
for wiring to keep::

    Completing 20% with 0 violations.
    Completing 30% with 1055481 violations.
    Completing 60% with 1675871 violations.

The same untouched database with extraction in the session gave 2,775,418 markers and a crash, and without it 0
through 90% of the first pass. The stage now reads the final SPEF for each corner, removes the filler, locks the
unchanged cells around legalization, destroys only the wires of the nets that it changed, routes them through the
incremental global route and the detailed router, and fills again. The router can stop on a pin without an access
point (DRT-1231) on a net that was not touched; the stage then runs again in a fresh session with that net added.
On run 6 the third attempt routed clean (210, 13, 8, 1, 1 and 0 markers by iteration) in 28 minutes at 15.7 GB, and
the worst register clock pin went from 67.4 to 52.4 ps at TT and data slew at SS from 335.7 to 283.1 ps.

On run 9a the stage split no leaf (no clock pin over 55 ps at TT), buffered 8 nets for slew (10 buffers) and found
no hold miss, and 18 nets were routed again. Its detailed route stopped three times, each on a scan or test enable
pin without an access point, and each rerun added the pins already found and stopped on another::

    [ERROR DRT-1231] Pin u_miss_queue.gen_pool\[53\].echo\[21\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_lookup.l1_echo\[14\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_miss_queue.gen_entry\[12\].page\[5\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_miss_queue.gen_pool\[41\].echo\[19\]$_DFF_P_/SE does not have access point

The stage was therefore taken out of ``make signoff``, which judges the flow's own layout again, and the slew misses
were fixed upstream (run 9). ``make eco`` remains a stage of its own. Our reading is that the new buffers, legalized
among locked cells and next to wires that were kept, leave neighbouring pins with no legal access; destroying the
wires of every net on the cells around each new buffer should remove the cause. Run 10 tried that (below).

IR
--

The own script counted every cell's power twice: the solver adds each cell's Liberty power to the power that the
script assigns, so the 3.21% of run 6 was for about 111 mW where 57 to 66 mW was meant. It now computes the streaming
load from sign-off's activity and the MBIST load with every SRAM at the requirement's figures, holds both rails to 3%
under each at 1.25 times, and fails when the solver's current sinks differ from its own load by more than 1%. Between
the regfiles the drop sat in the M1 and M2 rails (a cell could be 5 um of rail from a via stack where the strap beside
a macro stops), so the core M5 straps went from 5.4 to 2.7 um apart. The southeast corner sat 75 um from the nearest
VDD bump; with the first bump site 15 um in from the corner, twelve whole pads fall on the L instead of eight.

Run 9
-----

With ``test_mode`` repaired after the tree (4 buffers on 2 nets), run 9's ``electrical`` passed at TT and FF in every
mode and left one pin at SS, 1.6 ps over the limit::

    fail slew/func/SS: 1 pins over; worst _57072_/C 0.3216 ns (at most 0.32)

That pin ends a 63 um net across the west leg, driven by a NAND2x1 that no repair buffered, since the global-route
estimate kept it inside the 20% margin. The clock tree passed sign-off's ``clocks`` (44 of 44, worst register clock
pin 56.2 ps at TT) and the project's skew limit. Two misses were new. Setup at SS lost 12.0 ps on two endpoints::

    fail setup/func/SS: -0.011997 ns (at least 0), u_miss_queue.entry_valid[22]$_SDFF_PN0_/QN to
      u_prefetch_issue.reached_after_allocation$_SDFF_PN0_/D; 2 of 25562 endpoints miss, by 0.01657 ns in all

The path runs from the miss queue in the long leg to the prefetch issue in the west leg. Repair met it on global-route
estimates (+13.8 ps after its 10 ps margin), and the extracted wires took 26 ps more; run 8 had +1.3 ps on the same
kind of path. The other is one M4 spacing miss between a VDD via landing and a pool place's clock leaf at (101.42,
62.39) um, which sign-off's router-rule check and the DRC deck (two M4.S.1 markers) both report and the detailed
router did not. The three stand in ``signoff/pending``; each would be an ECO of a few cells once the stage routes
incrementally on this layout.

Run 10: the routed ECO on run 9
-------------------------------

Our reading of run 9a's stops, not checked in the router's code: the detailed router chooses the access points of a
row of abutting cells together, so a buffer legalized into a row changes its neighbours' choice too, and a neighbour
whose net kept its wires can then be left with none. The ECO now
routes again every net on a cell within 2 um of a new, resized or moved cell, in its row and the rows above and
below. It also repairs setup (a 10 ps margin, as the flow's) and routes again, by name, the pool clock leaf that
sign-off found 24 nm from the VDD via. Its log on run 9, which reads the final SPEF at each corner::

    eco: before, worst register clock pin slew 56.2 ps at typical (...gen_pool[72].echo[34]$_DFF_P_/CLK), 2 over 55 ps
    eco: before, worst setup slack -12.0 ps, worst hold slack 8.8 ps
    eco: clknet_2_2_0_u_miss_queue.gen_pool\[72\].place_clock, 7 of 13 sinks moved to eco_clock_buffer_0
    [INFO RSZ-0038] Inserted 10 buffers in 9 nets.
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0059] Removed 1 buffers.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0033] No hold violations found.
    eco: 13 new or changed cells, 199 cells within 2 um, 704 more nets routed again
    eco: 735 changed nets routed again
    eco: after repair, changed nets estimated, worst setup slack 13.2 ps, worst hold slack 4.7 ps

The detailed router ran in the first session with no DRT-1231, and ended clean after six iterations (3,651, 186, 92,
7, 7 and 0 markers) in 10.7 minutes at 16.0 GB; the whole ``make eco``, with the final report and the GDS, took 22.7
minutes. The sign-off run of the result passed every check, and the four pending rows were removed. One of the 735
names in the list of changed nets was garbage: repair had removed a buffer, the snapshot knew instances by id and so
never saw it as removed, and its deleted net was looked up as a freed object. On the rebuild from an empty folder the
same lookup stopped the stage before routing. From commit 9411185 instances are known by name and nets by a checked
id; that stage routed the 734 real nets to a database equal byte for byte to the first one (11.8 minutes of detailed
route, 16.4 GB). Which of the
rerouted neighbour nets the router would otherwise have stopped on is not known: the ECO was not run on run 9 without
them, and run 9a, where it stopped, is another layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 9 (flow)
     - Run 10 (after the ECO)
   * - setup at SS, worst over modes (ps)
     - -12.0 (2 endpoints)
     - +13.5
   * - hold at FF, worst over modes (ps)
     - +8.1
     - +7.9
   * - slew at SS, TT, FF (ps, limit 320)
     - 321.6, 284.0, 287.6
     - 288.7, 256.2, 254.4
   * - worst register clock pin at TT (ps, limit 60)
     - 56.2
     - 53.1
   * - ``core_clk`` skew at SS, TT, FF (ps, own check)
     - 50.3, 42.8, 42.1
     - 51.4, 42.5, 42.0
   * - sign-off ``routing`` and ``drc``
     - 1 M4 spacing miss, 2 M4.S.1 markers
     - 0, 0
   * - cell area (um2)
     - 9,978.8
     - 9,980.1

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 25 13 13 13 12 12 12

   * - Figure
     - Run 6
     - Run 7
     - Run 8
     - Run 9a
     - Run 9
     - Run 10
   * - ``core_clk`` skew at SS, TT, FF (ps, own check)
     - 109.5, 87.9, 76.9
     - 64.7, 61.3, 60.3
     - 45.5, 43.4, 42.9
     - 51.8, 45.1, 43.1
     - 50.3, 42.8, 42.1
     - 51.4, 42.5, 42.0
   * - worst register clock pin at TT (ps)
     - 67.4
     - 158.2
     - 84.0
     - 52.9
     - 56.2
     - 53.1
   * - ``electrical``
     - 4 pins over at SS
     - 26 of 26
     - 13 of 25
     - 13 of 25
     - 21 of 25, 1 pin at 321.6 ps at SS
     - 26 of 26
   * - setup, hold, worst over modes and corners (ps)
     - +16.2, +1.6
     - not run
     - +1.3, +4.7
     - not run
     - -12.0, +8.1
     - +13.5, +7.9
   * - own IR, VDD and VSS at 1.25 times the heavier load
     - 3.13%, 3.21% (double count)
     - not run
     - 1.32%, 1.41%
     - not run
     - 1.31%, 1.41%
     - 1.31%, 1.41%
   * - sign-off IR, VDD and VSS
     - 1.29%, 1.18%
     - not run
     - 1.06%, 0.88%
     - not run
     - 1.05%, 0.88%
     - 1.05%, 0.88%
   * - cell area (um2)
     - 9,727.6
     - not run
     - 9,969.3
     - not run
     - 9,978.8
     - 9,980.1

Run 7 was judged by the own clock check and by ``signoff run --only clocks,electrical``, run 8 by the whole
``signoff run`` (SIGNOFF FAIL: 27 checks pass, ``electrical`` and ``record`` fail, ``clocks`` open, with the pending
rows of run 6) and the own IR script, and run 9a by the own clock check and ``signoff run --only
electrical,clocks``. Run 9 is release 1.0, judged by the whole ``signoff run`` with ``--record`` and then with
``--release``, and by the own scripts (``runs/release_1_0.rst``). Run 10 is release 1.1, judged the same way on the
ECO's layout (``runs/release_1_1.rst``).
