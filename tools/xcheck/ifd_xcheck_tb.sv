`timescale 1ns/1ps

module ifd_xcheck_tb;

  localparam real CLK_PERIOD   = 5.88;
  localparam real REG_PERIOD   = 20.0;
  localparam real REG_OFFSET   = 2.917; // every reg_clk edge falls 3 ps or more from a clk edge
  localparam int  RESET_CYCLES = 4;     // reg_clk cycles with both resets low
  localparam int  IDLE_CYCLES  = 1000;
  localparam int  TAIL_CYCLES  = 200;
  localparam int  VECTORS      = 48;
  localparam int  ACCESS_LIMIT = 200;   // reg_clk cycles for one handshake phase
  localparam int  VECTOR_LIMIT = 2000;  // clk cycles for all vectors
  localparam int  REPORT_LIMIT = 10;

  localparam int  RESET_EDGE   = 4;     // rising edges from the start until the reset has acted
  localparam int  CHECK_EDGE   = 4;     // rising edges after the pin rises

  localparam logic [7:0]  CONTROL        = 8'h00;
  localparam logic [7:0]  STATUS         = 8'h04;
  localparam logic [7:0]  CONFIG         = 8'h09;
  localparam logic [31:0] CONTROL_ENABLE = 32'h0000_0003;  // enable, K = 1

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
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // FAILURES
  int failures;
  int unknowns;

  function automatic void fail(input string message);
    failures++;
    $display("XCHECK FAIL %s at %0.3f ns", message, $realtime);
    $error("%s", message);
  endfunction

  function automatic void unknown(input string name, input logic [63:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK UNKNOWN %s = %0h at %0.3f ns", name, value, $realtime);
  endfunction

  int reset_faults;

  function automatic void not_idle(input string name, input logic value);
    reset_faults++;
    if (reset_faults <= REPORT_LIMIT)
      $display("XCHECK RESET %s = %b in reset at %0.3f ns", name, value, $realtime);
  endfunction

  // CORE OUTPUTS
  // The pin is low from the start, so the reset has acted on every flop from the fourth rising
  // edge on. The outputs must then stay 0 until the second rising edge after the reset ends,
  // and known from that edge on.
  int core_start_edges;
  int core_edges;
  int core_samples;
  int report_samples;

  always @(posedge clk or negedge clk) begin
    if (clk === 1'b1) begin
      if (core_start_edges < RESET_EDGE)
        core_start_edges++;
      if (rst_n !== 1'b1)
        core_edges = 0;
      else if (core_edges < CHECK_EDGE)
        core_edges++;
    end

    if (scan_out !== 16'h0000)
      unknown("scan_out", 64'(scan_out));

    if (clk === 1'b1 && core_start_edges >= RESET_EDGE && core_edges < CHECK_EDGE) begin
      if (chn_ready !== 1'b0)
        not_idle("chn_ready", chn_ready);
      if (rpt_valid !== 1'b0)
        not_idle("rpt_valid", rpt_valid);
    end

    if (core_edges >= CHECK_EDGE) begin
      core_samples++;
      if ($isunknown(chn_ready))
        unknown("chn_ready", 64'(chn_ready));
      if ($isunknown(rpt_valid))
        unknown("rpt_valid", 64'(rpt_valid));
      if (rpt_valid === 1'b1) begin
        report_samples++;
        if ($isunknown(rpt_data))
          unknown("rpt_data", rpt_data);
      end
    end
  end

  // REGISTER PORT OUTPUTS
  int reg_start_edges;
  int reg_edges;
  int reg_samples;
  int ack_samples;

  always @(posedge reg_clk or negedge reg_clk) begin
    if (reg_clk === 1'b1) begin
      if (reg_start_edges < RESET_EDGE)
        reg_start_edges++;
      if (reg_rst_n !== 1'b1)
        reg_edges = 0;
      else if (reg_edges < CHECK_EDGE)
        reg_edges++;
    end

    if (reg_clk === 1'b1 && reg_start_edges >= RESET_EDGE && reg_edges < CHECK_EDGE) begin
      if (reg_ack !== 1'b0)
        not_idle("reg_ack", reg_ack);
    end

    if (reg_edges >= CHECK_EDGE) begin
      reg_samples++;
      if ($isunknown(reg_ack))
        unknown("reg_ack", 64'(reg_ack));
      if (reg_ack === 1'b1) begin
        ack_samples++;
        if ($isunknown(reg_rdata))
          unknown("reg_rdata", 64'(reg_rdata));
      end
    end
  end

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;

    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %h", addr));

    @(negedge reg_clk);
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("acknowledge for address %h does not fall", addr));
  endtask

  // VECTORS
  function automatic logic [199:0] vector(input int index);
    logic [199:0] data;
    for (int word = 0; word < 6; word++)
      data[32*word +: 32] = $urandom;
    data[199:192] = 8'(index % 24);
    return data;
  endfunction

  // Vectors are offered back to back with chn_valid held, and a transfer is counted on each
  // rising edge with chn_ready high
  task automatic offer(input int count);
    int sent;
    int waited;

    sent = 0;
    waited = 0;
    @(posedge clk);
    chn_data  <= vector(0);
    chn_valid <= 1'b1;
    while (sent < count && waited < VECTOR_LIMIT) begin
      @(posedge clk);
      waited++;
      if (chn_ready === 1'b1) begin
        sent++;
        chn_data <= vector(sent);
      end
    end
    chn_valid <= 1'b0;
    if (sent < count)
      fail($sformatf("only %0d of %0d vectors taken", sent, count));
    else
      $display("XCHECK %0d vectors taken in %0d cycles", sent, waited);
  endtask

  // Sink that takes reports on some cycles
  bit sink_running;

  always @(posedge clk) begin
    if (sink_running)
      rpt_ready <= 1'($urandom_range(0, 1));
  end

  // SEQUENCE
  logic [31:0] rdata;

  initial begin
    chn_valid    = 1'b0;
    chn_data     = '0;
    rpt_ready    = 1'b0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    sink_running = 1'b0;

    // Power-up order: both resets low with the clocks running, the register side for at least
    // three reg_clk cycles before the core leaves reset
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Idle, with the sink not ready so that nothing unreset is flushed out
    wait (core_edges >= CHECK_EDGE && reg_edges >= CHECK_EDGE);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("XCHECK idle stretch done at %0.3f ns", $realtime);

    // Traffic
    sink_running = 1'b1;
    access(1'b0, CONFIG, '0, rdata);
    $display("XCHECK CONFIG = %h", rdata);
    access(1'b1, CONTROL, CONTROL_ENABLE, rdata);
    fork
      offer(VECTORS);
      begin
        access(1'b0, STATUS, '0, rdata);
        $display("XCHECK STATUS = %h during traffic", rdata);
      end
    join
    access(1'b0, STATUS, '0, rdata);
    $display("XCHECK STATUS = %h after traffic", rdata);
    repeat (TAIL_CYCLES) @(posedge clk);

    // Result
    if (reset_faults > 0)
      fail($sformatf("%0d samples of an output not 0 in reset", reset_faults));
    if (unknowns > 0)
      fail($sformatf("%0d unknown samples on control outputs after reset", unknowns));
    if (core_samples == 0 || reg_samples == 0)
      fail("no output was sampled");
    if (failures == 0)
      $display("XCHECK PASS %0d clk edges (%0d with rpt_valid) and %0d reg_clk edges (%0d with reg_ack) checked, no unknown control output",
               core_samples, report_samples, reg_samples, ack_samples);
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    fail("watchdog");
    $finish;
  end

endmodule
