--- a/rtl/ifd.sv
+++ b/rtl/ifd.sv
@@ -331,6 +331,7 @@
     .event_drop         (event_drop),
     .event_overrun      (event_overrun),
     .event_saturated    (event_saturated),
+    .lane_overflow      (lane_overflow),
     .channel_cycles     (channel_cycles),
     .diag_head          (diag_head),
     .diag_ranks         (diag_ranks)
--- a/rtl/ifd_regs.sv
+++ b/rtl/ifd_regs.sv
@@ -30,6 +30,7 @@
   input  logic         event_drop,
   input  logic         event_overrun,
   input  logic         event_saturated,
+  input  logic [7:0]   lane_overflow,
   input  logic [15:0]  channel_cycles,
   input  logic [31:0]  diag_head,
   input  logic [255:0] diag_ranks
@@ -71,6 +72,7 @@
   logic [12:0]  window_clipped;
   logic [4:0]   status_q;
   logic [4:0]   status_events;
+  logic         status_overflow_q;
   logic [15:0]  tag_range_count_q;
   logic [15:0]  tag_sequence_count_q;
   logic [15:0]  drop_count_q;
@@ -200,6 +202,14 @@
       status_q <= (status_q & ~{5{status_read_strobe}}) | status_events;
   end
 
+  // Lane overflow flag, STATUS[5]
+  always_ff @(posedge clk) begin
+    if (rst)
+      status_overflow_q <= 1'b0;
+    else
+      status_overflow_q <= (|lane_overflow) | (status_overflow_q & ~status_read_strobe);
+  end
+
   // COUNTERS
   // A write clears a counter and wins over a count in the same cycle.
   assign counter_enable = rst | write_strobe | event_tag_range | event_tag_sequence | event_drop | event_overrun;
@@ -268,7 +278,7 @@
       ADDR_WINDOW:             read_value = {19'd0, window_length};
       ADDR_THRESHOLD:          read_value = {16'd0, threshold};
       ADDR_FLOOR:              read_value = {8'd0, floor};
-      ADDR_STATUS:             read_value = {27'd0, status_q};
+      ADDR_STATUS:             read_value = {26'd0, status_overflow_q, status_q};
       ADDR_TAG_RANGE_COUNT:    read_value = {16'd0, tag_range_count_q};
       ADDR_TAG_SEQUENCE_COUNT: read_value = {16'd0, tag_sequence_count_q};
       ADDR_DROP_COUNT:         read_value = {16'd0, drop_count_q};
