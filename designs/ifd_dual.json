{
  "top": "ifd",
  "files": [
    "rtl/ifd_sync.sv",
    "rtl/ifd_reset_sync.sv",
    "rtl/ifd_clock_gate.sv",
    "rtl/ifd_sram_2p_256x32.sv",
    "rtl/ifd_sram_1p_256x64.sv",
    "rtl/ifd_ingest.sv",
    "rtl/ifd_acc_ctrl.sv",
    "rtl/ifd_acc_lane.sv",
    "rtl/ifd_snapshot.sv",
    "rtl/ifd_rotation_unit.sv",
    "rtl/ifd_matrix_store.sv",
    "rtl/ifd_jacobi_ctrl.sv",
    "rtl/ifd_jacobi.sv",
    "rtl/ifd_excess.sv",
    "rtl/ifd_report_fifo.sv",
    "rtl/ifd_reg_port.sv",
    "rtl/ifd_regs.sv",
    "rtl/ifd.sv"
  ],
  "inc": [],
  "defines": [
    "ROT_UNITS=2"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.88,
      "target_ns": 5.88
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ifd_tb",
    "files": [
      "tb/ifd_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CASE_FOLDER=\"tests/cases/units_2\""
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_edges",
      "+test=tag_errors",
      "+test=backpressure",
      "+test=saturation",
      "+test=zero_offdiag",
      "+test=single_carrier,spread_carriers",
      "+test=registers",
      "+test=overrun,overrun_race",
      "+test=high_k"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ifd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ifd_rotation_unit"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dual/config.tcl",
    "sdc": [
      "constraints/ifd_dual_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
