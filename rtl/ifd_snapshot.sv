// Snapshot buffer: closed-window sums, block-floating exponents and the scaling loader.
module ifd_snapshot (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] lane_sums,
  input  logic [127:0] lane_magnitudes,
  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic [4:0]   write_channel,
  input  logic         close,
  input  logic         close_saturated,
  output logic         load_pending,
  input  logic         load_start,
  output logic         load_valid,
  output logic [3:0]   load_slot,
  output logic [191:0] load_entry,
  output logic [4:0]   load_channel,
  output logic [5:0]   load_exponent,
  output logic         load_saturated,
  output logic [11:0]  load_sequence,
  output logic         event_overrun,
  output logic         event_saturated
);

  localparam int LANES = 4;
  localparam int CHANNELS = 24;
  localparam int SLOTS = 9;

  // WRITE STAGE
  // These flops sit in the lane-write strip, halfway between the lanes and the macros.
  logic [255:0] strip_sums_q;
  logic         strip_write_q;
  logic [7:0]   strip_addr_q;
  logic [4:0]   strip_channel_q;
  logic         strip_close_q;
  logic         strip_clk;

  // Every reader of these three is qualified by strip_write_q, and a close always comes with a write, so they
  // load only with a write and hold in between.
  ifd_clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (strip_clk)
  );

  always_ff @(posedge strip_clk) begin
    strip_sums_q <= lane_sums;
    strip_addr_q <= write_addr;
    strip_channel_q <= write_channel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_write_q <= 1'b0;
      strip_close_q <= 1'b0;
    end else begin
      strip_write_q <= write;
      strip_close_q <= close;
    end
  end

  // MACROS
  logic         read_issue;
  logic [7:0]   read_addr_q;
  logic [7:0]   macro_addr;
  logic [255:0] macro_read_data;

  assign macro_addr = strip_write_q ? strip_addr_q : read_addr_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_macro
    ifd_sram_1p_256x64 u_macro (
      .clk        (clk),
      .enable     (strip_write_q | read_issue),
      .write      (strip_write_q),
      .addr       (macro_addr),
      .write_data (strip_sums_q[64*lane +: 64]),
      .read_data  (macro_read_data[64*lane +: 64])
    );
  end

  // EXPONENT
  // The leading one of the OR of all magnitudes is the leading one of the largest. Each lane sends the OR of
  // its two magnitudes from a flop loaded with the write, so the words arrive together with the strip.
  logic [31:0] magnitude_or;
  logic [31:0] running_or_q;
  logic [31:0] final_or_q;
  logic        final_valid_q;
  logic [4:0]  final_channel_q;
  logic        final_saturated_q;
  logic        exponent_clk;

  // The final fields are read only at the close, which is a write, so they follow the running OR's clock.
  ifd_clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (rst | strip_write_q),
    .test_enable (scan_en),
    .gclk        (exponent_clk)
  );

  always_comb begin
    magnitude_or = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude_or = magnitude_or | lane_magnitudes[32*lane +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid_q <= 1'b0;
    end else begin
      final_valid_q <= strip_close_q;
    end
  end

  always_ff @(posedge exponent_clk) begin
    if (rst) begin
      running_or_q <= 32'd0;
    end else if (strip_close_q) begin
      running_or_q <= 32'd0;
    end else if (strip_write_q) begin
      running_or_q <= running_or_q | magnitude_or;
    end
  end

  always_ff @(posedge exponent_clk) begin
    final_or_q <= running_or_q | magnitude_or;
    final_channel_q <= strip_channel_q;
    final_saturated_q <= close_saturated;
  end

  logic [5:0] exponent;
  logic [5:0] exponent_q;
  logic       commit_q;
  logic [4:0] commit_channel_q;
  logic       commit_saturated_q;

  always_comb begin
    exponent = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (final_or_q[bit_index]) begin
        exponent = 6'(bit_index - 18);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= final_valid_q;
    end
  end

  // RECORD CLOCK
  // Records, queue and loader change only at a commit, a pop or a read. The commit fields are read only while
  // commit_q is set, so they load one cycle ahead, with final_valid_q.
  logic queue_pop;
  logic record_clk;

  assign queue_pop = load_start & load_pending;

  ifd_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rst | final_valid_q | commit_q | queue_pop | read_issue),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    exponent_q <= exponent;
    commit_channel_q <= final_channel_q;
    commit_saturated_q <= final_saturated_q;
  end

  // CHANNEL RECORDS
  // A channel waits from the commit that queues it until the loader issues its last read. Its window's nine
  // strip writes are consecutive, so a close that meets a waiting channel has overwritten words that the loader
  // has not read yet, and the commit counts it as an overrun.
  logic [5:0]          exponent_table_q [CHANNELS];
  logic [11:0]         sequence_table_q [CHANNELS];
  logic [CHANNELS-1:0] saturated_table_q;
  logic [CHANNELS-1:0] waiting_q;
  logic [11:0]         commit_sequence;
  logic                overrun;
  logic                queue_push;

  assign commit_sequence = sequence_table_q[commit_channel_q] + 12'd1;
  assign overrun = commit_q & waiting_q[commit_channel_q];
  assign queue_push = commit_q & ~waiting_q[commit_channel_q];

  always_ff @(posedge record_clk) begin
    if (commit_q) begin
      exponent_table_q[commit_channel_q] <= exponent_q;
      saturated_table_q[commit_channel_q] <= commit_saturated_q;
    end
  end

  // The sequence of the first window after reset is zero.
  always_ff @(posedge record_clk) begin
    if (rst) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        sequence_table_q[channel] <= 12'hfff;
      end
    end else if (commit_q) begin
      sequence_table_q[commit_channel_q] <= commit_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_overrun <= 1'b0;
      event_saturated <= 1'b0;
    end else begin
      event_overrun <= overrun;
      event_saturated <= commit_q & commit_saturated_q;
    end
  end

  // LOAD QUEUE
  // Channels wait in the order their windows closed.
  logic [4:0] queue_q [CHANNELS];
  logic [4:0] queue_head_q;
  logic [4:0] queue_tail_q;
  logic [4:0] queue_count_q;
  logic [4:0] queue_count_next;
  logic [4:0] head_channel;

  assign head_channel = queue_q[queue_head_q];
  assign queue_count_next = queue_count_q + 5'(queue_push) - 5'(queue_pop);

  always_ff @(posedge record_clk) begin
    if (queue_push) begin
      queue_q[queue_tail_q] <= commit_channel_q;
    end
  end

  always_ff @(posedge record_clk) begin
    if (rst) begin
      queue_head_q <= 5'd0;
      queue_tail_q <= 5'd0;
      queue_count_q <= 5'd0;
      load_pending <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= (queue_tail_q == 5'(CHANNELS - 1)) ? 5'd0 : queue_tail_q + 5'd1;
      end
      if (queue_pop) begin
        queue_head_q <= (queue_head_q == 5'(CHANNELS - 1)) ? 5'd0 : queue_head_q + 5'd1;
      end
      queue_count_q <= queue_count_next;
      load_pending <= queue_count_next != 5'd0;
    end
  end

  logic last_read;

  always_ff @(posedge record_clk) begin
    if (rst) begin
      waiting_q <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (queue_push & (commit_channel_q == 5'(channel))) begin
          waiting_q[channel] <= 1'b1;
        end else if (last_read & (load_channel == 5'(channel))) begin
          waiting_q[channel] <= 1'b0;
        end
      end
    end
  end

  // LOADER
  // Lane writes take the macros first, so a read waits for a free cycle.
  logic       reading_q;
  logic [3:0] read_slot_q;
  logic [4:0] shift_q [2*LANES];  // a copy for each value, for the fan-out of the shifters
  logic       issued_q;
  logic [3:0] issued_slot_q;
  logic       captured_q;
  logic [3:0] captured_slot_q;
  logic [4:0] start_channel;
  logic [7:0] start_base;
  logic       start_fresh;
  logic       reload;
  logic       read_hold;

  // An overrun of the channel being read restarts its load at slot 0 with the new window's exponent, saturation
  // and sequence, so the new window takes the old one's place. Its reads wait from the close until that restart,
  // because until the commit the fields and the shift still belong to the old window. A pop in the commit's
  // cycle takes the fields from the commit, as the tables load only at its end.
  assign reload = commit_q & reading_q & (commit_channel_q == load_channel);
  assign read_hold = (final_valid_q & (final_channel_q == load_channel)) | (commit_q & (commit_channel_q == load_channel));
  assign read_issue = reading_q & ~strip_write_q & ~read_hold;
  assign last_read = read_issue & (read_slot_q == 4'(SLOTS - 1));
  assign start_channel = queue_pop ? head_channel : load_channel;
  assign start_base = {start_channel, 3'b000} + {3'b000, start_channel};
  assign start_fresh = commit_q & (commit_channel_q == start_channel);

  always_ff @(posedge record_clk) begin
    if (rst) begin
      reading_q <= 1'b0;
      read_slot_q <= 4'd0;
      read_addr_q <= 8'd0;
      load_channel <= 5'd0;
      load_exponent <= 6'd0;
      load_saturated <= 1'b0;
      load_sequence <= 12'd0;
    end else if (queue_pop | reload) begin
      reading_q <= 1'b1;
      read_slot_q <= 4'd0;
      read_addr_q <= start_base;
      load_channel <= start_channel;
      load_exponent <= start_fresh ? exponent_q : exponent_table_q[head_channel];
      load_saturated <= start_fresh ? commit_saturated_q : saturated_table_q[head_channel];
      load_sequence <= start_fresh ? commit_sequence : sequence_table_q[head_channel];
    end else if (read_issue) begin
      reading_q <= read_slot_q != 4'(SLOTS - 1);
      read_slot_q <= read_slot_q + 4'd1;
      read_addr_q <= read_addr_q + 8'd1;
    end
  end

  // The shift follows the loaded exponent at the next edge of the record clock, the first read's at the latest,
  // two cycles before that read's data is scaled
  always_ff @(posedge record_clk) begin
    for (int value = 0; value < 2 * LANES; value++) begin
      shift_q[value] <= 5'(load_exponent + 6'd18);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= 1'b0;
      captured_q <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      issued_q <= read_issue;
      captured_q <= issued_q;
      load_valid <= captured_q;
    end
  end

  always_ff @(posedge clk) begin
    issued_slot_q <= read_slot_q;
    captured_slot_q <= issued_slot_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_slot <= 4'd0;
    end else begin
      load_slot <= captured_slot_q;
    end
  end

  // Read data goes straight into flops because the macro output arrives late in the cycle. The scaling reads
  // them only in the cycle after a read's data arrives, so they load only then.
  logic [255:0] read_data_q;

  always_ff @(posedge clk) begin
    read_data_q <= macro_read_data;
  end

  // SCALING
  // A value is shifted right by e + 18 out of a copy placed 18 bits up with one
  // fraction bit, then rounded, which gives rnd_e for e > 0 and a left shift for e < 0.
  logic [191:0] scaled;

  always_comb begin
    for (int value = 0; value < 2 * LANES; value++) begin
      logic signed [50:0] placed;
      logic signed [50:0] shifted;
      logic signed [25:0] rounded;
      placed = {read_data_q[32*value +: 32], 19'd0};
      shifted = placed >>> shift_q[value];
      rounded = shifted[25:0] + 26'sd1;
      scaled[24*value +: 24] = rounded[24:1];
    end
  end

  logic entry_clk;

  ifd_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (captured_q | rst),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (rst) begin
      load_entry <= '0;
    end else begin
      load_entry <= scaled;
    end
  end

endmodule
