ID still reads 0x4B
diff -ru a/rtl/kse_ring_top.sv b/rtl/kse_ring_top.sv
--- a/rtl/kse_ring_top.sv
+++ b/rtl/kse_ring_top.sv
@@ -38,7 +38,7 @@
   localparam logic [6:0] ADDRESS_BODY_FRAME = 7'h0B;
   localparam logic [6:0] ADDRESS_RESULTS = 7'h0C;
   localparam logic [6:0] ADDRESS_ID = 7'h0F;
-  localparam logic [7:0] IDENTIFICATION = 8'h4C;
+  localparam logic [7:0] IDENTIFICATION = 8'h4B;
 
   // Reset release
   logic [3:0]  ready_delay;
