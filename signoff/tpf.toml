# Release 1.1's layout, judged by make signoff at commit 43f8703; the current products are tpf_830 and tpf_900
include = ["signoff/tpf.limits.toml", "signoff/tpf_common.toml"]
design = "design.json"

# The flow's results; -D final=3_place judges a placed database
[vars]
results = "build/tpf/results/asap7/tpf/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# Modes, with release 1.1's core clock period in ps, which constraints/tpf_common.sdc reads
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

# Review cases planted in copies
[[fault]]
patch = "tests/cases/faults/m4_free_on_merge.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/faults/r1_probe_bubble.patch"
fails = "bench:run/test=strided_hits"

[[fault]]
patch = "tests/cases/faults/r3_merge_keeps_prefetch.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/faults/r4_pool_unchecked.patch"
fails = "bench:run/test=miss_bursts"

[[fault]]
patch = "tests/cases/faults/r5_ack_before_responses.patch"
fails = "bench:run/test=invalidation"

[[fault]]
patch = "tests/cases/faults/r6_old_prefetch_stays.patch"
fails = "bench:run/test=invalidation"

[[fault]]
patch = "tests/cases/faults/r6_old_prefetch_kept.patch"
fails = "bench:run/test=invalidation"

[[fault]]
patch = "tests/cases/faults/r8_sync_reset_assert.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/faults/p1_ack_ignores_old_entries.patch"
fails = "bench:run/test=invalidation"

[[fault]]
patch = "tests/cases/faults/p2_threshold_keeps_prefetch.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/faults/p3_probes_uncounted.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/faults/m1_answer_bubble_uncounted.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/faults/m2_epoch_frees_merged.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/faults/m3_issue_freed_prefetch.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/faults/m6_fill_frees_entry.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/faults/l7_ready_during_bist.patch"
fails = "bench:run/test=mbist"
