{
  "top": "girasol_det",
  "files": [
    "build/girasol_det_1250/src/rtl/girasol_det_pkg.sv",
    "build/girasol_det_1250/src/rtl/clock_gate.sv",
    "build/girasol_det_1250/src/rtl/sync_cell.sv",
    "build/girasol_det_1250/src/rtl/reset_sync.sv",
    "build/girasol_det_1250/src/rtl/requant.sv",
    "build/girasol_det_1250/src/rtl/linebuf_ram.sv",
    "build/girasol_det_1250/src/rtl/reader_align.sv",
    "build/girasol_det_1250/src/rtl/conv_layer.sv",
    "build/girasol_det_1250/src/rtl/fusion_layer.sv",
    "build/girasol_det_1250/src/rtl/output_layer.sv",
    "build/girasol_det_1250/src/rtl/zone_ram.sv",
    "build/girasol_det_1250/src/rtl/zone_ctrl.sv",
    "build/girasol_det_1250/src/rtl/reg_file.sv",
    "build/girasol_det_1250/src/rtl/apb_bridge.sv",
    "build/girasol_det_1250/src/rtl/girasol_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "girasol_det_tb",
    "files": [
      "build/girasol_det_1250/src/tb/girasol_det_tb.sv"
    ],
    "inc": [
      "build/girasol_det_1250/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=offsets",
      "+test=zone_sweep +then=status_edge",
      "+test=apb",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_main +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_both +seed=4",
      "+test=reset_rise"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/girasol_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llrs_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
