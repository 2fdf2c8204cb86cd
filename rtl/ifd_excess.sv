// Excess test: eigenvalue sort, noise-floor test, beams of origin and reports.
module ifd_excess (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [2:0]   k,
  input  logic [15:0]  threshold,
  input  logic [23:0]  floor,
  input  logic         decomposition_done,
  input  logic         decomposition_done_next,
  input  logic [191:0] eigenvalues,
  input  logic [4:0]   result_channel,
  input  logic [5:0]   result_exponent,
  input  logic         result_saturated,
  input  logic [11:0]  result_sequence,
  output logic         vread_enable,
  output logic [5:0]   vread_next_a,
  output logic [5:0]   vread_next_b,
  input  logic [47:0]  vread_data_a,
  input  logic [47:0]  vread_data_b,
  output logic         test_done,
  output logic         test_done_next,
  output logic         vread_enable_ahead,
  output logic         report_valid,
  output logic [63:0]  report_data,
  output logic [31:0]  diag_head,
  output logic [255:0] diag_ranks
);

  localparam int COLUMNS = 8;

  // TEST CLOCK
  logic test_clk;
  logic busy_q;

  ifd_clock_gate u_gate (
    .clk         (clk),
    .enable      (decomposition_done | busy_q | rst),
    .test_enable (scan_en),
    .gclk        (test_clk)
  );

  // SETTINGS
  logic [2:0]  k_q;
  logic [15:0] threshold_q;
  logic [23:0] floor_setting_q;
  logic [2:1]  started_q;

  always_ff @(posedge test_clk) begin
    if (decomposition_done) begin
      k_q <= k;
      threshold_q <= threshold;
      floor_setting_q <= floor;
    end
  end

  always_ff @(posedge test_clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      started_q <= 2'b00;
    end else begin
      if (decomposition_done) begin
        busy_q <= 1'b1;
      end else if (test_done) begin
        busy_q <= 1'b0;
      end
      started_q <= {started_q[1], decomposition_done};
    end
  end

  // SORT
  // Column i goes ahead of column j when it is larger, or equal with i < j.
  logic signed [23:0] eigenvalue [COLUMNS];
  logic [COLUMNS-1:0] ahead_q [COLUMNS];
  logic [2:0]         column_of_rank_q [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_eigenvalue
    assign eigenvalue[column] = eigenvalues[24*column +: 24];
  end

  always_ff @(posedge test_clk) begin
    for (int i = 0; i < COLUMNS; i++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        if (i < j) begin
          ahead_q[i][j] <= eigenvalue[i] >= eigenvalue[j];
        end else if (i > j) begin
          ahead_q[i][j] <= eigenvalue[i] > eigenvalue[j];
        end else begin
          ahead_q[i][j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge test_clk) begin
    for (int rank = 0; rank < COLUMNS; rank++) begin
      column_of_rank_q[rank] <= 3'd0;
    end
    for (int j = 0; j < COLUMNS; j++) begin
      logic [2:0] rank_of_column;
      rank_of_column = 3'd0;
      for (int i = 0; i < COLUMNS; i++) begin
        rank_of_column = rank_of_column + 3'(ahead_q[i][j]);
      end
      column_of_rank_q[rank_of_column] <= 3'(j);
    end
  end

  // FLOOR AND THRESHOLD
  // An eigenvalue of zero or below never passes, because the floor is never negative.
  logic signed [23:0] smallest;
  logic [23:0]        floor_q;
  logic [39:0]        limit_q;
  logic [COLUMNS-1:0] above_q;

  assign smallest = eigenvalue[column_of_rank_q[COLUMNS-1]];

  always_ff @(posedge test_clk) begin
    if ((smallest > 24'sd0) & (smallest[22:0] > floor_setting_q[22:0]) & ~floor_setting_q[23]) begin
      floor_q <= smallest;
    end else begin
      floor_q <= floor_setting_q;
    end
    limit_q <= floor_q * threshold_q;
  end

  always_ff @(posedge test_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      above_q[column] <= (eigenvalue[column] > 24'sd0) & ({13'd0, eigenvalue[column][22:0], 4'd0} > limit_q);
    end
  end

  // V READS
  // Columns are read in rank order, two rows a cycle, so each report can
  // leave as soon as its beam is known.
  logic       reading_q;
  logic [4:0] read_index_q;
  logic [4:0] issued_index_q;
  logic [2:0] read_column;

  assign read_column = column_of_rank_q[read_index_q[4:2]];

  always_ff @(posedge test_clk) begin
    if (rst) begin
      reading_q <= 1'b0;
      read_index_q <= 5'd0;
      vread_enable <= 1'b0;
      issued_index_q <= 5'd0;
    end else begin
      if (started_q[2]) begin
        reading_q <= 1'b1;
      end else if (read_index_q == 5'd31) begin
        reading_q <= 1'b0;
      end
      if (started_q[2] | reading_q) begin
        read_index_q <= read_index_q + 5'd1;
      end
      vread_enable <= started_q[2] | reading_q;
      issued_index_q <= read_index_q;
    end
  end

  // The addresses of the next cycle's reads. The Jacobi array registers them
  // as its read selects, so that data follow vread_enable by one cycle.
  assign vread_next_a = {read_index_q[1:0], 1'b0, read_column};
  assign vread_next_b = {read_index_q[1:0], 1'b1, read_column};

  // READ ENABLE AHEAD
  // Where the rotation units are partitions, each registers its clock enable
  // at its pin, so the Jacobi array needs vread_enable two cycles ahead and
  // test_done one cycle ahead. Both follow the registers above through the
  // test clock's own enable. The one-unit product reads neither.
  logic       test_clock_on;
  logic       test_clock_on_next;
  logic       busy_next;
  logic [2:1] started_next;
  logic       reading_next;
  logic       vread_enable_next;

  assign test_clock_on = decomposition_done | busy_q | scan_en;
  assign busy_next = test_clock_on ? (decomposition_done | (busy_q & ~test_done)) : busy_q;
  assign started_next = test_clock_on ? {started_q[1], decomposition_done} : started_q;
  assign reading_next = test_clock_on ? (started_q[2] | (reading_q & (read_index_q != 5'd31))) : reading_q;
  assign vread_enable_next = test_clock_on ? (started_q[2] | reading_q) : vread_enable;
  assign test_clock_on_next = decomposition_done_next | busy_next;
  assign vread_enable_ahead = test_clock_on_next ? (started_next[2] | reading_next) : vread_enable_next;

  // BEAM SEARCH
  logic [4:0]         arrived_index_q;
  logic               arrived_q;
  logic [4:0]         captured_index_q;
  logic               captured_q;
  logic [47:0]        element_a_q;
  logic [47:0]        element_b_q;
  logic               squared_q;
  logic [4:0]         squared_index_q;
  logic [27:0]        magnitude_a_q;
  logic [27:0]        magnitude_b_q;
  logic [27:0]        best_magnitude_q;
  logic [2:0]         best_row_q;

  // Magnitude of a V element from its real and imaginary parts, each shifted right by 10
  function automatic logic [27:0] element_magnitude(input logic [47:0] element);
    logic signed [13:0] real_part;
    logic signed [13:0] imaginary_part;
    logic [27:0]        real_square;
    logic [27:0]        imaginary_square;
    real_part = element[23:10];
    imaginary_part = element[47:34];
    real_square = 28'(real_part * real_part);
    imaginary_square = 28'(imaginary_part * imaginary_part);
    element_magnitude = real_square + imaginary_square;
  endfunction

  always_ff @(posedge test_clk) begin
    if (rst) begin
      arrived_q <= 1'b0;
      captured_q <= 1'b0;
      squared_q <= 1'b0;
    end else begin
      arrived_q <= vread_enable;
      captured_q <= arrived_q;
      squared_q <= captured_q;
    end
  end

  always_ff @(posedge test_clk) begin
    arrived_index_q <= issued_index_q;
    captured_index_q <= arrived_index_q;
    squared_index_q <= captured_index_q;
    element_a_q <= vread_data_a;
    element_b_q <= vread_data_b;
    magnitude_a_q <= element_magnitude(element_a_q);
    magnitude_b_q <= element_magnitude(element_b_q);
  end

  // Ties go to the lower row, so a later row must be strictly larger.
  logic              pair_first;
  logic [27:0]       lead_magnitude;
  logic [2:0]        lead_row;
  logic [2:0]        row_a;
  logic [2:0]        row_b;
  logic [27:0]       chosen_magnitude;
  logic [2:0]        chosen_row;
  logic              column_done;
  logic [2:0]        done_rank;

  assign pair_first = squared_index_q[1:0] == 2'd0;
  assign row_a = {squared_index_q[1:0], 1'b0};
  assign row_b = {squared_index_q[1:0], 1'b1};

  always_comb begin
    if (pair_first | (magnitude_a_q > best_magnitude_q)) begin
      lead_magnitude = magnitude_a_q;
      lead_row = row_a;
    end else begin
      lead_magnitude = best_magnitude_q;
      lead_row = best_row_q;
    end
    if (magnitude_b_q > lead_magnitude) begin
      chosen_magnitude = magnitude_b_q;
      chosen_row = row_b;
    end else begin
      chosen_magnitude = lead_magnitude;
      chosen_row = lead_row;
    end
  end

  assign column_done = squared_q & (squared_index_q[1:0] == 2'd3);
  assign done_rank = squared_index_q[4:2];

  always_ff @(posedge test_clk) begin
    if (squared_q) begin
      best_magnitude_q <= chosen_magnitude;
      best_row_q <= chosen_row;
    end
  end

  // REPORTS
  logic [2:0]  done_column;
  logic [23:0] done_eigenvalue;
  logic        done_flagged;
  logic        finish;

  assign done_column = column_of_rank_q[done_rank];
  assign done_eigenvalue = eigenvalues[24*done_column +: 24];
  assign done_flagged = above_q[done_column] & (done_rank >= k_q) & (done_rank != 3'd7);
  assign finish = column_done & (done_rank == 3'd7);
  assign test_done_next = test_clock_on ? finish : test_done;

  always_ff @(posedge test_clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      report_data <= 64'd0;
      test_done <= 1'b0;
    end else begin
      report_valid <= column_done & done_flagged;
      if (column_done) begin
        report_data <= {10'd0, result_sequence, result_saturated, done_eigenvalue, result_exponent, chosen_row, done_rank, result_channel};
      end
      test_done <= finish;
    end
  end

  // DIAGNOSTIC WINDOW
  // Ranks are staged as they finish and copied in one cycle at the end, so
  // that the window never mixes two channels.
  logic        stage_clk;
  logic [26:0] stage_q [COLUMNS];

  ifd_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (column_done),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int rank = 0; rank < COLUMNS - 1; rank++) begin
      stage_q[rank] <= stage_q[rank + 1];
    end
    stage_q[COLUMNS-1] <= {chosen_row, done_eigenvalue};
  end

  logic window_clk;

  ifd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (finish | rst),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      diag_head <= 32'd0;
      diag_ranks <= '0;
    end else begin
      diag_head <= {4'd0, result_sequence, 3'd0, 1'b1, result_saturated, result_exponent, result_channel};
      for (int rank = 0; rank < COLUMNS - 1; rank++) begin
        diag_ranks[32*rank +: 32] <= {2'd0, column_of_rank_q[rank], stage_q[rank + 1]};
      end
      diag_ranks[32*(COLUMNS-1) +: 32] <= {2'd0, column_of_rank_q[COLUMNS-1], chosen_row, done_eigenvalue};
    end
  end

endmodule
