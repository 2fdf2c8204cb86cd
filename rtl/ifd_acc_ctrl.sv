// Accumulator control: window counts, lane commands, snapshot writes and saturation per channel.
module ifd_acc_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [12:0] window_length,
  input  logic        slot_valid,
  input  logic [3:0]  slot_index,
  input  logic [4:0]  slot_channel,
  input  logic [7:0]  lane_overflow,
  output logic        lane_valid,
  output logic        lane_first,
  output logic [7:0]  lane_addr,
  output logic        snapshot_write,
  output logic [7:0]  snapshot_addr,
  output logic [4:0]  snapshot_channel,
  output logic        snapshot_close,
  output logic        close_saturated
);

  localparam int CHANNELS = 24;
  localparam int SLOTS = 9;

  // WINDOW COUNTS
  // Each channel keeps the number of vectors still to come in its open window.
  logic [CHANNELS-1:0] window_open_q;
  logic [11:0]         remaining_q [CHANNELS];
  logic                vector_start;
  logic                window_first;
  logic [11:0]         remaining_next;
  logic                window_last;
  logic                window_clk;

  assign vector_start = slot_valid & (slot_index == 4'd0);
  assign window_first = ~window_open_q[slot_channel];
  assign remaining_next = window_first ? 12'(window_length - 13'd1) : remaining_q[slot_channel] - 12'd1;
  assign window_last = remaining_next == 12'd0;

  ifd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (rst | ~enable | vector_start),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_open_q <= '0;
    end else if (~enable) begin
      window_open_q <= '0;
    end else if (vector_start) begin
      window_open_q[slot_channel] <= ~window_last;
    end
  end

  always_ff @(posedge window_clk) begin
    if (vector_start & enable) begin
      remaining_q[slot_channel] <= remaining_next;
    end
  end

  // LANE COMMANDS
  // A vector whose first slot meets a disabled block is dropped whole.
  logic       vector_enabled_q;
  logic       vector_last_q;
  logic [7:0] channel_base;

  assign channel_base = {slot_channel, 3'b000} + {3'b000, slot_channel};

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_enabled_q <= 1'b0;
      vector_last_q <= 1'b0;
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_addr <= 8'd0;
    end else begin
      if (vector_start) begin
        vector_enabled_q <= enable;
        vector_last_q <= window_last;
        lane_first <= window_first;
      end
      lane_valid <= slot_valid & (vector_start ? enable : vector_enabled_q);
      lane_addr <= channel_base + {4'd0, slot_index};
    end
  end

  // WRITE PIPELINE
  logic [3:1] valid_q;
  logic [2:1] last_q;
  logic [3:1] first_q;
  logic [3:0] slot_last_q;
  logic [7:0] addr_q [1:2];
  logic [4:0] channel_q [0:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:1], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot_last_q <= {slot_last_q[2:0], slot_index == 4'(SLOTS - 1)};
    channel_q[0] <= slot_channel;
    channel_q[1] <= channel_q[0];
    channel_q[2] <= channel_q[1];
    addr_q[1] <= lane_addr;
    addr_q[2] <= addr_q[1];
    first_q <= {first_q[2:1], lane_first};
    last_q <= {last_q[1], vector_last_q};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_write <= 1'b0;
      snapshot_close <= 1'b0;
      snapshot_addr <= 8'd0;
      snapshot_channel <= 5'd0;
    end else begin
      snapshot_write <= valid_q[2] & last_q[2];
      snapshot_close <= valid_q[2] & last_q[2] & slot_last_q[2];
      snapshot_addr <= addr_q[2];
      snapshot_channel <= channel_q[2];
    end
  end

  // SATURATION
  // The lanes' overflow flags belong to the vector in the write stage.
  logic                any_overflow;
  logic                vector_saturated_q;
  logic                window_saturated;
  logic [CHANNELS-1:0] saturated_q;
  logic                saturation_clk;

  assign any_overflow = |lane_overflow;
  assign window_saturated = (~first_q[3] & saturated_q[snapshot_channel]) | vector_saturated_q | any_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_saturated_q <= 1'b0;
      close_saturated <= 1'b0;
    end else begin
      if (valid_q[3]) begin
        vector_saturated_q <= ~slot_last_q[3] & (vector_saturated_q | any_overflow);
      end
      close_saturated <= window_saturated;
    end
  end

  ifd_clock_gate u_saturation_gate (
    .clk         (clk),
    .enable      (rst | (valid_q[3] & slot_last_q[3])),
    .test_enable (scan_en),
    .gclk        (saturation_clk)
  );

  always_ff @(posedge saturation_clk) begin
    if (rst) begin
      saturated_q <= '0;
    end else if (valid_q[3] & slot_last_q[3]) begin
      saturated_q[snapshot_channel] <= window_saturated;
    end
  end

endmodule
