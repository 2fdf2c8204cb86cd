// Covariance accumulator lane: complex product, read-add-saturate-write of the running sums.
module ifd_acc_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        first,
  input  logic [7:0]  addr,
  input  logic [47:0] samples,
  input  logic        snapshot_write,
  output logic [63:0] sum_data,
  output logic [31:0] magnitude,
  output logic        overflow_re,
  output logic        overflow_im
);

  // LANE CLOCK
  // The clock runs two cycles past the last write so that the overflow flags clear.
  logic       lane_clk;
  logic [5:1] valid_q;
  logic       lane_enable;

  assign lane_enable = valid | (|valid_q) | rst;

  ifd_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // CONTROL PIPELINE
  logic       first_q;
  logic       first_re_q;
  logic       first_im_q;
  logic [7:0] addr_q [1:3];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid_q <= 5'd0;
    end else begin
      valid_q <= {valid_q[4:1], valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    first_q <= first;
    first_re_q <= first_q;
    first_im_q <= first_q;
    addr_q[1] <= addr;
    addr_q[2] <= addr_q[1];
    addr_q[3] <= addr_q[2];
  end

  // PRODUCTS
  // The samples are registered here, at the lane, because the ingest unit sits far away. Each component is then
  // one sum of two products, built as a single tree.
  logic        [47:0] samples_q;
  logic signed [11:0] i_row;
  logic signed [11:0] q_row;
  logic signed [11:0] i_column;
  logic signed [11:0] q_column;
  logic signed [23:0] ii;
  logic signed [23:0] qq;
  logic signed [23:0] qi;
  logic signed [23:0] iq;
  logic signed [24:0] product_re_q;
  logic signed [24:0] product_im_q;

  always_ff @(posedge lane_clk) begin
    samples_q <= samples;
  end

  assign i_row = samples_q[11:0];
  assign q_row = samples_q[23:12];
  assign i_column = samples_q[35:24];
  assign q_column = samples_q[47:36];
  assign ii = i_row * i_column;
  assign qq = q_row * q_column;
  assign qi = q_row * i_column;
  assign iq = i_row * q_column;

  always_ff @(posedge lane_clk) begin
    product_re_q <= 25'(ii) + 25'(qq);
    product_im_q <= 25'(qi) - 25'(iq);
  end

  // SUM MEMORIES
  logic [31:0] read_re;
  logic [31:0] read_im;
  logic [31:0] read_re_q;
  logic [31:0] read_im_q;
  logic [31:0] write_re;
  logic [31:0] write_im;

  ifd_sram_2p_256x32 u_sum_re (
    .clk          (clk),
    .read_enable  (valid & ~first),
    .read_addr    (addr),
    .read_data    (read_re),
    .write_enable (valid_q[3]),
    .write_addr   (addr_q[3]),
    .write_data   (write_re)
  );

  ifd_sram_2p_256x32 u_sum_im (
    .clk          (clk),
    .read_enable  (valid & ~first),
    .read_addr    (addr),
    .read_data    (read_im),
    .write_enable (valid_q[3]),
    .write_addr   (addr_q[3]),
    .write_data   (write_im)
  );

  // Read data goes straight into flops because the macro output arrives late in the cycle.
  always_ff @(posedge lane_clk) begin
    read_re_q <= read_re;
    read_im_q <= read_im;
  end

  // ADD
  // The first vector of a window writes its product alone, because the
  // memories are never cleared. Each component reads a copy of the first flag, because one flag would
  // drive all 66 bits.
  logic signed [32:0] base_re;
  logic signed [32:0] base_im;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] sum_re_q;
  logic signed [32:0] sum_im_q;
  logic               ovf_re_q;
  logic               ovf_im_q;
  logic               saturate_re_q;
  logic               saturate_im_q;
  logic               overflow_re_next;
  logic               overflow_im_next;

  assign base_re = first_re_q ? 33'sd0 : 33'(signed'(read_re_q));
  assign base_im = first_im_q ? 33'sd0 : 33'(signed'(read_im_q));
  assign sum_re = base_re + 33'(product_re_q);
  assign sum_im = base_im + 33'(product_im_q);

  always_ff @(posedge lane_clk) begin
    sum_re_q <= sum_re;
    sum_im_q <= sum_im;
  end

  assign overflow_re_next = valid_q[2] & (sum_re[32] ^ sum_re[31]);
  assign overflow_im_next = valid_q[2] & (sum_im[32] ^ sum_im[31]);

  // The saturation muxes take copies of the overflow registers, so that the respin's nets drive only the
  // control's OR and the flag
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      ovf_re_q <= 1'b0;
      ovf_im_q <= 1'b0;
      saturate_re_q <= 1'b0;
      saturate_im_q <= 1'b0;
    end else begin
      ovf_re_q <= overflow_re_next;
      ovf_im_q <= overflow_im_next;
      saturate_re_q <= overflow_re_next;
      saturate_im_q <= overflow_im_next;
    end
  end

  // The respin's sticky overflow flag reads these registers in every cycle, so they must be 0 in any cycle
  // whose slot writes no sum, also after the last write before a pause in traffic
  overflow_with_write: assert property (@(posedge clk) disable iff (rst) (ovf_re_q | ovf_im_q) |-> valid_q[3]);

  // SATURATE
  assign write_re = saturate_re_q ? {sum_re_q[32], {31{~sum_re_q[32]}}} : sum_re_q[31:0];
  assign write_im = saturate_im_q ? {sum_im_q[32], {31{~sum_im_q[32]}}} : sum_im_q[31:0];

  // MAGNITUDE
  // The snapshot's exponent needs the OR of all magnitudes written at a window's last vector. The lane forms
  // the OR of its two in a flop that loads only with a snapshot write, because the strip that registers the
  // sums can sit far from the snapshot macros.
  logic [31:0] magnitude_re;
  logic [31:0] magnitude_im;
  logic [31:0] magnitude_q;
  logic        magnitude_clk;

  assign magnitude_re = write_re[31] ? 32'd0 - write_re : write_re;
  assign magnitude_im = write_im[31] ? 32'd0 - write_im : write_im;

  ifd_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (snapshot_write),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_q <= magnitude_re | magnitude_im;
  end

  assign sum_data = {write_im, write_re};
  assign magnitude = magnitude_q;
  assign overflow_re = ovf_re_q;
  assign overflow_im = ovf_im_q;

endmodule
