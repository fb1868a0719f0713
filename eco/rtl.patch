diff --git a/rtl/rda_regfile.sv b/rtl/rda_regfile.sv
index 57956dc..288a4d3 100644
--- a/rtl/rda_regfile.sv
+++ b/rtl/rda_regfile.sv
@@ -32,7 +32,7 @@ module rda_regfile (
   output logic [1:0]       ecc_en
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h52444101;
+  localparam logic [31:0] ID_VALUE = 32'h52444102;
   localparam logic [7:0] LAT_MIN = 8'd24;
   localparam logic [7:0] LAT_RESET = 8'd64;
 
@@ -282,7 +282,7 @@ module rda_regfile (
     case (addr_q[2:0])
       3'd0: word[0] = ID_VALUE;
       3'd1: word[0] = {30'd0, ctrl_q};
-      3'd2: word[0] = {28'd0, status_q};
+      3'd2: word[0] = {26'd0, log_valid_q, status_q};
       default: word[0] = '0;
     endcase
 
