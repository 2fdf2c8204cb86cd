// Working matrix A and eigenvector matrix V of the Jacobi array, with loader, read paths and write-back.
module ifd_matrix_store #(
  parameter int ROT_UNITS = 4,
  parameter int BIT_GROUPS = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     load_valid,
  input  logic [3:0]               load_slot,
  input  logic [191:0]             load_entry,
  input  logic [7:0]               init_identity,

  input  logic [8*ROT_UNITS*BIT_GROUPS-1:0]  read_row_x,
  input  logic [16*ROT_UNITS*BIT_GROUPS-1:0] read_column_x,
  input  logic [8*ROT_UNITS*BIT_GROUPS-1:0]  read_row_y,
  input  logic [16*ROT_UNITS*BIT_GROUPS-1:0] read_column_y,
  output logic [48*ROT_UNITS-1:0]  read_data_x,
  output logic [48*ROT_UNITS-1:0]  read_data_y,

  input  logic [ROT_UNITS-1:0]     write_enable,
  input  logic [11*ROT_UNITS-1:0]  write_tag,
  input  logic [48*ROT_UNITS-1:0]  write_x,
  input  logic [48*ROT_UNITS-1:0]  write_y,

  output logic [191:0]             diagonal
);

  localparam logic [47:0] V_ONE = 48'h000000_400000;

  // Upper-triangle entry e = 9L + s of a load beat, as {valid, lane, column}
  // for row bus i, and its conjugate as {valid, lane, row} for column bus i.
  function automatic logic [5:0] beat_map(input int slot, input int index, input logic lower);
    int e;
    beat_map = '0;
    e = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        if (i == index && e % 9 == slot && !(lower && i == j)) begin
          beat_map = {1'b1, 2'(e / 9), 3'(j)};
        end
        e = e + 1;
      end
    end
  endfunction

  // LOAD BEAT
  logic beat_valid_q;
  logic [3:0] beat_slot_q;
  logic [191:0] beat_entry_q;
  logic beat_clock;

  ifd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= load_valid;
    end
  end

  always_ff @(posedge beat_clock) begin
    beat_slot_q <= load_slot;
    beat_entry_q <= load_entry;
  end

  logic [5:0] row_map [8];
  logic [5:0] column_map [8];
  logic [47:0] load_row_data [8];
  logic [47:0] load_column_data [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_map[i] = '0;
      column_map[i] = '0;
      for (int s = 0; s < 9; s++) begin
        if (beat_slot_q == 4'(s)) begin
          row_map[i] = beat_map(s, i, 1'b0);
          column_map[i] = beat_map(s, i, 1'b1);
        end
      end
    end
  end

  // Diagonal entries are loaded with a zero imaginary part.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [47:0] lane;
      lane = beat_entry_q[48*row_map[i][4:3] +: 48];
      load_row_data[i] = lane;
      if (row_map[i][2:0] == 3'(i)) begin
        load_row_data[i][47:24] = '0;
      end
      load_column_data[i] = {-lane[47:24], lane[23:0]};
    end
  end

  // WRITE BUSES
  // Bus i carries the result of the unit port whose index (p for x, q for y)
  // is i. No two ports of one pass share an index.
  logic [47:0] bus_data [8];
  logic bus_valid [8];
  logic bus_column [8];
  logic bus_matrix [8];
  logic [2:0] bus_k [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bus_data[i] = '0;
      bus_valid[i] = 1'b0;
      bus_column[i] = 1'b0;
      bus_matrix[i] = 1'b0;
      bus_k[i] = '0;
      for (int u = 0; u < ROT_UNITS; u++) begin
        logic [10:0] tag;
        logic hit_x;
        logic hit_y;
        tag = write_tag[11*u +: 11];
        hit_x = write_enable[u] && tag[8:6] == 3'(i);
        hit_y = write_enable[u] && tag[5:3] == 3'(i);
        if (hit_x) begin
          bus_data[i] = bus_data[i] | write_x[48*u +: 48];
        end
        if (hit_y) begin
          bus_data[i] = bus_data[i] | write_y[48*u +: 48];
        end
        if (hit_x || hit_y) begin
          bus_valid[i] = 1'b1;
          bus_column[i] = bus_column[i] | tag[9];
          bus_matrix[i] = bus_matrix[i] | tag[10];
          bus_k[i] = bus_k[i] | tag[2:0];
        end
      end
    end
  end

  // Row bus i writes A[i][row_target[i]]; column bus j writes A or V at
  // [column_target[j]][j]. The loader drives both while a beat is written.
  logic [47:0] row_data [8];
  logic row_valid [8];
  logic [2:0] row_target [8];
  logic [47:0] column_data [8];
  logic column_valid_a [8];
  logic column_valid_v [8];
  logic [2:0] column_target [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (beat_valid_q) begin
        row_data[i] = load_row_data[i];
        row_valid[i] = row_map[i][5];
        row_target[i] = row_map[i][2:0];
        column_data[i] = load_column_data[i];
        column_valid_a[i] = column_map[i][5];
        column_valid_v[i] = 1'b0;
        column_target[i] = column_map[i][2:0];
      end else begin
        row_data[i] = bus_data[i];
        row_valid[i] = bus_valid[i] && !bus_column[i];
        row_target[i] = bus_k[i];
        column_data[i] = init_identity[i] ? 48'd0 : bus_data[i];
        column_valid_a[i] = bus_valid[i] && bus_column[i] && !bus_matrix[i];
        column_valid_v[i] = init_identity[i] || (bus_valid[i] && bus_column[i] && bus_matrix[i]);
        column_target[i] = bus_k[i];
      end
    end
  end

  // ELEMENTS
  logic [47:0] a_element [64];
  logic [47:0] v_element [64];

  for (genvar i = 0; i < 8; i++) begin : gen_row
    logic a_row_enable;
    logic v_row_enable;
    logic a_row_clock;
    logic v_row_clock;
    logic [7:0] a_hit_row;
    logic [7:0] a_hit_column;
    logic [7:0] v_hit;

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        a_hit_row[j] = row_valid[i] && row_target[i] == 3'(j);
        a_hit_column[j] = column_valid_a[j] && column_target[j] == 3'(i);
        v_hit[j] = column_valid_v[j] && (init_identity[i] || column_target[j] == 3'(i));
      end
    end

    // Row clocks run for every load beat and for any rotation write that the
    // unit ports name, so that the gate enables do not wait for the slot decode.
    always_comb begin
      a_row_enable = beat_valid_q;
      v_row_enable = init_identity[i];
      for (int u = 0; u < ROT_UNITS; u++) begin
        logic [10:0] tag;
        tag = write_tag[11*u +: 11];
        if (write_enable[u] && !tag[9] && (tag[8:6] == 3'(i) || tag[5:3] == 3'(i))) begin
          a_row_enable = 1'b1;
        end
        if (write_enable[u] && tag[9] && !tag[10] && tag[2:0] == 3'(i)) begin
          a_row_enable = 1'b1;
        end
        if (write_enable[u] && tag[9] && tag[10] && tag[2:0] == 3'(i)) begin
          v_row_enable = 1'b1;
        end
      end
    end

    ifd_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (a_row_enable),
      .test_enable (scan_en),
      .gclk        (a_row_clock)
    );

    ifd_clock_gate u_v_gate (
      .clk         (clk),
      .enable      (v_row_enable),
      .test_enable (scan_en),
      .gclk        (v_row_clock)
    );

    // A row's elements lie spread over the store bit by bit. With more than
    // one bit group each group has its own pair of gates on the row's
    // enables, so that a gated branch of the clock tree stays beside its bits.
    // Group 0 takes the gates above.
    logic [BIT_GROUPS-1:0] a_group_clock;
    logic [BIT_GROUPS-1:0] v_group_clock;

    assign a_group_clock[0] = a_row_clock;
    assign v_group_clock[0] = v_row_clock;

    for (genvar g = 1; g < BIT_GROUPS; g++) begin : gen_group_gate
      ifd_clock_gate u_a_gate (
        .clk         (clk),
        .enable      (a_row_enable),
        .test_enable (scan_en),
        .gclk        (a_group_clock[g])
      );

      ifd_clock_gate u_v_gate (
        .clk         (clk),
        .enable      (v_row_enable),
        .test_enable (scan_en),
        .gclk        (v_group_clock[g])
      );
    end

    for (genvar j = 0; j < 8; j++) begin : gen_column
      logic [47:0] a_q;
      logic [47:0] v_q;
      logic [47:0] v_column_data;

      if (i == j) begin : gen_diagonal
        assign v_column_data = init_identity[i] ? V_ONE : column_data[j];
      end else begin : gen_off_diagonal
        assign v_column_data = column_data[j];
      end

      for (genvar g = 0; g < BIT_GROUPS; g++) begin : gen_group
        localparam int LOW = 48 * g / BIT_GROUPS;
        localparam int HIGH = 48 * (g + 1) / BIT_GROUPS - 1;

        always_ff @(posedge a_group_clock[g]) begin
          if (a_hit_row[j]) begin
            a_q[HIGH:LOW] <= row_data[i][HIGH:LOW];
          end else if (a_hit_column[j]) begin
            a_q[HIGH:LOW] <= column_data[j][HIGH:LOW];
          end
        end

        always_ff @(posedge v_group_clock[g]) begin
          if (v_hit[j]) begin
            v_q[HIGH:LOW] <= v_column_data[HIGH:LOW];
          end
        end
      end

      assign a_element[8*i + j] = a_q;
      assign v_element[8*i + j] = v_q;
    end

    assign diagonal[24*i +: 24] = a_element[9*i][23:0];
  end

  // READ PATHS
  // Each read takes its column within every row, then its row, by one-hot
  // selects. The selects reach every bit of the 128 elements, which lie
  // spread over the store bit by bit, so no select of one element is formed
  // and sent across it; each row and column select gets a tree of its own.
  // Bit b takes the select copy of its group of 48 / BIT_GROUPS bits, so that
  // each copy reaches only the bits placed beside it.
  logic [47:0] row_x_mask [ROT_UNITS][8];
  logic [47:0] column_x_mask [ROT_UNITS][16];
  logic [47:0] row_y_mask [ROT_UNITS][8];
  logic [47:0] column_y_mask [ROT_UNITS][16];

  always_comb begin
    for (int u = 0; u < ROT_UNITS; u++) begin
      for (int b = 0; b < 48; b++) begin
        int copy;
        copy = BIT_GROUPS * u + b * BIT_GROUPS / 48;
        for (int i = 0; i < 8; i++) begin
          row_x_mask[u][i][b] = read_row_x[8*copy + i];
          row_y_mask[u][i][b] = read_row_y[8*copy + i];
        end
        for (int j = 0; j < 16; j++) begin
          column_x_mask[u][j][b] = read_column_x[16*copy + j];
          column_y_mask[u][j][b] = read_column_y[16*copy + j];
        end
      end
    end
  end

  always_comb begin
    for (int u = 0; u < ROT_UNITS; u++) begin
      logic [47:0] row_x [8];
      logic [47:0] row_y [8];
      read_data_x[48*u +: 48] = '0;
      read_data_y[48*u +: 48] = '0;
      for (int i = 0; i < 8; i++) begin
        row_x[i] = '0;
        row_y[i] = '0;
        for (int j = 0; j < 8; j++) begin
          row_x[i] = row_x[i] | (column_x_mask[u][j] & a_element[8*i + j]) | (column_x_mask[u][8 + j] & v_element[8*i + j]);
          row_y[i] = row_y[i] | (column_y_mask[u][j] & a_element[8*i + j]) | (column_y_mask[u][8 + j] & v_element[8*i + j]);
        end
        read_data_x[48*u +: 48] = read_data_x[48*u +: 48] | (row_x_mask[u][i] & row_x[i]);
        read_data_y[48*u +: 48] = read_data_y[48*u +: 48] | (row_y_mask[u][i] & row_y[i]);
      end
    end
  end

endmodule
