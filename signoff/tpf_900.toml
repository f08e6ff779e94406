include = ["signoff/tpf_900.limits.toml", "signoff/tpf_common.toml"]
name = "tpf_900"
design = "build/tpf_900/design.json"

# The 900 MHz grade: the 830 MHz product's function (the released RTL with the patches of eco/) built by the same
# flow with the grade's settings (flow/tpf_900.mk) into a folder of its own. The results are those of its routed ECO
# (scripts/product.mk); -D results=... judges another.
[vars]
results = "build/tpf_900/results/asap7/tpf/eco"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# Modes, with the grade's core clock period in ps, which constraints/tpf_common.sdc reads
[[mode]]
name = "func"
sdc = ["constraints/tpf_func.sdc"]
vars = { TPF_CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/tpf_shift.sdc"]
vars = { TPF_CORE_PERIOD = "1111" }

[[mode]]
name = "capture"
sdc = ["constraints/tpf_capture.sdc"]
vars = { TPF_CORE_PERIOD = "1111" }

[[mode]]
name = "mbist"
sdc = ["constraints/tpf_mbist.sdc"]
vars = { TPF_CORE_PERIOD = "1111" }

# A drop-in for the 830 MHz product: its ports, pins, pin order and outline. Macro and cell placement, the clock
# tree, the scan order and the routing are the grade's own.
[frozen]
start = "build/tpf_830/results/asap7/tpf/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces the 830 MHz product where it sits, so chip integration keeps its pins and outline"

# Review cases, planted in the grade's copy: the released cases and the walk response ECO's, with their paths moved
# into build/tpf_900 by scripts/product.mk
[[fault]]
patch = "build/tpf_900/faults/m4_free_on_merge.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "build/tpf_900/faults/r1_probe_bubble.patch"
fails = "bench:run/test=strided_hits"

[[fault]]
patch = "build/tpf_900/faults/r3_merge_keeps_prefetch.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "build/tpf_900/faults/r4_pool_unchecked.patch"
fails = "bench:run/test=miss_bursts"

[[fault]]
patch = "build/tpf_900/faults/r5_ack_before_responses.patch"
fails = "bench:run/test=invalidation"

[[fault]]
patch = "build/tpf_900/faults/r6_old_prefetch_stays.patch"
fails = "bench:run/test=invalidation"

[[fault]]
patch = "build/tpf_900/faults/r6_old_prefetch_kept.patch"
fails = "bench:run/test=invalidation"

[[fault]]
patch = "build/tpf_900/faults/r8_sync_reset_assert.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "build/tpf_900/faults/p1_ack_ignores_old_entries.patch"
fails = "bench:run/test=invalidation"

[[fault]]
patch = "build/tpf_900/faults/p2_threshold_keeps_prefetch.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "build/tpf_900/faults/p3_probes_uncounted.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "build/tpf_900/faults/m1_answer_bubble_uncounted.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "build/tpf_900/faults/m2_epoch_frees_merged.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "build/tpf_900/faults/m3_issue_freed_prefetch.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "build/tpf_900/faults/m6_fill_frees_entry.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "build/tpf_900/faults/l7_ready_during_bist.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "build/tpf_900/faults/s1_stray_response_wakes.patch"
fails = "bench:run/test=directed"
