`timescale 1ns/1ps

module ifd_tb;

  // REGISTER MAP
  localparam logic [7:0] CONTROL            = 8'h00;
  localparam logic [7:0] WINDOW             = 8'h01;
  localparam logic [7:0] THRESHOLD          = 8'h02;
  localparam logic [7:0] FLOOR              = 8'h03;
  localparam logic [7:0] STATUS             = 8'h04;
  localparam logic [7:0] TAG_RANGE_COUNT    = 8'h05;
  localparam logic [7:0] TAG_SEQUENCE_COUNT = 8'h06;
  localparam logic [7:0] DROP_COUNT         = 8'h07;
  localparam logic [7:0] OVERRUN_COUNT      = 8'h08;
  localparam logic [7:0] CONFIG             = 8'h09;
  localparam logic [7:0] CHANNEL_CYCLES     = 8'h0A;
  localparam logic [7:0] DIAG_HEAD          = 8'h10;
  localparam logic [7:0] DIAG_RANK0         = 8'h11;

  localparam logic [31:0] CONTROL_RESET   = 32'h0000_0002;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0040;
  localparam logic [31:0] FLOOR_RESET     = 32'h0000_0016;
  localparam int          SWEEPS          = 5;
  localparam int          CHANNELS        = 24;

  // BENCH LIMITS
  localparam real REG_PERIOD   = 20.0;
  localparam real REG_OFFSET   = 3.302;  // keeps reg_clk edges off every clk edge at 6.45 ns
  localparam int  ACCESS_LIMIT = 400;    // reg_clk cycles for one handshake phase
  localparam int  VEC_MAX      = 16384;
  localparam int  RPT_MAX      = 32768;
  localparam int  REG_MAX      = 1024;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         chn_valid;
  logic         chn_ready;
  logic [199:0] chn_data;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  ifd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .chn_valid (chn_valid),
    .chn_ready (chn_ready),
    .chn_data  (chn_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // CLOCKS
  real clk_period;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 6.45;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // FAILURES
  int     errors;
  longint cycle;
  longint watchdog_limit;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    $error("%s", message);
  endfunction

  task automatic fatal(input string message);
    fail(message);
    $finish;
  endtask

  // CASE FILES
  logic [31:0]  case_hdr [0:4];
  logic [199:0] case_vec [0:VEC_MAX-1];
  logic [39:0]  case_reg [0:REG_MAX-1];
  logic [63:0]  case_rpt [0:RPT_MAX-1];
  logic [31:0]  case_dia [0:8];
  logic [31:0]  case_cnt [0:4];
  int           case_vectors;
  int           case_repeats;
  int           case_writes;
  int           case_reports;
  int           case_units;

  // CONFIGURATION SHADOW
  logic [31:0] config_word;
  int          rot_units;
  int          window_min;
  logic [31:0] control_shadow;
  logic [31:0] window_shadow;
  logic [31:0] threshold_shadow;
  logic [31:0] floor_shadow;

  // REPORT CHECKER STATE
  int          rpt_mode;                   // 0 none expected, 1 exact, 2 in order with gaps, 3 kept for the run
  int          rpt_next;
  int          rpt_taken;
  int          rpt_skipped;
  logic [63:0] rpt_got [0:RPT_MAX-1];
  longint      rpt_cycle [0:RPT_MAX-1];

  function automatic string describe(input logic [63:0] r);
    return $sformatf("%016h (channel %0d rank %0d beam %0d exponent %0d eigenvalue %0d saturated %0d window %0d)",
                     r, r[4:0], r[7:5], r[10:8], $signed(r[16:11]), $signed(r[40:17]), r[41], r[53:42]);
  endfunction

  function automatic void take_report(input logic [63:0] r);
    int j;
    if (r[63:54] != 10'd0 || r[4:0] > 5'd23 || r[7:5] == 3'd7 || r[7:5] < control_shadow[3:1])
      fail({"malformed report ", describe(r)});
    if (rpt_taken < RPT_MAX) begin
      rpt_got[rpt_taken] = r;
      rpt_cycle[rpt_taken] = cycle;
    end
    rpt_taken++;
    case (rpt_mode)
      1: begin
        if (rpt_next >= case_reports)
          fail({"unexpected report ", describe(r)});
        else if (r != case_rpt[rpt_next])
          fail($sformatf("report %0d: expected %s, got %s", rpt_next, describe(case_rpt[rpt_next]), describe(r)));
        rpt_next++;
      end
      2: begin
        j = rpt_next;
        while (j < case_reports && case_rpt[j] != r)
          j++;
        if (j >= case_reports)
          fail($sformatf("report %s is not among the expected reports from %0d on", describe(r), rpt_next));
        else begin
          rpt_skipped += j - rpt_next;
          rpt_next = j + 1;
        end
      end
      3: ;
      default: fail({"report where none is expected ", describe(r)});
    endcase
  endfunction

  // CORE DOMAIN MONITOR
  // Ports are sampled before the edge, so a transfer is seen in the cycle it happens. The pin
  // history models the two-flop reset synchronizer: flops are cleared by the edge two edges after
  // one that saw the pin low, and that clear shows in the sample one edge later still.
  bit          monitors_on;
  logic [3:0]  core_pin;
  real         core_effect_time;
  real         core_end_time;
  longint      vectors_accepted;
  longint      last_accept_cycle;
  bit          valid_held;
  int          vector_gap_max;
  longint      stall_cycles;
  bit          rpt_hold;
  logic [63:0] rpt_hold_data;

  always @(posedge clk) begin
    cycle++;
    core_pin = {core_pin[2:0], rst_n};
    if (core_pin[2:0] == 3'b100) begin
      core_effect_time = $realtime;
      core_end_time = 1.0e30;
    end
    if (core_pin[2:0] == 3'b011)
      core_end_time = $realtime;
    if (cycle > watchdog_limit)
      fatal($sformatf("watchdog: the run exceeded %0d cycles", watchdog_limit));

    if (monitors_on) begin
      if (!core_pin[3] && chn_ready)
        fail("chn_ready is 1 while the core is in reset");
      if (!core_pin[3] && rpt_valid)
        fail("rpt_valid is 1 while the core is in reset");

      // vector link
      if (chn_valid && chn_ready) begin
        if (valid_held && cycle - last_accept_cycle > longint'(vector_gap_max))
          vector_gap_max = int'(cycle - last_accept_cycle);
        last_accept_cycle = cycle;
        valid_held = 1'b1;
        vectors_accepted++;
      end else if (chn_valid)
        stall_cycles++;
      if (!chn_valid || !rst_n)
        valid_held = 1'b0;

      // report link
      if (rpt_hold && &core_pin) begin
        if (!rpt_valid)
          fail("rpt_valid fell before the report was taken");
        else if (rpt_data != rpt_hold_data)
          fail($sformatf("rpt_data changed from %016h to %016h while the report waited", rpt_hold_data, rpt_data));
      end
      if (rpt_valid && rpt_ready)
        take_report(rpt_data);
      rpt_hold = rpt_valid && !rpt_ready;
      rpt_hold_data = rpt_data;
    end
  end

  // REGISTER DOMAIN MONITOR
  // Sampled just after each reg_clk edge, so every value is the one that edge produced.
  logic [2:0]  reg_pin;
  bit          ack_q;
  logic [31:0] rdata_q;
  bit          req_cut;
  int          req_acks;
  real         ack_rise_time;

  always @(posedge reg_clk) begin
    real edge_time;
    bit  rise;
    bit  fall;
    edge_time = $realtime;
    #(0.5);
    reg_pin = {reg_pin[1:0], reg_rst_n};
    rise = reg_ack && !ack_q;
    fall = !reg_ack && ack_q;
    if (monitors_on) begin
      if (!reg_pin[2] && reg_ack)
        fail("reg_ack is 1 while the register domain is in reset");
      if (!reg_pin[2] && reg_rdata != 32'd0)
        fail($sformatf("reg_rdata is %08h while the register domain is in reset", reg_rdata));
      if (!reg_rst_n && reg_req)
        req_cut = 1'b1;
      if (rise) begin
        if (ack_rise_time > 1.0e29)
          ack_rise_time = edge_time;
        if (!reg_req)
          fail("reg_ack rose while reg_req was 0");
        if (req_acks > 0)
          fail("a second reg_ack for one request");
        if (req_cut)
          fail("reg_ack for a request that a register reset cut off");
        if (edge_time > core_effect_time + 2.0 * REG_PERIOD && edge_time <= core_end_time)
          fail("reg_ack rose while the core was in reset");
        req_acks++;
      end
      if (fall && reg_req && reg_pin[1] && reg_pin[2])
        fail("reg_ack fell while reg_req was still 1");
      if (reg_rdata != rdata_q && !rise && !(reg_rdata == 32'd0 && !(reg_pin[1] && reg_pin[2])))
        fail($sformatf("reg_rdata changed from %08h to %08h without an acknowledge", rdata_q, reg_rdata));
      if (!reg_req) begin
        req_acks = 0;
        req_cut = 1'b0;
      end
    end
    ack_q = reg_ack;
    rdata_q = reg_rdata;
  end

  // REGISTER ACCESS
  bit reg_busy;
  bit trace;

  task automatic reg_claim();
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
  endtask

  task automatic reg_raise(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endtask

  task automatic reg_wait_ack(output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_LIMIT)
        fatal($sformatf("no reg_ack for the access to %02h", reg_addr));
    end
    rdata = reg_rdata;
  endtask

  // The fields are scrambled once the request drops, because the block must not sample them again.
  task automatic reg_drop_now();
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_drop();
    int waited;
    reg_drop_now();
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_LIMIT)
        fatal("reg_ack stays 1 after reg_req fell");
    end
  endtask

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_claim();
    reg_raise(we, addr, wdata);
    reg_wait_ack(rdata);
    reg_drop();
    reg_busy = 1'b0;
    if (trace)
      $display("%t register %s %02h %08h", $realtime, we ? "write" : "read", addr, we ? wdata : rdata);
    if (we && rdata != 32'd0)
      fail($sformatf("reg_rdata is %08h for a write to %02h", rdata, addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    reg_access(1'b1, addr, wdata, rdata);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, $urandom, rdata);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata != expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, rdata, expected));
  endtask

  // CONFIGURATION
  function automatic logic [31:0] window_clip(input logic [31:0] value);
    int length;
    length = int'(value[12:0]);
    if (length < window_min)
      length = window_min;
    if (length > 4096)
      length = 4096;
    return 32'(length);
  endfunction

  function automatic void shadow_write(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      CONTROL:   control_shadow = data & 32'h0000_00FF;
      WINDOW:    window_shadow = window_clip(data);
      THRESHOLD: threshold_shadow = data & 32'h0000_FFFF;
      FLOOR:     floor_shadow = data & 32'h00FF_FFFF;
      default: ;
    endcase
  endfunction

  function automatic void shadow_reset();
    control_shadow = CONTROL_RESET;
    window_shadow = 32'(window_min);
    threshold_shadow = THRESHOLD_RESET;
    floor_shadow = FLOOR_RESET;
  endfunction

  task automatic check_config();
    reg_read(CONFIG, config_word);
    rot_units = int'(config_word[2:0]);
    if (rot_units < 1 || rot_units > 4)
      fail($sformatf("CONFIG gives %0d rotation units", rot_units));
    if (int'(config_word[7:4]) != SWEEPS)
      fail($sformatf("CONFIG gives %0d sweeps, expected %0d", config_word[7:4], SWEEPS));
    if (config_word[15:8] != 8'h01)
      fail($sformatf("CONFIG gives revision %02h, expected 01", config_word[15:8]));
    if (config_word[31:16] != 16'd0 || config_word[3])
      fail($sformatf("CONFIG reserved bits are set in %08h", config_word));
    if (rot_units < 1)
      rot_units = 1;
    window_min = (1024 + rot_units - 1) / rot_units;
  endtask

  task automatic expect_configuration(input string what);
    reg_expect(CONTROL, control_shadow, {what, ", CONTROL"});
    reg_expect(WINDOW, window_shadow, {what, ", WINDOW"});
    reg_expect(THRESHOLD, threshold_shadow, {what, ", THRESHOLD"});
    reg_expect(FLOOR, floor_shadow, {what, ", FLOOR"});
  endtask

  task automatic expect_core_reset_values(input string what);
    expect_configuration(what);
    reg_expect(STATUS, 32'd0, {what, ", STATUS"});
    reg_expect(TAG_RANGE_COUNT, 32'd0, {what, ", TAG_RANGE_COUNT"});
    reg_expect(TAG_SEQUENCE_COUNT, 32'd0, {what, ", TAG_SEQUENCE_COUNT"});
    reg_expect(DROP_COUNT, 32'd0, {what, ", DROP_COUNT"});
    reg_expect(OVERRUN_COUNT, 32'd0, {what, ", OVERRUN_COUNT"});
    reg_expect(CONFIG, config_word, {what, ", CONFIG"});
    reg_expect(CHANNEL_CYCLES, 32'd0, {what, ", CHANNEL_CYCLES"});
    reg_expect(DIAG_HEAD, 32'd0, {what, ", DIAG_HEAD"});
    for (int r = 0; r < 8; r++)
      reg_expect(DIAG_RANK0 + 8'(r), 32'd0, {what, $sformatf(", DIAG_RANK%0d", r)});
  endtask

  // VECTOR SOURCE
  bit feed_busy;
  bit feed_abort;
  int feed_inject;

  function automatic logic [199:0] random_bits();
    logic [199:0] v;
    for (int w = 0; w < 6; w++)
      v[32*w +: 32] = $urandom;
    v[199:192] = 8'($urandom);
    return v;
  endfunction

  function automatic logic [199:0] range_vector();
    logic [199:0] v;
    v = random_bits();
    v[196:192] = 5'(24 + $urandom_range(7, 0));
    return v;
  endfunction

  function automatic logic [199:0] case_vector(input int index);
    logic [199:0] v;
    v = case_vec[index % case_vectors];
    v[199:197] = 3'($urandom);
    return v;
  endfunction

  // Offers one vector from a falling clk edge and returns at the falling edge after its transfer.
  task automatic offer(input logic [199:0] data, input bit probe, output bit taken);
    longint target;
    bit     ready;
    target = vectors_accepted + 1;
    chn_data = data;
    chn_valid = 1'b1;
    taken = 1'b0;
    forever begin
      if (probe) begin
        #(0.1);
        ready = chn_ready;
        chn_valid = 1'b0;
        #(0.1);
        if (chn_ready != ready)
          fail("chn_ready follows chn_valid within the cycle");
        chn_data = random_bits();
        #(0.1);
        if (chn_ready != ready)
          fail("chn_ready follows chn_data within the cycle");
        chn_valid = 1'b1;
        chn_data = data;
        #(0.1);
        if (chn_ready != ready)
          fail("chn_ready follows chn_valid within the cycle");
      end
      @(negedge clk);
      if (vectors_accepted >= target) begin
        taken = 1'b1;
        break;
      end
      if (feed_abort)
        break;
    end
  endtask

  task automatic idle_link();
    chn_valid = 1'b0;
    chn_data = random_bits();
  endtask

  // Sends case vectors first to first+count-1, slipping in range-error vectors on request.
  task automatic feed_case(input int first, input int count);
    int i;
    bit taken;
    feed_busy = 1'b1;
    feed_abort = 1'b0;
    @(negedge clk);
    i = first;
    while (i < first + count && !feed_abort) begin
      if (feed_inject > 0) begin
        offer(range_vector(), 1'b0, taken);
        if (taken)
          feed_inject--;
      end else begin
        offer(case_vector(i), 1'b0, taken);
        if (taken)
          i++;
      end
    end
    while (feed_inject > 0 && !feed_abort) begin
      offer(range_vector(), 1'b0, taken);
      if (taken)
        feed_inject--;
    end
    idle_link();
    feed_busy = 1'b0;
  endtask

  // Range-error vectors are dropped and counted, and leave the tag reference and all sums alone.
  task automatic inject(input int count);
    bit taken;
    if (feed_busy) begin
      feed_inject += count;
      while (feed_inject > 0)
        @(negedge clk);
    end else begin
      @(negedge clk);
      for (int n = 0; n < count; n++) begin
        offer(range_vector(), 1'b0, taken);
      end
      idle_link();
    end
    repeat (16) @(negedge clk);
  endtask

  // Sends one channel's vectors of the case again, in window order, all under its own tag.
  task automatic feed_channel(input int channel, input int count);
    logic [199:0] v;
    bit           taken;
    @(negedge clk);
    for (int n = 0; n < count; n++) begin
      v = case_vector(CHANNELS * n + channel);
      if (int'(v[196:192]) != channel)
        fatal($sformatf("case vector %0d has tag %0d, expected %0d", CHANNELS * n + channel, v[196:192], channel));
      taken = 1'b0;
      while (!taken)
        offer(v, 1'b0, taken);
    end
    idle_link();
  endtask

  task automatic feed_tags(input int tags [], input bit probe);
    bit taken;
    @(negedge clk);
    foreach (tags[n]) begin
      logic [199:0] v;
      v = random_bits();
      v[196:192] = 5'(tags[n]);
      offer(v, probe, taken);
    end
    idle_link();
    repeat (16) @(negedge clk);
  endtask

  // RESETS
  task automatic start_bench();
    cycle = 0;
    watchdog_limit = 400000;
    monitors_on = 1'b0;
    core_pin = 4'b0000;
    reg_pin = 3'b000;
    core_effect_time = -1.0e30;
    core_end_time = -1.0e30;
    vectors_accepted = 0;
    last_accept_cycle = 0;
    valid_held = 1'b0;
    vector_gap_max = 0;
    stall_cycles = 0;
    rpt_hold = 1'b0;
    rpt_hold_data = 64'd0;
    rpt_mode = 0;
    rpt_next = 0;
    rpt_taken = 0;
    rpt_skipped = 0;
    ack_q = 1'b0;
    rdata_q = 32'd0;
    req_cut = 1'b0;
    req_acks = 0;
    ack_rise_time = 1.0e30;
    reg_busy = 1'b0;
    feed_busy = 1'b0;
    feed_abort = 1'b0;
    feed_inject = 0;
    rot_units = 4;
    window_min = 256;
    config_word = 32'd0;
    shadow_reset();

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    idle_link();
    rpt_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;

    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    ack_q = reg_ack;
    rdata_q = reg_rdata;
    monitors_on = 1'b1;
  endtask

  // Pulls rst_n low at a falling clk edge for the given number of cycles, with vectors still offered.
  task automatic core_reset_pulse(input int length, output real rise_time);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    feed_abort = 1'b1;
    rst_n = 1'b1;
    rise_time = $realtime;
  endtask

  task automatic wait_core_reset_end(input real rise_time);
    wait (core_end_time > rise_time && core_end_time < 1.0e29);
  endtask

  // CASE RUNS
  // Another case set, such as the two-unit cases or the respin's copy, is named by CASE_FOLDER
  function automatic string case_base(input string name);
`ifdef CASE_FOLDER
    return {`CASE_FOLDER, "/", name};
`else
    return {"tests/cases/", name};
`endif
  endfunction

  task automatic load_case(input string name);
    string base;
    base = case_base(name);
    for (int n = 0; n < 5; n++)
      case_hdr[n] = 32'd0;
    $readmemh({base, ".hdr"}, case_hdr);
    case_vectors = int'(case_hdr[0]);
    case_repeats = int'(case_hdr[1]);
    case_writes = int'(case_hdr[2]);
    case_reports = int'(case_hdr[3]);
    case_units = int'(case_hdr[4]);
    if (case_vectors < 1 || case_vectors > VEC_MAX || case_repeats < 1)
      fatal($sformatf("case %s: %0d vectors sent %0d times cannot be run", name, case_vectors, case_repeats));
    if (case_writes > REG_MAX || case_reports > RPT_MAX)
      fatal($sformatf("case %s: %0d writes and %0d reports exceed the bench's tables", name, case_writes, case_reports));
    $readmemh({base, ".vec"}, case_vec, 0, case_vectors - 1);
    if (case_writes > 0)
      $readmemh({base, ".reg"}, case_reg, 0, case_writes - 1);
    if (case_reports > 0)
      $readmemh({base, ".rpt"}, case_rpt, 0, case_reports - 1);
    $readmemh({base, ".dia"}, case_dia);
    $readmemh({base, ".cnt"}, case_cnt);
    $display("case %s: %0d vectors sent %0d times, %0d register writes, %0d reports, %0d rotation units",
             name, case_vectors, case_repeats, case_writes, case_reports, case_units);
  endtask

  function automatic longint drain_cycles();
    int length;
    length = 24 * (8800 / rot_units) * 2 + 20000;
    return longint'(length);
  endfunction

  task automatic start_case(input string name);
    load_case(name);
    check_config();
    if (rot_units != case_units)
      fail($sformatf("CONFIG gives %0d rotation units, the case was made for %0d", rot_units, case_units));
    watchdog_limit = cycle + longint'(case_vectors) * case_repeats * 12 + 3 * drain_cycles() + 400000;
    for (int n = 0; n < case_writes; n++) begin
      reg_write(case_reg[n][39:32], case_reg[n][31:0]);
      shadow_write(case_reg[n][39:32], case_reg[n][31:0]);
    end
  endtask

  task automatic reprogram_case();
    shadow_reset();
    for (int n = 0; n < case_writes; n++) begin
      reg_write(case_reg[n][39:32], case_reg[n][31:0]);
      shadow_write(case_reg[n][39:32], case_reg[n][31:0]);
    end
  endtask

  task automatic wait_feed_done();
    while (feed_busy)
      @(negedge clk);
  endtask

  task automatic wait_reports(input int count, input longint limit);
    while (rpt_next < count && cycle < limit)
      @(negedge clk);
    if (rpt_next < count)
      fatal($sformatf("%0d of %0d reports arrived", rpt_next, count));
  endtask

  // Waits for the diagnostic head that closes the case, which marks the last decomposition done.
  task automatic wait_diag(input logic [31:0] head, input logic [31:0] mask, input longint limit);
    logic [31:0] value;
    reg_read(DIAG_HEAD, value);
    while ((value & mask) != (head & mask) && cycle < limit) begin
      repeat (50) @(negedge clk);
      reg_read(DIAG_HEAD, value);
    end
    if ((value & mask) != (head & mask))
      fatal($sformatf("DIAG_HEAD reads %08h, expected %08h", value, head));
  endtask

  // Reads the window of a decomposition in progress twice around later decompositions: it must stay
  // latched, be sorted, and name every column once.
  task automatic check_diag_latch();
    logic [31:0] head_first;
    logic [31:0] head_later;
    logic [31:0] ranks [0:7];
    logic [31:0] rdata;
    logic [7:0]  columns;
    reg_read(DIAG_HEAD, head_first);
    for (int r = 0; r < 8; r++)
      reg_read(DIAG_RANK0 + 8'(r), ranks[r]);
    repeat (3 * 8800 / rot_units) @(negedge clk);
    reg_read(DIAG_HEAD, head_later);
    if (!head_first[12] || head_later[4:0] == head_first[4:0])
      fail($sformatf("DIAG_HEAD reads %08h and then %08h during the decompositions", head_first, head_later));
    reg_read(DIAG_HEAD, head_first);
    for (int r = 0; r < 8; r++)
      reg_read(DIAG_RANK0 + 8'(r), ranks[r]);
    repeat (2 * 8800 / rot_units) @(negedge clk);
    columns = 8'd0;
    for (int r = 0; r < 8; r++) begin
      reg_read(DIAG_RANK0 + 8'(r), rdata);
      if (rdata != ranks[r])
        fail($sformatf("DIAG_RANK%0d changed from %08h to %08h without a read of DIAG_HEAD", r, ranks[r], rdata));
      if (rdata[31:30] != 2'd0)
        fail($sformatf("DIAG_RANK%0d reserved bits are set in %08h", r, rdata));
      columns[rdata[29:27]] = 1'b1;
      if (r > 0 && ($signed(ranks[r][23:0]) > $signed(ranks[r - 1][23:0]) ||
                    (ranks[r][23:0] == ranks[r - 1][23:0] && ranks[r][29:27] < ranks[r - 1][29:27])))
        fail($sformatf("DIAG_RANK%0d %08h is out of order after %08h", r, ranks[r], ranks[r - 1]));
    end
    if (columns != 8'hFF)
      fail("the diagnostic window does not name each column once");
  endtask

  task automatic check_diag();
    for (int r = 0; r < 8; r++)
      reg_expect(DIAG_RANK0 + 8'(r), case_dia[r + 1], $sformatf("diagnostic rank %0d", r));
  endtask

  task automatic check_counters(input bit range_too, input logic [31:0] drops);
    if (range_too)
      reg_expect(TAG_RANGE_COUNT, case_cnt[0], "TAG_RANGE_COUNT");
    reg_expect(TAG_SEQUENCE_COUNT, case_cnt[1], "TAG_SEQUENCE_COUNT");
    reg_expect(DROP_COUNT, drops, "DROP_COUNT");
    reg_expect(OVERRUN_COUNT, case_cnt[3], "OVERRUN_COUNT");
  endtask

  task automatic check_status(input logic [31:0] expected);
    reg_expect(STATUS, expected, "STATUS at the end of the run");
    reg_expect(STATUS, 32'd0, "STATUS read a second time");
  endtask

  task automatic finish_exact_case();
    longint limit;
    wait_feed_done();
    limit = cycle + drain_cycles();
    wait_reports(case_reports, limit);
    wait_diag(case_dia[0], 32'hFFFF_FFFF, limit);
    repeat (300) @(negedge clk);
    if (rpt_next != case_reports)
      fail($sformatf("%0d reports arrived, %0d expected", rpt_next, case_reports));
    check_diag();
  endtask

  task automatic port_channel_cycles(output int spacing, output int pairs);
    int  count;
    bit  have_previous;
    int  previous_channel;
    int  previous_window;
    longint previous_end;
    count = rpt_taken < RPT_MAX ? rpt_taken : RPT_MAX;
    spacing = 0;
    pairs = 0;
    have_previous = 1'b0;
    previous_channel = 0;
    previous_window = 0;
    previous_end = 0;
    for (int n = 0; n < count; n++) begin
      if (n + 1 < count && rpt_got[n + 1][4:0] == rpt_got[n][4:0] && rpt_got[n + 1][53:42] == rpt_got[n][53:42])
        continue;
      if (have_previous && int'(rpt_got[n][4:0]) == previous_channel + 1 && int'(rpt_got[n][53:42]) == previous_window) begin
        if (rpt_cycle[n] - previous_end > longint'(spacing))
          spacing = int'(rpt_cycle[n] - previous_end);
        pairs++;
      end
      have_previous = 1'b1;
      previous_channel = int'(rpt_got[n][4:0]);
      previous_window = int'(rpt_got[n][53:42]);
      previous_end = rpt_cycle[n];
    end
  endtask

  // RUN: WORKLOAD AND OTHER PLAIN CASES
  task automatic run_plain_case(input string name, input bit figures);
    logic [31:0] cycles_register;
    int          spacing;
    int          pairs;
    start_case(name);
    rpt_mode = 1;
    rpt_next = 0;
    vector_gap_max = 0;
    fork
      feed_case(0, case_vectors * case_repeats);
    join_none
    #(1.0);
    if (figures) begin
      wait_feed_done();
      repeat (6 * 8800 / rot_units) @(negedge clk);
      check_diag_latch();
    end
    finish_exact_case();
    check_counters(1'b1, case_cnt[2]);
    check_status(case_cnt[4]);
    reg_read(CHANNEL_CYCLES, cycles_register);
    if (cycles_register[31:16] != 16'd0)
      fail($sformatf("CHANNEL_CYCLES reserved bits are set in %08h", cycles_register));
    if (vectors_accepted != longint'(case_vectors) * case_repeats)
      fail($sformatf("%0d vectors accepted, %0d sent", vectors_accepted, case_vectors * case_repeats));
    if (figures) begin
      port_channel_cycles(spacing, pairs);
      $display("FIGURE vector_cycles %0d", vector_gap_max);
      $display("FIGURE channel_cycles %0d", cycles_register);
      if (pairs > 0)
        $display("FIGURE channel_cycles_ports %0d", spacing);
      else
        $display("no two consecutive channels reported in one window, so channel_cycles was not measured at the ports");
      $display("FIGURE rotation_units %0d", rot_units);
    end
  endtask

  // RUN: BACKPRESSURE
  // rpt_ready is held at 0 from the close of the window until reports have been dropped, and then
  // toggles at random while the FIFO drains.
  task automatic hold_reports(input longint limit);
    logic [31:0] drops;
    int          taken_start;
    wait_feed_done();
    @(negedge clk);
    rpt_ready = 1'b0;
    drops = 32'd0;
    while (drops < 32'd2 && cycle < limit) begin
      repeat (400) @(negedge clk);
      reg_read(DROP_COUNT, drops);
    end
    $display("rpt_ready held at 0 until cycle %0d, %0d reports dropped by then", cycle, drops);
    @(negedge clk);
    taken_start = rpt_taken;
    repeat (3000) begin
      rpt_ready = 1'($urandom_range(1, 0));
      @(negedge clk);
    end
    rpt_ready = 1'b1;
    if (drops != 32'd0 && rpt_taken - taken_start < 16)
      fail($sformatf("only %0d reports followed the stretch with drops, so the FIFO held fewer than 16",
                     rpt_taken - taken_start));
  endtask

  task automatic run_backpressure();
    longint limit;
    int     idle;
    start_case("workload");
    rpt_mode = 2;
    rpt_next = 0;
    fork
      feed_case(0, case_vectors * case_repeats);
    join_none
    #(1.0);
    wait_feed_done();
    limit = cycle + drain_cycles();
    hold_reports(limit);
    wait_diag(case_dia[0], 32'hFFFF_FFFF, limit);
    idle = 0;
    while (idle < 100 && cycle < limit) begin
      @(negedge clk);
      idle = rpt_valid ? 0 : idle + 1;
    end
    rpt_skipped += case_reports - rpt_next;
    $display("%0d of %0d reports arrived, %0d missing", rpt_taken, case_reports, rpt_skipped);
    if (rpt_skipped == 0)
      fail("no report was dropped, so the FIFO never filled");
    if (rpt_taken + rpt_skipped != case_reports)
      fail("reports taken and missing do not add up to the expected list");
    check_diag();
    check_counters(1'b1, 32'(rpt_skipped));
    check_status(case_cnt[4] | 32'h0000_0004);
  endtask

  // RUN: SINGLE CORE RESET IN MID-TRAFFIC
  task automatic run_core_reset();
    real         rise_time;
    int          window_vectors;
    int          first_window_reports;
    longint      base;
    longint      limit;
    logic [31:0] rdata;
    bit          raised;
    bit          finished;

    start_case("workload");
    window_vectors = 24 * int'(window_shadow);
    if (window_vectors > case_vectors * case_repeats)
      window_vectors = case_vectors * case_repeats;
    first_window_reports = 0;
    while (first_window_reports < case_reports && case_rpt[first_window_reports][53:42] == 12'd0)
      first_window_reports++;
    rpt_mode = 1;
    rpt_next = 0;

    // reset while vectors flow, then an access in the first cycle after it
    base = vectors_accepted;
    fork
      feed_case(0, case_vectors * case_repeats);
    join_none
    while (vectors_accepted < base + 24 * 20)
      @(negedge clk);
    core_reset_pulse(40, rise_time);
    wait_core_reset_end(rise_time);
    @(negedge reg_clk);
    reg_claim();
    reg_raise(1'b1, THRESHOLD, 32'h0000_0055);
    reg_wait_ack(rdata);
    reg_drop();
    reg_busy = 1'b0;
    if (rdata != 32'd0)
      fail("reg_rdata is not 0 for the write in the first cycle after the core reset");
    shadow_reset();
    threshold_shadow = 32'h0000_0055;
    expect_core_reset_values("after a core reset with vectors flowing and a write in the first cycle after it");
    if (feed_busy)
      fail("the vector source did not stop at the core reset");
    if (rpt_taken != 0)
      fail("reports before any window closed");

    // reset while decompositions run and an access is in flight
    reprogram_case();
    rpt_next = 0;
    base = vectors_accepted;
    fork
      feed_case(0, window_vectors + 24 * 200);
    join_none
    #(1.0);
    while (vectors_accepted < base + longint'(window_vectors) + 2400 && feed_busy)
      @(negedge clk);
    $display("core reset after %0d of the first window's %0d reports", rpt_next, first_window_reports);
    raised = 1'b0;
    finished = 1'b0;
    fork
      begin
        @(negedge reg_clk);
        reg_claim();
        reg_raise(1'b0, CONFIG, $urandom);
        raised = 1'b1;
        reg_wait_ack(rdata);
        reg_drop();
        reg_busy = 1'b0;
        if (rdata != config_word)
          fail($sformatf("access in flight at a core reset read %08h from CONFIG", rdata));
        finished = 1'b1;
      end
      begin
        wait (raised);
        @(negedge reg_clk);
        core_reset_pulse(60, rise_time);
        rpt_next = 0;
      end
    join
    wait_feed_done();
    shadow_reset();
    expect_core_reset_values("after a core reset in mid-decomposition");

    // the case again from its start, up to the end of its first window
    reprogram_case();
    fork
      feed_case(0, window_vectors);
    join_none
    #(1.0);
    wait_feed_done();
    limit = cycle + drain_cycles();
    wait_reports(first_window_reports, limit);
    wait_diag(32'h0000_1017, 32'h0FFF_101F, limit);
    repeat (300) @(negedge clk);
    if (rpt_next != first_window_reports)
      fail($sformatf("%0d reports in the first window after the core reset, expected %0d",
                     rpt_next, first_window_reports));
    $display("first window after the core reset gave its %0d reports", first_window_reports);
  endtask

  // RUN: SINGLE REGISTER RESET IN MID-TRAFFIC
  task automatic run_reg_reset();
    logic [31:0] rdata;
    logic [31:0] count;
    int          window_vectors;
    int          taken_in_reset;

    start_case("workload");
    if (case_cnt[0] != 32'd0)
      fatal("the workload case has range errors of its own, which the counter checks of this run cannot tell apart");
    window_vectors = 24 * int'(window_shadow);
    rpt_mode = 1;
    rpt_next = 0;
    fork
      feed_case(0, window_vectors + 24 * 200);
    join_none
    #(1.0);
    while (vectors_accepted < longint'(window_vectors) + 480 && feed_busy)
      @(negedge clk);
    taken_in_reset = 0;

    // cut off before reg_ack, then an access in the first cycle after the reset
    reg_write(TAG_RANGE_COUNT, $urandom);
    inject(3);
    reg_expect(TAG_RANGE_COUNT, 32'd3, "range errors before the register reset");
    @(negedge reg_clk);
    reg_claim();
    reg_raise(1'b1, TAG_RANGE_COUNT, $urandom);
    @(negedge reg_clk);
    if (reg_ack)
      fail("reg_ack one cycle after the request, so the access could not be cut off");
    reg_rst_n = 1'b0;
    taken_in_reset = rpt_taken;
    repeat (2) @(negedge reg_clk);
    reg_drop_now();
    feed_inject += 2;
    repeat (14) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (feed_inject != 0)
      fail("vectors stopped during the register reset");
    repeat (2) @(negedge reg_clk);
    reg_raise(1'b0, CONTROL, $urandom);
    reg_wait_ack(rdata);
    reg_drop();
    reg_busy = 1'b0;
    if (rdata != control_shadow)
      fail($sformatf("CONTROL reads %08h in the first cycle after the register reset, expected %08h",
                     rdata, control_shadow));
    expect_configuration("after a register reset");
    inject(2);
    reg_read(TAG_RANGE_COUNT, count);
    if (count != 32'd4 && count != 32'd7)
      fail($sformatf("TAG_RANGE_COUNT reads %0d after a cut-off clearing write, expected 4 or 7", count));

    // reset while reg_ack is 1 on a counter write, reg_req held
    reg_read(TAG_RANGE_COUNT, count);
    if (count == 32'd0)
      fail("TAG_RANGE_COUNT lost its count");
    @(negedge reg_clk);
    reg_claim();
    reg_raise(1'b1, TAG_RANGE_COUNT, $urandom);
    reg_wait_ack(rdata);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    feed_inject += 2;
    repeat (12) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
    reg_drop_now();
    reg_busy = 1'b0;
    while (feed_inject > 0)
      @(negedge clk);
    inject(2);
    reg_expect(TAG_RANGE_COUNT, 32'd4, "counter write acknowledged before a register reset");

    // reset while reg_ack is 1 on a STATUS read, reg_req held
    inject(1);
    @(negedge reg_clk);
    reg_claim();
    reg_raise(1'b0, STATUS, $urandom);
    reg_wait_ack(rdata);
    if (!rdata[0])
      fail($sformatf("STATUS reads %08h after a range error", rdata));
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    feed_inject += 1;
    repeat (12) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
    reg_drop_now();
    reg_busy = 1'b0;
    while (feed_inject > 0)
      @(negedge clk);
    repeat (16) @(negedge clk);
    reg_read(STATUS, rdata);
    if (!rdata[0])
      fail("STATUS[0] was cleared again after the register reset, so the read was repeated");
    expect_configuration("after three register resets");
    $display("%0d reports arrived during the register resets", rpt_taken - taken_in_reset);

    finish_exact_case();
    check_counters(1'b0, case_cnt[2]);
  endtask

  // RUN: RESET EDGES
  // A write or read is timed against the rising reg_clk edges after its request.
  task automatic timed_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                              output int edges, output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_claim();
    reg_raise(we, addr, wdata);
    edges = 0;
    while (!reg_ack && edges < ACCESS_LIMIT) begin
      @(posedge reg_clk);
      #(0.2);
      edges++;
    end
    @(negedge reg_clk);
    reg_wait_ack(rdata);
    reg_drop();
    reg_busy = 1'b0;
  endtask

  task automatic run_reset_edges();
    int          edges;
    int          edges_max [0:1];
    int          edges_min [0:1];
    int          kind;
    logic [31:0] rdata;
    logic [31:0] value;
    real         rise_time;
    real         fall_time;
    real         raise_time;
    real         offset;
    real         phase;
    bit          performed;
    bit          hold;
    int          performed_count;
    int          before_ack_count;
    int          trials;

    check_config();

    // acknowledge latency of undisturbed writes and reads
    for (int k = 0; k < 2; k++) begin
      edges_max[k] = 0;
      edges_min[k] = ACCESS_LIMIT;
    end
    for (int n = 0; n < 64; n++) begin
      kind = n % 2;
      value = 32'h0000_0100 + 32'(n);
      timed_access(kind == 0, THRESHOLD, value, edges, rdata);
      if (kind == 1 && rdata != 32'h0000_0100 + 32'(n - 1))
        fail($sformatf("THRESHOLD reads %08h", rdata));
      if (edges > edges_max[kind])
        edges_max[kind] = edges;
      if (edges < edges_min[kind])
        edges_min[kind] = edges;
    end
    $display("reg_ack %0d to %0d edges after a write request, %0d to %0d after a read",
             edges_min[0], edges_max[0], edges_min[1], edges_max[1]);

    // core reset at every point of an access
    // An access is known to be performed before the reset when reg_ack rose first, or when the reset
    // took effect after the edge before the latest one that reg_ack rises on undisturbed: the
    // acknowledge level has then already left the core. Other accesses may go either way.
    performed_count = 0;
    before_ack_count = 0;
    trials = 4 * ((edges_max[0] > edges_max[1] ? edges_max[0] : edges_max[1]) + 3) * 20 / 3;
    for (int n = 0; n < trials; n++) begin
      kind = n % 2;
      hold = (n / 2) % 2 == 1;
      offset = 1.1 + 3.7 * real'(n / 4);
      value = 32'h0000_0200 + 32'(n);
      if (kind == 1)
        reg_write(THRESHOLD, 32'h0000_0321);
      @(negedge reg_clk);
      reg_claim();
      raise_time = $realtime;
      ack_rise_time = 1.0e30;
      fork
        begin
          reg_raise(kind == 0, THRESHOLD, value);
          reg_wait_ack(rdata);
          if (hold)
            repeat (30) @(negedge reg_clk);
          reg_drop();
        end
        begin
          #(offset);
          phase = $realtime - clk_period / 2.0;
          phase = phase - clk_period * $floor(phase / clk_period);
          if (phase < 0.05 || phase > clk_period - 0.05)
            #(0.1);
          fall_time = $realtime;
          rst_n = 1'b0;
          repeat (20) @(negedge clk);
          rst_n = 1'b1;
          rise_time = $realtime;
          wait_core_reset_end(rise_time);
        end
      join
      reg_busy = 1'b0;
      if (core_effect_time < fall_time)
        fatal("the core reset did not take effect");
      performed = ack_rise_time < core_effect_time ||
                  core_effect_time > raise_time + REG_PERIOD / 2.0 + REG_PERIOD * real'(edges_max[kind] - 2);
      if (performed)
        performed_count++;
      if (performed && ack_rise_time > core_effect_time)
        before_ack_count++;
      if (kind == 0) begin
        reg_read(THRESHOLD, rdata);
        if (performed && rdata != THRESHOLD_RESET)
          fail($sformatf("a write performed before a core reset %0.1f ns after its request was repeated after it", offset));
        if (rdata != THRESHOLD_RESET && rdata != value)
          fail($sformatf("THRESHOLD reads %08h after a write cut by a core reset", rdata));
      end else begin
        if (performed && rdata != 32'h0000_0321)
          fail($sformatf("a read performed before a core reset %0.1f ns after its request returned %08h, expected 00000321",
                         offset, rdata));
        if (rdata != 32'h0000_0321 && rdata != THRESHOLD_RESET)
          fail($sformatf("a read cut by a core reset returned %08h", rdata));
        reg_expect(THRESHOLD, THRESHOLD_RESET, "THRESHOLD after a core reset");
      end
    end
    $display("%0d accesses with a core reset: %0d performed before it, %0d of them before reg_ack",
             trials, performed_count, before_ack_count);
    if (before_ack_count < 2)
      fail("too few accesses were hit by a core reset between their execution and reg_ack");

    // core reset while an access waits for the core
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_claim();
    reg_raise(1'b1, THRESHOLD, 32'h0000_0777);
    repeat (12) @(negedge reg_clk);
    if (reg_ack)
      fail("reg_ack during a core reset for an access that waits for the core");
    @(negedge clk);
    rst_n = 1'b1;
    reg_wait_ack(rdata);
    reg_drop();
    reg_busy = 1'b0;
    reg_expect(THRESHOLD, 32'h0000_0777, "access that waited for the end of a core reset");
    reg_expect(CONTROL, CONTROL_RESET, "CONTROL after a core reset");

    // short register reset while reg_ack is 1 and reg_req held, then access B
    for (int d = 0; d < 3; d++) begin
      reg_write(THRESHOLD, 32'h0000_0123 + 32'(d));
      reg_write(FLOOR, 32'h0000_ABC0 + 32'(d));
      @(negedge reg_clk);
      reg_claim();
      reg_raise(1'b0, THRESHOLD, $urandom);
      reg_wait_ack(rdata);
      if (rdata != 32'h0000_0123 + 32'(d))
        fail($sformatf("access A read %08h", rdata));
      repeat (d) @(negedge reg_clk);
      reg_rst_n = 1'b0;
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      repeat (3) @(negedge reg_clk);
      if (reg_ack || reg_rdata != 32'd0)
        fail("reg_ack and reg_rdata were not cleared by a one-cycle register reset");
      repeat (8) @(negedge reg_clk);
      reg_drop_now();
      @(negedge reg_clk);
      reg_raise(1'b0, FLOOR, $urandom);
      reg_wait_ack(rdata);
      reg_drop();
      reg_busy = 1'b0;
      if (rdata != 32'h0000_ABC0 + 32'(d))
        fail($sformatf("access B after a short register reset read %08h, expected %08h", rdata, 32'h0000_ABC0 + 32'(d)));
    end

    // the same with a counter write as access A, so that a repeat shows
    reg_write(TAG_RANGE_COUNT, $urandom);
    inject(3);
    @(negedge reg_clk);
    reg_claim();
    reg_raise(1'b1, TAG_RANGE_COUNT, $urandom);
    reg_wait_ack(rdata);
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    inject(2);
    @(negedge reg_clk);
    reg_drop_now();
    @(negedge reg_clk);
    reg_raise(1'b0, TAG_RANGE_COUNT, $urandom);
    reg_wait_ack(rdata);
    reg_drop();
    reg_busy = 1'b0;
    if (rdata != 32'd2)
      fail($sformatf("TAG_RANGE_COUNT reads %0d after a short register reset, expected 2", rdata));

    // short register reset before reg_ack, then access B
    reg_write(FLOOR, 32'h0000_4321);
    @(negedge reg_clk);
    reg_claim();
    reg_raise(1'b0, THRESHOLD, $urandom);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    reg_drop_now();
    @(negedge reg_clk);
    reg_raise(1'b0, FLOOR, $urandom);
    reg_wait_ack(rdata);
    reg_drop();
    reg_busy = 1'b0;
    if (rdata != 32'h0000_4321)
      fail($sformatf("access B after a register reset that cut off a read returned %08h", rdata));
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    logic [31:0] rdata;
    logic [31:0] patterns [0:4];
    int          lengths [0:9];
    bit          mapped [0:255];
    longint      stalls_start;
    longint      accepted_start;
    int          tags [];

    check_config();

    // reset values
    shadow_reset();
    expect_core_reset_values("reset value");

    // unmapped addresses
    for (int a = 0; a < 256; a++)
      mapped[a] = (a <= 8'h0A) || (a >= 8'h10 && a <= 8'h18);
    for (int a = 0; a < 256; a++)
      if (!mapped[a])
        reg_expect(8'(a), 32'd0, "unmapped address");
    for (int a = 0; a < 256; a++)
      if (!mapped[a])
        reg_write(8'(a), 32'hFFFF_FFFF);
    for (int a = 0; a < 256; a++)
      if (!mapped[a])
        reg_expect(8'(a), 32'd0, "unmapped address after a write");
    expect_core_reset_values("after writes to unmapped addresses");

    // read-write bits
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    patterns[4] = 32'h0F0F_F0F0;
    for (int p = 0; p < 5; p++) begin
      reg_write(CONTROL, patterns[p] & 32'hFFFF_FFFE);
      reg_write(THRESHOLD, patterns[p]);
      reg_write(FLOOR, patterns[p]);
      reg_expect(CONTROL, patterns[p] & 32'h0000_00FE, "CONTROL read-write bits");
      reg_expect(THRESHOLD, patterns[p] & 32'h0000_FFFF, "THRESHOLD read-write bits");
      reg_expect(FLOOR, patterns[p] & 32'h00FF_FFFF, "FLOOR read-write bits");
    end
    reg_write(CONTROL, CONTROL_RESET);
    reg_write(THRESHOLD, THRESHOLD_RESET);
    reg_write(FLOOR, FLOOR_RESET);

    // window clipping
    lengths[0] = 0;
    lengths[1] = 1;
    lengths[2] = window_min - 1;
    lengths[3] = window_min;
    lengths[4] = window_min + 1;
    lengths[5] = 1000;
    lengths[6] = 4095;
    lengths[7] = 4096;
    lengths[8] = 4097;
    lengths[9] = 8191;
    for (int n = 0; n < 10; n++) begin
      reg_write(WINDOW, 32'(lengths[n]));
      reg_expect(WINDOW, window_clip(32'(lengths[n])), $sformatf("WINDOW written with %0d", lengths[n]));
    end
    reg_write(WINDOW, 32'(window_min));

    // read-only registers
    for (int a = 9; a <= 24; a++) begin
      if (a > 10 && a < 16)
        continue;
      reg_write(8'(a), 32'hFFFF_FFFF);
    end
    expect_core_reset_values("after writes to read-only registers");

    // tag counters and clear-on-read flags, with chn_ready probed within every cycle
    stalls_start = stall_cycles;
    accepted_start = vectors_accepted;
    tags = new[41];
    for (int n = 0; n < 41; n++)
      tags[n] = (n + 7) % 24;
    feed_tags(tags, 1'b1);
    if (vectors_accepted - accepted_start != 41)
      fail($sformatf("%0d of 41 vectors offered back to back were accepted", vectors_accepted - accepted_start));
    if (stall_cycles == stalls_start)
      fail("vectors offered every cycle never saw chn_ready fall");
    reg_expect(TAG_SEQUENCE_COUNT, 32'd0, "sequence errors for tags in order from the first after reset");
    reg_expect(TAG_RANGE_COUNT, 32'd0, "range errors for tags in range");
    reg_expect(STATUS, 32'd0, "STATUS after tags in order");

    tags = new[30];
    for (int n = 0; n < 30; n++)
      tags[n] = 24 + n % 8;
    feed_tags(tags, 1'b1);
    reg_expect(TAG_RANGE_COUNT, 32'd30, "range errors for 30 vectors offered back to back");
    reg_expect(TAG_SEQUENCE_COUNT, 32'd0, "sequence errors for range errors");
    reg_expect(STATUS, 32'h0000_0001, "STATUS after range errors");
    reg_expect(STATUS, 32'd0, "STATUS read a second time");

    tags = new[6];
    tags[0] = 0;
    tags[1] = 5;
    tags[2] = 5;
    tags[3] = 6;
    tags[4] = 31;
    tags[5] = 7;
    feed_tags(tags, 1'b0);
    reg_expect(TAG_SEQUENCE_COUNT, 32'd2, "sequence errors for tags 23 0 5 5 6 31 7");
    reg_expect(TAG_RANGE_COUNT, 32'd31, "range errors");
    reg_expect(STATUS, 32'h0000_0003, "STATUS after range and sequence errors");
    reg_expect(STATUS, 32'd0, "STATUS read a second time");

    // counters clear on any write
    reg_write(TAG_RANGE_COUNT, 32'h0000_1234);
    reg_expect(TAG_RANGE_COUNT, 32'd0, "TAG_RANGE_COUNT after a write");
    reg_expect(TAG_SEQUENCE_COUNT, 32'd2, "TAG_SEQUENCE_COUNT after a write to TAG_RANGE_COUNT");
    reg_write(TAG_SEQUENCE_COUNT, 32'hFFFF_FFFF);
    reg_expect(TAG_SEQUENCE_COUNT, 32'd0, "TAG_SEQUENCE_COUNT after a write");
    reg_write(DROP_COUNT, 32'h0000_00FF);
    reg_expect(DROP_COUNT, 32'd0, "DROP_COUNT after a write");
    reg_write(OVERRUN_COUNT, 32'h0000_FFFF);
    reg_expect(OVERRUN_COUNT, 32'd0, "OVERRUN_COUNT after a write");
    reg_expect(STATUS, 32'd0, "STATUS after counter writes");
    $display("%0d stall cycles while vectors were offered back to back", stall_cycles - stalls_start);

    run_probe();
  endtask

  // RUN: ROUNDING PROBE
  // Part of the registers run. Each probe channel gets one window of vectors drawn from its seed, with
  // K = 7 so that nothing can be reported, and its diagnostic window must equal the model's word for
  // word. The seeds were picked so that a product that is a few units off below the rounding point
  // changes the window, which the cases reach too seldom to show.
  localparam int PROBE_DISTINCT = 8;
  localparam int PROBE_PEAK     = 1000;

  // PROBE TABLE (written by tb/make_probe.py)
  localparam int PROBES = 2;
  localparam logic [4:0] PROBE_CHANNEL [0:PROBES-1] = '{5'd5, 5'd14};
  localparam logic [31:0] PROBE_SEED [0:PROBES-1] = '{32'd60, 32'd4};
  localparam logic [31:0] PROBE_DIAG [0:PROBES-1][1:4][0:8] = '{
    '{
      '{32'h00001165, 32'h1D100AD6, 32'h3807A36C, 32'h2A049E20, 32'h140435B5, 32'h0002207E, 32'h0E0155BD, 32'h37004FB3, 32'h260024A1},
      '{32'h00001145, 32'h1D100ADB, 32'h3807A36D, 32'h2A049E1F, 32'h140435B6, 32'h0002207E, 32'h0E0155BF, 32'h37004FB4, 32'h260024A0},
      '{32'h00001145, 32'h1D0AB949, 32'h38051C89, 32'h2A031532, 32'h1402CF23, 32'h00016D4D, 32'h0E00E208, 32'h3700354C, 32'h26001889},
      '{32'h00001125, 32'h1D100ADD, 32'h3807A36B, 32'h2A049E22, 32'h140435B5, 32'h00022080, 32'h0E0155BF, 32'h37004FB5, 32'h260024A3}
    },
    '{
      '{32'h0000116E, 32'h060F29F3, 32'h2908F1C9, 32'h1906763A, 32'h3F04EA5C, 32'h12026F9F, 32'h24010CBF, 32'h0D004D39, 32'h33000617},
      '{32'h0000114E, 32'h060F29F3, 32'h2908F1C8, 32'h1906763D, 32'h3F04EA5C, 32'h12026FA0, 32'h24010CBE, 32'h0D004D39, 32'h33000617},
      '{32'h0000112E, 32'h0614431D, 32'h290BEAC7, 32'h1908A982, 32'h3F069A66, 32'h12034456, 32'h240163B6, 32'h0D00671E, 32'h3300081C},
      '{32'h0000112E, 32'h060F29F5, 32'h2908F1CC, 32'h1906763C, 32'h3F04EA5D, 32'h12026F9B, 32'h24010CC1, 32'h0D004D38, 32'h33000618}
    }
  };
  // END OF PROBE TABLE

  task automatic run_probe();
    logic [199:0] vectors [0:PROBE_DISTINCT-1];
    logic [31:0]  state;
    int           part [0:1];
    bit           taken;
    longint       limit;

    reg_write(CONTROL, 32'h0000_000F);
    shadow_write(CONTROL, 32'h0000_000F);
    for (int p = 0; p < PROBES; p++) begin
      state = PROBE_SEED[p];
      for (int d = 0; d < PROBE_DISTINCT; d++) begin
        vectors[d] = '0;
        vectors[d][196:192] = PROBE_CHANNEL[p];
        for (int b = 0; b < 8; b++) begin
          for (int h = 0; h < 2; h++) begin
            state = state * 32'd1664525 + 32'd1013904223;
            part[h] = int'((state >> 8) % 32'(2 * PROBE_PEAK + 1)) - PROBE_PEAK;
          end
          vectors[d][24*b +: 24] = {12'(part[1]), 12'(part[0])};
        end
      end

      @(negedge clk);
      for (int n = 0; n < window_min; n++) begin
        vectors[n % PROBE_DISTINCT][199:197] = 3'($urandom);
        taken = 1'b0;
        while (!taken)
          offer(vectors[n % PROBE_DISTINCT], 1'b0, taken);
      end
      idle_link();

      limit = cycle + drain_cycles();
      wait_diag(PROBE_DIAG[p][rot_units][0], 32'hFFFF_FFFF, limit);
      for (int r = 0; r < 8; r++)
        reg_expect(DIAG_RANK0 + 8'(r), PROBE_DIAG[p][rot_units][r + 1],
                   $sformatf("probe on channel %0d, diagnostic rank %0d", PROBE_CHANNEL[p], r));
    end
    $display("rounding probe: %0d channels decomposed, diagnostic windows compared", PROBES);
  endtask

  // RUN: OVERRUN
  // Two rounds of windows, each followed by bursts that send one channel's own vectors again under
  // its own tag, so that its window closes a second time while its first snapshot still waits in
  // the load queue. The bursts go to queue positions 5, 11, 17 and 23, and the k-th burst of a
  // round closes its window about k x 9 x 1,024 = 9,216 k cycles after the round, while the load at
  // position p cannot start before p decompositions of at least 12 + 140 x 44 = 6,172 cycles with
  // one unit. Each burst thus closes in less than 1/3.3 of the time its load needs. The second
  // round starts at channel 3 and closes every window after its load, so it must count no overrun,
  // and it puts other channels at the burst positions. Burst sums equal the first window's, so the
  // model's reports hold, with the window sequence counting every close.
  localparam int BURST_SPACING      = 6;   // queue positions 5, 11, 17 and 23
  localparam int SECOND_ROUND_START = 3;

  task automatic run_overrun();
    int          window;
    int          shift [0:1];
    int          closes [CHANNELS];
    int          round_sequence [0:1][CHANNELS];
    int          count;
    int          channel;
    int          position;
    int          last_tag;
    int          overruns;
    int          sequence_errors;
    int          errors_read;
    logic [63:0] single [];
    logic [31:0] head;
    longint      limit;

    start_case("workload");
    window = int'(window_shadow);
    if (case_vectors * case_repeats != CHANNELS * window || case_cnt[0] != 32'd0 || case_cnt[1] != 32'd0)
      fatal("the workload case does not send exactly one window of every channel with clean tags");
    if (2 * case_reports > RPT_MAX)
      fatal("the workload case has too many reports for two rounds");
    single = new[case_reports];
    for (int n = 0; n < case_reports; n++) begin
      single[n] = case_rpt[n];
      if (single[n][53:42] != 12'd0 || (n > 0 && single[n][4:0] < single[n - 1][4:0]))
        fatal("the workload case's reports are not one window in channel order");
    end

    // expected reports, each round in its queue order
    shift[0] = 0;
    shift[1] = SECOND_ROUND_START;
    for (int c = 0; c < CHANNELS; c++)
      closes[c] = 0;
    count = 0;
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < CHANNELS; p++) begin
        channel = (p + shift[r]) % CHANNELS;
        closes[channel] += p % BURST_SPACING == BURST_SPACING - 1 ? 2 : 1;
        round_sequence[r][channel] = closes[channel] - 1;
        for (int n = 0; n < case_reports; n++) begin
          if (int'(single[n][4:0]) == channel) begin
            case_rpt[count] = single[n];
            case_rpt[count][53:42] = 12'(closes[channel] - 1);
            count++;
          end
        end
      end
    end
    case_reports = count;
    rpt_mode = 1;
    rpt_next = 0;

    last_tag = -1;
    overruns = 0;
    sequence_errors = 0;
    errors_read = 0;
    for (int r = 0; r < 2; r++) begin
      // a round of windows, closed after every earlier load
      feed_case(shift[r], case_vectors * case_repeats);
      if (last_tag >= 0 && shift[r] != (last_tag + 1) % CHANNELS)
        sequence_errors++;
      last_tag = (shift[r] + CHANNELS - 1) % CHANNELS;
      repeat (100) @(negedge clk);
      reg_expect(OVERRUN_COUNT, 32'(overruns), $sformatf("OVERRUN_COUNT after round %0d closed", r));
      reg_expect(STATUS, case_cnt[4] | (sequence_errors > errors_read ? 32'h0000_0002 : 32'h0000_0000),
                 $sformatf("STATUS after round %0d closed", r));
      errors_read = sequence_errors;

      // bursts that close a waiting window again
      for (int p = BURST_SPACING - 1; p < CHANNELS; p += BURST_SPACING) begin
        channel = (p + shift[r]) % CHANNELS;
        feed_channel(channel, window);
        sequence_errors += window - 1 + int'(channel != (last_tag + 1) % CHANNELS);
        last_tag = channel;
        overruns++;
        repeat (100) @(negedge clk);
        reg_read(DIAG_HEAD, head);
        $display("channel %0d closed again at queue position %0d, cycle %0d, DIAG_HEAD %08h", channel, p, cycle, head);
        position = (int'(head[4:0]) + CHANNELS - shift[r]) % CHANNELS;
        if (head[12] && int'(head[27:16]) == round_sequence[r][head[4:0]] && position >= p - 1)
          fail($sformatf("channel %0d closed again after the decomposition at queue position %0d, so its load may have begun",
                         channel, position));
      end
      reg_expect(OVERRUN_COUNT, 32'(overruns), $sformatf("OVERRUN_COUNT after the bursts of round %0d", r));
      reg_expect(STATUS, case_cnt[4] | 32'h0000_000A, $sformatf("STATUS after the bursts of round %0d", r));
      errors_read = sequence_errors;
    end

    // every decomposition of both rounds
    channel = (CHANNELS - 1 + shift[1]) % CHANNELS;
    limit = cycle + drain_cycles();
    wait_reports(case_reports, limit);
    wait_diag({4'd0, 12'(round_sequence[1][channel]), 3'd0, 1'b1, 7'd0, 5'(channel)}, 32'h0FFF_101F, limit);
    repeat (300) @(negedge clk);
    if (rpt_next != case_reports)
      fail($sformatf("%0d reports arrived, %0d expected", rpt_next, case_reports));
    $display("%0d overruns, %0d sequence errors, %0d reports", overruns, sequence_errors, rpt_taken);

    reg_expect(TAG_RANGE_COUNT, 32'd0, "TAG_RANGE_COUNT");
    reg_expect(TAG_SEQUENCE_COUNT, 32'(sequence_errors), "TAG_SEQUENCE_COUNT after the bursts");
    reg_expect(DROP_COUNT, 32'd0, "DROP_COUNT");
    reg_expect(OVERRUN_COUNT, 32'(overruns), "OVERRUN_COUNT at the end of the run");
    check_status(32'd0);
    reg_write(OVERRUN_COUNT, $urandom);
    reg_expect(OVERRUN_COUNT, 32'd0, "OVERRUN_COUNT after a write");
  endtask

  // RUN: HIGH K
  // K = 5, and rpt_ready is held at 0 twice at decomposition boundaries: while the first 11
  // reports arrive, so that 10 pass the FIFO's store and move its pointers ten entries on, and
  // while the next 16 fill the head and all 15 stored entries. The last columns of that
  // decomposition then pass a full FIFO whose oldest stored report lies at entry 10, where the
  // backpressure run fills it at entry 0.
  localparam int STORE_SHIFT   = 10;
  localparam int FIFO_ENTRIES  = 16;

  // Channel whose reports end the list's first count reports, or -1 where a channel goes on.
  function automatic int channel_ending(input int count);
    if (count < 1 || count >= case_reports)
      return -1;
    if (case_rpt[count][4:0] == case_rpt[count - 1][4:0])
      return -1;
    return int'(case_rpt[count - 1][4:0]);
  endfunction

  task automatic wait_channel_done(input int channel, input longint limit);
    logic [31:0] value;
    reg_read(DIAG_HEAD, value);
    while (!(value[12] && int'(value[4:0]) >= channel) && cycle < limit) begin
      repeat (50) @(negedge clk);
      reg_read(DIAG_HEAD, value);
    end
    if (!value[12] || int'(value[4:0]) != channel)
      fatal($sformatf("DIAG_HEAD reads %08h, expected channel %0d as the last decomposed", value, channel));
  endtask

  task automatic run_high_k();
    int          first_stop;
    int          second_stop;
    int          taken_start;
    longint      limit;
    logic [31:0] drops;

    start_case("high_k");
    if (control_shadow[3:1] < 3'd4)
      fatal($sformatf("the high_k case sets K = %0d", control_shadow[3:1]));
    first_stop = channel_ending(STORE_SHIFT + 1);
    second_stop = channel_ending(STORE_SHIFT + 1 + FIFO_ENTRIES);
    if (first_stop < 0 || second_stop < 0)
      fatal("the high_k case has no decomposition boundary after 11 and 27 reports");
    rpt_mode = 1;
    rpt_next = 0;
    rpt_ready = 1'b0;
    fork
      feed_case(0, case_vectors * case_repeats);
    join_none
    #(1.0);
    wait_feed_done();
    limit = cycle + drain_cycles();

    // store pointers moved ten entries on
    wait_channel_done(first_stop, limit);
    if (rpt_taken != 0 || !rpt_valid)
      fail($sformatf("%0d reports taken and rpt_valid %0d while rpt_ready was 0", rpt_taken, rpt_valid));
    rpt_ready = 1'b1;
    repeat (100) @(negedge clk);
    rpt_ready = 1'b0;
    if (rpt_taken != STORE_SHIFT + 1)
      fail($sformatf("%0d reports drained after channel %0d, expected %0d", rpt_taken, first_stop, STORE_SHIFT + 1));

    // FIFO filled from entry 10
    wait_channel_done(second_stop, limit);
    reg_read(DROP_COUNT, drops);
    if (drops != 32'd0)
      fail($sformatf("%0d reports dropped while the FIFO filled to %0d", drops, FIFO_ENTRIES));
    taken_start = rpt_taken;
    rpt_ready = 1'b1;
    repeat (100) @(negedge clk);
    if (rpt_taken - taken_start != FIFO_ENTRIES)
      fail($sformatf("%0d reports drained after channel %0d, expected %0d", rpt_taken - taken_start, second_stop,
                     FIFO_ENTRIES));

    finish_exact_case();
    check_counters(1'b1, case_cnt[2]);
    check_status(case_cnt[4]);
  endtask

  // RUN: OVERRUN RACE
  // A0, A1 and B close one window each in one round, so B's load begins two decompositions after its close.
  // B then gets a second window alone, every vector a sequence error. D is the cycle in which the last vector
  // of that window is taken minus the cycle in which A1's last report is taken, with rpt_ready held at 1.
  // With the loader as first written, B leaves its queue at the fifth edge after that report.
  // A pass is one round and B's second window, and the next pass follows at once, without a reset, while
  // B's decompositions run. Times counted from a round's last vector repeat from pass to pass, so the
  // first pass, with the vector well after the race, finds the cycle of A1's last report, and every later
  // pass offers the vector at that cycle plus its own D and checks that D was met. Each D must end in
  // exactly one of two outcomes: the overrun, where window 0 is lost and counted once and window 1 is
  // decomposed in its place, or window 0 and then window 1 decomposed, with no overrun.
  localparam int RACE_FIRST        = -20;
  localparam int RACE_LAST         = 16;
  localparam int RACE_CALIBRATION  = 64;
  localparam int RACE_PASSES       = RACE_LAST - RACE_FIRST + 2;
  localparam int RACE_WINDOWS      = 4;     // A0, A1, then B's windows 0 and 1
  localparam int RACE_LOST         = 2;     // B's window 0
  localparam int RACE_REPORT_LINES = 3;     // report mismatches shown for one D

  logic [31:0] race_window [0:9*RACE_WINDOWS-1];
  logic [4:0]  race_first;
  logic [4:0]  race_second;
  logic [4:0]  race_raced;
  int          race_second_reports;
  int          race_d [RACE_PASSES];
  bit          race_seen [RACE_PASSES][RACE_WINDOWS];
  bit          race_polling;
  int          race_outcomes [0:2];
  int          race_last_overrun;
  int          race_first_decomposed;

  function automatic int race_pass_of(input logic [4:0] channel, input logic [11:0] sequence_number);
    return channel == race_raced ? int'(sequence_number) / 2 : int'(sequence_number);
  endfunction

  function automatic int race_window_of(input logic [4:0] channel, input logic [11:0] sequence_number);
    if (channel == race_first)
      return 0;
    if (channel == race_second)
      return 1;
    if (channel == race_raced)
      return RACE_LOST + int'(sequence_number) % 2;
    return -1;
  endfunction

  // Sequence of a window in a pass, with one pass a round and every channel's windows counted from reset
  function automatic logic [11:0] race_sequence(input int pass, input int window);
    return window < RACE_LOST ? 12'(pass) : 12'(2 * pass + window - RACE_LOST);
  endfunction

  // Reads DIAG_HEAD while the passes run, and holds each new window to the model's window of that channel,
  // with the sequence of its pass.
  task automatic race_poll();
    logic [31:0] head;
    logic [31:0] last_head;
    logic [31:0] expected;
    logic [31:0] rank;
    int          pass;
    int          window;
    int          wrong;
    int          first_wrong;
    logic [31:0] first_rank;
    last_head = 32'd0;
    while (race_polling) begin
      reg_read(DIAG_HEAD, head);
      if (head[12] && head != last_head) begin
        pass = race_pass_of(head[4:0], head[27:16]);
        window = race_window_of(head[4:0], head[27:16]);
        if (window < 0 || pass >= RACE_PASSES) begin
          fail($sformatf("DIAG_HEAD reads %08h, a window that was never closed", head));
        end else begin
          race_seen[pass][window] = 1'b1;
          expected = race_window[9 * window];
          expected[27:16] = race_sequence(pass, window);
          if (head != expected)
            fail($sformatf("D %0d: DIAG_HEAD reads %08h for channel %0d window %0d, expected %08h",
                           race_d[pass], head, head[4:0], head[27:16], expected));
          wrong = 0;
          first_wrong = 0;
          first_rank = 32'd0;
          for (int r = 0; r < 8; r++) begin
            reg_read(DIAG_RANK0 + 8'(r), rank);
            if (rank != race_window[9 * window + r + 1]) begin
              if (wrong == 0) begin
                first_wrong = r;
                first_rank = rank;
              end
              wrong++;
            end
          end
          if (wrong > 0)
            fail($sformatf("D %0d: diagnostic window of channel %0d window %0d has %0d wrong ranks, DIAG_RANK%0d reads %08h, expected %08h",
                           race_d[pass], head[4:0], head[27:16], wrong, first_wrong, first_rank,
                           race_window[9 * window + first_wrong + 1]));
        end
        last_head = head;
      end
      repeat (50) @(negedge clk);
    end
  endtask

  // Cycle at which A1's last report of a pass was taken, or -1 before all of them have passed.
  function automatic longint race_second_done(input int pass);
    int count;
    count = 0;
    for (int n = 0; n < rpt_taken && n < RPT_MAX; n++)
      if (rpt_got[n][4:0] == race_second && int'(rpt_got[n][53:42]) == pass) begin
        count++;
        if (count == race_second_reports)
          return rpt_cycle[n];
      end
    return -1;
  endfunction

  // The model's reports of one pass, with or without B's window 0
  function automatic void race_expected(input int pass, input bit lost, output logic [63:0] expected [$]);
    logic [63:0] r;
    int          window;
    expected.delete();
    for (int n = 0; n < case_reports; n++) begin
      r = case_rpt[n];
      window = race_window_of(r[4:0], r[53:42]);
      if (lost && window == RACE_LOST)
        continue;
      r[53:42] = race_sequence(pass, window);
      expected.push_back(r);
    end
  endfunction

  function automatic bit race_matches(input int first, input int count, input logic [63:0] expected [$]);
    if (count != expected.size())
      return 1'b0;
    for (int n = 0; n < count; n++)
      if (rpt_got[first + n] != expected[n])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic race_compare(input int d, input int first, input int count, input logic [63:0] expected [$],
                              input string list);
    int wrong;
    wrong = 0;
    for (int n = 0; n < count && n < expected.size(); n++)
      if (rpt_got[first + n] != expected[n]) begin
        if (wrong < RACE_REPORT_LINES)
          fail($sformatf("D %0d: report %0d against the %s list: expected %s, got %s",
                         d, n, list, describe(expected[n]), describe(rpt_got[first + n])));
        wrong++;
      end
    if (wrong > RACE_REPORT_LINES)
      fail($sformatf("D %0d: %0d reports differ from the %s list", d, wrong, list));
    if (count != expected.size())
      fail($sformatf("D %0d: %0d reports, the %s list has %0d", d, count, list, expected.size()));
  endtask

  // Judges a pass once its decompositions are over and before the next pass's race. Reports from the
  // first given on are the pass's own, because the next round's first window closes later.
  task automatic race_judge(input int pass, input int first, input int count);
    logic [31:0] overruns;
    logic [31:0] status;
    logic [63:0] full [$];
    logic [63:0] lost [$];
    int          outcome;
    int          d;
    string       result;

    d = race_d[pass];
    reg_read(OVERRUN_COUNT, overruns);
    reg_write(OVERRUN_COUNT, 32'd0);
    reg_read(STATUS, status);
    if (!race_seen[pass][RACE_WINDOWS - 1])
      fail($sformatf("D %0d: channel %0d window %0d never reached the diagnostic window", d, race_raced,
                     race_sequence(pass, RACE_WINDOWS - 1)));

    race_expected(pass, 1'b0, full);
    race_expected(pass, 1'b1, lost);
    if (overruns == 32'd0 && status == case_cnt[4] && race_seen[pass][RACE_LOST] && race_matches(first, count, full))
      outcome = 0;
    else if (overruns == 32'd1 && status == (case_cnt[4] | 32'h0000_0008) && !race_seen[pass][RACE_LOST] &&
             race_matches(first, count, lost))
      outcome = 1;
    else begin
      outcome = 2;
      fail($sformatf("D %0d: OVERRUN_COUNT reads %0d, STATUS %08h, %0d reports, channel %0d window %0d %s in the diagnostic window",
                     d, overruns, status, count, race_raced, race_sequence(pass, RACE_LOST),
                     race_seen[pass][RACE_LOST] ? "seen" : "not seen"));
      if (overruns == 32'd0)
        race_compare(d, first, count, full, "no-overrun");
      else
        race_compare(d, first, count, lost, "overrun");
    end

    case (outcome)
      0:       result = "windows 0 and 1 decomposed";
      1:       result = "overrun, window 1 decomposed in the place of window 0";
      default: result = "wrong outcome";
    endcase
    $display("D %0d: %s", d, result);
    if (pass > 0) begin
      race_outcomes[outcome]++;
      if (outcome == 1)
        race_last_overrun = d;
      if (outcome == 0 && d < race_first_decomposed)
        race_first_decomposed = d;
    end
  endtask

  task automatic run_overrun_race();
    int          window;
    longint      round_end;
    longint      report_offset;
    longint      report_cycle;
    longint      target;
    longint      taken_cycle [RACE_PASSES];
    longint      limit;
    bit          taken;
    int          judged;
    int          first;
    logic [31:0] cycles_register;

    start_case("overrun_race");
    window = int'(window_shadow);
    if (case_vectors != 4 * window || case_repeats != 1)
      fatal($sformatf("the overrun_race case holds %0d vectors sent %0d times for a window of %0d", case_vectors,
                      case_repeats, window));
    race_first = case_vec[0][196:192];
    race_second = case_vec[1][196:192];
    race_raced = case_vec[2][196:192];
    $readmemh({case_base("overrun_race"), ".win"}, race_window);
    if (race_window[0][4:0] != race_first || race_window[9][4:0] != race_second ||
        race_window[9 * RACE_LOST][4:0] != race_raced || race_window[9 * RACE_LOST + 9][4:0] != race_raced ||
        race_window[9 * RACE_LOST + 9][27:16] != 12'd1)
      fatal("the overrun_race windows are not A0, A1 and B's windows 0 and 1");
    race_second_reports = 0;
    for (int n = 0; n < case_reports; n++)
      if (case_rpt[n][4:0] == race_second)
        race_second_reports++;
    if (race_second_reports == 0 || case_reports * RACE_PASSES > RPT_MAX)
      fatal($sformatf("the overrun_race case has %0d reports, %0d of them from A1", case_reports, race_second_reports));
    race_d[0] = RACE_CALIBRATION;
    for (int p = 1; p < RACE_PASSES; p++)
      race_d[p] = RACE_FIRST + p - 1;
    for (int n = 0; n < 3; n++)
      race_outcomes[n] = 0;
    race_last_overrun = RACE_FIRST - 1;
    race_first_decomposed = RACE_LAST + 1;
    watchdog_limit = cycle + longint'(RACE_PASSES) * window * 4 * 12 + 40 * 8800 / rot_units;
    rpt_mode = 3;
    rpt_next = 0;
    judged = 0;
    first = 0;
    report_offset = 0;

    race_polling = 1'b1;
    fork
      race_poll();
      begin
        for (int p = 0; p < RACE_PASSES; p++) begin
          // the round, then all but the last vector of B's second window
          feed_case(0, 3 * window);
          round_end = last_accept_cycle;
          if (p > 0) begin
            fork
              begin
                automatic int pass = p - 1;
                automatic int count = rpt_taken - first;
                race_judge(pass, first, count);
                first += count;
                judged++;
              end
            join_none
          end
          @(negedge clk);
          for (int n = 3 * window; n < 4 * window - 1; n++) begin
            taken = 1'b0;
            while (!taken)
              offer(case_vector(n), 1'b0, taken);
          end
          idle_link();

          // the last vector D cycles after A1's last report
          if (p == 0) begin
            limit = cycle + 16 * 8800 / rot_units;
            while (race_second_done(0) < 0 && cycle < limit)
              @(negedge clk);
            if (race_second_done(0) < 0)
              fatal($sformatf("%0d of channel %0d's reports arrived", rpt_taken, race_second));
            report_offset = race_second_done(0) - round_end;
            $display("A1's last report passes %0d cycles after the round's last vector", report_offset);
          end
          target = round_end + report_offset + longint'(race_d[p]);
          if (cycle >= target)
            fail($sformatf("D %0d: B's second window was not ready for its last vector by cycle %0d", race_d[p], target));
          while (cycle < target - 1)
            @(negedge clk);
          taken = 1'b0;
          while (!taken)
            offer(case_vector(4 * window - 1), 1'b0, taken);
          idle_link();
          taken_cycle[p] = last_accept_cycle;
        end

        // the last pass's window 1, then time for one more decomposition
        limit = cycle + 16 * 8800 / rot_units;
        while (!race_seen[RACE_PASSES - 1][RACE_WINDOWS - 1] && cycle < limit)
          @(negedge clk);
        reg_read(CHANNEL_CYCLES, cycles_register);
        repeat (int'(cycles_register[15:0]) + 200) @(negedge clk);
        while (judged < RACE_PASSES - 1)
          @(negedge clk);
        race_judge(RACE_PASSES - 1, first, rpt_taken - first);
        race_polling = 1'b0;
      end
    join

    // D as met
    for (int p = 1; p < RACE_PASSES; p++) begin
      report_cycle = race_second_done(p);
      if (report_cycle < 0)
        fail($sformatf("D %0d: channel %0d's reports of the pass did not all arrive", race_d[p], race_second));
      else if (taken_cycle[p] - report_cycle != longint'(race_d[p]))
        fail($sformatf("D %0d: the last vector was taken %0d cycles after A1's last report", race_d[p],
                       taken_cycle[p] - report_cycle));
    end

    reg_expect(TAG_RANGE_COUNT, case_cnt[0], "TAG_RANGE_COUNT");
    reg_expect(DROP_COUNT, case_cnt[2], "DROP_COUNT");
    $display("D from %0d to %0d: %0d overruns, %0d with both windows decomposed, %0d wrong", RACE_FIRST, RACE_LAST,
             race_outcomes[1], race_outcomes[0], race_outcomes[2]);
    $display("last overrun at D %0d, first D with both windows decomposed %0d", race_last_overrun,
             race_first_decomposed);
  endtask

  // RUN SELECTION
  string test_name;

  // Sign-off takes at most twelve runs, so one run may name several, separated by commas. Each starts
  // from both resets.
  initial begin
    string  runs [$];
    int     start;
    longint cycles;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        runs.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    errors = 0;
    cycles = 0;
    foreach (runs[r]) begin
      start_bench();
      case (runs[r])
        "workload":        run_plain_case("workload", 1'b1);
        "core_reset":      run_core_reset();
        "reg_reset":       run_reg_reset();
        "reset_edges":     run_reset_edges();
        "tag_errors":      run_plain_case("tag_errors", 1'b0);
        "backpressure":    run_backpressure();
        "saturation":      run_plain_case("saturation", 1'b0);
        "zero_offdiag":    run_plain_case("zero_offdiag", 1'b0);
        "single_carrier":  run_plain_case("single_carrier", 1'b0);
        "registers":       run_registers();
        "overrun":         run_overrun();
        "high_k":          run_high_k();
        "overrun_race":    run_overrun_race();
        "spread_carriers": run_plain_case("spread_carriers", 1'b0);
        default:           fatal({"unknown run ", runs[r]});
      endcase
      repeat (20) @(negedge clk);
      cycles += cycle;
    end
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", errors);
    $finish;
  end

endmodule
