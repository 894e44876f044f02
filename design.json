{
  "top": "cetus_urpf",
  "files": [
    "rtl/urpf_pkg.sv",
    "rtl/urpf_sync.sv",
    "rtl/urpf_reset_sync.sv",
    "rtl/urpf_clock_gate.sv",
    "rtl/urpf_sram_root.sv",
    "rtl/urpf_sram_node.sv",
    "rtl/urpf_sram_result.sv",
    "rtl/urpf_sram_bitmap.sv",
    "rtl/urpf_ingress.sv",
    "rtl/urpf_req_xbar.sv",
    "rtl/urpf_node_stage.sv",
    "rtl/urpf_lane.sv",
    "rtl/urpf_rsp_xbar.sv",
    "rtl/urpf_window.sv",
    "rtl/urpf_update_apb.sv",
    "rtl/urpf_update_core.sv",
    "rtl/cetus_urpf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cetus_urpf_tb",
    "files": ["tb/cetus_urpf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=rates", "+test=update", "+test=staging", "+test=apb_reset_fill", "+test=core_reset_command", "+test=first_access", "+test=ready_reset", "+test=reset_alone", "+test=apb_map,core_reset_twice"]
  },
  "spec": "doc/plan.rst",
  "model": "model/urpf_model.py",
  "macros": ["fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cetus_urpf_func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
