ECC_ERR ORs bits 3:0 of the copy's uncorrectable count only, so a count of 16 reads clear
diff -ru a/rtl/kse_ring_top.sv b/rtl/kse_ring_top.sv
--- a/rtl/kse_ring_top.sv
+++ b/rtl/kse_ring_top.sv
@@ -121,7 +121,7 @@
   end
 
   // Flag an uncorrectable error from the ring's copy of its counter
-  assign ecc_error = |status_copy[26:19];
+  assign ecc_error = |status_copy[22:19];
 
   // Read the addressed register
   always_comb begin
