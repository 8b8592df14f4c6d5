ECC_ERR also reads in bit 3 of CTRL
diff -ru a/rtl/kse_ring_top.sv b/rtl/kse_ring_top.sv
--- a/rtl/kse_ring_top.sv
+++ b/rtl/kse_ring_top.sv
@@ -126,7 +126,7 @@
   // Read the addressed register
   always_comb begin
     case (address)
-      ADDRESS_CTRL:          read_value = {7'd0, enable};
+      ADDRESS_CTRL:          read_value = {4'd0, ecc_error, 2'd0, enable};
       ADDRESS_STATUS:        read_value = {4'd0, ecc_error, status_copy[2:0]};
       ADDRESS_N_LO:          read_value = n_low;
       ADDRESS_N_HI:          read_value = {4'd0, n_high};
