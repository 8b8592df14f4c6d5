ECC_TEST bits 3:2 take a write while EN is set, which the ring refuses
diff -ru a/rtl/kse_ring_top.sv b/rtl/kse_ring_top.sv
--- a/rtl/kse_ring_top.sv
+++ b/rtl/kse_ring_top.sv
@@ -193,7 +193,10 @@
         levels <= ring_in_data[2:0];
       end
       if (write_allowed && (address == ADDRESS_ECC_TEST)) begin
-        ecc_test <= ring_in_data[3:0];
+        ecc_test[1:0] <= ring_in_data[1:0];
+      end
+      if (take && (position == 2'd2) && access && access_write && (address == ADDRESS_ECC_TEST)) begin
+        ecc_test[3:2] <= ring_in_data[3:2];
       end
     end
   end
