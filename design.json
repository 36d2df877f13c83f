{
  "top": "bshe",
  "files": [
    "rtl/bshe_pkg.sv",
    "rtl/bshe_clock_gate.sv",
    "rtl/bshe_cfg_clock.sv",
    "rtl/bshe_sram_2048x39.sv",
    "rtl/bshe_sram_256x128.sv",
    "rtl/bshe_sram_64x28.sv",
    "rtl/bshe_cfg.sv",
    "rtl/bshe_axis_in.sv",
    "rtl/bshe_sequencer.sv",
    "rtl/bshe_forward.sv",
    "rtl/bshe_reverse.sv",
    "rtl/bshe_lane_normalize.sv",
    "rtl/bshe_lane_cost.sv",
    "rtl/bshe_lane_code_set.sv",
    "rtl/bshe_lane_tree.sv",
    "rtl/bshe_lane.sv",
    "rtl/bshe_aux_tree.sv",
    "rtl/bshe_header.sv",
    "rtl/bshe_emit.sv",
    "rtl/bshe_packer.sv",
    "rtl/bshe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bshe_tb",
    "files": [
      "tb/bshe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=review",
      "+test=short_after_long",
      "+test=switch0,uniform_map",
      "+test=malformed,clear,clear_traffic,clear_edges,clear_reads,clear_first,clear_reset +seed=6",
      "+test=modes",
      "+test=reset_core +seed=3",
      "+test=reset_bus,reset_abandon +seed=4",
      "+test=reset_both +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bshe_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_metablock_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
