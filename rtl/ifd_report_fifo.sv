// Report FIFO of 16 entries in front of the report link, dropping when full.
module ifd_report_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        event_drop
);

  // The output register is the head entry, so the store holds the other 15.
  localparam int STORE_ENTRIES = 15;

  // FIFO CLOCK
  logic fifo_clk;

  ifd_clock_gate u_gate (
    .clk         (clk),
    .enable      (push_valid | rpt_valid | rst),
    .test_enable (scan_en),
    .gclk        (fifo_clk)
  );

  // FLOW CONTROL
  // A report that meets 16 held entries is dropped, even in a cycle in which
  // the head is taken, so that the decision does not wait for rpt_ready.
  logic [3:0] stored_q;
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic       full;
  logic       accept;
  logic       head_free;
  logic       head_from_store;
  logic       head_from_push;
  logic       store_write;

  assign full = rpt_valid & (stored_q == 4'(STORE_ENTRIES));
  assign accept = push_valid & ~full;
  assign head_free = ~rpt_valid | rpt_ready;
  assign head_from_store = head_free & (stored_q != 4'd0);
  assign head_from_push = head_free & (stored_q == 4'd0) & accept;
  assign store_write = accept & ~head_from_push;

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      stored_q <= 4'd0;
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      rpt_valid <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      stored_q <= stored_q + 4'(store_write) - 4'(head_from_store);
      if (store_write) begin
        write_pointer_q <= (write_pointer_q == 4'(STORE_ENTRIES - 1)) ? 4'd0 : write_pointer_q + 4'd1;
      end
      if (head_from_store) begin
        read_pointer_q <= (read_pointer_q == 4'(STORE_ENTRIES - 1)) ? 4'd0 : read_pointer_q + 4'd1;
      end
      if (head_free) begin
        rpt_valid <= head_from_store | head_from_push;
      end
      event_drop <= push_valid & full;
    end
  end

  // STORE
  logic [63:0] store_data [STORE_ENTRIES];

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    ifd_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write & (write_pointer_q == 4'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [63:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign store_data[entry] = data_q;
  end

  // HEAD
  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      rpt_data <= 64'd0;
    end else if (head_from_store) begin
      rpt_data <= store_data[read_pointer_q];
    end else if (head_from_push) begin
      rpt_data <= push_data;
    end
  end

endmodule
