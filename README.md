# Rawson-TPF

Rawson-TPF is the translation prefetcher of one scale-up port of the GPU. It turns the 42-bit fabric page of each
request into a remote page, endpoint ID and permissions through a 4-way, 256-set translation cache, walks the fabric
table on a miss through a miss queue that merges requests to one page, and walks ahead of strided requesters found by
a 256-stream detector. Invalidations advance an epoch and scan the cache. A March C- memory BIST covers all twelve
SRAMs, reached through a 1149.1 TAP, and a register-ring node gives access to its registers. It is built flat in ASAP7
at 830 MHz (1.205 ns) in an L-shaped outline. A second product, the 900 MHz grade (1.111 ns), has the same function,
outline and pins and drops in where release 1.2 sits (Design plan, Speed grade).

<img src="runs/tpf_routed.png" alt="Routed tpf" width="480">

Release 1.2 layout (run 12, commit f007bdb), 230.85 x 153.9 um, drawn from its database by
`scripts/routing_picture.py` with the signal and clock wiring of M2 to M7 and no supply nets. The eight cache macros
stand along the south edge of the long leg's west part, the four stream regfiles in two mirrored pairs in the west
leg, and the miss queue fills the long leg's east part. The notch at the northeast is empty. The placement by unit is
in `runs/tpf_placed.png` and the placed congestion estimate in `runs/tpf_congestion.png`, both of release 1.1's flow.
The 900 MHz grade's layout (run 14, release 1.3, commit cd75d7f) is in `runs/tpf_900_routed.png`, drawn by the same
script: the same macro rows and pins, its own placement, clock tree and routing.

## Targets and results

Figures come from run 12, the release 1.2 layout (`runs/release_1_2.rst`): release 1.1's layout, rebuilt from an
empty build folder, with the walk response ECO (`make walk-error`). It was judged by `make signoff` (the sign-off
command on both layouts, main figures recorded in `runs/signoff.csv`, and the project's own scripts on the ECO's
layout) and by `signoff run --release` on both configurations. Release 1.1's figures are in `runs/release_1_1.rst`.
Release 1.3 (run 14, commit cd75d7f, `runs/release_1_3.rst`) rebuilt both layouts from an empty build folder:
release 1.1's gave every recorded figure again, and release 1.2's all but two (setup +13.48 ps against +13.61 ps, wire
length 2 um shorter), since its routing stage was given no access-pin list and routed one net fewer again; both ended
SIGNOFF PASS under `signoff run --release` against the figures recorded here.

