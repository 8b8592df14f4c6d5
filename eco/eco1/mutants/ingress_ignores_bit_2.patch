The ingress ignores ECC_TEST bit 2 and leaves check bit 0 as encoded
diff -ru a/rtl/kse_ct_ingress.sv b/rtl/kse_ct_ingress.sv
--- a/rtl/kse_ct_ingress.sv
+++ b/rtl/kse_ct_ingress.sv
@@ -177,7 +177,7 @@
 
   // Invert data and check bits after encoding so that a test pattern reads back as an error
   assign word_check = check_bits(word);
-  assign word_code = {word_check[6] ^ ecc_test[3], word_check[5:1], word_check[0] ^ ecc_test[2], word[31:2],
+  assign word_code = {word_check[6] ^ ecc_test[3], word_check[5:0], word[31:2],
                       word[1:0] ^ ecc_test[1:0]};
 
   always_ff @(posedge clk) begin
