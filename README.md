# Rawson-TPF

Rawson-TPF is the translation prefetcher of one scale-up port of the GPU. It turns the 42-bit fabric page of each
request into a remote page, endpoint ID and permissions through a 4-way, 256-set translation cache, walks the fabric
table on a miss through a miss queue that merges requests to one page, and walks ahead of strided requesters found by
a 256-stream detector. Invalidations advance an epoch and scan the cache. A March C- memory BIST covers all twelve
SRAMs, reached through a 1149.1 TAP, and a register-ring node gives access to its registers. It is built flat in ASAP7
at 830 MHz (1.205 ns) in an L-shaped outline.

![Routed tpf](runs/tpf_routed.png)

Routed design of commit 7e977f6, run 6 in `runs/first_signoff.rst`, 230.85 x 153.9 um, drawn from its GDS by
`scripts/gds_picture.py` with signal layers M2 to M7 only (M8 and M9 carry the power mesh and are left out). The
eight cache macros stand along the south edge of the west part of the long leg as four tag and data slices, and the
four stream regfiles in two mirrored pairs in the west leg. The notch at the northeast is empty. The placement by
unit is in `runs/tpf_placed.png` (`scripts/layout_picture.py`).

## RTL freeze

The RTL is frozen at commit dee1f2f: `rtl/`, `sim/` and `design.json` have not changed since. A later RTL change
needs a reason from a report, a review or a failing test.

The outline is the one that 52% utilization gives with the first synthesis at 40 miss-queue entries (cells
8,870 um2 and macros 4,028 um2 over 0.52):

| outline | value |
|---|---|
| bounding box | 230.85 x 153.90 um (35,528 um2) |
| notch | 138.51 x 76.95 um at the northeast corner (30% of the box) |
| west leg | 92.34 um wide, full height |
| long (south) leg | full width, 76.95 um high |
| L area | 24,869 um2 |
| utilization | 52.2% placed, 55.3% routed (run 6) |

## Targets and results

Figures come from run 6 unless noted: the layout that `make route` built from a clean checkout of commit 7e977f6,
judged by `signoff run signoff/tpf.toml --record` (report excerpts in `runs/first_signoff.rst`, main figures in
`runs/signoff.csv`) and by the project's own scripts in `make signoff`.

