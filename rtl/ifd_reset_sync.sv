// Reset synchronizer giving an active-high synchronous reset from an active-low pin.
module ifd_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic meta_q;

  // These flops are the reset path, so they take no reset of their own
  always_ff @(posedge clk) begin
    meta_q <= ~rst_n_pin;
    rst    <= meta_q;
  end

endmodule
