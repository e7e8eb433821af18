# ==============================================================================
#  release_1_2_tb.patch
#  Release 1.2 testbench runs and revision
# ==============================================================================

--- a/tb/kingbird_tb.sv
+++ b/tb/kingbird_tb.sv
@@ -46,7 +46,7 @@
   localparam int  BIST_256_WORDS   = 2561;
 
   // register map
-  localparam logic [31:0] ID_VALUE        = 32'h4B42_0101;
+  localparam logic [31:0] ID_VALUE        = 32'h4B42_0102;
   localparam logic [15:0] REG_ID          = 16'h0000;
   localparam logic [15:0] REG_STATUS      = 16'h0004;
   localparam logic [15:0] REG_EVENT_COUNT = 16'h0008;
