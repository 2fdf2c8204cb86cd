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
  // The count and pointers are worked out for a head taken and a head held
  // before rpt_ready arrives, which then only selects one of them.
  logic [3:0] stored_q;
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic       full;
  logic       accept;
  logic       any_stored;
  logic       head_free;
  logic [3:0] write_next;
  logic [3:0] read_next;
  (* keep *) logic [3:0] stored_taken;
  (* keep *) logic [3:0] stored_held;
  (* keep *) logic [3:0] write_taken;
  (* keep *) logic [3:0] write_held;
  (* keep *) logic [3:0] read_taken;

  assign full = rpt_valid & (stored_q == 4'(STORE_ENTRIES));
  assign accept = push_valid & ~full;
  assign any_stored = stored_q != 4'd0;
  assign head_free = ~rpt_valid | rpt_ready;

  assign write_next = (write_pointer_q == 4'(STORE_ENTRIES - 1)) ? 4'd0 : write_pointer_q + 4'd1;
  assign read_next = (read_pointer_q == 4'(STORE_ENTRIES - 1)) ? 4'd0 : read_pointer_q + 4'd1;
  assign stored_taken = stored_q + 4'(accept & any_stored) - 4'(any_stored);
  assign stored_held = stored_q + 4'(accept);
  assign write_taken = (accept & any_stored) ? write_next : write_pointer_q;
  assign write_held = accept ? write_next : write_pointer_q;
  assign read_taken = any_stored ? read_next : read_pointer_q;

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      stored_q <= 4'd0;
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      rpt_valid <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      if (head_free) begin
        stored_q <= stored_taken;
        write_pointer_q <= write_taken;
        read_pointer_q <= read_taken;
        rpt_valid <= any_stored | accept;
      end else begin
        stored_q <= stored_held;
        write_pointer_q <= write_held;
      end
      event_drop <= push_valid & full;
    end
  end

  // STORE
  logic [63:0] store_data [STORE_ENTRIES];

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    // An entry takes every accepted report at the write pointer, also one
    // that goes straight to the head. The store is then empty and the
    // pointer stays, so the copy is never read, and rpt_ready stays off
    // the gate's enable.
    ifd_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (write_pointer_q == 4'(entry))),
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
  // The next head is chosen before rpt_ready arrives, which late in the
  // cycle only selects between it and the head held. The choice is kept
  // as a net, so that synthesis does not fold the select into it.
  (* keep *) logic [63:0] head_next;

  always_comb begin
    if (any_stored) begin
      head_next = store_data[read_pointer_q];
    end else if (accept) begin
      head_next = push_data;
    end else begin
      head_next = rpt_data;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      rpt_data <= 64'd0;
    end else if (head_free) begin
      rpt_data <= head_next;
    end
  end

endmodule
