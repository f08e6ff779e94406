# Release 1.2's layout, judged by make signoff at commit 43f8703; the current products are tpf_830 and tpf_900
include = ["signoff/tpf.limits.toml", "signoff/tpf_common.toml"]
name = "tpf-walk_error"
design = "build/tpf/walk_error/design.json"

# The walk response ECO on release 1.1's layout, and the patched copy's synthesis that equiv compares against, with
# the register copies that synthesis numbers named as in the layout (flow/eco_patch.py)
[vars]
results = "build/tpf/results/asap7/tpf/walk_error"
final = "6_final"

[files]
synth = "$results/eco_synth.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# Modes, with release 1.2's core clock period in ps, which constraints/tpf_common.sdc reads
[[mode]]
name = "func"
sdc = ["constraints/tpf_func.sdc"]
vars = { TPF_CORE_PERIOD = "1205" }

[[mode]]
name = "shift"
sdc = ["constraints/tpf_shift.sdc"]
vars = { TPF_CORE_PERIOD = "1205" }

[[mode]]
name = "capture"
sdc = ["constraints/tpf_capture.sdc"]
vars = { TPF_CORE_PERIOD = "1205" }

[[mode]]
name = "mbist"
sdc = ["constraints/tpf_mbist.sdc"]
vars = { TPF_CORE_PERIOD = "1205" }

# Release 1.1's layout stays as it was, apart from the patch
[frozen]
start = "build/tpf/results/asap7/tpf/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_miss_queue.walk_response_error*", "_79003_", "_79004_", "_79005_", "_79006_", "_79007_", "_79008_", "_79009_",
          "_79010_", "_79011_", "_79012_", "_79013_", "_79014_"]
reason = """The walk response error flop is a new register on a core_clk leaf. The twelve numbered gates are the old \
read-data cone of u_csr.ring_read_data[13], which STATUS bit 13 changes, removed by the patch (flow/eco_patch.py lists \
them in its report), since no single gate on that cone gives the new next state."""

# Targets of the ECO, from its plan
# The patch adds 133 cells and removes 12 gates of the old read-data cone, and repair may add up to 30 buffers.
# Routing takes every net within 2 um of a new cell, at release 1.1's rate of 56 nets a cell. The change may spend
# half of release 1.1's setup margin at SS (13.5 ps) and of its hold margin at FF (7.9 ps).
[[goal]]
figure = "cells_added"
max = 165

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10000

[[goal]]
figure = "setup_slack_ns"
min = 0.0067

[[goal]]
figure = "hold_slack_ns"
min = 0.0039

# Review case of the ECO, planted in the patched copy
[[fault]]
patch = "tests/cases/faults/s1_stray_response_wakes.patch"
fails = "bench:run/test=directed"
