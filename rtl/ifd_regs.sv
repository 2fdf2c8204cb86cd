// Register map and core side of the register port handshake.
module ifd_regs #(
  parameter int ROT_UNITS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // CROSSING FROM THE REGISTER PORT
  input  logic         cross_request,
  input  logic         cross_we,
  input  logic [7:0]   cross_addr,
  input  logic [23:0]  cross_wdata,
  output logic         cross_ack,
  output logic         cross_ready,
  output logic [31:0]  cross_rdata,

  // CONFIGURATION
  output logic         enable,
  output logic [2:0]   k,
  output logic [12:0]  window_length,
  output logic [15:0]  threshold,
  output logic [23:0]  floor,
  output logic [3:0]   control_reserved,
  output logic         status_read_strobe,

  // EVENTS AND READBACK
  input  logic         event_tag_range,
  input  logic         event_tag_sequence,
  input  logic         event_drop,
  input  logic         event_overrun,
  input  logic         event_saturated,
  input  logic [15:0]  channel_cycles,
  input  logic [31:0]  diag_head,
  input  logic [255:0] diag_ranks
);

  localparam int          SWEEPS        = 5;
  localparam logic [7:0]  REVISION      = 8'h01;
  localparam logic [23:0] FLOOR_DEFAULT = 24'd22;
  localparam logic [12:0] WINDOW_MIN    = 13'((1024 + ROT_UNITS - 1) / ROT_UNITS);
  localparam logic [12:0] WINDOW_MAX    = 13'd4096;

  localparam logic [7:0] ADDR_CONTROL            = 8'h00;
  localparam logic [7:0] ADDR_WINDOW             = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD          = 8'h02;
  localparam logic [7:0] ADDR_FLOOR              = 8'h03;
  localparam logic [7:0] ADDR_STATUS             = 8'h04;
  localparam logic [7:0] ADDR_TAG_RANGE_COUNT    = 8'h05;
  localparam logic [7:0] ADDR_TAG_SEQUENCE_COUNT = 8'h06;
  localparam logic [7:0] ADDR_DROP_COUNT         = 8'h07;
  localparam logic [7:0] ADDR_OVERRUN_COUNT      = 8'h08;
  localparam logic [7:0] ADDR_CONFIG             = 8'h09;
  localparam logic [7:0] ADDR_CHANNEL_CYCLES     = 8'h0A;
  localparam logic [7:0] ADDR_DIAG_HEAD          = 8'h10;
  localparam logic [7:0] ADDR_DIAG_RANK0         = 8'h11;
  localparam logic [7:0] ADDR_DIAG_RANK7         = 8'h18;

  logic         request_sync;
  logic         perform;
  logic         access_valid_q;
  logic         access_we_q;
  logic [7:0]   access_addr_q;
  logic [23:0]  access_wdata_q;
  logic         write_strobe;
  logic         read_strobe;
  logic         diag_latch;
  logic [31:0]  read_value;

  logic [12:0]  window_written;
  logic [12:0]  window_clipped;
  logic [4:0]   status_q;
  logic [4:0]   status_events;
  logic [15:0]  tag_range_count_q;
  logic [15:0]  tag_sequence_count_q;
  logic [15:0]  drop_count_q;
  logic [15:0]  overrun_count_q;
  logic [255:0] diag_ranks_q;
  logic [2:0]   diag_rank_index;

  logic         config_enable;
  logic         config_gclk;
  logic         diag_enable;
  logic         diag_gclk;
  logic         access_gclk;
  logic         rdata_gclk;
  logic         counter_enable;
  logic         counter_gclk;

  // HANDSHAKE, CORE SIDE
  // The synchronizer has no reset, so a core reset never drops a request that it has seen.
  ifd_sync u_request_sync (
    .clk      (clk),
    .async_in (cross_request),
    .sync_out (request_sync)
  );

  assign perform = request_sync & ~cross_ack & ~access_valid_q;

  // Copy of the held fields, taken while the register side holds them still
  ifd_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gclk        (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    access_we_q    <= cross_we;
    access_addr_q  <= cross_addr;
    access_wdata_q <= cross_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      access_valid_q <= 1'b0;
    else
      access_valid_q <= perform;
  end

  // Acknowledge level
  // No reset branch: the level falls only when the request level is seen low, so an access
  // already performed is never performed again after a core reset.
  always_ff @(posedge clk) begin
    if (!request_sync)
      cross_ack <= 1'b0;
    else if (access_valid_q && !rst)
      cross_ack <= 1'b1;
  end

  // Core ready level
  // Taken from the reset synchronizer's output flop rather than a flop of its own, so that the
  // register side sees a core reset one core cycle sooner.
  assign cross_ready = ~rst;

  // Read data hold, no reset, sampled by the register side while the acknowledge level is high
  ifd_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_valid_q),
    .test_enable (scan_en),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (access_valid_q && !rst)
      cross_rdata <= access_we_q ? 32'd0 : read_value;
  end

  // ACCESS DECODE
  assign write_strobe       = access_valid_q & access_we_q & ~rst;
  assign read_strobe        = access_valid_q & ~access_we_q & ~rst;
  assign status_read_strobe = read_strobe & (access_addr_q == ADDR_STATUS);
  assign diag_latch         = read_strobe & (access_addr_q == ADDR_DIAG_HEAD);

  // CONFIGURATION REGISTERS
  assign config_enable = rst | (write_strobe & (access_addr_q[7:2] == 6'd0));

  ifd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (config_gclk)
  );

  assign window_written = access_wdata_q[12:0];
  assign window_clipped = (window_written < WINDOW_MIN) ? WINDOW_MIN :
                          (window_written > WINDOW_MAX) ? WINDOW_MAX : window_written;

  always_ff @(posedge config_gclk) begin
    if (rst) begin
      enable           <= 1'b0;
      k                <= 3'd1;
      control_reserved <= 4'd0;
      window_length    <= WINDOW_MIN;
      threshold        <= 16'h0040;
      floor            <= FLOOR_DEFAULT;
    end else if (write_strobe) begin
      if (access_addr_q == ADDR_CONTROL) begin
        enable           <= access_wdata_q[0];
        k                <= access_wdata_q[3:1];
        control_reserved <= access_wdata_q[7:4];
      end
      if (access_addr_q == ADDR_WINDOW)
        window_length <= window_clipped;
      if (access_addr_q == ADDR_THRESHOLD)
        threshold <= access_wdata_q[15:0];
      if (access_addr_q == ADDR_FLOOR)
        floor <= access_wdata_q[23:0];
    end
  end

  // STATUS
  // An event in the cycle of the clearing read is kept, and the read returns the old flags.
  assign status_events = {event_saturated, event_overrun, event_drop, event_tag_sequence, event_tag_range};

  always_ff @(posedge clk) begin
    if (rst)
      status_q <= 5'd0;
    else
      status_q <= (status_q & ~{5{status_read_strobe}}) | status_events;
  end

  // COUNTERS
  // A write clears a counter and wins over a count in the same cycle.
  assign counter_enable = rst | write_strobe | event_tag_range | event_tag_sequence | event_drop | event_overrun;

  ifd_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gclk        (counter_gclk)
  );

  always_ff @(posedge counter_gclk) begin
    if (rst) begin
      tag_range_count_q    <= 16'd0;
      tag_sequence_count_q <= 16'd0;
      drop_count_q         <= 16'd0;
      overrun_count_q      <= 16'd0;
    end else begin
      if (write_strobe && access_addr_q == ADDR_TAG_RANGE_COUNT)
        tag_range_count_q <= 16'd0;
      else if (event_tag_range && tag_range_count_q != 16'hFFFF)
        tag_range_count_q <= tag_range_count_q + 16'd1;

      if (write_strobe && access_addr_q == ADDR_TAG_SEQUENCE_COUNT)
        tag_sequence_count_q <= 16'd0;
      else if (event_tag_sequence && tag_sequence_count_q != 16'hFFFF)
        tag_sequence_count_q <= tag_sequence_count_q + 16'd1;

      if (write_strobe && access_addr_q == ADDR_DROP_COUNT)
        drop_count_q <= 16'd0;
      else if (event_drop && drop_count_q != 16'hFFFF)
        drop_count_q <= drop_count_q + 16'd1;

      if (write_strobe && access_addr_q == ADDR_OVERRUN_COUNT)
        overrun_count_q <= 16'd0;
      else if (event_overrun && overrun_count_q != 16'hFFFF)
        overrun_count_q <= overrun_count_q + 16'd1;
    end
  end

  // DIAGNOSTIC WINDOW
  // The ranks are latched by a read of DIAG_HEAD, so a read of the whole set is never torn.
  assign diag_enable = rst | diag_latch;

  ifd_clock_gate u_diag_gate (
    .clk         (clk),
    .enable      (diag_enable),
    .test_enable (scan_en),
    .gclk        (diag_gclk)
  );

  always_ff @(posedge diag_gclk) begin
    if (rst)
      diag_ranks_q <= 256'd0;
    else if (diag_latch)
      diag_ranks_q <= diag_ranks;
  end

  // READ MULTIPLEXER
  assign diag_rank_index = 3'(access_addr_q - ADDR_DIAG_RANK0);

  always_comb begin
    read_value = 32'd0;
    case (access_addr_q)
      ADDR_CONTROL:            read_value = {24'd0, control_reserved, k, enable};
      ADDR_WINDOW:             read_value = {19'd0, window_length};
      ADDR_THRESHOLD:          read_value = {16'd0, threshold};
      ADDR_FLOOR:              read_value = {8'd0, floor};
      ADDR_STATUS:             read_value = {27'd0, status_q};
      ADDR_TAG_RANGE_COUNT:    read_value = {16'd0, tag_range_count_q};
      ADDR_TAG_SEQUENCE_COUNT: read_value = {16'd0, tag_sequence_count_q};
      ADDR_DROP_COUNT:         read_value = {16'd0, drop_count_q};
      ADDR_OVERRUN_COUNT:      read_value = {16'd0, overrun_count_q};
      ADDR_CONFIG:             read_value = {16'd0, REVISION, 4'(SWEEPS), 1'b0, 3'(ROT_UNITS)};
      ADDR_CHANNEL_CYCLES:     read_value = {16'd0, channel_cycles};
      ADDR_DIAG_HEAD:          read_value = diag_head;
      default: begin
        if (access_addr_q >= ADDR_DIAG_RANK0 && access_addr_q <= ADDR_DIAG_RANK7)
          read_value = diag_ranks_q[32 * diag_rank_index +: 32];
      end
    endcase
  end

endmodule
