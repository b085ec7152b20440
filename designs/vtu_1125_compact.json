{
  "top": "vtu",
  "files": [
    "build/vtu_1125/rtl/vtu_pkg.sv",
    "build/vtu_1125/rtl/vtu_clock_gate.sv",
    "build/vtu_1125/rtl/vtu_sync.sv",
    "build/vtu_1125/rtl/vtu_reset_sync.sv",
    "build/vtu_1125/rtl/vtu_sram_sp_64x256.sv",
    "build/vtu_1125/rtl/vtu_sram_sp_128x64.sv",
    "build/vtu_1125/rtl/vtu_sram_2c_128x64.sv",
    "build/vtu_1125/rtl/vtu_req_in.sv",
    "build/vtu_1125/rtl/vtu_seg_table.sv",
    "build/vtu_1125/rtl/vtu_addr_gen.sv",
    "build/vtu_1125/rtl/vtu_lookup_xbar.sv",
    "build/vtu_1125/rtl/vtu_tc_bank.sv",
    "build/vtu_1125/rtl/vtu_miss_table.sv",
    "build/vtu_1125/rtl/vtu_park.sv",
    "build/vtu_1125/rtl/vtu_result.sv",
    "build/vtu_1125/rtl/vtu_apb.sv",
    "build/vtu_1125/rtl/vtu_ctrl.sv",
    "build/vtu_1125/rtl/vtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtu_tb",
    "files": [
      "tb/levels/vtu_1125.sv",
      "tb/vtu_ref_model.sv",
      "tb/vtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=apb",
      "+test=errors",
      "+test=full",
      "+test=core_reset,command_around_reset",
      "+test=apb_reset,apb_reset_seen",
      "+test=conflicts",
      "+test=invalidate_replay",
      "+test=segment_write",
      "+test=miss_ready,park_link_high",
      "+test=model_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vtu_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vtu_1125_compact.mk",
    "sdc": [
      "constraints/vtu_1125_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
