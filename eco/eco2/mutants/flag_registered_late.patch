ECC_ERR is registered from the ring's copy, one ring cycle behind the count's read
diff -ru a/rtl/kse_ring_top.sv b/rtl/kse_ring_top.sv
--- a/rtl/kse_ring_top.sv
+++ b/rtl/kse_ring_top.sv
@@ -121,7 +121,13 @@
   end
 
   // Flag an uncorrectable error from the ring's copy of its counter
-  assign ecc_error = |status_copy[26:19];
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      ecc_error <= 1'b0;
+    end else begin
+      ecc_error <= |status_copy[26:19];
+    end
+  end
 
   // Read the addressed register
   always_comb begin
