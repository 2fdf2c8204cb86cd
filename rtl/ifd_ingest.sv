// Channelizer vector ingest with tag checks and per-lane sample sequencing.
module ifd_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         chn_valid,
  output logic         chn_ready,
  input  logic [199:0] chn_data,
  output logic         event_tag_range,
  output logic         event_tag_sequence,
  output logic         slot_valid,
  output logic [3:0]   slot_index,
  output logic [4:0]   slot_channel,
  output logic [191:0] lane_samples
);

  localparam int LANES = 4;
  localparam int SLOTS = 9;
  localparam int BUFFER_BITS = 197;

  // Beam pairs of the entries in row-major order of the upper triangle
  function automatic logic [215:0] entry_table();
    int entry;
    entry_table = '0;
    entry = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = row; column < 8; column++) begin
        entry_table[6*entry +: 3] = 3'(row);
        entry_table[6*entry + 3 +: 3] = 3'(column);
        entry++;
      end
    end
  endfunction

  localparam logic [215:0] ENTRY_PAIRS = entry_table();

  // PIN STAGE
  // The pin data is read only while pin_valid_q is set, so it loads only with a transfer.
  logic [BUFFER_BITS-1:0] pin_data_q;
  logic         pin_valid_q;
  logic         transfer;
  logic         pin_clk;

  assign transfer = chn_valid & chn_ready;

  ifd_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data_q <= chn_data[BUFFER_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= transfer;
    end
  end

  // TAG CHECKS
  logic [4:0] pin_tag;
  logic       tag_in_range;
  logic [4:0] expected_tag_q;
  logic       reference_valid_q;

  assign pin_tag = pin_data_q[196:192];
  assign tag_in_range = pin_tag < 5'd24;

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_valid_q <= 1'b0;
      expected_tag_q <= 5'd0;
      event_tag_range <= 1'b0;
      event_tag_sequence <= 1'b0;
    end else begin
      event_tag_range <= pin_valid_q & ~tag_in_range;
      event_tag_sequence <= pin_valid_q & tag_in_range & reference_valid_q & (pin_tag != expected_tag_q);
      if (pin_valid_q & tag_in_range) begin
        reference_valid_q <= 1'b1;
        expected_tag_q <= (pin_tag == 5'd23) ? 5'd0 : pin_tag + 5'd1;
      end
    end
  end

  // VECTOR BUFFERS
  // A vector taken while the block is disabled passes the buffers like any
  // other, so the source sees the same flow control, and is marked discarded.
  logic [1:0] buffer_full_q;
  logic [1:0] buffer_full_next;
  logic       write_pointer_q;
  logic       read_pointer_q;
  logic       read_pointer_next;
  logic       buffer_write;
  logic [1:0] buffer_load;
  logic [1:0] buffer_clk;

  assign buffer_write = pin_valid_q & tag_in_range;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_load[b] = buffer_write & (write_pointer_q == b[0]);

    ifd_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[b]),
      .test_enable (scan_en),
      .gclk        (buffer_clk[b])
    );

    logic [BUFFER_BITS-1:0] data_q;
    logic                   enabled_q;

    always_ff @(posedge buffer_clk[b]) begin
      data_q <= pin_data_q;
      enabled_q <= enable;
    end
  end

  // SLOT SEQUENCER
  logic       active;
  logic       release_buffer;
  logic [3:0] slot_q;
  logic [3:0] slot_next;
  logic       active_next;

  assign active = buffer_full_q[read_pointer_q];
  assign release_buffer = active & (slot_q == 4'(SLOTS - 1));
  assign read_pointer_next = read_pointer_q ^ release_buffer;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_full_next[b] = buffer_full_q[b];
      if (release_buffer & (read_pointer_q == b[0])) begin
        buffer_full_next[b] = 1'b0;
      end
      if (buffer_load[b]) begin
        buffer_full_next[b] = 1'b1;
      end
    end
  end

  assign active_next = buffer_full_next[read_pointer_next];
  assign slot_next = (active & ~release_buffer) ? slot_q + 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full_q <= 2'b00;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      slot_q <= 4'd0;
    end else begin
      buffer_full_q <= buffer_full_next;
      write_pointer_q <= write_pointer_q ^ buffer_write;
      read_pointer_q <= read_pointer_next;
      slot_q <= slot_next;
    end
  end

  // READY
  // A buffer whose vector is in its last two slots counts as free, because a
  // vector taken in the next cycle reaches the buffers only after it is released.
  logic [1:0] occupancy_next;
  logic       releasing_soon;

  assign releasing_soon = active_next & (slot_next >= 4'(SLOTS - 2));
  assign occupancy_next = 2'(buffer_full_next[0]) + 2'(buffer_full_next[1]) + 2'(transfer) - 2'(releasing_soon);

  always_ff @(posedge clk) begin
    if (rst) begin
      chn_ready <= 1'b0;
    end else begin
      chn_ready <= occupancy_next < 2'd2;
    end
  end

  // LANE BUSES
  // A lane reads its samples only in a cycle whose lane_valid is set, which follows a cycle with slot_valid
  // set, so the samples load only with slot_valid. The slot is decoded a cycle early, into a copy for each
  // lane, because its selects reach the whole pin edge.
  logic [BUFFER_BITS-1:0] active_vector;
  logic                   active_enabled;
  logic [191:0]           lane_samples_next;
  logic                   samples_clk;
  logic [SLOTS-1:0]       slot_select_q [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        slot_select_q[lane] <= SLOTS'(1);
      end else begin
        slot_select_q[lane] <= SLOTS'(1) << slot_next;
      end
    end
  end

  assign active_vector = read_pointer_q ? g_buffer[1].data_q : g_buffer[0].data_q;
  assign active_enabled = read_pointer_q ? g_buffer[1].enabled_q : g_buffer[0].enabled_q;
  assign slot_valid = active & active_enabled;
  assign slot_index = slot_q;
  assign slot_channel = slot_valid ? active_vector[196:192] : 5'd0;

  always_comb begin
    lane_samples_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        lane_samples_next[48*lane +: 24] = lane_samples_next[48*lane +: 24]
            | ({24{slot_select_q[lane][slot]}} & active_vector[24*ENTRY_PAIRS[6*(SLOTS*lane + slot) +: 3] +: 24]);
        lane_samples_next[48*lane + 24 +: 24] = lane_samples_next[48*lane + 24 +: 24]
            | ({24{slot_select_q[lane][slot]}} & active_vector[24*ENTRY_PAIRS[6*(SLOTS*lane + slot) + 3 +: 3] +: 24]);
      end
    end
  end

  ifd_clock_gate u_samples_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gclk        (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    lane_samples <= lane_samples_next;
  end

endmodule
