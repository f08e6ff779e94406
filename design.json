{
  "top": "tpf",
  "files": [
    "rtl/tpf_pkg.sv",
    "rtl/tpf_synchronizer.sv",
    "rtl/tpf_reset_synchronizer.sv",
    "rtl/tpf_clock_gate.sv",
    "rtl/tpf_sram_256x34.sv",
    "rtl/tpf_sram_256x32.sv",
    "rtl/tpf_sram_128x64_2p.sv",
    "rtl/tpf_mbist_collar.sv",
    "rtl/tpf_mbist_collar_2p.sv",
    "rtl/tpf_mbist.sv",
    "rtl/tpf_tap.sv",
    "rtl/tpf_ring_node.sv",
    "rtl/tpf_csr.sv",
    "rtl/tpf_request_port.sv",
    "rtl/tpf_lookup.sv",
    "rtl/tpf_miss_queue.sv",
    "rtl/tpf_walk_port.sv",
    "rtl/tpf_stream_detector.sv",
    "rtl/tpf_prefetch_issue.sv",
    "rtl/tpf_invalidation.sv",
    "rtl/tpf_response.sv",
    "rtl/tpf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.205, "target_ns": 1.205},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "tap_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "tap_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tpf_tb",
    "files": ["tb/tpf_sram_fault_pkg.sv", "tb/tpf_reference.sv", "tb/tpf_ring_master.sv", "tb/tpf_tap_driver.sv", "tb/tpf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=strided_hits", "+test=same_page_hits", "+test=random_hits", "+test=miss_bursts", "+test=invalidation", "+test=core_reset", "+test=ring_tap_reset", "+test=reset_lengths", "+test=ring", "+test=mbist", "+test=directed"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tpf_reference.sv",
  "macros": ["fakeram7_256x34", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tpf_func.sdc"]},
  "goal": {"figure": "bench_hit_lookups_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
