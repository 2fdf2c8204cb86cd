// Jacobi eigenvalue array: controller, matrix store and rotation units.
module ifd_jacobi #(
  parameter int ROT_UNITS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load_pending,
  output logic         load_start,
  input  logic         load_valid,
  input  logic [3:0]   load_slot,
  input  logic [191:0] load_entry,
  input  logic [4:0]   load_channel,
  input  logic [5:0]   load_exponent,
  input  logic         load_saturated,
  input  logic [11:0]  load_sequence,

  output logic         decomposition_done,
  output logic [191:0] eigenvalues,
  output logic [4:0]   result_channel,
  output logic [5:0]   result_exponent,
  output logic         result_saturated,
  output logic [11:0]  result_sequence,

  input  logic         vread_enable,
  input  logic [5:0]   vread_next_a,
  input  logic [5:0]   vread_next_b,
  output logic [47:0]  vread_data_a,
  output logic [47:0]  vread_data_b,

  input  logic         test_done,
  input  logic         test_done_next,
  input  logic         vread_enable_ahead,
  output logic         decomposition_done_next,
  output logic [15:0]  channel_cycles,
  input  logic         rot_skip_enable
);

  // Groups of element bits in the store, each with its own read selects and
  // row clock gates
  localparam int BIT_GROUPS = ROT_UNITS > 1 ? 8 : 1;

  logic [6*ROT_UNITS-1:0] turn_offset;
  logic [7:0] init_identity;
  logic [ROT_UNITS-1:0] unit_enable;
  logic [ROT_UNITS-1:0] turn_active;
  logic [ROT_UNITS-1:0] issue_valid;
  logic [11*ROT_UNITS-1:0] issue_tag;
  logic [8*ROT_UNITS*BIT_GROUPS-1:0] read_row_x;
  logic [16*ROT_UNITS*BIT_GROUPS-1:0] read_column_x;
  logic [8*ROT_UNITS*BIT_GROUPS-1:0] read_row_y;
  logic [16*ROT_UNITS*BIT_GROUPS-1:0] read_column_y;
  logic [48*ROT_UNITS-1:0] read_data_x;
  logic [48*ROT_UNITS-1:0] read_data_y;
  logic [48*ROT_UNITS-1:0] operand_x;
  logic [48*ROT_UNITS-1:0] operand_y;
  logic [ROT_UNITS-1:0] write_enable;
  logic [11*ROT_UNITS-1:0] write_tag;
  logic [48*ROT_UNITS-1:0] write_x;
  logic [48*ROT_UNITS-1:0] write_y;

  // CONTROL
  ifd_jacobi_ctrl #(
    .ROT_UNITS     (ROT_UNITS),
    .SELECT_COPIES (BIT_GROUPS)
  ) u_ctrl (
    .clk                (clk),
    .rst                (rst),
    .load_pending       (load_pending),
    .load_start         (load_start),
    .init_identity      (init_identity),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .vread_enable       (vread_enable),
    .vread_next_a       (vread_next_a),
    .vread_next_b       (vread_next_b),
    .test_done          (test_done),
    .test_done_next     (test_done_next),
    .vread_enable_ahead (vread_enable_ahead),
    .decomposition_done_next (decomposition_done_next),
    .decomposition_done (decomposition_done),
    .channel_cycles     (channel_cycles),
    .turn_offset        (turn_offset),
    .unit_enable        (unit_enable),
    .turn_active        (turn_active),
    .issue_valid        (issue_valid),
    .issue_tag          (issue_tag),
    .read_row_x         (read_row_x),
    .read_column_x      (read_column_x),
    .read_row_y         (read_row_y),
    .read_column_y      (read_column_y)
  );

  // MATRICES
  ifd_matrix_store #(
    .ROT_UNITS  (ROT_UNITS),
    .BIT_GROUPS (BIT_GROUPS)
  ) u_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_entry    (load_entry),
    .init_identity (init_identity),
    .read_row_x    (read_row_x),
    .read_column_x (read_column_x),
    .read_row_y    (read_row_y),
    .read_column_y (read_column_y),
    .read_data_x   (read_data_x),
    .read_data_y   (read_data_y),
    .write_enable  (write_enable),
    .write_tag     (write_tag),
    .write_x       (write_x),
    .write_y       (write_y),
    .diagonal      (eigenvalues)
  );

  // ROTATION UNITS
  for (genvar u = 0; u < ROT_UNITS; u++) begin : gen_unit
    ifd_rotation_unit u_unit (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .scan_in      (2'd0),
      .scan_out     (),
      .unit_enable  (unit_enable[u]),
      .skip_enable  (rot_skip_enable),
      .turn_active  (turn_active[u]),
      .turn_offset  (turn_offset[6*u +: 6]),
      .read_data_x  (read_data_x[48*u +: 48]),
      .read_data_y  (read_data_y[48*u +: 48]),
      .operand_x    (operand_x[48*u +: 48]),
      .operand_y    (operand_y[48*u +: 48]),
      .issue_valid  (issue_valid[u]),
      .issue_tag    (issue_tag[11*u +: 11]),
      .write_enable (write_enable[u]),
      .write_tag    (write_tag[11*u +: 11]),
      .write_x      (write_x[48*u +: 48]),
      .write_y      (write_y[48*u +: 48])
    );
  end

  assign vread_data_a = operand_x[47:0];
  assign vread_data_b = operand_y[47:0];

  // RESULT TAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      result_channel <= '0;
      result_exponent <= '0;
      result_saturated <= 1'b0;
      result_sequence <= '0;
    end else if (load_valid && load_slot == 4'd8) begin
      result_channel <= load_channel;
      result_exponent <= load_exponent;
      result_saturated <= load_saturated;
      result_sequence <= load_sequence;
    end
  end

endmodule
