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
@@ -767,7 +767,8 @@
     .ring_base           (ring_base),
     .pwr_fail            (pwr_fail_seen),
     .startup_state       (startup_state),
-    .writes_waiting      (write_valid[0]),
+    // a write can still be transferred in the cycle after the links close
+    .writes_waiting      (write_valid[0] | hw_ready),
     .slot_waiting        (slot_wait),
     .mirror_idle         (mirror_idle),
     .port_busy           (port_busy),
