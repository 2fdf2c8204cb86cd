// Turn schedule of the Jacobi array: load handshake, pair table, read addresses and element issues.
module ifd_jacobi_ctrl #(
  parameter int ROT_UNITS = 4,
  parameter int SELECT_COPIES = 1
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     load_pending,
  output logic                     load_start,
  output logic [7:0]               init_identity,
  input  logic                     load_valid,
  input  logic [3:0]               load_slot,

  input  logic                     vread_enable,
  input  logic [5:0]               vread_next_a,
  input  logic [5:0]               vread_next_b,
  input  logic                     test_done,
  input  logic                     test_done_next,
  input  logic                     vread_enable_ahead,
  output logic                     decomposition_done_next,
  output logic                     decomposition_done,
  output logic [15:0]              channel_cycles,

  output logic [6*ROT_UNITS-1:0]   turn_offset,
  output logic [ROT_UNITS-1:0]     unit_enable,
  output logic [ROT_UNITS-1:0]     turn_active,
  output logic [ROT_UNITS-1:0]     issue_valid,
  output logic [11*ROT_UNITS-1:0]  issue_tag,
  output logic [8*ROT_UNITS*SELECT_COPIES-1:0]  read_row_x,
  output logic [16*ROT_UNITS*SELECT_COPIES-1:0] read_column_x,
  output logic [8*ROT_UNITS*SELECT_COPIES-1:0]  read_row_y,
  output logic [16*ROT_UNITS*SELECT_COPIES-1:0] read_column_y
);

  // SCHEDULE CONSTANTS
  localparam int SWEEPS = 5;
  localparam int TURN_CYCLES = 44;
  localparam int LIST_PAIRS = 28 * SWEEPS;
  localparam int PAIR_BITS = 7;                          // valid, p, q
  localparam int TURN_BITS = PAIR_BITS * ROT_UNITS;
  localparam int TABLE_TURNS = LIST_PAIRS + 2;

  localparam logic [5:0] LAST_OFFSET = 6'(TURN_CYCLES - 1);
  localparam logic [5:0] V_FIRST = 6'd2;
  localparam logic [5:0] V_LAST = 6'd9;
  localparam logic [5:0] V_LAST_WRITE = 6'd12;
  localparam logic [5:0] ROW_FIRST = 6'd25;
  localparam logic [5:0] ROW_LAST = 6'd32;
  localparam logic [5:0] COLUMN_FIRST = 6'd36;
  localparam logic [5:0] COLUMN_LAST = 6'd43;

  // Pair at position index of the list: step k places 0 at position 0 and
  // 1 + ((m - 1 + k) mod 7) at position m, and pairs positions m and 7 - m.
  function automatic logic [5:0] list_pair(input int index);
    int step;
    int slot;
    int first;
    int second;
    step = (index / 4) % 7;
    slot = index % 4;
    first = (slot == 0) ? 0 : 1 + ((slot - 1 + step) % 7);
    second = 1 + ((6 - slot + step) % 7);
    if (first < second) begin
      list_pair = {3'(first), 3'(second)};
    end else begin
      list_pair = {3'(second), 3'(first)};
    end
  endfunction

  // Turns taken greedily from the head of the list, skipping pairs that share
  // an index with a pair already taken for the turn.
  function automatic logic [TABLE_TURNS*TURN_BITS-1:0] build_table(input int units);
    logic [LIST_PAIRS-1:0] taken;
    logic [7:0] used;
    logic [7:0] touched;
    logic [5:0] pair;
    int count;
    build_table = '0;
    taken = '0;
    for (int turn = 0; turn < LIST_PAIRS; turn++) begin
      used = '0;
      count = 0;
      for (int index = 0; index < LIST_PAIRS; index++) begin
        pair = list_pair(index);
        touched = (8'd1 << pair[5:3]) | (8'd1 << pair[2:0]);
        if (!taken[index] && count < units && (used & touched) == 8'd0) begin
          taken[index] = 1'b1;
          used = used | touched;
          build_table[turn*TURN_BITS + count*PAIR_BITS +: PAIR_BITS] = {1'b1, pair};
          count = count + 1;
        end
      end
    end
  endfunction

  function automatic int count_turns(input logic [TABLE_TURNS*TURN_BITS-1:0] table_bits);
    count_turns = 0;
    for (int turn = 0; turn < TABLE_TURNS; turn++) begin
      if (table_bits[turn*TURN_BITS + PAIR_BITS - 1]) begin
        count_turns = turn + 1;
      end
    end
  endfunction

  localparam logic [TABLE_TURNS*TURN_BITS-1:0] TURN_TABLE = build_table(ROT_UNITS);
  localparam int NTURNS = count_turns(TURN_TABLE);
  localparam logic [7:0] TAIL_TURN = 8'(NTURNS);

  // STATE
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    DONE
  } state_t;

  state_t state_q;
  state_t state_d;
  logic load_start_q;
  logic last_beat_q;
  logic done_q;
  logic [5:0] offset_q;
  logic [5:0] offset_d;
  logic [7:0] turn_q;
  logic [7:0] turn_d;
  logic [15:0] count_q;
  logic counting_q;
  logic [15:0] channel_cycles_q;

  logic [PAIR_BITS-1:0] current_q [ROT_UNITS];        // pair of the turn
  logic [PAIR_BITS-1:0] following_q [ROT_UNITS];      // pair of the next turn
  logic [PAIR_BITS-1:0] previous_q [ROT_UNITS];       // pair whose V pass runs now
  logic [PAIR_BITS-1:0] current_d [ROT_UNITS];
  logic [PAIR_BITS-1:0] following_d [ROT_UNITS];
  logic [PAIR_BITS-1:0] previous_d [ROT_UNITS];
  logic [2:0] column_row_q [ROT_UNITS];
  logic [2:0] column_row_d [ROT_UNITS];
  logic [7:0] remaining_q [ROT_UNITS];
  logic [7:0] remaining_d [ROT_UNITS];
  logic [7:0] early_rows [ROT_UNITS];

  logic [TURN_BITS-1:0] table_word;
  logic turn_end;
  logic beat_last;

  assign beat_last = load_valid && load_slot == 4'd8;
  assign turn_end = state_q == RUN && offset_q == LAST_OFFSET;
  assign table_word = TURN_TABLE[(32'(turn_q) + 32'd2) * TURN_BITS +: TURN_BITS];

  // NEXT STATE
  always_comb begin
    state_d = state_q;
    offset_d = offset_q;
    turn_d = turn_q;
    case (state_q)
      IDLE: begin
        if (load_pending) begin
          state_d = LOAD;
        end
      end
      LOAD: begin
        if (last_beat_q) begin
          state_d = RUN;
          offset_d = '0;
          turn_d = '0;
        end
      end
      RUN: begin
        if (turn_q == TAIL_TURN && offset_q == V_LAST_WRITE) begin
          state_d = DONE;
        end else if (offset_q == LAST_OFFSET) begin
          offset_d = '0;
          turn_d = turn_q + 8'd1;
        end else begin
          offset_d = offset_q + 6'd1;
        end
      end
      DONE: begin
        if (test_done) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  // Rows of the column pass that the next turn's vectorings read: row p' of
  // every next pair (p', q') whose q' is a column of this unit.
  always_comb begin
    for (int u = 0; u < ROT_UNITS; u++) begin
      early_rows[u] = '0;
      for (int v = 0; v < ROT_UNITS; v++) begin
        if (following_q[v][6] && (following_q[v][2:0] == current_q[u][5:3] || following_q[v][2:0] == current_q[u][2:0])) begin
          early_rows[u] = early_rows[u] | (8'd1 << following_q[v][5:3]);
        end
      end
    end
  end

  function automatic logic [2:0] lowest_row(input logic [7:0] rows);
    lowest_row = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (rows[r]) begin
        lowest_row = 3'(r);
      end
    end
  endfunction

  always_comb begin
    for (int u = 0; u < ROT_UNITS; u++) begin
      current_d[u] = current_q[u];
      following_d[u] = following_q[u];
      previous_d[u] = previous_q[u];
      column_row_d[u] = column_row_q[u];
      remaining_d[u] = remaining_q[u];
      if (state_q == IDLE) begin
        current_d[u] = TURN_TABLE[u*PAIR_BITS +: PAIR_BITS];
        following_d[u] = TURN_TABLE[TURN_BITS + u*PAIR_BITS +: PAIR_BITS];
        previous_d[u] = '0;
      end else if (turn_end) begin
        current_d[u] = following_q[u];
        following_d[u] = table_word[u*PAIR_BITS +: PAIR_BITS];
        previous_d[u] = current_q[u];
      end else if (state_d == DONE) begin
        previous_d[u] = '0;
      end
      if (state_d == RUN) begin
        if (offset_d == COLUMN_FIRST) begin
          column_row_d[u] = current_q[u][5:3];
          remaining_d[u] = ~((8'd1 << current_q[u][5:3]) | (8'd1 << current_q[u][2:0]));
        end else if (offset_d == COLUMN_FIRST + 6'd1) begin
          column_row_d[u] = current_q[u][2:0];
        end else if (offset_d > COLUMN_FIRST + 6'd1 && offset_d <= COLUMN_LAST) begin
          if ((remaining_q[u] & early_rows[u]) != 8'd0) begin
            column_row_d[u] = lowest_row(remaining_q[u] & early_rows[u]);
          end else begin
            column_row_d[u] = lowest_row(remaining_q[u]);
          end
          remaining_d[u] = remaining_q[u] & ~(8'd1 << column_row_d[u]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      load_start_q <= 1'b0;
      last_beat_q <= 1'b0;
      done_q <= 1'b0;
      offset_q <= '0;
      turn_q <= '0;
      for (int u = 0; u < ROT_UNITS; u++) begin
        current_q[u] <= '0;
        following_q[u] <= '0;
        previous_q[u] <= '0;
        column_row_q[u] <= '0;
        remaining_q[u] <= '0;
      end
    end else begin
      state_q <= state_d;
      load_start_q <= state_q == IDLE && load_pending;
      last_beat_q <= state_q == LOAD && beat_last;
      done_q <= decomposition_done_next;
      offset_q <= offset_d;
      turn_q <= turn_d;
      for (int u = 0; u < ROT_UNITS; u++) begin
        current_q[u] <= current_d[u];
        following_q[u] <= following_d[u];
        previous_q[u] <= previous_d[u];
        column_row_q[u] <= column_row_d[u];
        remaining_q[u] <= remaining_d[u];
      end
    end
  end

  // Start of a load, with one copy for each row of the store. The identity
  // write of V reaches every element flop, so each copy drives one row and
  // one column bus of it.
  logic [7:0] init_identity_q;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      if (rst) begin
        init_identity_q[row] <= 1'b0;
      end else begin
        init_identity_q[row] <= state_q == IDLE && load_pending;
      end
    end
  end

  assign load_start = load_start_q;
  assign init_identity = init_identity_q;
  assign decomposition_done = done_q;
  assign decomposition_done_next = state_q == RUN && state_d == DONE;

  // CHANNEL CYCLES
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      counting_q <= 1'b0;
      channel_cycles_q <= '0;
    end else begin
      if (load_start_q) begin
        count_q <= 16'd1;
        counting_q <= 1'b1;
      end else if (counting_q && count_q != 16'hFFFF) begin
        count_q <= count_q + 16'd1;
      end
      if (state_q == DONE && test_done) begin
        counting_q <= 1'b0;
        channel_cycles_q <= count_q;
      end
    end
  end

  assign channel_cycles = channel_cycles_q;

  // ISSUES AND READ SELECTS
  // Selects and issues are registered from the next offset, so that the read
  // multiplexers start from flops. A read is selected by a one-hot row and a
  // one-hot column of A (bits 7:0) or V (bits 15:8), held where no read is due.
  // The issue registers here drive the unit only in the one-unit product.
  logic [7:0] row_x_q [ROT_UNITS];
  logic [15:0] column_x_q [ROT_UNITS];
  logic [7:0] row_y_q [ROT_UNITS];
  logic [15:0] column_y_q [ROT_UNITS];
  logic issue_valid_q [ROT_UNITS];
  logic [10:0] issue_tag_q [ROT_UNITS];
  logic load_x_d [ROT_UNITS];
  logic load_y_d [ROT_UNITS];
  logic [6:0] address_x_d [ROT_UNITS];               // matrix, row, column
  logic [6:0] address_y_d [ROT_UNITS];
  logic issue_valid_d [ROT_UNITS];
  logic [10:0] issue_tag_d [ROT_UNITS];

  always_comb begin
    for (int u = 0; u < ROT_UNITS; u++) begin
      logic [2:0] p;
      logic [2:0] q;
      logic [2:0] p_previous;
      logic [2:0] q_previous;
      logic [2:0] k;
      p = current_d[u][5:3];
      q = current_d[u][2:0];
      p_previous = previous_d[u][5:3];
      q_previous = previous_d[u][2:0];
      k = '0;
      load_x_d[u] = 1'b0;
      load_y_d[u] = 1'b0;
      address_x_d[u] = '0;
      address_y_d[u] = '0;
      issue_valid_d[u] = 1'b0;
      issue_tag_d[u] = issue_tag_q[u];
      if (state_d == RUN) begin
        if (offset_d == 6'd0) begin
          load_x_d[u] = 1'b1;
          load_y_d[u] = 1'b1;
          address_x_d[u] = {1'b0, p, q};
          address_y_d[u] = {1'b0, p, p};
        end else if (offset_d == 6'd1) begin
          load_y_d[u] = 1'b1;
          address_y_d[u] = {1'b0, q, q};
        end else if (offset_d >= V_FIRST && offset_d <= V_LAST && previous_d[u][6]) begin
          k = 3'(offset_d - V_FIRST);
          load_x_d[u] = 1'b1;
          load_y_d[u] = 1'b1;
          address_x_d[u] = {1'b1, k, p_previous};
          address_y_d[u] = {1'b1, k, q_previous};
          issue_valid_d[u] = 1'b1;
          issue_tag_d[u] = {1'b1, 1'b1, p_previous, q_previous, k};
        end else if (offset_d >= ROW_FIRST && offset_d <= ROW_LAST && current_d[u][6]) begin
          k = 3'(offset_d - ROW_FIRST);
          load_x_d[u] = 1'b1;
          load_y_d[u] = 1'b1;
          address_x_d[u] = {1'b0, p, k};
          address_y_d[u] = {1'b0, q, k};
          issue_valid_d[u] = 1'b1;
          issue_tag_d[u] = {1'b0, 1'b0, p, q, k};
        end else if (offset_d >= COLUMN_FIRST && offset_d <= COLUMN_LAST && current_d[u][6]) begin
          k = column_row_d[u];
          load_x_d[u] = 1'b1;
          load_y_d[u] = 1'b1;
          address_x_d[u] = {1'b0, k, p};
          address_y_d[u] = {1'b0, k, q};
          issue_valid_d[u] = 1'b1;
          issue_tag_d[u] = {1'b0, 1'b1, p, q, k};
        end
      end
    end
  end

  // The excess test reads V through unit 0's read paths once the array is
  // done. Its clock runs in every cycle of that state, so unit 0's selects are
  // registered from its next addresses and follow its reads cycle by cycle.
  always_ff @(posedge clk) begin
    for (int u = 0; u < ROT_UNITS; u++) begin
      if (rst) begin
        row_x_q[u] <= '0;
        column_x_q[u] <= '0;
        row_y_q[u] <= '0;
        column_y_q[u] <= '0;
      end else if (u == 0 && state_d == DONE) begin
        row_x_q[u] <= 8'd1 << vread_next_a[5:3];
        column_x_q[u] <= 16'd1 << {1'b1, vread_next_a[2:0]};
        row_y_q[u] <= 8'd1 << vread_next_b[5:3];
        column_y_q[u] <= 16'd1 << {1'b1, vread_next_b[2:0]};
      end else begin
        if (load_x_d[u]) begin
          row_x_q[u] <= 8'd1 << address_x_d[u][5:3];
          column_x_q[u] <= 16'd1 << {address_x_d[u][6], address_x_d[u][2:0]};
        end
        if (load_y_d[u]) begin
          row_y_q[u] <= 8'd1 << address_y_d[u][5:3];
          column_y_q[u] <= 16'd1 << {address_y_d[u][6], address_y_d[u][2:0]};
        end
      end
      if (rst) begin
        issue_valid_q[u] <= 1'b0;
        issue_tag_q[u] <= '0;
      end else begin
        issue_valid_q[u] <= issue_valid_d[u];
        issue_tag_q[u] <= issue_tag_d[u];
      end
    end
  end

  // SELECT COPIES
  // With two or more units the store is about twice the band between the
  // partitions, and one select register would reach 384 gates of its port
  // across all of it. Each group of element bits then reads its selects from
  // a copy of its own, placed beside that group. Copy 0 is the register
  // above, and every copy loads exactly as it does.
  for (genvar u = 0; u < ROT_UNITS; u++) begin : gen_select_unit
    assign read_row_x[8*SELECT_COPIES*u +: 8] = row_x_q[u];
    assign read_column_x[16*SELECT_COPIES*u +: 16] = column_x_q[u];
    assign read_row_y[8*SELECT_COPIES*u +: 8] = row_y_q[u];
    assign read_column_y[16*SELECT_COPIES*u +: 16] = column_y_q[u];

    for (genvar c = 1; c < SELECT_COPIES; c++) begin : gen_copy
      logic [7:0] row_x_copy_q;
      logic [15:0] column_x_copy_q;
      logic [7:0] row_y_copy_q;
      logic [15:0] column_y_copy_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          row_x_copy_q <= '0;
          column_x_copy_q <= '0;
          row_y_copy_q <= '0;
          column_y_copy_q <= '0;
        end else if (u == 0 && state_d == DONE) begin
          row_x_copy_q <= 8'd1 << vread_next_a[5:3];
          column_x_copy_q <= 16'd1 << {1'b1, vread_next_a[2:0]};
          row_y_copy_q <= 8'd1 << vread_next_b[5:3];
          column_y_copy_q <= 16'd1 << {1'b1, vread_next_b[2:0]};
        end else begin
          if (load_x_d[u]) begin
            row_x_copy_q <= 8'd1 << address_x_d[u][5:3];
            column_x_copy_q <= 16'd1 << {address_x_d[u][6], address_x_d[u][2:0]};
          end
          if (load_y_d[u]) begin
            row_y_copy_q <= 8'd1 << address_y_d[u][5:3];
            column_y_copy_q <= 16'd1 << {address_y_d[u][6], address_y_d[u][2:0]};
          end
        end
      end

      assign read_row_x[8*(SELECT_COPIES*u + c) +: 8] = row_x_copy_q;
      assign read_column_x[16*(SELECT_COPIES*u + c) +: 16] = column_x_copy_q;
      assign read_row_y[8*(SELECT_COPIES*u + c) +: 8] = row_y_copy_q;
      assign read_column_y[16*(SELECT_COPIES*u + c) +: 16] = column_y_copy_q;
    end
  end

  // UNIT CONTROLS
  // With more than one unit every unit is a partition that registers its
  // controls at its pins. The registers here then hold the values that the
  // unit uses one cycle later, and their inputs look two cycles ahead. Each
  // unit has its own copy, which is placed beside it. Issues and column rows
  // are decoded from the present offset, two below the one they serve: an
  // issue offset two cycles ahead is reached only from RUN by two steps
  // within the same turn, so the present pairs, remaining rows and early rows
  // are those of that cycle too. This keeps their inputs as short as those of
  // the read selects. The turn end and the finish of the next cycle are found
  // from the present offset likewise. The one-unit product has no partition
  // and keeps the issue registers above and decoded enables.
  if (ROT_UNITS > 1) begin : gen_early_controls
    logic last_beat_d;
    logic turn_end_d;
    logic finish_d;
    logic run_ahead;
    logic done_ahead;
    logic [5:0] offset_ahead;
    logic [PAIR_BITS-1:0] current_ahead [ROT_UNITS];
    logic [PAIR_BITS-1:0] previous_ahead [ROT_UNITS];
    logic [2:0] column_row_ahead [ROT_UNITS];
    logic [7:0] remaining_ahead [ROT_UNITS];
    logic unit_enable_ahead [ROT_UNITS];
    logic issue_valid_ahead [ROT_UNITS];
    logic [10:0] issue_tag_ahead [ROT_UNITS];

    logic [5:0] offset_next_q [ROT_UNITS];
    logic turn_active_next_q [ROT_UNITS];
    logic unit_enable_next_q [ROT_UNITS];
    logic issue_valid_next_q [ROT_UNITS];
    logic [10:0] issue_tag_next_q [ROT_UNITS];
    logic [7:0] remaining_next_q [ROT_UNITS];           // remaining rows of the next cycle

    assign last_beat_d = state_q == LOAD && !last_beat_q && beat_last;
    assign turn_end_d = state_q == RUN && offset_q == LAST_OFFSET - 6'd1;
    assign finish_d = state_q == RUN && turn_q == TAIL_TURN && offset_q == V_LAST_WRITE - 6'd1;
    assign run_ahead = (state_d == LOAD && last_beat_d) || (state_d == RUN && !finish_d);
    assign done_ahead = finish_d || (state_d == DONE && !test_done_next);

    always_comb begin
      offset_ahead = offset_d;
      if (state_d == LOAD && last_beat_d) begin
        offset_ahead = '0;
      end else if (state_d == RUN && !finish_d) begin
        if (offset_d == LAST_OFFSET) begin
          offset_ahead = '0;
        end else begin
          offset_ahead = offset_d + 6'd1;
        end
      end
    end

    always_comb begin
      for (int u = 0; u < ROT_UNITS; u++) begin
        // Pairs
        if (state_d == IDLE) begin
          current_ahead[u] = TURN_TABLE[u*PAIR_BITS +: PAIR_BITS];
          previous_ahead[u] = '0;
        end else if (turn_end_d) begin
          current_ahead[u] = following_q[u];
          previous_ahead[u] = current_q[u];
        end else begin
          current_ahead[u] = current_d[u];
          previous_ahead[u] = done_ahead ? '0 : previous_d[u];
        end

        // Enables
        unit_enable_ahead[u] = run_ahead && (current_ahead[u][6] || (previous_ahead[u][6] && offset_ahead <= V_LAST_WRITE));
        if (u == 0 && done_ahead) begin
          unit_enable_ahead[u] = vread_enable_ahead;
        end

        // Column rows
        if (offset_q == COLUMN_FIRST - 6'd2) begin
          column_row_ahead[u] = current_q[u][5:3];
        end else if (offset_q == COLUMN_FIRST - 6'd1) begin
          column_row_ahead[u] = current_q[u][2:0];
        end else if ((remaining_next_q[u] & early_rows[u]) != 8'd0) begin
          column_row_ahead[u] = lowest_row(remaining_next_q[u] & early_rows[u]);
        end else begin
          column_row_ahead[u] = lowest_row(remaining_next_q[u]);
        end
        remaining_ahead[u] = remaining_next_q[u];
        if (state_q == RUN && offset_q == COLUMN_FIRST - 6'd2) begin
          remaining_ahead[u] = ~((8'd1 << current_q[u][5:3]) | (8'd1 << current_q[u][2:0]));
        end else if (state_q == RUN && offset_q >= COLUMN_FIRST && offset_q <= COLUMN_LAST - 6'd2) begin
          remaining_ahead[u] = remaining_next_q[u] & ~(8'd1 << column_row_ahead[u]);
        end

        // Issues
        issue_valid_ahead[u] = 1'b0;
        issue_tag_ahead[u] = issue_tag_next_q[u];
        if (state_q == RUN) begin
          if (offset_q <= V_LAST - 6'd2 && previous_q[u][6]) begin
            issue_valid_ahead[u] = 1'b1;
            issue_tag_ahead[u] = {1'b1, 1'b1, previous_q[u][5:0], offset_q[2:0]};
          end else if (offset_q >= ROW_FIRST - 6'd2 && offset_q <= ROW_LAST - 6'd2 && current_q[u][6]) begin
            issue_valid_ahead[u] = 1'b1;
            issue_tag_ahead[u] = {1'b0, 1'b0, current_q[u][5:0], 3'(offset_q - (ROW_FIRST - 6'd2))};
          end else if (offset_q >= COLUMN_FIRST - 6'd2 && offset_q <= COLUMN_LAST - 6'd2 && current_q[u][6]) begin
            issue_valid_ahead[u] = 1'b1;
            issue_tag_ahead[u] = {1'b0, 1'b1, current_q[u][5:0], column_row_ahead[u]};
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int u = 0; u < ROT_UNITS; u++) begin
        if (rst) begin
          offset_next_q[u] <= '0;
          turn_active_next_q[u] <= 1'b0;
          unit_enable_next_q[u] <= 1'b0;
          issue_valid_next_q[u] <= 1'b0;
          issue_tag_next_q[u] <= '0;
          remaining_next_q[u] <= '0;
        end else begin
          offset_next_q[u] <= offset_ahead;
          turn_active_next_q[u] <= run_ahead && current_ahead[u][6];
          unit_enable_next_q[u] <= unit_enable_ahead[u];
          issue_valid_next_q[u] <= issue_valid_ahead[u];
          issue_tag_next_q[u] <= issue_tag_ahead[u];
          remaining_next_q[u] <= remaining_ahead[u];
        end
      end
    end

    always_comb begin
      for (int u = 0; u < ROT_UNITS; u++) begin
        turn_offset[6*u +: 6] = offset_next_q[u];
        turn_active[u] = turn_active_next_q[u];
        unit_enable[u] = unit_enable_next_q[u];
        issue_valid[u] = issue_valid_next_q[u];
        issue_tag[11*u +: 11] = issue_tag_next_q[u];
      end
    end
  end else begin : gen_decoded_controls
    always_comb begin
      turn_offset = offset_q;
      for (int u = 0; u < ROT_UNITS; u++) begin
        turn_active[u] = state_q == RUN && current_q[u][6];
        unit_enable[u] = rst || (state_q == RUN && (current_q[u][6] || (previous_q[u][6] && offset_q <= V_LAST_WRITE)));
        issue_valid[u] = issue_valid_q[u];
        issue_tag[11*u +: 11] = issue_tag_q[u];
      end
      if (state_q == DONE) begin
        unit_enable[0] = rst || vread_enable;
      end
    end
  end

endmodule
