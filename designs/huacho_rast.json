{
  "top": "huacho_rast",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/huacho_rast.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_csa_tree.sv",
    "rtl/rast_dispatch.sv",
    "rtl/rast_intake.sv",
    "rtl/rast_lane_fifo.sv",
    "rtl/rast_quad_merge.sv",
    "rtl/rast_reset_pipe.sv",
    "rtl/rast_setup.sv",
    "rtl/rast_spine_stage.sv",
    "rtl/rast_walker.sv",
    "rtl/walker_bcast.sv",
    "rtl/walker_emit.sv",
    "rtl/walker_queue.sv",
    "rtl/walker_sample.sv",
    "rtl/walker_step.sv",
    "rtl/walker_tiles.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "huacho_rast_tb",
    "files": [
      "tb/rast_tb_pkg.sv",
      "tb/huacho_rast_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=fill",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stamps +seed=9",
      "+test=stamps +seed=10",
      "+test=slopes +seed=11",
      "+test=edges +seed=3",
      "+test=extremes +seed=4",
      "+test=backpressure +seed=5",
      "+test=reset +seed=6",
      "+test=config +seed=7",
      "+test=idle +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rast_model.py",
  "macros": [
    "rast_walker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/huacho_rast/config.mk",
    "sdc": [
      "constraints/huacho_rast_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
