--- a/rtl/ifd_jacobi.sv
+++ b/rtl/ifd_jacobi.sv
@@ -112,6 +112,7 @@
       .rst          (rst),
       .scan_en      (scan_en),
       .unit_enable  (unit_enable[u]),
+      .skip_enable  (rot_skip_enable),
       .turn_active  (turn_active[u]),
       .turn_offset  (turn_offset),
       .read_data_x  (read_data_x[48*u +: 48]),
--- a/rtl/ifd_rotation_unit.sv
+++ b/rtl/ifd_rotation_unit.sv
@@ -4,6 +4,7 @@
   input  logic        rst,
   input  logic        scan_en,
   input  logic        unit_enable,
+  input  logic        skip_enable,
   input  logic        turn_active,
   input  logic [5:0]  turn_offset,
 
@@ -300,7 +301,8 @@
 
   // ROTATION MAGNITUDE AND SKIP
   // The zero test is taken on the value that rot_mag_q loads, so that both
-  // registers land at offset 11. Its two halves stay as nets for the respin.
+  // registers land at offset 11. skip_enable masks the low half, so that
+  // a magnitude below 2^13 skips the rotation as well.
   logic [25:0] rot_mag_d;
   (* keep *) logic rot_mag_high_zero;
   (* keep *) logic rot_mag_low_zero;
@@ -317,7 +319,7 @@
       rot_skip_q <= 1'b0;
     end else if (at_angle_setup && turn_active) begin
       rot_mag_q <= rot_mag_d;
-      rot_skip_q <= rot_mag_high_zero && rot_mag_low_zero;
+      rot_skip_q <= rot_mag_high_zero && (rot_mag_low_zero || skip_enable);
     end
   end
 
