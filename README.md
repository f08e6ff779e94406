# Rawson-TPF

Rawson-TPF is the translation prefetcher of one scale-up port of the GPU. It turns the 42-bit fabric page of each
request into a remote page, endpoint ID and permissions through a 4-way, 256-set translation cache, walks the fabric
table on a miss through a miss queue that merges requests to one page, and walks ahead of strided requesters found by
a 256-stream detector. Invalidations advance an epoch and scan the cache. A March C- memory BIST covers all twelve
SRAMs, reached through a 1149.1 TAP, and a register-ring node gives access to its registers. It is built flat in ASAP7
in an L-shaped outline as two products of one RTL: the 830 MHz product (1.205 ns) and the 900 MHz grade (1.111 ns),
with the same function, outline and pins (Design plan, Speed grade).

<img src="runs/tpf_routed.png" alt="Routed tpf, 830 MHz product" width="480">

The 830 MHz product of release 1.4 (run 15, layout built at commit 72d1c6b), 230.85 x 153.9 um, drawn from its
final database by `scripts/routing_picture.py` with the signal and clock wiring of M2 to M7 and no supply nets. The
eight cache macros stand along the south edge of the long leg's west part, the four stream regfiles in two mirrored
pairs in the west leg, and the miss queue fills the long leg's east part. The notch at the northeast is empty. The
grade's layout of the same run is in `runs/tpf_900_routed.png`, drawn by the same script: the same macro rows and
pins, its own placement, clock tree and routing. The placement by unit (`runs/tpf_placed.png`) and the placed
congestion estimate (`runs/tpf_congestion.png`) are of release 1.1's flow.

## Release 1.4

Release 1.4 mends three faults at the test ports (Interface, TAP and Memory BIST; Integration notes, Changes in
release 1.4):

- Test-Logic-Reset selects `IDCODE` and clears `BIST_CONTROL` at the TCK edge that enters it, so TCK may stop there
  after five TMS ones and the ports return from BIST.
- BIST's select holds through a core reset, so `req_ready`, `inv_ready` and the SRAMs stay with BIST in the cycles
  after it.
- The cycle count and the fail bits hold through a core reset, so `BIST_STATUS` read across one gives the finished
  run's value or 0, never done with cleared data. The crossing waiver of the pass bits and cycle count now states why
  they are still when the TAP captures them.

The RTL and bench changes are patches in `eco/` (`test_port_rtl.patch`, `test_port_tb.patch`) that make applies after
release 1.2's to a copy of the locked `rtl/`, `tb/` and `sim/`. The bench patch adds three tests to the `mbist` run,
one for each fault; each fails on release 1.2's RTL and passes on release 1.4's. Both products are built anew from
that copy by a full run of the flow (`scripts/product.mk`, `flow/tpf_830.mk`, `flow/tpf_900.mk`) and end in a routed
ECO stage (`flow/eco.tcl`). Each has its sign-off configuration, `signoff/tpf_830.toml` and `signoff/tpf_900.toml`.
The run, its commands, times and verdicts are in `runs/release_1_4.rst`.

In run 15 the 830 MHz product ends SIGNOFF PASS and the grade SIGNOFF OPEN on its bench miss (Status, below).

## Targets and results: the 830 MHz product

Figures come from run 15 (`runs/release_1_4.rst`): the layout built at commit 72d1c6b from an empty build folder,
judged by `make -j2 signoff SIGNOFF_ARGS=--record` at 72d1c6b (main figures recorded in `runs/signoff.csv` under
tpf_830); `signoff run --release` was not run on it.

