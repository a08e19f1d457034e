diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -28,7 +28,7 @@
   output logic                start_replay
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h57505102;
+  localparam logic [31:0] BLOCK_ID = 32'h57505111;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h04;
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -2,6 +2,7 @@
 rtl/sram_256x128.sv
 rtl/sram_256x32.sv
 rtl/clock_gate.sv
+rtl/macro_gate.sv
 rtl/sync_2ff.sv
 rtl/reset_sync.sv
 rtl/crc32_unit.sv
diff -ruN a/rtl/index_ctrl.sv b/rtl/index_ctrl.sv
--- a/rtl/index_ctrl.sv
+++ b/rtl/index_ctrl.sv
@@ -2,6 +2,7 @@
   import wpq_pkg::*;
 (
   input  logic                   clk,
+  input  logic                   test_enable,
   input  logic                   rst_n,
   output logic                   init_done,
 
@@ -45,6 +46,10 @@
   logic [19:0]            lookup_word;
 
   logic                   index0_ce;
+
+  logic                   index0_clk;
+
+  logic                   index1_clk;
   logic                   index0_we;
   logic [7:0]             index0_addr;
   logic [31:0]            index0_wdata;
@@ -134,8 +139,17 @@
   assign index0_addr = init_active ? init_addr : (append_alloc ? held_bucket[8:1] : append_bucket[8:1]);
   assign index0_wdata = init_active ? 32'd0 : {12'd0, update_word};
 