| target (the specification's limit) | measured | run, commit | where |
|---|---|---|---|
| `signoff run` in all four modes | SIGNOFF PASS on tpf-walk_error (30 checks) and on tpf, release 1.1's layout (29 checks), in `make signoff SIGNOFF_ARGS=--record`; `signoff run --release` SIGNOFF PASS on tpf-walk_error (31 with the record check) and on tpf (30); nothing pending | run 12, f007bdb | `runs/release_1_2.rst` |
| the ECO's own goals: cells added at most 165, removed at most 12, moved 0, nets routed again at most 10,000, setup at least +6.7 ps, hold at least +3.9 ps | 137 added, 12 removed, 0 moved (48 swapped to another threshold voltage), 1,864 nets routed again, +13.6 ps, +7.7 ps; `frozen` keeps ports, pins, pin order, outline, placement and clock tree | run 12, f007bdb | sign-off `frozen`, `goals` |
| die area at most 35,528 um2, the outline fixed at RTL freeze | 35,528 um2 box, 24,869 um2 L | run 12, f007bdb | sign-off `goals`, `placement` |
| 830 MHz (1.205 ns) at SS, 0.63 V, 100 C, 5% OCV, 36 ps uncertainty, setup in every mode | +13.6 ps at SS in func, capture and mbist; +217 ps at TT, +287 ps at FF; shift +1.07 ns | run 12, f007bdb | sign-off `slack` |
| hold at SS, TT and FF in every mode | worst +7.7 ps (FF); +12.1 ps at SS (shift), +38.1 ps at SS in func | run 12, f007bdb | sign-off `slack` |
| register clock-pin slew at most 60 ps at TT | 53.1 ps, worst of 12,396 pins | run 12, f007bdb | sign-off `clocks` |
| slew at most 320 ps (Liberty) at SS, TT and FF | 311.6 ps at SS (a pool place's clock-gate enable), 256.2 ps at TT, 254.4 ps at FF | run 12, f007bdb | sign-off `electrical` |
| `core_clk` skew at most 60 ps (the project's) and insertion at most 500 ps at SS, TT and FF | `core_clk` skew 51.5 ps at SS, 42.4 ps at TT and FF; insertion 369.8 to 421.4 ps at SS; `ring_clk` 3.7 ps, `tap_tck` 3.0 ps | run 12, f007bdb | `make clock-check` |
| hit latency at most 5 cycles | 4 | run 12, f007bdb | bench, `max_hit_latency` |
| at least 1,000 hit lookups per 1,000 cycles | 1,000 (strided), 1,000 (same page, random) | run 12, f007bdb | bench |
| MBIST within 4,000 core cycles, on the final netlist, started and read through the TAP | 2,562 cycles on the RTL and on the routed netlist, from three random starts and from all ones; a planted fault in each of the twelve macros fails exactly that macro's pass bit | run 12, f007bdb | sign-off `gatesim`, `mbist` run |
| about 50,000 cells | 55,407 synthesized (50,995 logic cells), 62,816 placed with taps, clock tree, hold and ECO cells | run 12, f007bdb | sign-off `size`, `placement` |
| 52% starting utilization on the L | 52.3% placed (release 1.1's flow), 56.4% routed with the ECO, nothing in the notch | run 12, f007bdb | `make utilization-check` |
| SLVT at most 25% of cells | 0% | run 12, f007bdb | `make slvt-check` |
| 16 chains within 2% of the mean | 772 to 774 flops (mean 772.56), 12,361 scan flops, 33 cells off the chains; the new flop is on chain 6 | run 12, f007bdb | `make scan-check` |
| a DLLx1 lockup latch at every clock-tree crossing and nowhere else | 2 DLLx1 (core to ring, ring to TCK), both on chain 7 | run 12, f007bdb | `make scan-check` |
| scan shift through every chain | 32 of 32 shift runs pass on the routed netlist | run 12, f007bdb | `make scan-shift` |
| static IR within 3% per rail at 1.25 times the heavier of the streaming and BIST loads (the project's script) | 1.31% VDD (worst under the streaming load), 1.41% VSS (under the BIST load); the BIST load is the heavier, 63.6 mW against 54.3 mW | run 12, f007bdb | `make ir-check` |
| static IR within 2.4% at the simulated workload | 1.05% VDD, 0.88% VSS | run 12, f007bdb | sign-off `ir` |
| no control output unknown after reset, TCK stopped too | 75 of 75 checks on the patched RTL, 76 of 76 on the routed netlist | run 12, f007bdb | `make reset-check`, `make reset-check-netlist` |
| DRC and LVS | 0 judged markers in the 77 of 384 windows that the deck ran on; markers in the rules that stock blocks break too (137,035) are not judged; router rules clean over the whole die; LVS clean | run 12, f007bdb | sign-off `drc`, `routing`, `lvs` |
| bench, coverage 90%, mutants 85% of 30 and 70% of 20, review cases planted in copies | on the patched copy: all twelve runs pass; 99.2% lines, 95.4% branches; 29 of 30 and 20 of 20 (the second walk response is caught now); the stray-response case planted in a copy is caught. Release 1.1's 16 review cases are caught on its own configuration | run 12, f007bdb | sign-off `bench`, `coverage`, `mutants`, `faults` |

## 900 MHz grade

The grade is release 1.2's function built again by the same flow with `core_clk` at 1.111 ns (`flow/tpf_900.mk`,
`signoff/tpf_900.toml`, the specification's limits in `signoff/tpf_900.limits.toml`). SLVT cells go only onto the
paths below a target after placement and after the clock tree (`flow/vt_swap.tcl`); no RTL change was needed. Figures
come from run 14, release 1.3's run of the grade (`runs/release_1_3.rst`: layout built at commit daa5ff9, judged at
cd75d7f), and equal those of run 13b, its development run (`runs/speed_grade_900.rst`).

| target (the grade's limit) | measured | run, commit | where |
|---|---|---|---|
| `signoff run` in all four modes | not signed off: SIGNOFF OPEN, 24 checks pass; open: bench, coverage, mutants, gatesim and faults, all on the bench's `directed` run, which fails its own reach check on the grade's RTL and netlists (below); `signoff run --release`: SIGNOFF FAIL, 26 passed, the same five failed | run 14, cd75d7f | `runs/release_1_3.rst` |
| 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV, 36 ps uncertainty, setup in every mode | +19.9 ps at SS, +171 ps at TT, +239 ps at FF | run 14, cd75d7f | sign-off `slack` |
| hold at SS, TT and FF in every mode | worst +3.7 ps (FF) | run 14, cd75d7f | sign-off `slack` |
| drop-in for release 1.2: ports, pins, pin order and outline equal | equal (`frozen` against release 1.2's final database); all 477 pins compared at the floorplan | run 14, cd75d7f | sign-off `frozen`, `flow/pin_check.tcl` |
| slew, capacitance, fanout, clock-pin slew | pass | run 14, cd75d7f | sign-off `electrical`, `clocks` |
| `core_clk` skew at most 60 ps and insertion at most 500 ps at SS, TT and FF | skew 52.8 ps at SS, 41.8 ps at TT, 38.1 ps at FF; insertion 374.4 to 427.2 ps at SS | run 14, cd75d7f | `make clock-check` |
| SLVT at most 25% of cells | 3.9% (2,459 cells of the routed netlist) | run 14, cd75d7f | `make slvt-check` |
| 16 chains within 2% of the mean, lockups at every crossing and nowhere else, shift | 772 and 773 flops, 2 lockups on chain 7, 32 of 32 shift runs | run 14, cd75d7f | `make scan-check`, `make scan-shift` |
| 52% starting utilization on the L | 52.5% placed, 56.6% routed | run 14, cd75d7f | `make utilization-check` |
| no control output unknown after reset | 75 of 75 on the RTL, 76 of 76 on the routed netlist | run 14, cd75d7f | `make reset-check`, `make reset-check-netlist` |
| power at TT on the sustained workload | 59.25 mW (release 1.2: 54.56 mW), leakage 1.609 mW (1.571 mW) | run 14, cd75d7f | sign-off `power` |
| static IR within 2.4% at the simulated workload | 1.14% | run 14, cd75d7f | sign-off `ir` |
| static IR within 3% per rail at 1.25 times the heavier load (SRAMs at 3.25 and 2.17 mW, the streaming load from the grade's power run) | 1.42% VDD (streaming load), 1.63% VSS (BIST load); BIST 69.1 mW, streaming 59.0 mW | run 14, cd75d7f | `make ir-check` |
| hand-off views | 17 views, check passed with a core period of 1111 ps | run 14, 1fd8f96 | `make handoff-900` |
| MBIST within 4,000 core cycles on the final netlist | every run but `directed` passes on both netlists from every start | run 14, cd75d7f | sign-off `gatesim` |

The bench: the locked bench with the walk response ECO's bench patch, on the grade's copy at 1.111 ns, passes 11 of
its 12 runs. `directed` fails its own check that the stray-pair scene reached a second response on a reused entry
(0 such responses at 1.111 ns, 2 at 1.205 ns): the bench takes its period from the design description, which moves
the ring and TAP clocks against the core clock and so the random traffic. The RTL is release 1.2's, cycle for cycle.
The grade may not change the bench, so the run stays a listed miss, and with it the grade is not signed off. Coverage
and mutants need every run to pass and are not judged on the grade, and the nine review cases that name `directed`
can catch nothing there (the eight that name other runs are caught); these items stand in `signoff/pending`.

## Status

Signed off: release 1.2 (the walk response ECO's layout) and release 1.1's layout, the 830 MHz product. Release 1.3
(run 14, `runs/release_1_3.rst`) rebuilt both from an empty build folder in a clean clone: `make -j2 signoff
SIGNOFF_ARGS=--record` ended SIGNOFF PASS on tpf-walk_error and on tpf in all four modes, every own script passed on
release 1.2's layout, `signoff run --release` ended SIGNOFF PASS on both (31 and 30 checks, the record
check against the figures of release 1.2's record), and `make handoff-830` built and checked release 1.2's views.
Release 1.1's layout gave every recorded figure again; release 1.2's rebuild, given no access-pin list, routed one
net fewer again and read +13.48 ps of setup against the recorded +13.61 ps.

Not signed off: the 900 MHz grade. Its layout, built in the same run, ends SIGNOFF OPEN: 24 checks pass, with +19.9
ps of setup at SS and +3.7 ps of hold at FF, and every own script passes (IR at 1.25 times the heavier load 1.63%);
the bench's `directed` run fails its own reach check at 1.111 ns, and with it bench, coverage, mutants, gatesim and
nine review cases are open (`signoff/pending`, the only pending list, holds the grade's rows alone). `signoff run
--release` on the grade ends SIGNOFF FAIL on the same five checks (26 passed), since the release bars fail an open item. Its hand-off views are built and checked (`make handoff-900`). Since
8f1d250, `make signoff` fails unless every sign-off run ends SIGNOFF PASS, so from a clean checkout it fails on the
grade; release 1.3's `make signoff`, at cd75d7f, exited 0 with the grade open, since the command exits 0 on SIGNOFF
OPEN.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with its review table, the two Murphi models, the
full RTL at 40 miss-queue entries (frozen, see below), the self-checking testbench with coverage and mutants above
their bars, planted SRAM faults that MBIST finds and sixteen review rules removed in copies that the bench catches,
the four mode constraints, and the flow from synthesis with scan flops through placement by data flow, a balanced
clock tree, global and detailed route to a routed GDS, and a routed ECO that repairs the last misses and routes only
the nets that it changed and their neighbours' (`runs/closure.rst`, Run 10). Release 1.2 adds the first functional
change after release, as an ECO on release 1.1's layout: a walk response that no sent walk awaits is discarded and
sets `STATUS` bit 13 (Interface, Responses that no walk awaits). Its RTL and bench changes are patches in `eco/` that
make applies to a copy; `flow/eco_patch.py` finds the 83 changed register inputs by next-state comparison and patches
81 of them with one gate each; the ECO routes 1,864 nets again and has its own sign-off configuration with a
`[frozen]` table and goals (`runs/walk_error_eco.rst`). The hand-off views are built by `make handoff` from the ECO's
layout. Every own script is seen to fail on bad inputs (`make selftest`). CI (`.ci/run`, which runs `make ci`)
passed on clean checkouts of commits e55bfb4, 4a01c33, c8314ad and ce18aa5 (release 1.0) in 26, 23, 23 and 24
minutes, on 9411185 (release 1.1) and f9f7672 in 23 and 26 minutes, and on f9fa4f8 (the ECO) and d9b38f5 (release
1.2) in 23 minutes each, and on 28b3c88 (the 900 MHz grade's flow and checks) and fc6f82d in 34 and 28 minutes beside the release run,
on daa5ff9 in 31 minutes, and on b915fa8 (release 1.3) in 26 minutes. On
c7c74de it had failed once: the patch's self-test cases ran in the quick set without the ECO's inputs.

Known weaknesses: one mutant survives on the patched copy, an inverted clock on an idle pool place, argued equivalent
in the sign-off report's notes; the second walk response for one request, which survived on release 1.1, is now
caught. Review case M5 cannot occur in this RTL, so its rule is shown only by the M4 case, and review rows R2, L6 and
P3's probe rule alone have no copy that the bench catches (`doc/design_review.rst`). The netlist reset simulation
replaces the miss queue's 280 waiter-count flops with a model that powers up to a random bit (its error branch is
shown firing in the selftest); the MBIST load of the own IR script counts every clock gate open rather than the BIST
run's activity; the lookup path spreads into the lower west leg, so 31 nets over 100 um join the two legs; the
sign-off command's mutants check failed once in CI with an internal FileNotFoundError in an earlier session and has
not recurred. The routed ECO of release 1.1 names one net of run 9's layout (`scripts/eco.mk`). The walk response
ECO judges nets equal on four random draws of 32,768 patterns, and only the sign-off equivalence check proves the
result; one draw alone let wrong fixes through in run 11c. Its routing stopped on a pin without access point in every
first session (two scan-enable pins in run 11c, one of them again in run 12a), and the release run was given both
pins from the start (`ECO_ACCESS_PINS`); from a clean checkout without them `make` retries in fresh sessions. Its 12
removed gates are named in the ECO's `[frozen]` exceptions, as the patch's report gave them. The release's setup
margin at SS is 13.6 ps and its hold margin at FF 7.7 ps, and the ECO swapped 48 cells of release 1.1's layout to
the other threshold voltage. The walk response ECO's pins are now given as `WALK_ERROR_ACCESS_PINS`, and release
1.2's record names the old variable.

The 900 MHz grade: its bench miss above; its hold margin at FF is 3.7 ps and its setup margin at SS 19.9 ps, from a
global-route estimate of +29.3 ps that passed the +26 ps gate by 3.3 ps; hold repair after the tree cost one input
path from the south edge 40 ps (two HB4 hold buffers against the full derate on an input's clock); the SLVT swap
judges paths with the flow's own estimates in one corner's session, and its first version read stale parasitics
(run 13a). The per-product targets (`release-830`, `release-900`) have not been timed alone from a clean checkout.
Release 1.3's sign-off step was started three times: three sign-off runs on all cores stalled the machine, and three
on five cores each came within 5 GB of its memory, so `make signoff` now runs at most two at once
(`scripts/signoff_slot.sh`). A rebuild without access-pin lists routes the walk response ECO in two sessions and
gives a layout that differs from release 1.2's in one net's wiring; it was not rebuilt with release 1.2's list to
show the two equal.

## Release 1.3

Release 1.3 (run 14, `runs/release_1_3.rst`) releases both products from one clean checkout: the 830 MHz product
(release 1.2, with release 1.1's layout under it) signed off again, and the 900 MHz grade, built and judged but not
signed off (its bench miss). Its layouts were built at commit daa5ff9 from an empty build folder, both flows side by
side on six threads each (about 1.5 hours to GDS), then the three routed ECOs, and judged at cd75d7f.

- Sign-off: SIGNOFF PASS on tpf-walk_error and tpf, with `--record` and with `--release` (31 and 30
  checks); the grade SIGNOFF OPEN with `--record` (24 passed), and SIGNOFF FAIL (26 passed; the same five checks failed) with `--release`.
- The project's own scripts pass on both products' final layouts.
- Hand-off views of both products, each checked: `build/tpf/handoff` and `build/tpf_900/handoff` (17 views each).
- The final databases' SHA-1 are in the record, for later rebuilds to compare with.

## Release 1.2

Release 1.2 is the layout of run 12: release 1.1's layout, built again from an empty build folder at commit b3fcac2
(equal byte for byte to the one that the ECO was developed on), with the walk response ECO of commit f007bdb
(`make walk-error`), its figures recorded in `runs/signoff.csv` under tpf-walk_error. It is judged by `make signoff`
and by `signoff run --release` on both configurations, and handed off by `make handoff` (commands, verdicts and every
target's figure in `runs/release_1_2.rst`).

- Sign-off: SIGNOFF PASS on tpf-walk_error, 30 checks passed (lock, design, bench, coverage, mutants, faults, gatesim,
  size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, ir, lvs, drc, routing, electrical,
  slack, corners, parasitics, clocks, sdc, constrained, exceptions, goals), and on tpf for release 1.1's layout, none
  pending.
- The project's own scripts on the ECO's layout all pass: chains and lockups, scan shift (32 of 32), clock-tree
  skew and insertion at three corners, SLVT share, IR at 1.25 times both loads, utilization on the L, and the reset
  simulation on the patched RTL and the routed netlist.
- Hand-off views of the ECO's layout, 17 views in 8.1 minutes with `make -j2 handoff`: GDS, netlists with and
  without supplies, the LEF abstract of the L, Liberty models at SS and FF for `func`, `shift` and `capture`, SPEF,
  the four modes' SDC and the scan chain description with the new flop on chain 6 (`doc/integration.rst`, Hand-off
  views). The final-netlist MBIST run is the sign-off `gatesim` run of the ECO's configuration.
- To rebuild: `make signoff` and `make handoff` from a clean checkout rebuild both layouts and every result from
  committed files, in about three and a half hours on six threads.

Release 1.1 (run 10, commit 9411185, `runs/release_1_1.rst`) is the previous release, the layout that the ECO starts
from. `make eco` still builds it, and `signoff/tpf.toml` still signs it off. Release 1.0 (run 9, commit ce18aa5,
`runs/release_1_0.rst`) was the flow's layout without the routed ECO, and was not signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the bench of the ECO's patched copy, the flow through placement, flow checks, scan checks, the check scripts on bad inputs (quick set), early sign-off and floorplan targets, and the 900 MHz grade's synthesis with its constraints checked on the synthesized netlist and its period check (its bench too, once the grade's RTL differs from release 1.2's) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages to GDS; each reruns only when the content of its inputs changes; a change to `design.json`, the RTL, the constraints, `flow/config.mk`, `floorplan.mk` or `route.mk` reruns them all, and one to `flow/clock_tree.mk` the flow from the clock tree |
| `make eco` | the routed ECO of the flow's final layout into `build/tpf/results/asap7/tpf/eco`, release 1.1's layout: slow clock leaves split, slew, setup and hold repaired, and only the changed nets, the nets of cells within 2 um of a changed cell and the nets named in `scripts/eco.mk` routed again (`runs/closure.rst`, Run 10) |
| `make walk-error` | the walk response ECO of release 1.1's layout into `build/tpf/results/asap7/tpf/walk_error`, release 1.2's layout: the patched copy of `eco/` synthesized with the frozen settings, the changed registers found and patched (`flow/eco_patch.py`), new cells repaired, and the changed nets and the nets of cells within 2 um of a new cell routed again (`scripts/walk_error.mk`, `runs/walk_error_eco.rst`) |
| `make walk-error-copy`, `make walk-error-bench` | the patched copy of the released RTL and bench under `build/tpf/walk_error`, and its bench under the ECO's configuration |
| `make -j2 signoff` | both products side by side: `signoff-830` (release 1.1's and release 1.2's layouts, `signoff run` on `signoff/tpf.toml` and `signoff/tpf_walk_error.toml`, then the project's own scripts on release 1.2's layout) and `signoff-900` (the grade's layout, `signoff run` on `signoff/tpf_900.toml`, the pin table against release 1.2's final database, then the own scripts on the grade's layout); at most two sign-off runs at once, on `SIGNOFF_JOBS` (7) cores each; fails if any of them fails or a sign-off run ends other than SIGNOFF PASS (`SIGNOFF_ARGS=--record` records the figures) |
| `make -j2 handoff` | the hand-off views of both products, release 1.2's into `build/tpf/handoff` (`handoff-830`) and the grade's into `build/tpf_900/handoff` (`handoff-900`) (`doc/integration.rst`, Hand-off views); fails when a view is missing, empty or unreadable |
| `make -j2 release-830`, `make -j2 release-900` | one product from a clean checkout: its sign-off, own scripts and hand-off (the grade's builds release 1.2's layout too, for its pins) |
| `make grade-place`, `grade-cts`, `grade-route`, `grade-finish`, `grade-eco` | the grade's flow stages into `build/tpf_900`, from a copy of the released RTL with the walk response ECO's patch (`make grade-copy`), and its routed ECO (`flow/eco.tcl` with the grade's inputs) |
| `make grade-bench`, `make grade-checks` | the locked bench on the grade's copy at 1.111 ns, and the project's own scripts on the grade's final layout |
| `make period-check`, `make pin-reference-check` | no 1205 ps period in the grade's settings, design description and written constraints; the committed pin table against release 1.2's final database |
| `make timing-classes`, `make vt-whatif` | failing endpoints of a database at the grade's period grouped by unit, and the SLVT estimate on a database (`runs/speed_grade_900.rst`) |
| `make bench` | `signoff run signoff/tpf.toml --only lock,design,bench` |
| `make placement-report` | long nets between the legs, placed setup at SS, the congestion estimate and the unit picture of the placed design |
| `make scan-check`, `make scan-shift` | chain balance and lockups, and the scan shift simulation (placed design, or `SCAN_DB`) |
| `make clock-check` | skew, insertion delay and clock-pin slew of each clock at three corners (final layout, or `CLOCK_DB`) |
| `make slvt-check`, `make utilization-check`, `make ir-check` | SLVT share, utilization on the L, static IR at 1.25 times the heavier of the streaming and BIST loads |
| `make reset-check`, `make reset-check-netlist` | the four-state reset simulation on the RTL and on the final netlist |
| `make selftest-quick`, `make selftest` | the check scripts on bad inputs (`tests/cases/bad_inputs/README.rst`) |
| `make model` | the Murphi models (outside CI, about five minutes) |

In run 9 the flow took about 15 minutes to the placed design (two global placements), then 5.5 minutes for the
clock tree, 8 for global route, 38 for detailed route and 5 for the final report and GDS, on six threads. In run 10
the routed ECO took 23 minutes (11 of them in detailed route), the sign-off command about 21, the own scripts about
8 and `make -j2 handoff` about 8.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file, top `tpf` (locked) |
| `tb/` | self-checking testbench and reference model of release 1.1 (twelve runs, locked) |
| `eco/` | the RTL and bench patches of release 1.2's walk response ECO, applied by make to a copy |
| `sim/` | behavioural models of the three SRAM macros, with the cell faults that the `mbist` bench run plants (locked) |
| `model/` | Murphi models of the protocol and of the lookup pipeline (`make model`) |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, `mbist` |
| `flow/` | ORFS configuration and the block's Tcl: scan swap and stitching, floorplan, placement by data flow, clock tree, power grid, routed ECO, the walk response ECO's patch builder and routing session, and the 900 MHz grade's settings (`tpf_900.mk`, `tpf_900_layout.mk`), SLVT swap and pin table |
| `scripts/` | the project's own checks, the hand-off views and the CI steps |
| `tests/cases/` | inputs written for the project's tests: the four-state reset simulation, the scan shift simulation, bad inputs for the check scripts, and the review cases that sign-off plants in copies (`faults/`) |
| `signoff/` | sign-off configurations of release 1.1's layout, of the ECO's and of the 900 MHz grade, the settings they share, and the specification's locked limits of both products (a pending list stands here while an item is open) |
| `doc/` | specification (`plan.rst`, `interface.rst`), scan chains, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, rumur and Python 3,
and for the layout picture and the hand-off checks a Python with the `klayout` module (`$PYTHON_EXE`). `.ci/run`
installs the Debian packages it needs.

## RTL freeze and outline

The RTL is frozen at commit dee1f2f: `rtl/` has not changed since, and the lock now holds it with `tb/` and `sim/`.
Release 1.2's change is a patch in `eco/` (see Release 1.2). The SRAM models in `sim/` have since gained the
cell faults that the bench plants (none unless a run asks for one), and `design.json` lists the package that holds
them among the bench files. A later RTL change needs a reason from a report, a review or a failing test.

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
