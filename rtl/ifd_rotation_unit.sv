// One rotation unit of the Jacobi array: vectorings, coefficient generators and the element update.
`ifndef ROT_UNITS
`define ROT_UNITS 1
`endif

module ifd_rotation_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        unit_enable,
  input  logic        skip_enable,
  input  logic        turn_active,
  input  logic [5:0]  turn_offset,

  input  logic [47:0] read_data_x,
  input  logic [47:0] read_data_y,
  output logic [47:0] operand_x,
  output logic [47:0] operand_y,

  input  logic        issue_valid,
  input  logic [10:0] issue_tag,
  output logic        write_enable,
  output logic [10:0] write_tag,
  output logic [47:0] write_x,
  output logic [47:0] write_y
);

  localparam logic signed [25:0] G0 = 26'sd6186701;     // 2^24 / (K18 K12)
  localparam logic signed [25:0] G1 = 26'sd10188014;    // 2^24 / K12
  localparam logic signed [17:0] XK_GAIN = 18'sd107922; // K18 x 2^16
  localparam int ROT_UNITS = `ROT_UNITS;

  // CONTROL INPUTS
  // With more than one unit the unit is a hardened partition, so the Jacobi
  // control sends these a cycle early and they are registered at the pins.
  // The pin registers run on the free clock, because they must follow the
  // control while the unit's own clock is stopped. rst reaches the clock gate
  // directly, so that a reset of one cycle, or one that arrives while the
  // clock is stopped, clocks the unit in exactly the cycles that it is
  // asserted. The one-unit product has no boundary and takes the inputs as
  // they come.
  logic        clock_enable;
  logic [5:0]  offset;
  logic        active;
  logic        issue;
  logic [10:0] tag;

  if (ROT_UNITS > 1) begin : gen_pin_registers
    logic [5:0]  turn_offset_q;
    logic        turn_active_q;
    logic        unit_enable_q;
    logic        issue_valid_q;
    logic [10:0] issue_tag_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        turn_offset_q <= '0;
        turn_active_q <= 1'b0;
        unit_enable_q <= 1'b0;
        issue_valid_q <= 1'b0;
        issue_tag_q <= '0;
      end else begin
        turn_offset_q <= turn_offset;
        turn_active_q <= turn_active;
        unit_enable_q <= unit_enable;
        issue_valid_q <= issue_valid;
        issue_tag_q <= issue_tag;
      end
    end

    assign clock_enable = rst || unit_enable_q;
    assign offset = turn_offset_q;
    assign active = turn_active_q;
    assign issue = issue_valid_q;
    assign tag = issue_tag_q;
  end else begin : gen_pin_wires
    assign clock_enable = unit_enable;
    assign offset = turn_offset;
    assign active = turn_active;
    assign issue = issue_valid;
    assign tag = issue_tag;
  end

  // CLOCK GATE
  logic gclk;

  ifd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // MICRO-ROTATIONS
  function automatic logic [55:0] phase_step(input logic signed [27:0] x, input logic signed [27:0] y, input logic [8:0] step, input logic odd);
    logic signed [27:0] x_shifted;
    logic signed [27:0] y_shifted;
    x_shifted = '0;
    y_shifted = '0;
    for (int i = 0; i < 9; i++) begin
      if (step[i]) begin
        x_shifted = x_shifted | (x >>> (2 * i + int'(odd)));
        y_shifted = y_shifted | (y >>> (2 * i + int'(odd)));
      end
    end
    if (!y[27]) begin
      phase_step = {x + y_shifted, y - x_shifted};
    end else begin
      phase_step = {x - y_shifted, y + x_shifted};
    end
  endfunction

  // Two micro-rotations by the same i and d in one sum for each component:
  //   x'' = x + 2d (y >> i) - (x >> 2i) - ex    y'' = y - 2d (x >> i) - (y >> 2i) - ey
  // ex and ey are the borrows or carries that the low i bits of the first
  // rotation pass into the second shift. Each is found as the carry out of a
  // 12-bit sum of two i-bit fields and the complement of the mask 2^i - 1.
  function automatic logic [63:0] angle_double_step(input logic signed [31:0] x, input logic signed [31:0] y, input logic positive,
                                                    input logic [3:0] x_step, input logic [3:0] y_step, input logic [11:0] mask);
    logic signed [31:0] x_once;
    logic signed [31:0] y_once;
    logic signed [31:0] x_twice;
    logic signed [31:0] y_twice;
    logic [11:0] x_low;
    logic [11:0] y_low;
    logic [11:0] x_middle;
    logic [11:0] y_middle;
    logic [12:0] x_test;
    logic [12:0] y_test;
    x_once = x >>> x_step;
    y_once = y >>> y_step;
    x_twice = x >>> {x_step, 1'b0};
    y_twice = y >>> {y_step, 1'b0};
    x_low = x[11:0] & mask;
    y_low = y[11:0] & mask;
    x_middle = x_once[11:0] & mask;
    y_middle = y_once[11:0] & mask;
    if (positive) begin
      x_test = {1'b0, x_middle} + {1'b0, ~y_low & mask} + {1'b0, ~mask};
      y_test = {1'b0, x_low} + {1'b0, y_middle} + {1'b0, ~mask};
      angle_double_step = {x + 32'(y_once <<< 1) - x_twice - 32'(x_test[12]), y - 32'(x_once <<< 1) - y_twice - 32'(y_test[12])};
    end else begin
      x_test = {1'b0, x_middle} + {1'b0, y_low} + {1'b0, ~mask};
      y_test = {1'b0, ~x_low & mask} + {1'b0, y_middle} + {1'b0, ~mask};
      angle_double_step = {x - 32'(y_once <<< 1) - x_twice - 32'(x_test[12]), y + 32'(x_once <<< 1) - y_twice - 32'(y_test[12])};
    end
  endfunction

  // Generator micro-rotation with rounded shifts: rnd_i(v) is (v >> i) plus
  // bit i - 1 of v, which enters the adder as its carry.
  function automatic logic [51:0] generator_step(input logic signed [25:0] x, input logic signed [25:0] y, input logic positive, input logic [4:0] shift);
    logic [26:0] x_extended;
    logic [26:0] y_extended;
    logic [25:0] x_shifted;
    logic [25:0] y_shifted;
    logic x_round;
    logic y_round;
    x_extended = $signed({x, 1'b0}) >>> shift;
    y_extended = $signed({y, 1'b0}) >>> shift;
    x_shifted = x_extended[26:1];
    y_shifted = y_extended[26:1];
    x_round = x_extended[0];
    y_round = y_extended[0];
    if (positive) begin
      generator_step = {x + ~y_shifted + 26'(!y_round), y + x_shifted + 26'(x_round)};
    end else begin
      generator_step = {x + y_shifted + 26'(y_round), y + ~x_shifted + 26'(!x_round)};
    end
  endfunction

  // The same with the amount 2i + odd for a one-hot i
  function automatic logic [51:0] phase_generator_step(input logic signed [25:0] x, input logic signed [25:0] y, input logic positive, input logic [8:0] step, input logic odd);
    logic [26:0] x_extended;
    logic [26:0] y_extended;
    logic [25:0] x_shifted;
    logic [25:0] y_shifted;
    logic x_round;
    logic y_round;
    x_extended = '0;
    y_extended = '0;
    for (int i = 0; i < 9; i++) begin
      if (step[i]) begin
        x_extended = x_extended | 27'($signed({x, 1'b0}) >>> (2 * i + int'(odd)));
        y_extended = y_extended | 27'($signed({y, 1'b0}) >>> (2 * i + int'(odd)));
      end
    end
    x_shifted = x_extended[26:1];
    y_shifted = y_extended[26:1];
    x_round = x_extended[0];
    y_round = y_extended[0];
    if (positive) begin
      phase_generator_step = {x + ~y_shifted + 26'(!y_round), y + x_shifted + 26'(x_round)};
    end else begin
      phase_generator_step = {x + y_shifted + 26'(y_round), y + ~x_shifted + 26'(!x_round)};
    end
  endfunction

  function automatic logic [21:0] round_coefficient(input logic signed [25:0] value);
    logic [26:0] biased;
    biased = {value[25], value} + 27'd8;
    round_coefficient = biased[25:4];
  endfunction

  function automatic logic [23:0] round_saturate(input logic [28:0] upper);
    logic [29:0] incremented;
    logic [28:0] rounded;
    incremented = {upper[28], upper} + 30'd1;
    rounded = incremented[29:1];
    if (rounded[28:23] == 6'b000000 || rounded[28:23] == 6'b111111) begin
      round_saturate = rounded[23:0];
    end else if (rounded[28]) begin
      round_saturate = 24'h800000;
    end else begin
      round_saturate = 24'h7FFFFF;
    end
  endfunction

  // OFFSET DECODE
  logic at_prerotation;
  logic at_difference;
  logic at_gain;
  logic at_angle_setup;
  logic at_generator_setup;
  logic at_coefficients;
  logic at_conjugate;
  logic phase_running;
  logic phase_generator_running;
  logic angle_running;
  logic angle_generator_running;

  assign at_prerotation = offset == 6'd1;
  assign at_difference = offset == 6'd2;
  assign at_gain = offset == 6'd3;
  assign at_angle_setup = offset == 6'd11;
  assign at_generator_setup = offset == 6'd12;
  assign at_coefficients = offset == 6'd25;
  assign at_conjugate = offset == 6'd34;
  assign phase_running = offset >= 6'd2 && offset <= 6'd10;
  assign phase_generator_running = offset >= 6'd3 && offset <= 6'd11;
  assign angle_running = offset >= 6'd12 && offset <= 6'd23;
  assign angle_generator_running = offset >= 6'd13 && offset <= 6'd24;

  // STEP INDICES
  // Each vectoring and generator keeps its own micro-rotation index, loaded and
  // advanced in the cycles that load its registers, so that the index is right
  // whichever cycles the unit's clock gate leaves out. Every shifter pair reads
  // a copy of its own, and the phase indices are one-hot for AND-OR shifters.
  logic [8:0] phase_step_q [2];
  logic [8:0] phase_generator_step_q [2];
  logic [3:0] angle_step_q [2];
  logic [11:0] angle_mask_q;                        // 2^i - 1
  logic [3:0] angle_generator_step_q [3];

  always_ff @(posedge gclk) begin
    for (int copy = 0; copy < 2; copy++) begin
      if (at_prerotation) begin
        phase_step_q[copy] <= 9'd1;
      end else if (phase_running) begin
        phase_step_q[copy] <= phase_step_q[copy] << 1;
      end
      if (at_difference) begin
        phase_generator_step_q[copy] <= 9'd1;
      end else if (phase_generator_running) begin
        phase_generator_step_q[copy] <= phase_generator_step_q[copy] << 1;
      end
      if (at_angle_setup) begin
        angle_step_q[copy] <= 4'd0;
      end else if (angle_running) begin
        angle_step_q[copy] <= angle_step_q[copy] + 4'd1;
      end
    end
    if (at_angle_setup) begin
      angle_mask_q <= '0;
    end else if (angle_running) begin
      angle_mask_q <= {angle_mask_q[10:0], 1'b1};
    end
    for (int copy = 0; copy < 3; copy++) begin
      if (at_generator_setup) begin
        angle_generator_step_q[copy] <= 4'd0;
      end else if (angle_generator_running) begin
        angle_generator_step_q[copy] <= angle_generator_step_q[copy] + 4'd1;
      end
    end
  end

  // OPERANDS
  // The y operand feeds eight products, so the v products and the diagonal
  // difference read copies of their own.
  logic [47:0] operand_x_q;
  logic [47:0] operand_y_q;
  logic [47:0] operand_v_q;
  logic [23:0] diagonal_q;

  always_ff @(posedge gclk) begin
    operand_x_q <= read_data_x;
    operand_y_q <= read_data_y;
    operand_v_q <= read_data_y;
    diagonal_q <= read_data_y[23:0];
  end

  assign operand_x = operand_x_q;
  assign operand_y = operand_y_q;

  // PRE-ROTATION
  logic signed [23:0] pq_re;
  logic signed [23:0] pq_im;
  logic signed [27:0] scaled_re;
  logic signed [27:0] scaled_im;
  logic signed [27:0] start_x;
  logic signed [27:0] start_y;
  logic quadrant_plus;
  logic quadrant_minus;

  assign pq_re = operand_x_q[23:0];
  assign pq_im = operand_x_q[47:24];
  assign scaled_re = {{2{pq_re[23]}}, pq_re, 2'b00};
  assign scaled_im = {{2{pq_im[23]}}, pq_im, 2'b00};
  assign quadrant_plus = pq_re[23] && !pq_im[23];
  assign quadrant_minus = pq_re[23] && pq_im[23];

  always_comb begin
    if (quadrant_plus) begin
      start_x = scaled_im;
      start_y = -scaled_re;
    end else if (quadrant_minus) begin
      start_x = -scaled_im;
      start_y = scaled_re;
    end else begin
      start_x = scaled_re;
      start_y = scaled_im;
    end
  end

  // PHASE VECTORING
  logic signed [27:0] phase_x_q;
  logic signed [27:0] phase_y_q;
  logic quadrant_plus_q;
  logic quadrant_minus_q;
  logic [1:0] phase_sigma_q;                        // 1 for sigma = +1, bit 0 first
  logic [55:0] phase_first;
  logic [55:0] phase_second;

  assign phase_first = phase_step(phase_x_q, phase_y_q, phase_step_q[0], 1'b0);
  assign phase_second = phase_step(phase_first[55:28], phase_first[27:0], phase_step_q[1], 1'b1);

  always_ff @(posedge gclk) begin
    if (at_prerotation) begin
      phase_x_q <= start_x;
      phase_y_q <= start_y;
      quadrant_plus_q <= quadrant_plus;
      quadrant_minus_q <= quadrant_minus;
    end else if (phase_running) begin
      phase_x_q <= phase_second[55:28];
      phase_y_q <= phase_second[27:0];
      phase_sigma_q <= {!phase_first[27], !phase_y_q[27]};
    end
  end

  // ROTATION MAGNITUDE AND SKIP
  // The zero test is taken on the value that rot_mag_q loads, so that both
  // registers land at offset 11. Its two halves stay as nets for the respin.
  logic [25:0] rot_mag_d;
  (* keep *) logic rot_mag_high_zero;
  (* keep *) logic rot_mag_low_zero;
  (* keep *) logic [25:0] rot_mag_q;
  logic rot_skip_q;

  assign rot_mag_d = phase_x_q[27:2];
  assign rot_mag_high_zero = rot_mag_d[25:13] == 13'd0;
  assign rot_mag_low_zero = rot_mag_d[12:0] == 13'd0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rot_mag_q <= '0;
      rot_skip_q <= 1'b0;
    end else if (at_angle_setup && active) begin
      rot_mag_q <= rot_mag_d;
      rot_skip_q <= rot_mag_high_zero && rot_mag_low_zero;
    end
  end

  // DIAGONAL DIFFERENCE
  logic signed [23:0] pp_re_q;
  logic signed [24:0] difference_q;
  logic signed [28:0] gain_q;
  logic signed [42:0] gain_product;

  assign gain_product = difference_q * XK_GAIN;

  always_ff @(posedge gclk) begin
    if (at_prerotation) begin
      pp_re_q <= diagonal_q;
    end
    if (at_difference) begin
      difference_q <= $signed(diagonal_q) - pp_re_q;
    end
    if (at_gain) begin
      gain_q <= gain_product[42:14];
    end
  end

  // ANGLE VECTORING
  logic signed [31:0] angle_x_q;
  logic signed [31:0] angle_y_q;
  logic negative_q;
  logic angle_positive_q;
  logic [63:0] angle_next;
  logic signed [28:0] gain_magnitude;

  assign gain_magnitude = gain_q[28] ? -gain_q : gain_q;
  assign angle_next = angle_double_step(angle_x_q, angle_y_q, !angle_y_q[31], angle_step_q[0], angle_step_q[1], angle_mask_q);

  always_ff @(posedge gclk) begin
    if (at_angle_setup) begin
      angle_x_q <= 32'(gain_magnitude);
      angle_y_q <= {{3{phase_x_q[27]}}, phase_x_q, 1'b0};
      negative_q <= difference_q[24];
    end else if (angle_running) begin
      angle_x_q <= angle_next[63:32];
      angle_y_q <= angle_next[31:0];
      angle_positive_q <= !angle_y_q[31];
    end
  end

  // COEFFICIENT GENERATORS
  logic signed [25:0] phase_generator_x_q;
  logic signed [25:0] phase_generator_y_q;
  logic signed [25:0] unit_x_q;
  logic signed [25:0] unit_y_q;
  logic signed [25:0] cos_x_q;
  logic signed [25:0] cos_y_q;
  logic signed [25:0] sin_x_q;
  logic signed [25:0] sin_y_q;
  logic [51:0] generator_first;
  logic [51:0] generator_second;
  logic tau_positive;
  logic [51:0] unit_next;
  logic [51:0] cos_next;
  logic [51:0] sin_next;

  assign generator_first = phase_generator_step(phase_generator_x_q, phase_generator_y_q, phase_sigma_q[0], phase_generator_step_q[0], 1'b0);
  assign generator_second = phase_generator_step(generator_first[51:26], generator_first[25:0], phase_sigma_q[1], phase_generator_step_q[1], 1'b1);

  assign tau_positive = angle_positive_q ^ negative_q;
  assign unit_next = generator_step(unit_x_q, unit_y_q, tau_positive, {1'b0, angle_generator_step_q[0]});
  assign cos_next = generator_step(cos_x_q, cos_y_q, tau_positive, {1'b0, angle_generator_step_q[1]});
  assign sin_next = generator_step(sin_x_q, sin_y_q, tau_positive, {1'b0, angle_generator_step_q[2]});

  always_ff @(posedge gclk) begin
    if (at_difference) begin
      phase_generator_x_q <= (quadrant_plus_q || quadrant_minus_q) ? 26'sd0 : G0;
      phase_generator_y_q <= quadrant_plus_q ? G0 : (quadrant_minus_q ? -G0 : 26'sd0);
    end else if (phase_generator_running) begin
      phase_generator_x_q <= generator_second[51:26];
      phase_generator_y_q <= generator_second[25:0];
    end
    if (at_generator_setup) begin
      unit_x_q <= G1;
      unit_y_q <= '0;
      cos_x_q <= phase_generator_x_q;
      cos_y_q <= '0;
      sin_x_q <= phase_generator_y_q;
      sin_y_q <= '0;
    end else if (angle_generator_running) begin
      unit_x_q <= unit_next[51:26];
      unit_y_q <= unit_next[25:0];
      cos_x_q <= cos_next[51:26];
      cos_y_q <= cos_next[25:0];
      sin_x_q <= sin_next[51:26];
      sin_y_q <= sin_next[25:0];
    end
  end

  // COEFFICIENTS
  // Each coefficient is held as its 11 radix-4 digits, decoded once when it
  // is loaded, so that no digit encoder stands in the element update. u_r is
  // held negated, since both sums that read it subtract its products.
  function automatic logic [32:0] coefficient_digits(input logic [21:0] value);
    logic [22:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 11; k++) begin
      coefficient_digits[3*k] = bits[2*k+1] ^ bits[2*k];
      coefficient_digits[3*k+1] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      coefficient_digits[3*k+2] = bits[2*k+2];
    end
  endfunction

  // Every digit is {negative, two, one}, with two and one never both set, so a
  // negation flips each negative bit.
  function automatic logic [32:0] negated(input logic [32:0] digits);
    negated = digits ^ {11{3'b100}};
  endfunction

  logic [32:0] c_digits_q;
  logic [32:0] s_digits_q;
  logic [32:0] u_re_digits_q;                       // -u_r
  logic [32:0] u_im_digits_q;
  logic [32:0] v_re_digits_q;
  logic [32:0] v_im_digits_q;

  // The coefficients are rounded from the generators' registers one cycle
  // after their last micro-rotation, just in time for the first row product.
  // u and v are conjugated after the last row product, for both column passes.
  always_ff @(posedge gclk) begin
    if (at_coefficients) begin
      c_digits_q <= coefficient_digits(round_coefficient(unit_x_q));
      s_digits_q <= coefficient_digits(round_coefficient(unit_y_q));
      v_re_digits_q <= coefficient_digits(round_coefficient(cos_x_q));
      u_re_digits_q <= negated(coefficient_digits(round_coefficient(cos_y_q)));
      v_im_digits_q <= coefficient_digits(round_coefficient(sin_x_q));
      u_im_digits_q <= coefficient_digits(round_coefficient(sin_y_q));
    end else if (at_conjugate) begin
      u_im_digits_q <= negated(u_im_digits_q);
      v_im_digits_q <= negated(v_im_digits_q);
    end
  end

  // ELEMENT PRODUCTS
  // A product is the sum of one row for each digit of its coefficient. Each
  // row's sign bit is inverted and the sum of the rows' sign weights added as
  // a constant, so that no row is sign-extended across the sum.
  localparam logic [45:0] ROW_SIGNS = 46'h2AAA_AB00_0000; // -2^24 (4^11 - 1) / 3

  function automatic logic [45:0] digit_product(input logic [32:0] digits, input logic signed [23:0] operand);
    logic [24:0] multiple;
    logic [24:0] row;
    digit_product = ROW_SIGNS;
    for (int k = 0; k < 11; k++) begin
      multiple = ({25{digits[3*k+1]}} & {operand, 1'b0}) | ({25{digits[3*k]}} & {operand[23], operand});
      row = digits[3*k+2] ? ~multiple : multiple;
      digit_product = digit_product + (46'({~row[24], row[23:0]}) << (2 * k)) + (46'(digits[3*k+2]) << (2 * k));
    end
  endfunction

  // The three products of each sum are compressed to carry-save form, and the
  // carry-propagating add moves to the rounding cycle. Bits below 19 only
  // carry into the rounding of rnd_20, so only their carry is kept.
  function automatic logic [58:0] compress(input logic [45:0] first, input logic [45:0] second, input logic [45:0] third);
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] c;
    logic [47:0] sum;
    logic [47:0] carry;
    logic [19:0] low;
    a = {{2{first[45]}}, first};
    b = {{2{second[45]}}, second};
    c = {{2{third[45]}}, third};
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    low = {1'b0, sum[18:0]} + {1'b0, carry[18:0]};
    compress = {sum[47:19], carry[47:19], low[19]};
  endfunction

  logic signed [23:0] x_re;
  logic signed [23:0] x_im;
  logic signed [23:0] y_re;
  logic signed [23:0] y_im;
  logic [45:0] c_x_re;
  logic [45:0] c_x_im;
  logic [45:0] s_x_re;
  logic [45:0] s_x_im;
  logic [45:0] negative_u_re_y_re;
  logic [45:0] negative_u_re_y_im;
  logic [45:0] negative_u_im_y_re;
  logic [45:0] u_im_y_im;
  logic [45:0] v_re_y_re;
  logic [45:0] v_re_y_im;
  logic [45:0] v_im_y_re;
  logic [45:0] negative_v_im_y_im;
  logic [58:0] sum_x_re_q;
  logic [58:0] sum_x_im_q;
  logic [58:0] sum_y_re_q;
  logic [58:0] sum_y_im_q;

  assign x_re = operand_x_q[23:0];
  assign x_im = operand_x_q[47:24];
  assign y_re = operand_y_q[23:0];
  assign y_im = operand_y_q[47:24];
  assign c_x_re = digit_product(c_digits_q, x_re);
  assign c_x_im = digit_product(c_digits_q, x_im);
  assign s_x_re = digit_product(s_digits_q, x_re);
  assign s_x_im = digit_product(s_digits_q, x_im);
  assign negative_u_re_y_re = digit_product(u_re_digits_q, y_re);
  assign negative_u_re_y_im = digit_product(u_re_digits_q, y_im);
  assign negative_u_im_y_re = digit_product(negated(u_im_digits_q), y_re);
  assign u_im_y_im = digit_product(u_im_digits_q, y_im);
  assign v_re_y_re = digit_product(v_re_digits_q, operand_v_q[23:0]);
  assign v_re_y_im = digit_product(v_re_digits_q, operand_v_q[47:24]);
  assign v_im_y_re = digit_product(v_im_digits_q, operand_v_q[23:0]);
  assign negative_v_im_y_im = digit_product(negated(v_im_digits_q), operand_v_q[47:24]);

  always_ff @(posedge gclk) begin
    sum_x_re_q <= compress(c_x_re, negative_u_re_y_re, u_im_y_im);
    sum_x_im_q <= compress(c_x_im, negative_u_re_y_im, negative_u_im_y_re);
    sum_y_re_q <= compress(s_x_re, v_re_y_re, negative_v_im_y_im);
    sum_y_im_q <= compress(s_x_im, v_re_y_im, v_im_y_re);
  end

  // ROUNDING AND SATURATION
  function automatic logic [28:0] resolve(input logic [58:0] carry_save);
    resolve = carry_save[58:30] + carry_save[29:1] + 29'(carry_save[0]);
  endfunction

  logic [47:0] result_x_q;
  logic [47:0] result_y_q;

  always_ff @(posedge gclk) begin
    result_x_q <= {round_saturate(resolve(sum_x_im_q)), round_saturate(resolve(sum_x_re_q))};
    result_y_q <= {round_saturate(resolve(sum_y_im_q)), round_saturate(resolve(sum_y_re_q))};
  end

  // WRITE PIPELINE
  // The skip flag is sampled at issue, so that the V pass of one rotation,
  // which overlaps the next vectoring, keeps its own decision.
  logic product_valid_q;
  logic round_valid_q;
  logic write_valid_q;
  logic [10:0] product_tag_q;
  logic [10:0] round_tag_q;
  logic [10:0] write_tag_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
      round_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      product_valid_q <= issue && !rot_skip_q;
      round_valid_q <= product_valid_q;
      write_valid_q <= round_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    product_tag_q <= tag;
    round_tag_q <= product_tag_q;
    write_tag_q <= round_tag_q;
  end

  assign write_enable = write_valid_q;
  assign write_tag = write_tag_q;
  assign write_x = result_x_q;
  assign write_y = result_y_q;

  // The layout stitches the unit's two chains, which rewires these ports
  assign scan_out = 2'd0;

endmodule
