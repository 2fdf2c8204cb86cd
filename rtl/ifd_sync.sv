// Two-flop synchronizer for a level that crosses into the clk domain.
module ifd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta_q;

  // No reset, so a reset on the receiving side never drops a level already seen
  always_ff @(posedge clk) begin
    meta_q   <= async_in;
    sync_out <= meta_q;
  end

endmodule
