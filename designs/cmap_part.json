{
  "top": "cmap_part",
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
    "rtl/cmap_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cmap_part_tb",
    "files": [
      "tb/cmap_tb_pkg.sv",
      "tb/cmap_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=part_workload",
      "+test=part_sweeps",
      "+test=part_column",
      "+test=part_fill",
      "+test=part_replay",
      "+test=part_bist",
      "+test=part_resets +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmap_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cmap_part/config.mk",
    "sdc": [
      "constraints/cmap_part/cmap_part.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
