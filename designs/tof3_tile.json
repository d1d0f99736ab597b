{
  "top": "tof3_tile",
  "files": [
    "rtl/tof_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/square_diff.sv",
    "rtl/square_dt.sv",
    "rtl/radicand_sum.sv",
    "rtl/isqrt_pipe.sv",
    "rtl/weighted_sum.sv",
    "rtl/evaluator.sv",
    "rtl/tile_in.sv",
    "rtl/tile_best.sv",
    "rtl/tof3_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tof_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x64.sv",
      "rtl/sram_512x64.sv",
      "rtl/secded_encode.sv",
      "rtl/secded_decode.sv",
      "rtl/sram_select.sv",
      "rtl/lane_mem.sv",
      "rtl/mbist.sv",
      "rtl/in_stage.sv",
      "rtl/xing_ctrl.sv",
      "rtl/merge.sv",
      "rtl/bcast.sv",
      "rtl/reg_bridge.sv",
      "rtl/reg_file.sv",
      "rtl/reduce.sv",
      "rtl/out_stage.sv",
      "rtl/tof3_top.sv",
      "tb/tof_pins.sv",
      "tb/tof_ref_pkg.sv",
      "tb/tof_bench_pkg.sv",
      "tb/tof_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset1",
      "+test=offset2",
      "+test=sparse",
      "+test=weights",
      "+test=extremes",
      "+test=reframe",
      "+test=ecc",
      "+test=settings",
      "+test=cfg_reset",
      "+test=core_reset"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/tof_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tof3_tile.tcl",
    "sdc": [
      "constraints/tof3_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Case for HPM-Based Baugh-Wooley Multipliers"
    ]
  }
}
