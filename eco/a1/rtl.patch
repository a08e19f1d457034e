diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -28,7 +28,7 @@
   output logic                start_replay
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h57505101;
+  localparam logic [31:0] BLOCK_ID = 32'h57505102;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h04;
diff -ru a/rtl/response_if.sv b/rtl/response_if.sv
--- a/rtl/response_if.sv
+++ b/rtl/response_if.sv
@@ -87,8 +87,9 @@
     end
   end
 
-  // lookups first, then acknowledgements
-  assign queue_ready = (queue_count != '0);
+  // lookups first, then acknowledgements; an acknowledgement that has waited 8 cycles
+  // (bit 3 of ack_wait, held until it is loaded) goes ahead of the lookups
+  assign queue_ready = (queue_count != '0) & ~ack_wait[3];
   assign output_free = ~rsp_valid | rsp_ready;
   assign load_lookup = output_free & queue_ready;
   assign load_ack = output_free & ~queue_ready & (ack_pending != 6'd0);
@@ -160,7 +161,7 @@
       if (ack_pending == 6'd0 || load_ack) begin
         ack_wait <= '0;
       end else begin
-        ack_wait <= ack_wait + 4'd1;
+        ack_wait <= {ack_wait[3] | (&ack_wait[2:0]), ack_wait[2:0] + 3'd1};
       end
       ack_holdback <= (ack_pending != 6'd0) & ~load_ack & (ack_wait == 4'd15);
     end
