// Unit testbench of the accumulator control: each window's saturated bit, with the overflow early or late in it.
`timescale 1ns/1ps

module ifd_acc_ctrl_tb;

  localparam real CLK_PERIOD     = 5.88;
  localparam int  SLOTS          = 9;
  localparam int  WINDOW         = 4;     // vectors per channel and window
  localparam int  WINDOWS        = 3;
  localparam int  CHANNELS       = 2;     // channels 0 and 1 in turn
  localparam int  OVERFLOW_DELAY = 4;     // cycles from a slot at the control's input to its lanes' overflow flags
  localparam int  OVERFLOW_SLOT  = 4;     // slot whose sum saturates, so that the vector's own flag holds it

  // Vector of each channel and window whose sums saturate, -1 for none. Channel 0's first window saturates only
  // at its first vector, so its bit must come from the flags kept for the channel between its vectors.
  localparam int SATURATING [CHANNELS][WINDOWS] = '{'{0, -1, 1}, '{-1, 3, -1}};

  logic        clk;
  logic        rst;
  logic        slot_valid;
  logic [3:0]  slot_index;
  logic [4:0]  slot_channel;
  logic [7:0]  lane_overflow;
  logic        lane_valid;
  logic        lane_first;
  logic [7:0]  lane_addr;
  logic        snapshot_write;
  logic [7:0]  snapshot_addr;
  logic [4:0]  snapshot_channel;
  logic        snapshot_close;
  logic        close_saturated;

  ifd_acc_ctrl dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .enable           (1'b1),
    .window_length    (13'(WINDOW)),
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

  initial clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;

  // LANE OVERFLOW
  // The bench plays the lanes: a slot marked as saturating raises one lane's flag as many cycles later as the
  // lanes take to write its sum
  logic [OVERFLOW_DELAY-1:0] saturating_q;
  logic                      slot_saturates;

  always_ff @(posedge clk) begin
    saturating_q <= {saturating_q[OVERFLOW_DELAY-2:0], slot_saturates};
  end

  assign lane_overflow = {7'd0, saturating_q[OVERFLOW_DELAY-1]};

  // CLOSES
  // The saturated bit follows the close by one cycle
  int  errors;
  int  closes;
  int  window_of [CHANNELS];
  logic       close_q;
  logic [4:0] close_channel_q;

  always_ff @(posedge clk) begin
    close_q <= snapshot_close & ~rst;
    close_channel_q <= snapshot_channel;
  end

  always @(negedge clk) begin
    if (close_q) begin
      int  channel;
      int  window;
      bit  expected;
      channel = int'(close_channel_q);
      window = window_of[channel];
      expected = SATURATING[channel][window] >= 0;
      if (close_saturated !== expected) begin
        $error("channel %0d window %0d: saturated bit %b, expected %b", channel, window, close_saturated, expected);
        errors++;
      end else begin
        $display("channel %0d window %0d: saturated bit %b", channel, window, close_saturated);
      end
      window_of[channel]++;
      closes++;
    end
  end

  // STIMULUS
  initial begin
    errors = 0;
    closes = 0;
    window_of = '{default: 0};
    rst = 1'b1;
    slot_valid = 1'b0;
    slot_index = 4'd0;
    slot_channel = 5'd0;
    slot_saturates = 1'b0;
    saturating_q = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    for (int window = 0; window < WINDOWS; window++) begin
      for (int vector = 0; vector < WINDOW; vector++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            slot_valid <= 1'b1;
            slot_index <= 4'(slot);
            slot_channel <= 5'(channel);
            slot_saturates <= SATURATING[channel][window] == vector && slot == OVERFLOW_SLOT;
            @(posedge clk);
          end
        end
      end
    end
    slot_valid <= 1'b0;
    slot_index <= 4'd0;
    slot_channel <= 5'd0;
    slot_saturates <= 1'b0;
    repeat (20) @(posedge clk);

    if (closes != CHANNELS * WINDOWS) begin
      $error("%0d windows closed, expected %0d", closes, CHANNELS * WINDOWS);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS %0d windows", closes);
    end else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD * 2000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
