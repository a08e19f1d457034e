diff -ru a/rtl/merge_unit.sv b/rtl/merge_unit.sv
--- a/rtl/merge_unit.sv
+++ b/rtl/merge_unit.sv
@@ -11,13 +11,15 @@
   input  logic                   merge_forward,
   input  logic [1:0]             merge_bank,
   input  logic [MASK_BITS-1:0]   merge_take,
+  input  logic                   merge_poison,
 
   input  logic [3:0][LINE_BITS-1:0] data_rdata,
   input  logic [LINE_BITS-1:0]   pending_line,
 
   output logic                   result_valid,
   output logic [LINE_BITS-1:0]   result_line,
-  output logic [MASK_BITS-1:0]   result_cover
+  output logic [MASK_BITS-1:0]   result_cover,
+  output logic                   result_poison
 );
 
   logic                 reset;
@@ -57,6 +59,7 @@
   always_ff @(posedge line_clk) begin
     result_line <= line_next;
     result_cover <= cover_next;
+    result_poison <= merge_poison;
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/response_if.sv b/rtl/response_if.sv
--- a/rtl/response_if.sv
+++ b/rtl/response_if.sv
@@ -11,6 +11,7 @@
   input  logic                 result_valid,
   input  logic [LINE_BITS-1:0] result_line,
   input  logic [MASK_BITS-1:0] result_cover,
+  input  logic                 result_poison,
   output logic                 credit_return,
 
   // acknowledgements in sequence order
@@ -33,6 +34,7 @@
   typedef struct packed {
+    logic                 poison;
     logic [LINE_BITS-1:0] line;
     logic [MASK_BITS-1:0] coverage;
   } result_t;
 
   logic                reset;
@@ -72,7 +74,7 @@
     );
 
     always_ff @(posedge queue_clk[e]) begin
-      stored <= '{line: result_line, coverage: result_cover};
+      stored <= '{poison: result_poison, line: result_line, coverage: result_cover};
     end
 
     assign queue[e] = stored;
@@ -122,9 +124,11 @@
     if (queue_ready) begin
       rsp_data <= queue_first.line;
       rsp_cover <= queue_first.coverage;
+      rsp_poison <= queue_first.poison;
     end else begin
       rsp_data <= {{(LINE_BITS-SEQ_BITS){1'b0}}, ack_seq};
       rsp_cover <= '0;
+      rsp_poison <= 1'b0;
     end
   end
 
@@ -144,8 +148,6 @@
     end
   end
 
-  assign rsp_poison = 1'b0;
-
   // acknowledgements, both counts ready before rsp_ready picks one
   assign ack_pending_more = ack_pending + 6'(ack_request);
   assign ack_pending_less = ack_pending + 6'(ack_request) - 6'd1;
diff -ru a/rtl/walk_engine.sv b/rtl/walk_engine.sv
--- a/rtl/walk_engine.sv
+++ b/rtl/walk_engine.sv
@@ -57,6 +57,7 @@
   output logic                   merge_forward,
   output logic [1:0]             merge_bank,
   output logic [MASK_BITS-1:0]   merge_take,
+  output logic                   merge_poison,
 
   input  logic                   credit_return,
   input  logic                   holdback_request
@@ -136,7 +137,7 @@
   logic [BUCKET_BITS-1:0] walk_bucket;
   logic [MASK_BITS-1:0]   covered;
 
-  // poison and sequence bits reach the compare but are not used by this revision
+  // sequence bits reach the compare but are not used
   // verilator lint_off UNUSEDSIGNAL
   meta_t                  probe_meta;
   // verilator lint_on UNUSEDSIGNAL
@@ -148,6 +149,7 @@
   logic                   last_by_count;
   logic                   match;
   logic                   tag_equal;
+  logic                   poisoned;
   logic                   full;
   logic                   stop;
   logic [MASK_BITS-1:0]   take;
@@ -278,8 +280,9 @@
   assign tag_equal = probe_first ? (probe_tag == start_tag) : (probe_tag == walk_tag_held);
   assign full = probe_first ? &probe_mask : &(covered_held | probe_mask);
   assign match = ~probe_empty & ~too_new & tag_equal;
-  assign stop = probe_empty | last_by_count | (match & full);
-  assign take = match ? (probe_mask & ~covered) : '0;
+  assign poisoned = match & probe_meta.poison;
+  assign stop = probe_empty | last_by_count | (match & full) | poisoned;
+  assign take = (match & ~probe_meta.poison) ? (probe_mask & ~covered) : '0;
   assign continue_walk = probe_valid & ~stop;
   assign start_now = start_ok & ~continue_walk;
   assign next_valid = continue_walk | start_now;
@@ -396,6 +399,7 @@
     merge_forward <= forward;
     merge_bank <= probe_ptr[1:0];
     merge_take <= take;
+    merge_poison <= poisoned;
   end
 
 endmodule
diff -ru a/rtl/wpq.sv b/rtl/wpq.sv
--- a/rtl/wpq.sv
+++ b/rtl/wpq.sv
@@ -151,9 +151,11 @@
   logic                   merge_forward;
   logic [1:0]             merge_bank;
   logic [MASK_BITS-1:0]   merge_take;
+  logic                   merge_poison;
   logic                   result_valid;
   logic [LINE_BITS-1:0]   result_line;
   logic [MASK_BITS-1:0]   result_cover;
+  logic                   result_poison;
   logic                   credit_return;
   logic                   ack_holdback;
   logic                   ack_full;
@@ -331,6 +333,7 @@
     .result_valid   (result_valid),
     .result_line    (result_line),
     .result_cover   (result_cover),
+    .result_poison  (result_poison),
     .credit_return  (credit_return),
     .seq_load       (seq_load),
     .seq_load_value (seq_load_value),
@@ -388,6 +391,7 @@
     .merge_forward    (merge_forward),
     .merge_bank       (merge_bank),
     .merge_take       (merge_take),
+    .merge_poison     (merge_poison),
     .credit_return    (credit_return),
     .holdback_request (walk_holdback)
   );
@@ -402,11 +406,13 @@
     .merge_forward (merge_forward),
     .merge_bank    (merge_bank),
     .merge_take    (merge_take),
+    .merge_poison  (merge_poison),
     .data_rdata    (data_rdata),
     .pending_line  (pending_line),
     .result_valid  (result_valid),
     .result_line   (result_line),
-    .result_cover  (result_cover)
+    .result_cover  (result_cover),
+    .result_poison (result_poison)
   );
 
   index_ctrl u_index (
