ECC_TEST bit 3 inverts check bit 5 (stored bit 37) instead of check bit 6 (stored bit 38)
diff -ru a/rtl/kse_ct_ingress.sv b/rtl/kse_ct_ingress.sv
--- a/rtl/kse_ct_ingress.sv
+++ b/rtl/kse_ct_ingress.sv
@@ -177,8 +177,8 @@
 
   // Invert data and check bits after encoding so that a test pattern reads back as an error
   assign word_check = check_bits(word);
-  assign word_code = {word_check[6] ^ ecc_test[3], word_check[5:1], word_check[0] ^ ecc_test[2], word[31:2],
-                      word[1:0] ^ ecc_test[1:0]};
+  assign word_code = {word_check[6], word_check[5] ^ ecc_test[3], word_check[4:1], word_check[0] ^ ecc_test[2],
+                      word[31:2], word[1:0] ^ ecc_test[1:0]};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
