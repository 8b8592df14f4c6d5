diff -ru a/rtl/kse_ring_top.sv b/rtl/kse_ring_top.sv
--- a/rtl/kse_ring_top.sv
+++ b/rtl/kse_ring_top.sv
@@ -39,7 +39,7 @@
   localparam logic [6:0] ADDRESS_BODY_FRAME = 7'h0B;
   localparam logic [6:0] ADDRESS_RESULTS = 7'h0C;
   localparam logic [6:0] ADDRESS_ID = 7'h0F;
-  localparam logic [7:0] IDENTIFICATION = 8'h4B;
+  localparam logic [7:0] IDENTIFICATION = 8'h4C;
 
   // Reset release
   logic [3:0]  ready_delay;
@@ -67,6 +67,7 @@
   logic        status_armed;
   logic        core_seen;
   logic [42:0] status_copy;
+  logic        ecc_error;
 
   // Raise ready a few cycles after the partitions, which register this reset once more
   always_ff @(posedge ring_clk) begin
@@ -122,11 +123,14 @@
     end
   end
 
+  // Flag an uncorrectable error from the ring's copy of its counter
+  assign ecc_error = |status_copy[26:19];
+
   // Read the addressed register
   always_comb begin
     case (address)
       ADDRESS_CTRL:          read_value = {7'd0, enable};
-      ADDRESS_STATUS:        read_value = {5'd0, status_copy[2:0]};
+      ADDRESS_STATUS:        read_value = {4'd0, ecc_error, status_copy[2:0]};
       ADDRESS_N_LO:          read_value = n_low;
       ADDRESS_N_HI:          read_value = {4'd0, n_high};
       ADDRESS_LEVELS:        read_value = {5'd0, levels};
