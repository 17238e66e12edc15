{
  "top": "sidelink_detector",
  "files": [
    "rtl/sidelink_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/pst_pipeline.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/core_config.sv",
    "rtl/re_ingress.sv",
    "rtl/symbol_store.sv",
    "rtl/correlator_lane.sv",
    "rtl/decision_unit.sv",
    "rtl/derate_matcher.sv",
    "rtl/list_decoder.sv",
    "rtl/result_egress.sv",
    "rtl/sidelink_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sidelink_detector_tb",
    "files": ["tb/sidelink_detector_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/generate_cases.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sidelink_detector.sdc"]},
  "goal": {"figure": "bench_candidate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
