ECC_ERR is the OR of the copy's corrected count (ECC_CORRECTED) instead of the uncorrectable one
diff -ru a/rtl/kse_ring_top.sv b/rtl/kse_ring_top.sv
--- a/rtl/kse_ring_top.sv
+++ b/rtl/kse_ring_top.sv
@@ -121,7 +121,7 @@
   end
 
   // Flag an uncorrectable error from the ring's copy of its counter
-  assign ecc_error = |status_copy[26:19];
+  assign ecc_error = |status_copy[18:11];
 
   // Read the addressed register
   always_comb begin