+  // the macro's gate takes its own ce as the enable
+  macro_gate u_index0_gate (
+    .clk         (clk),
+    .enable      (index0_ce),
+    .test_enable (test_enable),
+    .ce          (index0_ce),
+    .gated_clk   (index0_clk)
+  );
+
   sram_256x32 u_index0 (
-    .clk   (clk),
+    .clk   (index0_clk),
     .ce    (index0_ce),
     .we    (index0_we),
     .addr  (index0_addr),
@@ -163,8 +177,17 @@
     end
   end
 
+  // the macro's gate takes its own ce as the enable
+  macro_gate u_index1_gate (
+    .clk         (clk),
+    .enable      (index1_ce),
+    .test_enable (test_enable),
+    .ce          (index1_ce),
+    .gated_clk   (index1_clk)
+  );
+
   sram_256x32 u_index1 (
-    .clk   (clk),
+    .clk   (index1_clk),
     .ce    (index1_ce),
     .we    (index1_we),
     .addr  (index1_addr),
diff -ruN a/rtl/log_bank.sv b/rtl/log_bank.sv
--- a/rtl/log_bank.sv
+++ b/rtl/log_bank.sv
@@ -1,5 +1,6 @@
 module log_bank (
   input  logic         clk,
+  input  logic         test_enable,
 
   // walk probes, highest priority
   input  logic         walk_continue,
@@ -9,6 +10,9 @@
   input  logic [7:0]   walk_start_row,
   input  logic         walk_data_sel,
   input  logic [7:0]   walk_data_row,
+  // a walk is in progress, and the quarters of the line that the probe in progress takes
+  input  logic         walk_active,
+  input  logic [3:0]   walk_quarter,
 
   // entry write from the append sequencer
   input  logic         write_meta_req,
@@ -33,7 +37,11 @@
   logic         meta_ce;
   logic         meta_we;
   logic [7:0]   meta_addr;
-  logic         data_ce;
+  logic [3:0]   data_ce;
+  logic         data_req;
+  logic         meta_enable;
+  logic         meta_clk;
+  logic [3:0]   data_clk;
   logic         data_we;
   logic [7:0]   data_addr;
   logic         walk_meta_sel;
@@ -60,8 +68,20 @@
     end
   end
 
+  // the metadata gate's enable covers ce from registers and the index read, without the walk's
+  // stop decision: a walk in progress, a walk starting in this bank, or a write or read request
+  assign meta_enable = walk_active | walk_start_sel | other_req;
+
+  macro_gate u_meta_gate (
+    .clk         (clk),
+    .enable      (meta_enable),
+    .test_enable (test_enable),
+    .ce          (meta_ce),
+    .gated_clk   (meta_clk)
+  );
+
   sram_256x128 u_meta (
-    .clk   (clk),
+    .clk   (meta_clk),
     .ce    (meta_ce),
     .we    (meta_we),
     .addr  (meta_addr),
@@ -72,7 +92,43 @@
   // data port
   assign write_data_grant = write_data_req & ~walk_data_sel;
   assign read_data_grant = read_data_req & ~walk_data_sel & ~write_data_req;
-  assign data_ce = walk_data_sel | write_data_req | read_data_req;
+  // a probe reads a data macro only if it matches and still has bytes to give in that macro's
+  // quarter of the line; each data macro's gate takes its own ce as the enable
+  assign data_req = write_data_req | read_data_req;
+  assign data_ce = {4{walk_data_sel}} & walk_quarter | {4{data_req}};
+
+  macro_gate u_data0_gate (
+    .clk         (clk),
+    .enable      (data_ce[0]),
+    .test_enable (test_enable),
+    .ce          (data_ce[0]),
+    .gated_clk   (data_clk[0])
+  );
+
+  macro_gate u_data1_gate (
+    .clk         (clk),
+    .enable      (data_ce[1]),
+    .test_enable (test_enable),
+    .ce          (data_ce[1]),
+    .gated_clk   (data_clk[1])
+  );
+
+  macro_gate u_data2_gate (
+    .clk         (clk),
+    .enable      (data_ce[2]),
+    .test_enable (test_enable),
+    .ce          (data_ce[2]),
+    .gated_clk   (data_clk[2])
+  );
+
+  macro_gate u_data3_gate (
+    .clk         (clk),
+    .enable      (data_ce[3]),
+    .test_enable (test_enable),
+    .ce          (data_ce[3]),
+    .gated_clk   (data_clk[3])
+  );
+
   assign data_we = write_data_grant;
 
   always_comb begin
@@ -86,8 +142,8 @@
   end
 
   sram_256x128 u_data0 (
-    .clk   (clk),
-    .ce    (data_ce),
+    .clk   (data_clk[0]),
+    .ce    (data_ce[0]),
     .we    (data_we),
     .addr  (data_addr),
     .wdata (write_line[127:0]),
@@ -95,8 +151,8 @@
   );
 
   sram_256x128 u_data1 (
-    .clk   (clk),
-    .ce    (data_ce),
+    .clk   (data_clk[1]),
+    .ce    (data_ce[1]),
     .we    (data_we),
     .addr  (data_addr),
     .wdata (write_line[255:128]),
@@ -104,8 +160,8 @@
   );
 
   sram_256x128 u_data2 (
-    .clk   (clk),
-    .ce    (data_ce),
+    .clk   (data_clk[2]),
+    .ce    (data_ce[2]),
     .we    (data_we),
     .addr  (data_addr),
     .wdata (write_line[383:256]),
@@ -113,8 +169,8 @@
   );
 
   sram_256x128 u_data3 (
-    .clk   (clk),
-    .ce    (data_ce),
+    .clk   (data_clk[3]),
+    .ce    (data_ce[3]),
     .we    (data_we),
     .addr  (data_addr),
     .wdata (write_line[511:384]),
diff -ruN a/rtl/macro_gate.sv b/rtl/macro_gate.sv
--- a/rtl/macro_gate.sv
+++ b/rtl/macro_gate.sv
@@ -0,0 +1,33 @@
+// Clock gate of one SRAM macro (stepping B0). The gate is a node of the clock tree, not its
+// leaf driver: its cell is strong enough for the macro's clock pin and the channel wire, and the
+// tree takes the gate's delay out ahead of it. The enable is a superset of the macro's ce, known
+// before the edge; the macro is clocked only in cycles in which it may be accessed.
+module macro_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  // the macro's own ce, read only by the check below
+  // verilator lint_off UNUSEDSIGNAL
+  input  logic ce,
+  // verilator lint_on UNUSEDSIGNAL
+  output logic gated_clk
+);
+
+  ICGx4_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+`ifndef SYNTHESIS
+  // a gate that suppresses an edge at which the macro's ce is 1 loses a read or a write
+  // silently, so each rising edge of the ungated clock checks that ce implies the enable
+  always @(posedge clk) begin
+    if (ce === 1'b1 && enable !== 1'b1) begin
+      $error("macro_gate %m: ce is 1 and the gate's enable is not, so the macro would miss this edge");
+    end
+  end
+`endif
+
+endmodule
diff -ruN a/rtl/walk_engine.sv b/rtl/walk_engine.sv
--- a/rtl/walk_engine.sv
+++ b/rtl/walk_engine.sv
@@ -49,6 +49,10 @@
   output logic [ROW_BITS-1:0]    walk_start_row,
   output logic [3:0]             walk_data_sel,
   output logic [ROW_BITS-1:0]    walk_data_row,
+  // gate enables of the log macros: a walk is in progress, and the quarters of the line that
+  // the probe in progress takes
+  output logic                   walk_active,
+  output logic [3:0]             walk_quarter,
 
   // per-probe merge control
   output logic                   merge_valid,
@@ -295,6 +299,14 @@
   end
 
   assign walk_continue = continue_walk;
+  assign walk_active = probe_valid;
+
+  // a quarter of the line is read only if the probe matches and has bytes to give in it; built
+  // from the match and the mask, not from the take, so that a revision that takes less keeps
+  // a superset
+  for (genvar q = 0; q < 4; q++) begin : g_quarter
+    assign walk_quarter[q] = match & |(probe_mask[16*q +: 16] & ~covered[16*q +: 16]);
+  end
   assign walk_prev_row = probe_prev[9:2];
   assign walk_start_row = start_newest[9:2];
   assign walk_data_row = probe_ptr[9:2];
diff -ruN a/rtl/wpq.sv b/rtl/wpq.sv
--- a/rtl/wpq.sv
+++ b/rtl/wpq.sv
@@ -141,6 +141,8 @@
   logic [ROW_BITS-1:0]    walk_start_row;
   logic [3:0]             walk_data_sel;
   logic [ROW_BITS-1:0]    walk_data_row;
+  logic                   walk_active;
+  logic [3:0]             walk_quarter;
   logic [3:0][127:0]      meta_rdata;
   logic [3:0][LINE_BITS-1:0] data_rdata;
 
@@ -382,6 +384,8 @@
     .walk_start_row   (walk_start_row),
     .walk_data_sel    (walk_data_sel),
     .walk_data_row    (walk_data_row),
+    .walk_active      (walk_active),
+    .walk_quarter     (walk_quarter),
     .merge_valid      (merge_valid),
     .merge_first      (merge_first),
     .merge_last       (merge_last),
@@ -411,6 +415,7 @@
 
   index_ctrl u_index (
     .clk               (clk),
+    .test_enable       (scan_en),
     .rst_n             (core_rst_n),
     .init_done         (init_done),
     .lookup_read       (index_lookup_read),
@@ -433,6 +438,9 @@
   // log banks
   log_bank u_bank0 (
     .clk              (clk),
+    .test_enable      (scan_en),
+    .walk_active      (walk_active),
+    .walk_quarter     (walk_quarter),
     .walk_continue    (walk_continue),
     .walk_prev_sel    (walk_prev_sel[0]),
     .walk_prev_row    (walk_prev_row),
@@ -458,6 +466,9 @@
 
   log_bank u_bank1 (
     .clk              (clk),
+    .test_enable      (scan_en),
+    .walk_active      (walk_active),
+    .walk_quarter     (walk_quarter),
     .walk_continue    (walk_continue),
     .walk_prev_sel    (walk_prev_sel[1]),
     .walk_prev_row    (walk_prev_row),
@@ -483,6 +494,9 @@
 
   log_bank u_bank2 (
     .clk              (clk),
+    .test_enable      (scan_en),
+    .walk_active      (walk_active),
+    .walk_quarter     (walk_quarter),
     .walk_continue    (walk_continue),
     .walk_prev_sel    (walk_prev_sel[2]),
     .walk_prev_row    (walk_prev_row),
@@ -508,6 +522,9 @@
 
   log_bank u_bank3 (
     .clk              (clk),
+    .test_enable      (scan_en),
+    .walk_active      (walk_active),
+    .walk_quarter     (walk_quarter),
     .walk_continue    (walk_continue),
     .walk_prev_sel    (walk_prev_sel[3]),
     .walk_prev_row    (walk_prev_row),
