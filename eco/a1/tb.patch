--- a/tb/wpq_tb.sv
+++ b/tb/wpq_tb.sv
@@ -13,7 +13,7 @@
   localparam bit [7:0] REG_LIVE_COUNT   = 8'h1C;
   localparam bit [7:0] REG_REPLAY_COUNT = 8'h20;
   localparam bit [7:0] REG_REPLAY_STOP  = 8'h24;
-  localparam bit [31:0] ID_VALUE        = 32'h5750_5101;
+  localparam bit [31:0] ID_VALUE        = 32'h5750_5102;
 
   localparam int STATE_INIT          = 0;
   localparam int STATE_IDLE          = 1;
@@ -360,6 +360,7 @@
 
   // link and dram policies
   int        rsp_ready_pct = 100;
+  int        rsp_ready_every = 0;
 
   typedef enum int {DW_ON, DW_RANDOM, DW_STALLS, DW_OFF, DW_HOLD_HOME, DW_SLOW_HOME, DW_DIRECTED} dw_mode_t;
   dw_mode_t  dw_mode = DW_ON;
@@ -541,11 +542,96 @@
                      cycle - rst_fall_cycle, hw_ready, lk_ready, rsp_valid, dw_valid, dr_valid, dr_rready));
   endtask
 
+  // acknowledgement waits of stepping A1: the wait starts at edge W, and the bound
+  // is the second edge from W + 9 on at which rsp_ready is 1
+  localparam int BOUND_FROM = 9;
+  localparam int PRIORITY_WAIT = 8;
+  localparam int BACKPRESSURE_CYCLES = 3000;
+
+  typedef struct {
+    longint transfer;
+    int     ready_left;
+  } bound_t;
+
+  bit        bound_on = 0;
+  bit        bound_full_rate = 0;
+  longint    ready_edges [$];
+  bound_t    bounds_ahead [$];
+  longint    ack_shown_edge = 0;
+  longint    ack_start = 0;
+  longint    bound_acks = 0;
+  longint    bound_late = 0;
+  longint    bound_priority_waits = 0;
+  string     bound_first_late = "";
+  string     bound_first_priority = "";
+  int        bound_wait_max = 0;
+  longint    bound_past_max = 0;
+  bit        bound_past_known = 0;
+
+  function automatic void bound_past(longint past);
+    if (!bound_past_known || past > bound_past_max) bound_past_max = past;
+    bound_past_known = 1;
+  endfunction
+
+  function automatic void bound_step(longint e, bit first_shown);
+    int n;
+    int wait_cycles;
+    longint bound;
+    bound_t ahead;
+
+    // bounds that came after their acknowledgement
+    if (rsp_ready) begin
+      ready_edges.push_back(e);
+      foreach (bounds_ahead[i]) bounds_ahead[i].ready_left--;
+      while (bounds_ahead.size() != 0 && bounds_ahead[0].ready_left == 0) begin
+        ahead = bounds_ahead.pop_front();
+        bound_past(ahead.transfer - e);
+      end
+    end
+
+    // start of the wait, W
+    if (rsp_valid === 1'b1 && first_shown && rsp_kind === 1'b0) begin
+      ack_start = ack_shown_edge;
+      if (u_ref.mirror_done_edge.exists(u_ref.ack_seq) && u_ref.mirror_done_edge[u_ref.ack_seq] + 3 > ack_start)
+        ack_start = u_ref.mirror_done_edge[u_ref.ack_seq] + 3;
+      ack_shown_edge = e - 1;
+    end
+
+    if (!(rsp_valid === 1'b1 && rsp_ready && rsp_kind === 1'b0)) return;
+    bound_acks++;
+    wait_cycles = int'(e - ack_start);
+    if (wait_cycles > bound_wait_max) bound_wait_max = wait_cycles;
+    if (trace) $display("%0d ack %08h waited %0d cycles from edge %0d", e, u_ref.ack_seq, wait_cycles, ack_start);
+    if (bound_full_rate && wait_cycles >= PRIORITY_WAIT) begin
+      if (bound_priority_waits == 0)
+        bound_first_priority = $sformatf("acknowledgement of %08h waited %0d cycles from edge %0d", u_ref.ack_seq, wait_cycles, ack_start);
+      bound_priority_waits++;
+    end
+
+    // ready edges from W + 9 on
+    n = 0;
+    while (n < ready_edges.size() && ready_edges[ready_edges.size() - 1 - n] >= ack_start + BOUND_FROM) n++;
+    if (n < 2) begin
+      ahead.transfer = e;
+      ahead.ready_left = 2 - n;
+      bounds_ahead.push_back(ahead);
+      return;
+    end
+    bound = ready_edges[ready_edges.size() - n + 1];
+    bound_past(e - bound);
+    if (e > bound) begin
+      if (bound_late == 0)
+        bound_first_late = $sformatf("acknowledgement of %08h transferred at edge %0d, after its bound edge %0d (wait from edge %0d)",
+                                     u_ref.ack_seq, e, bound, ack_start);
+      bound_late++;
+    end
+  endfunction
+
   // response link
   task automatic response_step(longint e);
     bit first_shown;
     bit [577:0] payload;
