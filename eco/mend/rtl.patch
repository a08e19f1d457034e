--- a/rtl/host_write_if.sv
+++ b/rtl/host_write_if.sv
@@ -61,7 +61,8 @@
       occupancy <= occupancy_next;
       write_ptr <= write_ptr ^ accept;
       read_ptr <= read_ptr ^ pop;
-      hw_ready <= open & ~occupancy_next[1];
+      // ready falls with the reset input, so no write lands at the edge that clears the buffer
+      hw_ready <= rst_n & open & ~occupancy_next[1];
     end
   end
 
--- a/rtl/lookup_if.sv
+++ b/rtl/lookup_if.sv
@@ -58,7 +58,8 @@
       occupancy <= occupancy_next;
       write_ptr <= write_ptr ^ accept;
       read_ptr <= read_ptr ^ pop;
-      lk_ready <= open & ~occupancy_next[1];
+      // ready falls with the reset input, so no lookup lands at the edge that clears the buffer
+      lk_ready <= rst_n & open & ~occupancy_next[1];
     end
   end
 
--- a/rtl/pfail_ctrl.sv
+++ b/rtl/pfail_ctrl.sv
@@ -10,6 +10,7 @@
 
   // work still to finish
   input  logic                writes_waiting,
+  input  logic                write_link_ready,
   input  logic                slot_waiting,
   input  logic                mirror_idle,
   input  logic                port_busy,
@@ -118,7 +119,9 @@
   // After a power fail a periodic checkpoint goes out alone only while the drain runs for a waiting
   // write. The final one waits for a home write that has made a periodic one due.
   assign periodic_ready = periodic_pending & (~failed | (loaded & writes_waiting));
-  assign final_ready = final_pending & failed & ~writes_waiting & mirror_idle & ~(checkpoint_owed & ~periodic_pending);
+  // hw_ready is a register, so a write can still be transferred in the cycle after the links close
+  assign final_ready = final_pending & failed & ~writes_waiting & ~write_link_ready & mirror_idle &
+                       ~(checkpoint_owed & ~periodic_pending);
   assign checkpoint_valid = ~in_flight & (periodic_ready | final_ready);
   assign checkpoint_addr = {ring_base, 2'b11, 10'd0, write_slot};
   assign checkpoint_fields = {16'd0, CHECKPOINT_MAGIC, next_seq, oldest_seq};
--- a/rtl/replay_engine.sv
+++ b/rtl/replay_engine.sv
@@ -210,7 +210,8 @@
       issued_checkpoints <= '0;
       issue_data <= 1'b0;
     end else begin
-      dr_rready <= 1'b1;
+      // falls with the reset input, so no beat is taken at the edge that clears the engine
+      dr_rready <= rst_n;
       if (issue) begin
         dr_valid <= 1'b1;
       end else if (dr_ready) begin
--- a/rtl/wpq.sv
+++ b/rtl/wpq.sv
@@ -768,6 +768,7 @@
     .pwr_fail            (pwr_fail_seen),
     .startup_state       (startup_state),
     .writes_waiting      (write_valid[0]),
+    .write_link_ready    (hw_ready),
     .slot_waiting        (slot_wait),
     .mirror_idle         (mirror_idle),
     .port_busy           (port_busy),
