rtl/ifd_sync.sv
rtl/ifd_reset_sync.sv
rtl/ifd_clock_gate.sv
rtl/ifd_sram_2p_256x32.sv
rtl/ifd_sram_1p_256x64.sv
rtl/ifd_ingest.sv
rtl/ifd_acc_ctrl.sv
rtl/ifd_acc_lane.sv
rtl/ifd_snapshot.sv
rtl/ifd_rotation_unit.sv
rtl/ifd_matrix_store.sv
rtl/ifd_jacobi_ctrl.sv
rtl/ifd_jacobi.sv
rtl/ifd_excess.sv
rtl/ifd_report_fifo.sv
rtl/ifd_reg_port.sv
rtl/ifd_regs.sv
rtl/ifd.sv
tools/xcheck/ifd_xcheck_tb.sv
