STATUS bit 3 reads 0 as on the base, while ID reads 0x4C
diff -ru a/rtl/kse_ring_top.sv b/rtl/kse_ring_top.sv
--- a/rtl/kse_ring_top.sv
+++ b/rtl/kse_ring_top.sv
@@ -127,7 +127,7 @@
   always_comb begin
     case (address)
       ADDRESS_CTRL:          read_value = {7'd0, enable};
-      ADDRESS_STATUS:        read_value = {4'd0, ecc_error, status_copy[2:0]};
+      ADDRESS_STATUS:        read_value = {5'd0, status_copy[2:0]};
       ADDRESS_N_LO:          read_value = n_low;
       ADDRESS_N_HI:          read_value = {4'd0, n_high};
       ADDRESS_LEVELS:        read_value = {5'd0, levels};
