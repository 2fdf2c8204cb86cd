// Co-channel interference detector: top level.
`ifndef ROT_UNITS
`define ROT_UNITS 1
`endif

module ifd #(
  parameter int ROT_UNITS = `ROT_UNITS
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // CHANNELIZER LINK
  input  logic         chn_valid,
  output logic         chn_ready,
  input  logic [199:0] chn_data,

  // REPORT LINK
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         rst;
  logic         reg_rst;

  // configuration
  logic         enable;
  logic [2:0]   k;
  logic [12:0]  window_length;
  logic [15:0]  threshold;
  logic [23:0]  floor;
  logic [3:0]   control_reserved;
  (* keep *) logic status_read_strobe;  // clear-on-read strobe kept for the respin

  // events
  logic         event_tag_range;
  logic         event_tag_sequence;
  logic         event_drop;
  logic         event_overrun;
  logic         event_saturated;

  // ingest to accumulator
  logic         slot_valid;
  logic [3:0]   slot_index;
  logic [4:0]   slot_channel;
  logic [191:0] lane_samples;

  // accumulator
  logic         lane_valid;
  logic         lane_first;
  logic [7:0]   lane_addr;
  logic [7:0]   lane_overflow;
  logic [255:0] lane_sums;
  logic [127:0] lane_magnitudes;
  logic         snapshot_write;
  logic [7:0]   snapshot_addr;
  logic [4:0]   snapshot_channel;
  logic         snapshot_close;
  logic         close_saturated;

  // snapshot to Jacobi array
  logic         load_pending;
  logic         load_start;
  logic         load_valid;
  logic [3:0]   load_slot;
  logic [191:0] load_entry;
  logic [4:0]   load_channel;
  logic [5:0]   load_exponent;
  logic         load_saturated;
  logic [11:0]  load_sequence;

  // Jacobi array to excess test
  logic         decomposition_done;
  logic [191:0] eigenvalues;
  logic [4:0]   result_channel;
  logic [5:0]   result_exponent;
  logic         result_saturated;
  logic [11:0]  result_sequence;
  logic         vread_enable;
  logic         vread_enable_ahead;
  logic         test_done_next;
  logic         decomposition_done_next;
  logic [5:0]   vread_next_a;
  logic [5:0]   vread_next_b;
  logic [47:0]  vread_data_a;
  logic [47:0]  vread_data_b;
  logic         test_done;
  logic [15:0]  channel_cycles;

  // reports and diagnostics
  logic         report_valid;
  logic [63:0]  report_data;
  logic [31:0]  diag_head;
  logic [255:0] diag_ranks;

  // register port crossing
  logic         cross_request;
  logic         cross_we;
  logic [7:0]   cross_addr;
  logic [23:0]  cross_wdata;
  logic         cross_ack;
  logic         cross_ready;
  logic [31:0]  cross_rdata;

  // RESETS
  ifd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  ifd_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .rst       (reg_rst)
  );

  // INGEST AND ACCUMULATOR
  ifd_ingest u_ingest (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .enable             (enable),
    .chn_valid          (chn_valid),
    .chn_ready          (chn_ready),
    .chn_data           (chn_data),
    .event_tag_range    (event_tag_range),
    .event_tag_sequence (event_tag_sequence),
    .slot_valid         (slot_valid),
    .slot_index         (slot_index),
    .slot_channel       (slot_channel),
    .lane_samples       (lane_samples)
  );

  ifd_acc_ctrl u_acc_ctrl (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .enable           (enable),
    .window_length    (window_length),
    .slot_valid       (slot_valid),
    .slot_index       (slot_index),
    .slot_channel     (slot_channel),
    .lane_overflow    (lane_overflow),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_addr        (lane_addr),
    .snapshot_write   (snapshot_write),
    .snapshot_addr    (snapshot_addr),
    .snapshot_channel (snapshot_channel),
    .snapshot_close   (snapshot_close),
    .close_saturated  (close_saturated)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ifd_acc_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .valid          (lane_valid),
      .first          (lane_first),
      .addr           (lane_addr),
      .samples        (lane_samples[48*lane +: 48]),
      .snapshot_write (snapshot_write),
      .sum_data       (lane_sums[64*lane +: 64]),
      .magnitude      (lane_magnitudes[32*lane +: 32]),
      .overflow_re    (lane_overflow[2*lane]),
      .overflow_im    (lane_overflow[2*lane+1])
    );
  end

  // SNAPSHOT BUFFER
  ifd_snapshot u_snapshot (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lane_sums       (lane_sums),
    .lane_magnitudes (lane_magnitudes),
    .write           (snapshot_write),
    .write_addr      (snapshot_addr),
    .write_channel   (snapshot_channel),
    .close           (snapshot_close),
    .close_saturated (close_saturated),
    .load_pending    (load_pending),
    .load_start      (load_start),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_entry      (load_entry),
    .load_channel    (load_channel),
    .load_exponent   (load_exponent),
    .load_saturated  (load_saturated),
    .load_sequence   (load_sequence),
    .event_overrun   (event_overrun),
    .event_saturated (event_saturated)
  );

  // JACOBI ARRAY
  ifd_jacobi #(
    .ROT_UNITS (ROT_UNITS)
  ) u_jacobi (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .load_pending       (load_pending),
    .load_start         (load_start),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_entry         (load_entry),
    .load_channel       (load_channel),
    .load_exponent      (load_exponent),
    .load_saturated     (load_saturated),
    .load_sequence      (load_sequence),
    .decomposition_done (decomposition_done),
    .eigenvalues        (eigenvalues),
    .result_channel     (result_channel),
    .result_exponent    (result_exponent),
    .result_saturated   (result_saturated),
    .result_sequence    (result_sequence),
    .vread_enable       (vread_enable),
    .vread_next_a       (vread_next_a),
    .vread_next_b       (vread_next_b),
    .vread_data_a       (vread_data_a),
    .vread_data_b       (vread_data_b),
    .test_done          (test_done),
    .test_done_next     (test_done_next),
    .vread_enable_ahead (vread_enable_ahead),
    .decomposition_done_next (decomposition_done_next),
    .channel_cycles     (channel_cycles),
    .rot_skip_enable    (control_reserved[0])
  );

  // EXCESS TEST AND REPORTS
  ifd_excess u_excess (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .k                  (k),
    .threshold          (threshold),
    .floor              (floor),
    .decomposition_done (decomposition_done),
    .decomposition_done_next (decomposition_done_next),
    .eigenvalues        (eigenvalues),
    .result_channel     (result_channel),
    .result_exponent    (result_exponent),
    .result_saturated   (result_saturated),
    .result_sequence    (result_sequence),
    .vread_enable       (vread_enable),
    .vread_next_a       (vread_next_a),
    .vread_next_b       (vread_next_b),
    .vread_data_a       (vread_data_a),
    .vread_data_b       (vread_data_b),
    .test_done          (test_done),
    .test_done_next     (test_done_next),
    .vread_enable_ahead (vread_enable_ahead),
    .report_valid       (report_valid),
    .report_data        (report_data),
    .diag_head          (diag_head),
    .diag_ranks         (diag_ranks)
  );

  ifd_report_fifo u_report_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (report_valid),
    .push_data  (report_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .event_drop (event_drop)
  );

  // REGISTERS
  ifd_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cross_request (cross_request),
    .cross_we      (cross_we),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_ready   (cross_ready),
    .cross_rdata   (cross_rdata)
  );

  ifd_regs #(
    .ROT_UNITS (ROT_UNITS)
  ) u_regs (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cross_request      (cross_request),
    .cross_we           (cross_we),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_ack          (cross_ack),
    .cross_ready        (cross_ready),
    .cross_rdata        (cross_rdata),
    .enable             (enable),
    .k                  (k),
    .window_length      (window_length),
    .threshold          (threshold),
    .floor              (floor),
    .control_reserved   (control_reserved),
    .status_read_strobe (status_read_strobe),
    .event_tag_range    (event_tag_range),
    .event_tag_sequence (event_tag_sequence),
    .event_drop         (event_drop),
    .event_overrun      (event_overrun),
    .event_saturated    (event_saturated),
    .channel_cycles     (channel_cycles),
    .diag_head          (diag_head),
    .diag_ranks         (diag_ranks)
  );

  // Chains are stitched in the layout, which rewires these ports
  assign scan_out = 16'd0;

endmodule
