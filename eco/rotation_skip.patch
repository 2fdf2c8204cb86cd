--- a/rtl/ifd_rotation_unit.sv
+++ b/rtl/ifd_rotation_unit.sv
@@ -360,7 +360,8 @@
 
   // ROTATION MAGNITUDE AND SKIP
   // The zero test is taken on the value that rot_mag_q loads, so that both
-  // registers land at offset 11. Its two halves stay as nets for the respin.
+  // registers land at offset 11. skip_enable masks the low half, so that
+  // a magnitude below 2^13 skips the rotation as well.
   logic [25:0] rot_mag_d;
   (* keep *) logic rot_mag_high_zero;
   (* keep *) logic rot_mag_low_zero;
@@ -377,7 +378,7 @@
       rot_skip_q <= 1'b0;
     end else if (at_angle_setup && active) begin
       rot_mag_q <= rot_mag_d;
-      rot_skip_q <= rot_mag_high_zero && rot_mag_low_zero;
+      rot_skip_q <= rot_mag_high_zero && (rot_mag_low_zero || skip_enable);
     end
   end
 