| target (the specification's limit) | measured | run, commit | where |
|---|---|---|---|
| `signoff run` in all four modes | SIGNOFF PASS on tpf_830, 29 checks passed, in `make -j2 signoff SIGNOFF_ARGS=--record`; nothing pending; `signoff run --release` not run on this layout | run 15, 72d1c6b | `runs/release_1_4.rst` |
| the three test-port faults mended, each with a bench test that fails before the mend | the three tests in the `mbist` run fail on release 1.2's RTL (20 errors, at d67e721, where they were added) and pass on release 1.4's; `mbist` passes on the RTL and, from three random starts and from all ones, on the synthesized and the routed netlist | run 15, 72d1c6b | sign-off `bench`, `gatesim` |
| die area at most 35,528 um2, the outline and pins of release 1.2 | 35,528 um2 box, 24,869 um2 L; all 477 pins equal `flow/tpf_pins.tsv` at the floorplan and on the final layout | run 15, 72d1c6b | sign-off `goals`, `make pin-check` |
| 830 MHz (1.205 ns) at SS, 0.63 V, 100 C, 5% OCV, 36 ps uncertainty, setup in every mode | +19.3 ps at SS in func and capture (`u_miss_queue.entry_valid[7]` to `u_prefetch_issue.reached_after_allocation`); +222 ps at TT, +302 ps at FF; shift +4.48 ns | run 15, 72d1c6b | sign-off `slack` |
| hold at SS, TT and FF in every mode | worst +1.6 ps (FF, a pool place's scan input); +14.9 ps at TT, +23.0 ps at SS | run 15, 72d1c6b | sign-off `slack` |
| register clock-pin slew at most 60 ps at TT | 53.3 ps, worst of 12,396 pins | run 15, 72d1c6b | sign-off `clocks` |
| slew at most 320 ps (Liberty) at SS, TT and FF | 283.4 ps at SS, 255.1 ps at TT, 255.3 ps at FF | run 15, 72d1c6b | sign-off `electrical` |
| `core_clk` skew at most 60 ps (the project's) and insertion at most 500 ps at SS, TT and FF | skew 52.4 ps at SS, 43.8 ps at TT, 40.5 ps at FF; insertion 377.6 to 430.0 ps at SS; `ring_clk` 3.3 ps, `tap_tck` 14.1 ps at SS | run 15, 72d1c6b | `make clock-check` |
| hit latency at most 5 cycles | 4 | run 15, 72d1c6b | bench, `max_hit_latency` |
| at least 1,000 hit lookups per 1,000 cycles | 1,000 | run 15, 72d1c6b | bench |
| MBIST within 4,000 core cycles, on the final netlist, started and read through the TAP | 2,562 cycles; a planted fault in each of the twelve macros fails exactly that macro's pass bit | run 15, 72d1c6b | sign-off `gatesim`, `goals` |
| about 50,000 cells | 55,585 synthesized (51,232 without buffers and ties) | run 15, 72d1c6b | sign-off `size` |
| 52% starting utilization on the L | 52.4% placed, 56.6% routed, nothing in the notch | run 15, 72d1c6b | `make utilization-check` |
| SLVT at most 25% of cells | 0.9% (600 of 63,355 cells of the routed netlist) | run 15, 72d1c6b | `make slvt-check` |
| 16 chains within 2% of the mean, a DLLx1 lockup at every clock-tree crossing and nowhere else, shift | 772 and 773 flops (mean 772.56), 12,361 scan flops, 33 cells off the chains; 2 DLLx1 lockups (core to ring, ring to TCK), both on chain 7; 32 of 32 shift runs on the routed netlist | run 15, 72d1c6b | `make scan-check`, `make scan-shift` |
| static IR within 3% per rail at 1.25 times the heavier of the streaming and BIST loads (the project's script) | 1.25% VDD (streaming load), 1.41% VSS (BIST load); the BIST load is the heavier, 63.8 mW against 54.5 mW | run 15, 72d1c6b | `make ir-check` |
| static IR within 2.4% at the simulated workload; power | 1.01% VDD, 0.80% VSS; 54.85 mW at TT on the workload | run 15, 72d1c6b | sign-off `ir`, `power` |
| no control output unknown after reset, TCK stopped too | 75 of 75 checks on the copy's RTL, 76 of 76 on the routed netlist | run 15, 72d1c6b | `make reset-check`, `make reset-check-netlist` |
| DRC and LVS | 0 judged markers in the 77 of 384 windows that the deck ran on; markers in the 17 rules that stock blocks break too (138,492) are not judged; router rules clean over the whole die; LVS clean | run 15, 72d1c6b | sign-off `drc`, `routing`, `lvs` |
| equivalence | the routed netlist proved equal to the synthesized one (12,394 registers, 174 outputs, 936 macro inputs), and the synthesized netlist to the copy's RTL | run 15, 72d1c6b | sign-off `equiv`, `rtl` |
| bench, coverage 90%, mutants 85% of 30 and 70% of 20, review cases planted in copies | all twelve runs pass (17 items); 99.2% lines, 95.6% branches; 29 of 30 and 20 of 20; all 17 review cases caught | run 15, 72d1c6b | sign-off `bench`, `coverage`, `mutants`, `faults` |

## The 900 MHz grade

The grade is release 1.4's RTL built by the same flow with `core_clk` at 1.111 ns (`flow/tpf_900.mk`,
`signoff/tpf_900.toml`, the specification's limits in `signoff/tpf_900.limits.toml`). Figures come from run 15,
beside the 830 MHz product.

| target (the grade's limit) | measured | run, commit | where |
|---|---|---|---|
| `signoff run` in all four modes | not signed off: SIGNOFF OPEN, 25 checks pass; open: bench, coverage, mutants, gatesim and faults, all on the bench's `directed` run (below); `signoff run --release` not run | run 15, 72d1c6b | `runs/release_1_4.rst` |
| 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV, 36 ps uncertainty, setup in every mode | +24.1 ps at SS, +185 ps at TT, +238 ps at FF | run 15, 72d1c6b | sign-off `slack` |
| hold at SS, TT and FF in every mode | worst +0.8 ps (FF); +12.2 ps at TT, +18.9 ps at SS | run 15, 72d1c6b | sign-off `slack` |
| drop-in for the 830 MHz product: ports, pins, pin order and outline equal | equal (`frozen` against the 830 MHz product's final database of the same run); all 477 pins equal `flow/tpf_pins.tsv` | run 15, 72d1c6b | sign-off `frozen`, `make pin-check` |
| slew, capacitance, clock-pin slew | 286.7 ps at SS, 251.2 ps at TT, 246.2 ps at FF; clock pins 52.5 ps at TT | run 15, 72d1c6b | sign-off `electrical`, `clocks` |
| `core_clk` skew at most 60 ps and insertion at most 500 ps at SS, TT and FF | skew 58.2 ps at SS, 48.9 ps at TT, 45.1 ps at FF; insertion 376.8 to 434.9 ps at SS | run 15, 72d1c6b | `make clock-check` |
| SLVT at most 25% of cells | 2.5% (1,599 of 63,597 cells of the routed netlist) | run 15, 72d1c6b | `make slvt-check` |
| 16 chains within 2% of the mean, lockups at every crossing and nowhere else, shift | 772 and 773 flops, 2 lockups on chain 7, 32 of 32 shift runs | run 15, 72d1c6b | `make scan-check`, `make scan-shift` |
| 52% starting utilization on the L | 52.5% placed, 56.7% routed | run 15, 72d1c6b | `make utilization-check` |
| no control output unknown after reset | 75 of 75 on the grade's RTL, 76 of 76 on its routed netlist | run 15, 72d1c6b | `make reset-check`, `make reset-check-netlist` |
| power at TT on the sustained workload | 59.38 mW (the 830 MHz product: 54.85 mW) | run 15, 72d1c6b | sign-off `power` |
| static IR within 2.4% at the simulated workload | 1.09% VDD, 0.86% VSS | run 15, 72d1c6b | sign-off `ir` |
| static IR within 3% per rail at 1.25 times the heavier load | 1.36% VDD (streaming load), 1.48% VSS (BIST load); BIST 68.9 mW (SRAMs at the 900 MHz figures), streaming 59.0 mW | run 15, 72d1c6b | `make ir-check` |
| MBIST within 4,000 core cycles on the final netlist | 2,562 cycles; every run but `directed` passes on both netlists from every start | run 15, 72d1c6b | sign-off `gatesim` |
| review cases | the 8 of 17 that name other runs are caught; the 9 that name `directed` stay open | run 15, 72d1c6b | sign-off `faults` |

The bench: the locked bench with the bench patches of `eco/`, on the grade's copy at 1.111 ns, passes 11 of its 12
runs. `directed` fails its own check that the stray-pair scene reached a second response on a reused entry (8 with
waiters left and 0 on a reused entry at 1.111 ns, 3 and 2 at 1.205 ns): the bench takes its period from the design
description, which moves the ring and TAP clocks against the core clock and so the random traffic. The RTL is the
830 MHz product's, cycle for cycle. The grade may not change the bench, so the run stays a listed miss, and with it
the grade is not signed off. Coverage and mutants need every run to pass and are not judged on the grade, and the
nine review cases that name `directed` can catch nothing there; these items stand in `signoff/pending`.

## Status

Signed off: the 830 MHz product of release 1.4 (run 15, `runs/release_1_4.rst`). `make -j2 signoff
SIGNOFF_ARGS=--record` ended SIGNOFF PASS on tpf_830 in all four modes (29 checks passed, none pending), and every own script passed on its final layout.

Not signed off: the 900 MHz grade. Its layout, built in the same run, ends SIGNOFF OPEN (25 checks pass, with +24.1 ps of setup at SS and +0.8 ps of hold at FF); the bench's `directed` run
fails its own reach check at 1.111 ns, and with it bench, coverage, mutants, gatesim and nine review cases are open
(`signoff/pending`, the only pending list, holds the grade's rows alone). Every own script passes on its final layout (IR at 1.25 times the heavier load 1.48%). `make signoff` fails from a clean
checkout on the grade alone, since it fails unless every sign-off run ends SIGNOFF PASS.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with its review table, the two Murphi models, the
full RTL at 40 miss-queue entries (frozen), the self-checking testbench with coverage and mutants above their bars,
planted SRAM faults that MBIST finds and the review rules removed in copies that the bench catches, the four mode
constraints, and the flow from synthesis with scan flops through placement by data flow, SLVT swap, a balanced clock
tree, global and detailed route to a routed GDS, and a routed ECO stage that repairs the last misses and routes only
the nets that it changed and their neighbours'. After release: release 1.2's walk response and release 1.4's test
ports, both patches in `eco/`, and the 900 MHz grade's flow and limits. The hand-off views are built by `make
handoff`; they have not been built from run 15's layouts. Every own script is seen to fail on bad inputs (`make selftest`). CI (`.ci/run`, which runs `make ci`)
passed on a clean checkout of 72d1c6b, the commit that built run 15's layouts, in 56 minutes beside that run's
detailed route; the figures of earlier CI runs are in the earlier records.

Known weaknesses:

- One mutant survives on the 830 MHz product's copy, an inverted clock on an idle pool place, argued equivalent in
  the sign-off report's notes.
- Review case M5 cannot occur in this RTL, so its rule is shown only by the M4 case, and review rows R2, L6 and P3's
  probe rule alone have no copy that the bench catches (`doc/design_review.rst`).
- The three test-port tests watch the ports only. Test 1 shows that `req_ready` and `inv_ready` return with TCK
  stopped, not the instruction register itself, which it reads only after TCK restarts. Test 2 drives the offered
  invalidation itself and clears the bench's expectation of `inv_ready` after a reset for its own span. Test 3 places
  the core reset's fall from the driver's own TCK sequence, at whole TCK periods 0.5 ns either side of a rising edge,
  against one phase of the core clock.
- The netlist reset simulation replaces the miss queue's 280 waiter-count flops with a model that powers up to a
  random bit (its error branch is shown firing in the self-test); the MBIST load of the own IR script counts every
  clock gate open rather than the BIST run's activity.
- The routed ECO's fast-corner step moves the slow loads of a net to one buffer at their centre; run 15 used it on
  two nets of the 830 MHz product and three of the grade. Hold after the ECO is thin on both products (Targets and
  results, The 900 MHz grade).
- Run 15's routed ECOs were given the access pins of the first attempt's stops (`runs/release_1_4.rst`); from a clean
  checkout `make` retries in fresh sessions to the same final session. The per-product targets (`release-830`,
  `release-900`) have not been timed alone from a clean checkout.
- The grade: its bench miss above; the SLVT swap judges paths with the flow's own estimates in one corner's session.

## Earlier releases

| release | run | what it was | record |
|---|---|---|---|
| 1.3 | 14 | releases 1.1 and 1.2 rebuilt from an empty build folder, and the grade built from release 1.2's RTL | `runs/release_1_3.rst` |
| 1.2 | 12 | the walk response ECO on release 1.1's layout (`eco/walk_error_rtl.patch`, `eco/walk_error_tb.patch`) | `runs/release_1_2.rst`, `runs/walk_error_eco.rst` |
| 1.1 | 10 | the flow's layout with its routed ECO | `runs/release_1_1.rst`, `runs/closure.rst` |
| 1.0 | 9 | the flow's layout, not signed off | `runs/release_1_0.rst` |

Release 1.4's layouts no longer need the scripts of the earlier layouts: release 1.1's flow on the locked RTL and its
routed ECO (`scripts/eco.mk`), the walk response ECO (`scripts/walk_error.mk`, `flow/eco_patch.py`,
`flow/eco_walk_error.tcl`) and their sign-off configurations (`signoff/tpf.toml`, `signoff/tpf_walk_error.toml`).
They stay in the tree, outside the build and CI, and run at commit 43f8703. `scripts/routed_eco.mk` holds the
routed ECO's settings and retry loop, as `scripts/eco.mk` held them for release 1.1. The walk response ECO's patches
in `eco/` are still applied, since release 1.4's RTL contains that change.

## Commands

Every target takes `PRODUCT=830` (the default) or `PRODUCT=900`, the grade, and builds in `build/tpf_PRODUCT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the 830 MHz product's copy, its flow through placement, flow checks, scan checks, the check scripts on bad inputs (quick set), early sign-off and floorplan targets, and the grade's synthesis with its constraints checked on the synthesized netlist and its period check |
| `make copy` | the product's copy of the locked `rtl/`, `tb/` and `sim/` with the patches of `eco/`, its design description and its review cases |
| `make bench` | `signoff run` on the product's configuration with `--only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages to GDS; each reruns only when the content of its inputs changes; a change to the copy, the constraints, `flow/config.mk`, `floorplan.mk`, `route.mk` or the product's settings reruns them all, and one to `flow/clock_tree.mk` the flow from the clock tree |
| `make eco` | the routed ECO of the final layout into `results/asap7/tpf/eco`: slow clock leaves split, slew at every corner, setup and hold repaired, and only the changed nets and the nets of cells within 2 um of a changed cell routed again (`flow/eco.tcl`, `scripts/routed_eco.mk`); a stop on a pin without access point is retried in a fresh session with that pin's net routed again too |
| `make -j2 signoff` | both products side by side: `signoff run` on `signoff/tpf_830.toml` and `signoff/tpf_900.toml`, each then followed by the project's own scripts on its final layout (`make checks`); the grade's waits for the 830 MHz product's layout, which its `frozen` check compares with; at most two sign-off runs at once, on `SIGNOFF_JOBS` (7) cores each; fails if any step fails or a run ends other than SIGNOFF PASS (`SIGNOFF_ARGS=--record` records the figures) |
| `make checks` | the own scripts on the product's final layout: `pin-check`, `scan-shift`, `clock-check`, `slvt-check`, `ir-check`, `utilization-check`, `reset-check`, `reset-check-netlist` |
| `make -j2 handoff` | the hand-off views of both products into `build/tpf_830/handoff` and `build/tpf_900/handoff` (`handoff-830`, `handoff-900`; Integration notes, Hand-off views); fails when a view is missing, empty or unreadable |
| `make -j2 release-830`, `make -j2 release-900` | one product from a clean checkout: its sign-off, own scripts and hand-off (the grade's builds the 830 MHz product's layout too, for its pins) |
| `make pin-check`, `make period-check` | every pin of the final layout against `flow/tpf_pins.tsv`; no 1205 ps period in the grade's settings, design description and written constraints (`PRODUCT=900`) |
| `make timing-classes`, `make vt-whatif` | failing endpoints of a database at the grade's period grouped by unit, and the SLVT estimate on a database (`runs/speed_grade_900.rst`) |
| `make placement-report` | long nets between the legs, placed setup at SS, the congestion estimate and the unit picture of the placed design |
| `make scan-check`, `make scan-shift` | chain balance and lockups, and the scan shift simulation (placed design, or `SCAN_DB`) |
| `make clock-check` | skew, insertion delay and clock-pin slew of each clock at three corners (final layout, or `CLOCK_DB`) |
| `make slvt-check`, `make utilization-check`, `make ir-check` | SLVT share, utilization on the L, static IR at 1.25 times the heavier of the streaming and BIST loads |
| `make reset-check`, `make reset-check-netlist` | the four-state reset simulation on the copy's RTL and on the final netlist |
| `make selftest-quick`, `make selftest` | the check scripts on bad inputs (`tests/cases/bad_inputs/README.rst`) |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make clean` | removes both products' folders and CI's |

In run 15, on six threads with the other product's flow beside it, each product took about 4 hours from an empty
build folder to its final layout: synthesis 4 minutes, floorplan 4, placement 29, clock tree 16, the route stage
about 1 hour 40 minutes (detailed route about 70 of them, with CI's rehearsal beside it), final report and GDS 11,
and the routed ECO with its report and GDS 55. The sign-off step of `make -j2 signoff` then took 1 hour 13 minutes
(both sign-off runs 57 minutes, then the own scripts), so `make -j2 signoff` from a clean checkout takes about 5 hours
15 minutes on this machine.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file, top `tpf` (locked) |
| `tb/` | self-checking testbench and reference model of release 1.1 (twelve runs, locked) |
| `sim/` | behavioural models of the three SRAM macros, with the cell faults that the `mbist` bench run plants (locked) |
| `eco/` | the RTL and bench patches that make applies, in turn, to a copy of `rtl/`, `tb/` and `sim/`: release 1.2's walk response, release 1.4's test ports |
| `model/` | Murphi models of the protocol and of the lookup pipeline (`make model`) |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, `mbist` |
| `flow/` | ORFS configuration and the block's Tcl: scan swap and stitching, floorplan, placement by data flow, clock tree, power grid, SLVT swap, pin table and its check, routed ECO; the two products' settings (`tpf_830.mk`, `tpf_900.mk`, sharing `product.mk` and `product_layout.mk`); the earlier releases' ECO scripts (at 43f8703) |
| `scripts/` | the products' make rules, the project's own checks, the hand-off views and the CI steps |
| `tests/cases/` | inputs written for the project's tests: the four-state reset simulation, the scan shift simulation, bad inputs for the check scripts, and the review cases that sign-off plants in copies (`faults/`) |
| `signoff/` | sign-off configurations of the two products and the settings they share, the earlier releases' configurations (at 43f8703), the specification's locked limits of both products, and the pending list of the grade's open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), scan chains, design review, integration notes |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, rumur and Python 3,
and for the layout picture and the hand-off checks a Python with the `klayout` module (`$PYTHON_EXE`). `.ci/run`
installs the Debian packages it needs.

## RTL freeze and outline

The RTL is frozen at commit dee1f2f: `rtl/` has not changed since, and the lock holds it with `tb/` and `sim/`.
Changes after release are patches in `eco/` (release 1.2's walk response, release 1.4's test ports). The SRAM models
in `sim/` have the cell faults that the bench plants (none unless a run asks for one). A later RTL change needs a
reason from a report, a review or a failing test.

The outline is the one that 52% utilization gives with the first synthesis at 40 miss-queue entries (cells
8,870 um2 and macros 4,028 um2 over 0.52). The specification's locked limits hold the die to the box since the
freeze.

| outline | value |
|---|---|
| bounding box | 230.85 x 153.90 um (35,528 um2) |
| notch | 138.51 x 76.95 um at the northeast corner (30% of the box) |
| west leg | 92.34 um wide, full height |
| long (south) leg | full width, 76.95 um high |
| L area | 24,869 um2 |
