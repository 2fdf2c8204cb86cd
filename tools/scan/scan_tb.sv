`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 40;
  localparam int MARGIN = 300;  // bits shifted beyond the longest chain
  localparam int WALK = 32;     // a single 1, then zeros
  localparam int ALTERNATE = 64;
  localparam int MAX_BITS = 4096;

  // PORTS
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         chn_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  ifd u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .chn_valid (1'b0),
    .chn_ready (chn_ready),
    .chn_data  (200'd0),
    .rpt_valid (rpt_valid),
    .rpt_ready (1'b0),
    .rpt_data  (rpt_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // Both at the shift period and in phase: no chain crosses between them
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  // PATTERNS
  int  lengths [CHAINS];
  int  total;
  bit  stream [CHAINS][MAX_BITS];

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]))
        $fatal(1, "no length given for chain %0d", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    total = longest + MARGIN;
    if (total > MAX_BITS)
      $fatal(1, "chains of %0d flops need more than %0d bits", longest, MAX_BITS);

    // Walking 1, alternating bits, then a sequence that differs between chains, so that a chain of the
    // wrong length or two chains swapped cannot match
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ (16'(chain) * 16'h1f35);
      for (int position = 0; position < total; position++) begin
        if (position < WALK)
          stream[chain][position] = (position == 0);
        else if (position < WALK + ALTERNATE)
          stream[chain][position] = position[0];
        else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stream[chain][position] = lfsr[0];
        end
      end
    end
  end

  // SHIFT
  // Inputs change and outputs are read in the middle of the low phase, after s rising edges
  int measured [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  initial begin
    int failures;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    for (int cycle = 0; cycle <= total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain];
        if (measured[chain] < 0 && observed === 1'b1)
          measured[chain] = cycle;
        if (cycle >= lengths[chain]) begin
          checked[chain]++;
          if ($isunknown(observed)) begin
            if (unknowns[chain] == 0)
              $display("chain %0d: unknown at cycle %0d", chain, cycle);
            unknowns[chain]++;
          end
          else if (observed !== stream[chain][cycle - lengths[chain]]) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: bit %0d seen as %b at cycle %0d", chain, cycle - lengths[chain], observed, cycle);
            mismatches[chain]++;
          end
        end
        if (cycle < total)
          scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD);
    end

    // RESULTS
    failures = 0;
    $display("chain  length  measured  checked  mismatches  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %7d  %10d  %7d", chain, lengths[chain], measured[chain], checked[chain],
               mismatches[chain], unknowns[chain]);
      if (measured[chain] != lengths[chain] || mismatches[chain] != 0 || unknowns[chain] != 0)
        failures++;
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, total);
    $finish;
  end

endmodule
