The core's configuration capture takes ECC_TEST bits 1:0 only and clears bits 3:2
diff -ru a/rtl/kse_control.sv b/rtl/kse_control.sv
--- a/rtl/kse_control.sv
+++ b/rtl/kse_control.sv
@@ -121,7 +121,7 @@
     if (capture) begin
       coeff_count <= ring_coeff_count;
       levels <= ring_levels;
-      ecc_test <= ring_ecc_test;
+      ecc_test <= {2'b00, ring_ecc_test[1:0]};
       captured_good <= config_good;
     end
   end
