{
  "top": "cmap_top",
  "files": [
    "rtl/cmap_sram.sv",
    "rtl/cmap_clock_gate.sv",
    "rtl/cmap_reciprocal_rom.sv",
    "rtl/cmap_part_average.sv",
    "rtl/cmap_threshold.sv",
    "rtl/cmap_bist_collar.sv",
    "rtl/cmap_part_fifo.sv",
    "rtl/cmap_part_arb.sv",
    "rtl/cmap_cell_buffer.sv",
    "rtl/cmap_cell_update.sv",
    "rtl/cmap_part.sv",
    "rtl/cmap_sync.sv",
    "rtl/cmap_reset_sync.sv",
    "rtl/cmap_ring_handshake.sv",
    "rtl/cmap_ring.sv",
    "rtl/cmap_tap.sv",
    "rtl/cmap_bist_ctrl.sv",
    "rtl/cmap_core_bist.sv",
    "rtl/cmap_fifo.sv",
    "rtl/cmap_sine_rom.sv",
    "rtl/cmap_ray_gen.sv",
    "rtl/cmap_scroll.sv",
    "rtl/cmap_router.sv",
    "rtl/cmap_interp.sv",
    "rtl/cmap_core_ctrl.sv",
    "rtl/cmap_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cmap_tb",
    "files": [
      "tb/cmap_tb_pkg.sv",
      "tb/cmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=scroll",
      "+test=steady",
      "+test=config",
      "+test=flow",
      "+test=bistmid",
      "+test=depth",
      "+test=testreset +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmap_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "cmap_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cmap_top/config.mk",
    "sdc": [
      "constraints/cmap_top/cmap_top.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
