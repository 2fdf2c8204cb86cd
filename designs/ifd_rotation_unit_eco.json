{
  "top": "ifd_rotation_unit",
  "files": [
    "build/ifd_rotation_unit_eco/src/rtl/ifd_clock_gate.sv",
    "build/ifd_rotation_unit_eco/src/rtl/ifd_rotation_unit.sv"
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
      "build/ifd_rotation_unit_eco/src/rtl/ifd_sync.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_reset_sync.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_sram_2p_256x32.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_sram_1p_256x64.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_ingest.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_acc_ctrl.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_acc_lane.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_snapshot.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_matrix_store.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_jacobi_ctrl.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_jacobi.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_excess.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_report_fifo.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_reg_port.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd_regs.sv",
      "build/ifd_rotation_unit_eco/src/rtl/ifd.sv",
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
