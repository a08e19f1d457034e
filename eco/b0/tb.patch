--- a/tb/wpq_tb.sv
+++ b/tb/wpq_tb.sv
@@ -13,7 +13,7 @@
   localparam bit [7:0] REG_LIVE_COUNT   = 8'h1C;
   localparam bit [7:0] REG_REPLAY_COUNT = 8'h20;
   localparam bit [7:0] REG_REPLAY_STOP  = 8'h24;
-  localparam bit [31:0] ID_VALUE        = 32'h5750_5102;
+  localparam bit [31:0] ID_VALUE        = 32'h5750_5111;
 
   localparam int STATE_INIT          = 0;
   localparam int STATE_IDLE          = 1;
