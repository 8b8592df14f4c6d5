The ring reset clears ECC_TEST bits 1:0 only, so bits 3:2 keep their value or start unknown
diff -ru a/rtl/kse_ring_top.sv b/rtl/kse_ring_top.sv
--- a/rtl/kse_ring_top.sv
+++ b/rtl/kse_ring_top.sv
@@ -178,7 +178,7 @@
       n_low <= '0;
       n_high <= '0;
       levels <= '0;
-      ecc_test <= '0;
+      ecc_test[1:0] <= '0;
     end else begin
       if (write_allowed && (address == ADDRESS_CTRL)) begin
         enable <= ring_in_data[0];
