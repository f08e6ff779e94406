Placement by data flow
======================

In run 6 the global placer split the miss queue's pool between the upper west leg and the southeast of the long leg.
The slowest clock leaves (a pool place's gated leaf at 67.4 ps against 60 ps), the four nets that broke the slew
limit at SS and the west leg's congestion all sat on that split. We wanted the miss queue, its pool and the walk port
in the long leg, and the west leg left to the request port, stream detector, prefetch issue, TAP, ring and registers.

The trials below started from run 6's synthesized netlist and floorplan, ran the placement stage only (four threads)
and were judged by ``scripts/placement_report.tcl``: signal nets whose pins span more than 100 um, how many of them
join the upper west leg to the long leg east of the west leg, placed setup at SS on placement parasitics, and the
congestion estimate. The synthesized netlist is flat, so a logic cell is taken to belong to the miss queue when every
register, macro or port in its fan-out belongs to the miss queue or the walk port (26,386 cells, 5,105 um2).

Trials
------

A placement region over the east of the long leg stopped at once. The global placer of this OpenROAD takes the whole
design's fixed area, the notch's filler instances included, from a region's free area::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -2.7700.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,...

The stock initial placement cannot be skipped either, since the flow's global placement step always centres every
cell first (``-force_center_initial_place``). So the stock placement runs, the miss queue is then moved into the east
of the long leg (its cells keep their relative positions, scaled into a box that holds them at 60% density), the
other cells of the long leg are moved west of it, and the placer runs again from there with ``-skip_initial_place``.

Holding the miss queue FIRM during that second placement, spread evenly over its box by halving its cells by area,
failed too (``GPL-0305``, an invalid step length, with the overflow stuck near 0.8). Seeding the lookup path over the
cache row as a third group made the placer move the miss queue back into the west leg.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Trial
     - Nets over 100 um
     - Between the legs
     - Placed setup at SS
     - Result
   * - run 6, stock placement
     - 88
     - 8
     - +64.1 ps
     - pool split between the legs
   * - region (fence) over the long leg's east
     - \-
     - \-
     - \-
     - GPL-0302, GPL-0307
   * - miss queue seeded, stock density penalty
     - 126
     - 23
     - +84.2 ps
     - pool in the long leg, lookup in the west leg
   * - miss queue and lookup path seeded
     - 166
     - 36
     - +21.9 ps
     - miss queue pulled back into the west leg
   * - miss queue spread and held FIRM
     - \-
     - \-
     - \-
     - GPL-0305
   * - miss queue seeded, stock density penalty, ports grouped
     - 136
     - 28
     - +19.1 ps
     - as the first seeded trial
   * - miss queue seeded, initial density penalty 1e-3
     - 108
     - 25
     - +63.9 ps
     - taken into the flow
   * - the same in the flow, run 7 from an empty build folder
     - 127
     - 31
     - +79.5 ps
     - pool in the long leg

The two seeded trials with the stock penalty differ only in how the walk, response and invalidation ports count for
the grouping, and placed setup moved from +84 to +19 ps between them, so single placed figures are within the
placer's noise. At the stock initial density penalty (8e-5) the first iterations follow wirelength alone and undo much
of the seed; at 1e-3 the groups kept their areas.

With the miss queue in the long leg (5,105 um2 east of x = 115.8 um, 60% of that area), the lookup, response and
invalidation logic (2,378 um2) no longer fits over the cache row and spreads into the lower west leg. Its page
compares against the 40 queue entries then run between the legs, which is why the count of long nets between the legs
rose from 8 to 25. These are broadcast nets of the lookup's stages into the queue's comparators, and repair buffers
them like any long net.

Run 7's unit picture is ``runs/tpf_placed.png`` and its congestion estimate ``runs/tpf_congestion.png`` (RUDY, drawn
by ``make placement-report``). The estimate's hot spots are the miss queue's compare logic in the long leg and the
stream logic between the regfiles, as in run 6, and global route of the same layout had no overflow. The release run
(run 9) placed from the same inputs and gave the same figures and picture.
