{
  "top": "ifd_rotation_unit",
  "files": [
    "rtl/ifd_clock_gate.sv",
    "rtl/ifd_rotation_unit.sv"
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
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ifd_tb",
    "files": [
      "rtl/ifd_sync.sv",
      "rtl/ifd_reset_sync.sv",
      "rtl/ifd_sram_2p_256x32.sv",
      "rtl/ifd_sram_1p_256x64.sv",
      "rtl/ifd_ingest.sv",
      "rtl/ifd_acc_ctrl.sv",
      "rtl/ifd_acc_lane.sv",
      "rtl/ifd_snapshot.sv",
      "rtl/ifd_matrix_store.sv",
      "rtl/ifd_jacobi_ctrl.sv",
      "rtl/ifd_jacobi.sv",
      "rtl/ifd_excess.sv",
      "rtl/ifd_report_fifo.sv",
      "rtl/ifd_reg_port.sv",
      "rtl/ifd_regs.sv",
      "rtl/ifd.sv",
      "tb/ifd_tb.sv"
    ],
    "inc": [],
    "defines": [
      "ROT_UNITS=2",
      "CASE_FOLDER=\"tests/cases/units_2\""
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_jacobi.gen_unit[0].u_unit",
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
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rotation_unit/config.tcl",
    "sdc": [
      "constraints/ifd_rotation_unit_func.sdc"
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
