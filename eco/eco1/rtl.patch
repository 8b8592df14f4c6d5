diff -ru a/rtl/assens_kse.sv b/rtl/assens_kse.sv
--- a/rtl/assens_kse.sv
+++ b/rtl/assens_kse.sv
@@ -45,7 +45,7 @@
   logic        ring_enable;
   logic [11:0] ring_coeff_count;
   logic [2:0]  ring_levels;
-  logic [1:0]  ring_ecc_test;
+  logic [3:0]  ring_ecc_test;
   logic        status_request;
   logic [42:0] status_bus;
   logic        status_valid;
@@ -57,7 +57,7 @@
   logic [11:0] coeff_count;
   logic [10:0] coeff_last;
   logic [2:0]  levels;
-  logic [1:0]  ecc_test;
+  logic [3:0]  ecc_test;
   logic [12:0] rows_last;
   logic [10:0] body_last_beat;
 
diff -ru a/rtl/kse_control.sv b/rtl/kse_control.sv
--- a/rtl/kse_control.sv
+++ b/rtl/kse_control.sv
@@ -7,7 +7,7 @@
   input  logic        ring_enable,
   input  logic [11:0] ring_coeff_count,
   input  logic [2:0]  ring_levels,
-  input  logic [1:0]  ring_ecc_test,
+  input  logic [3:0]  ring_ecc_test,
   input  logic        ring_status_ack,
   output logic        status_request,
   output logic [42:0] status_bus,
@@ -29,7 +29,7 @@
   output logic [11:0] coeff_count,
   output logic [10:0] coeff_last,
   output logic [2:0]  levels,
-  output logic [1:0]  ecc_test,
+  output logic [3:0]  ecc_test,
   output logic [12:0] rows_last,
   output logic [10:0] body_last_beat
 );
diff -ru a/rtl/kse_ct_ingress.sv b/rtl/kse_ct_ingress.sv
--- a/rtl/kse_ct_ingress.sv
+++ b/rtl/kse_ct_ingress.sv
@@ -14,7 +14,7 @@
 
   input  logic        run,
   input  logic [11:0] coeff_count,
-  input  logic [1:0]  ecc_test,
+  input  logic [3:0]  ecc_test,
 
   output logic [1:0]  write_enable,
   output logic [10:0] write_address,
@@ -70,6 +70,7 @@
   logic [31:0] word;
   logic [11:0] word_index;
   logic        word_target;
+  logic [6:0]  word_check;
   logic [38:0] word_code;
   logic        b_write;
   logic        b0_clk;
@@ -178,8 +179,10 @@
   assign word_index = second_valid ? {second_index, 1'b1} : {index, 1'b0};
   assign word_target = second_valid ? second_target : target;
 
-  // Invert data bits after encoding so that a test pattern reads back as an error
-  assign word_code = {check_bits(word), word[31:2], word[1:0] ^ ecc_test};
+  // Invert data and check bits after encoding so that a test pattern reads back as an error
+  assign word_check = check_bits(word);
+  assign word_code = {word_check[6] ^ ecc_test[3], word_check[5:1], word_check[0] ^ ecc_test[2], word[31:2],
+                      word[1:0] ^ ecc_test[1:0]};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/kse_ring_top.sv b/rtl/kse_ring_top.sv
--- a/rtl/kse_ring_top.sv
+++ b/rtl/kse_ring_top.sv
@@ -19,7 +19,7 @@
   output logic        enable,
   output logic [11:0] coeff_count,
   output logic [2:0]  levels,
-  output logic [1:0]  ecc_test,
+  output logic [3:0]  ecc_test,
 
   input  logic        status_request,
   input  logic [42:0] status_bus,
@@ -130,7 +130,7 @@
       ADDRESS_N_LO:          read_value = n_low;
       ADDRESS_N_HI:          read_value = {4'd0, n_high};
       ADDRESS_LEVELS:        read_value = {5'd0, levels};
-      ADDRESS_ECC_TEST:      read_value = {6'd0, ecc_test};
+      ADDRESS_ECC_TEST:      read_value = {4'd0, ecc_test};
       ADDRESS_CT_FRAME:      read_value = status_copy[10:3];
       ADDRESS_CORRECTED:     read_value = status_copy[18:11];
       ADDRESS_UNCORRECTABLE: read_value = status_copy[26:19];
@@ -196,7 +196,7 @@
         levels <= ring_in_data[2:0];
       end
       if (write_allowed && (address == ADDRESS_ECC_TEST)) begin
-        ecc_test <= ring_in_data[1:0];
+        ecc_test <= ring_in_data[3:0];
       end
     end
   end
