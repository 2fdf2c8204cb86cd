// Register-clock side of the register port handshake.
module ifd_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING TO THE CORE
  output logic        cross_request,
  output logic        cross_we,
  output logic [7:0]  cross_addr,
  output logic [23:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_ready,
  input  logic [31:0] cross_rdata
);

  logic        ack_sync;
  logic        ready_sync;
  logic        served_q;
  logic [1:0]  settle_q;
  logic        capture;
  logic        complete;
  logic        acknowledge;

  // SYNCHRONIZERS
  ifd_sync u_ack_sync (
    .clk      (reg_clk),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  ifd_sync u_ready_sync (
    .clk      (reg_clk),
    .async_in (cross_ready),
    .sync_out (ready_sync)
  );

  // CAPTURE AND COMPLETION
  assign capture  = reg_req & ~served_q & ~cross_request & ~ack_sync & ~(|settle_q) & ~reg_rst;
  assign complete = cross_request & ack_sync & ready_sync;

  // An access whose reg_req fell early completes inside without an acknowledge
  assign acknowledge = complete & served_q & reg_req;

  // Held fields
  // The core copies these on the first core cycle that it sees the request level. They load
  // again only at the next capture, which waits until the acknowledge of this access is seen
  // low. No register has bits above 23 of the write data, so those are not held.
  always_ff @(posedge reg_clk) begin
    if (capture) begin
      cross_we    <= reg_we;
      cross_addr  <= reg_addr;
      cross_wdata <= reg_wdata[23:0];
    end
  end

  // Served flag
  // It has no reset and is set by a reset while reg_req is high, so that after a register reset
  // no access is taken until reg_req has fallen.
  always_ff @(posedge reg_clk) begin
    if (!reg_req)
      served_q <= 1'b0;
    else if (capture || reg_rst)
      served_q <= 1'b1;
  end

  // Settling after a register reset
  // A reset can drop the request level before the core answers, and the core's acknowledge of
  // that level may still be on its way. Captures wait two more cycles after the reset ends, by
  // which time any such acknowledge has fallen at the synchronizer input. This holds while clk
  // runs at least twice as fast as reg_clk.
  always_ff @(posedge reg_clk) begin
    settle_q <= {settle_q[0], reg_rst};
  end

  // Request level and port outputs
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cross_request <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= 32'd0;
    end else begin
      if (capture)
        cross_request <= 1'b1;
      else if (complete)
        cross_request <= 1'b0;

      if (acknowledge)
        reg_ack <= 1'b1;
      else if (!reg_req)
        reg_ack <= 1'b0;

      // Read data from the core's hold register, which stays still until the core sees this
      // request level fall
      if (acknowledge)
        reg_rdata <= cross_rdata;
    end
  end

endmodule