| target (the specification's limit) | measured | where |
|---|---|---|
| `signoff run` in all four modes | SIGNOFF OPEN: 27 checks pass (the record among them) and two fail (clocks, electrical), both listed in `signoff/pending`; not signed off | `runs/first_signoff.rst` |
| die area at most 35,528 um2: the outline fixed at RTL freeze (230.85 x 153.90 um box, L of 24,869 um2) | 35,528 um2 box, 24,869 um2 L | sign-off `goals`, `make utilization-check` |
| 830 MHz (1.205 ns) at SS, 0.63 V, 100 C, 5% OCV, 36 ps uncertainty, setup in every mode | worst +16.2 ps (func, capture and mbist at SS); shift +1.09 ns | sign-off `slack`, 84 of 84 items |
| hold at SS, TT and FF in every mode | worst +1.6 ps (FF) | sign-off `slack` |
| register clock-pin slew at most 60 ps at TT | 67.4 ps on one pin of 12,395 (open) | sign-off `clocks` |
| slew at most 320 ps at SS (Liberty) | 4 pins up to 336 ps (open) | sign-off `electrical` |
| clock skew at most 60 ps (the project's own) and insertion at most 500 ps | `core_clk` skew 109.5 ps at SS, 76.9 ps at FF (open); insertion 334.6 to 444.1 ps at SS; `ring_clk` 2.7 ps, `tap_tck` 12.1 ps | `make clock-check` |
| hit latency at most 5 cycles | 4 | bench, `max_hit_latency` |
| at least 1,000 hit lookups per 1,000 cycles | 1,000 (strided), 1,000 (same page, random) | bench |
| MBIST within 4,000 core cycles, on the final netlist, started and read through the TAP | 2,562 on the RTL and on the routed netlist, from three random starts and from all ones | sign-off `gatesim`, `mbist` run |
| about 50,000 cells | 55,366 synthesized (51,031 logic cells), 60,910 placed with taps, clock tree and hold buffers | sign-off `size`, `placement` |
| 52% starting utilization on the L | 52.2% placed, 55.3% routed, nothing in the notch | `make utilization-check` |
| SLVT at most 25% of cells | 0% (6.8% LVT) | `make slvt-check` |
| 16 chains within 2% of the mean | 772 to 773 flops (mean 772.5), 12,360 scan flops, 33 cells off the chains | `make scan-check` on the routed design |
| a DLLx1 lockup latch at every clock-tree crossing and nowhere else | 2 DLLx1 (core to ring, ring to TCK), both on chain 7 | `make scan-check` |
| scan shift through every chain | 32 of 32 shift runs pass on the routed netlist | `make scan-shift` |
| static IR within 3% at 1.25 times the BIST load (the project's script) | 3.21% VSS, 3.13% VDD (open) | `make ir-check` |
| static IR within 2.4% at the simulated workload | 1.29% VDD, 1.18% VSS | sign-off `ir` |
| no control output unknown after reset, TCK stopped too | 75 of 75 checks on the RTL, 76 of 76 on the routed netlist | `make reset-check`, `make reset-check-netlist` |
| DRC and LVS | no violation (121,288 markers in the rules that stock blocks break too are not judged); LVS traced to the cells' pins | sign-off `drc`, `lvs` |
| bench, coverage 90%, mutants 85% of 30 and 70% of 20 | all twelve runs pass; 98.8% lines, 94.9% branches; 28 of 30 and 19 of 20 | sign-off `bench`, `coverage`, `mutants` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with its review table, the two Murphi models, the
full RTL at 40 miss-queue entries (frozen, see above), the self-checking testbench with coverage and mutants above
their bars, the four mode constraints, the flow from synthesis with scan flops through 16 chains stitched by
placement, clock trees, global and detailed route to a routed GDS, a complete `signoff run` in all four modes, and
the project's own scripts in `make signoff`, each seen to fail on bad inputs (`make selftest`). CI (`.ci/run`,
which runs `make ci`) passed on clean checkouts of commits 7e977f6 and 1f8f025 in 18 and 21 minutes.

Open, each in `signoff/pending` with its figure:

- One register clock pin at 67.4 ps against sign-off's 60 ps at the typical corner, and `core_clk` skew of 109.5 ps
  at SS against the project's 60 ps. The routed clock leaves detour in the crowded west leg. Holding the leaves to
  20 um across (run 6) did not help: against run 4 the pin slew went from 60.1 to 67.4 ps and the skew from 84.7 to
  109.5 ps. A routed ECO that split the slow leaves was tried and withdrawn, since its incremental detailed route
  failed (see `runs/first_signoff.rst`).
- Four long nets from the west leg into the long leg at up to 336 ps against the 320 ps slew limit at SS.
- Static IR at 1.25 times the BIST load at 3.21% against 3%, between the regfile pairs and in the southeast corner.
  The script's load counts every clock gate open.

Known weaknesses: three mutants survive and are argued equivalent or protocol-violating in the sign-off report's
notes (a BIST compare that needs a faulty SRAM, an inverted clock on an idle pool place, a second walk response for
one request); review case M5 cannot occur in this RTL, so its rule is shown only by the M4 case; the netlist reset
simulation replaces the miss queue's 280 waiter-count flops with a model that powers up to a random bit, whose error
branch has not been seen to fire; the sign-off command's mutants check failed once in CI with an internal
FileNotFoundError and passed on the rerun; part of the miss queue's pool is placed in the west leg, where the
congestion, the slow clock leaves and the long nets are.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tpf` |
| `tb/` | self-checking testbench and reference model (twelve runs) |
| `sim/` | behavioural models of the three SRAM macros, with the cell faults that the `mbist` bench run plants |
| `model/` | Murphi models of the protocol and of the lookup pipeline (`make model`) |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, `mbist` |
| `flow/` | ORFS configuration and the block's Tcl: scan swap and stitching, floorplan, macros, pins, power grid |
| `scripts/` | the project's own checks and CI steps |
| `tests/cases/` | inputs written for the project's tests: the four-state reset simulation, the scan shift simulation, bad inputs for the check scripts, and the review cases that sign-off plants in copies (`faults/`) |
| `signoff/` | sign-off configuration, the specification's locked limits, and the pending list |
| `doc/` | specification (`plan.rst`, `interface.rst`), scan chains, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, rumur and Python 3,
and for the layout picture a Python with the `klayout` module (`$PYTHON_EXE scripts/gds_picture.py GDS PNG`).
`.ci/run` installs the Debian packages it needs.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the flow through placement, flow checks, scan checks, the check scripts on bad inputs (quick set), early sign-off and floorplan targets |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages to GDS; each reruns only when the content of its inputs changes; a change to `flow/config.mk`, `floorplan.mk` or `route.mk` reruns them all, and one to `flow/clock_tree.mk` the flow from the clock tree |
| `make signoff` | the flow to GDS, then `signoff run signoff/tpf.toml` and the project's own scripts on the final layout; fails if any of them fails |
| `make bench` | `signoff run signoff/tpf.toml --only lock,design,bench` |
| `make scan-check`, `make scan-shift` | chain balance and lockups, and the scan shift simulation (placed design, or `SCAN_DB`) |
| `make clock-check` | skew, insertion delay and clock-pin slew of each clock at three corners (final layout, or `CLOCK_DB`) |
| `make slvt-check`, `make utilization-check`, `make ir-check` | SLVT share, utilization on the L, static IR at 1.25 times the BIST load |
| `make reset-check`, `make reset-check-netlist` | the four-state reset simulation on the RTL and on the final netlist |
| `make selftest-quick`, `make selftest` | the check scripts on bad inputs (`tests/cases/bad_inputs/README.rst`) |
| `make placement-report` | long nets between the legs, placed setup at SS, the congestion estimate and the unit picture of the placed design |
| `make handoff` | the hand-off views of the final layout into `build/tpf/handoff` (`doc/integration.rst`, Hand-off views); fails when a view is missing, empty or unreadable |
| `make model` | the Murphi models (outside CI, about five minutes) |

In run 6 the flow from a clean checkout took about 65 minutes on six threads to the routed database (36 of them in
detailed route) and 5 more to GDS. The sign-off command then took about 13 minutes and the own scripts about 10.