-    rsp_ready = chance(rsp_ready_pct);
+    rsp_ready = rsp_ready_every != 0 ? e % longint'(rsp_ready_every) == 0 : chance(rsp_ready_pct);
     payload = {rsp_kind, rsp_poison, rsp_cover, rsp_data};
     first_shown = 0;
     if (rsp_valid === 1'b1) begin
@@ -577,6 +663,8 @@
       end
     end
 
+    if (bound_on) bound_step(e, first_shown);
+
     rsp_prev_valid = rsp_valid === 1'b1;
     rsp_prev_taken = 0;
     rsp_prev_payload = payload;
@@ -1796,6 +1884,63 @@
       report_latency();
     endtask
 
+    // acknowledgements behind full-rate lookups
+    string bound_failures [$];
+
+    task automatic backpressure_case(string name, int every, int percent);
+      quiesce();
+      ready_edges.delete();
+      bounds_ahead.delete();
+      bound_acks = 0;
+      bound_late = 0;
+      bound_priority_waits = 0;
+      bound_wait_max = 0;
+      bound_past_known = 0;
+      bound_full_rate = every == 0 && percent == 100;
+      rsp_ready_every = every;
+      rsp_ready_pct = percent;
+      bound_on = 1;
+      traffic_spread();
+      wait_cycles(BACKPRESSURE_CYCLES);
+      quiesce();
+      for (int n = 0; n < 200 && bounds_ahead.size() != 0; n++) @(step_done);
+      bound_on = 0;
+      rsp_ready_every = 0;
+      rsp_ready_pct = 100;
+
+      // figures and verdicts
+      $display("backpressure %s: %0d acknowledgements, %0d after their bound, at most %0d cycles past it",
+               name, bound_acks, bound_late, bound_past_max);
+      $display("FIGURE ack_wait_%s %0d", name, bound_wait_max);
+      if (bound_acks == 0) bound_failures.push_back($sformatf("bench: no acknowledgement in case %s", name));
+      if (bounds_ahead.size() != 0)
+        bound_failures.push_back($sformatf("bench: %0d bound edges of case %s never came", bounds_ahead.size(), name));
+      if (!bound_full_rate && bound_wait_max < PRIORITY_WAIT)
+        bound_failures.push_back($sformatf("bench: no acknowledgement of case %s waited %0d cycles", name, PRIORITY_WAIT));
+      if (bound_late != 0)
+        bound_failures.push_back($sformatf("case %s: %0d acknowledgements after their bound, the first: %s", name, bound_late, bound_first_late));
+      if (bound_priority_waits != 0)
+        bound_failures.push_back($sformatf("case %s: %0d acknowledgements waited %0d cycles or more with rsp_ready at 1, the first: %s",
+                                           name, bound_priority_waits, PRIORITY_WAIT, bound_first_priority));
+    endtask
+
+    task automatic run_backpressure();
+      longint past_bound;
+      cycle_limit = 60000;
+      bring_up(random32());
+      make_pool(600);
+      bound_failures.delete();
+      backpressure_case("third", 3, 100);
+      past_bound = bound_past_max;
+      backpressure_case("half", 0, 50);
+      if (bound_past_max > past_bound) past_bound = bound_past_max;
+      $display("FIGURE ack_wait_past_bound %0d", past_bound);
+      backpressure_case("full", 0, 100);
+
+      // failures wait until every figure is out, since the first error may end the run
+      foreach (bound_failures[i]) fail(bound_failures[i]);
+    endtask
+
     // resets
     task automatic offer_one_each();
       hw_queue.push_back(make_write(host_line(), random_mask()));
@@ -2929,6 +3074,7 @@
       "replay":     steps.run_replay();
       "power_fail": steps.run_power_fail();
       "registers":  steps.run_registers();
+      "backpressure": steps.run_backpressure();
       "directed": begin
         directed_steps = new;
         directed_steps.run_all();
