--- a/tb/wpq_tb.sv
+++ b/tb/wpq_tb.sv
@@ -1386,6 +1386,8 @@
       if (latency_max > LOOKUP_LATENCY_TARGET) fail($sformatf("lookup_latency %0d above %0d", latency_max, LOOKUP_LATENCY_TARGET));
     endtask
 
+    `include "poison_runs.svh"
+
     task automatic run_workload();
       cycle_limit = 60000;
       bring_up(random32());
@@ -2896,6 +2898,7 @@
 
     steps = new;
     case (test_name)
+      "poison":     steps.run_poison();
       "workload":   steps.run_workload();
       "stalls":     steps.run_stalls();
       "hazards":    steps.run_hazards();
--- /dev/null
+++ b/tb/poison_runs.svh
@@ -0,0 +1,389 @@
+    // poison revision
+
+    int poison_checks = 0;
+
+    function automatic write_t poison_write(bit [33:0] a, bit [63:0] m, bit poison);
+      write_t w;
+      w = make_write(a, m);
+      w.poison = poison;
+      return w;
+    endfunction
+
+    // a partial mask that leaves some bytes uncovered together with m
+    function automatic bit [63:0] mask_short_of(bit [63:0] m);
+      bit [63:0] n;
+      do n = partial_mask(); while ((n | m) == '1);
+      return n;
+    endfunction
+
+    function automatic bit [33:0] line_apart(int b, bit [33:0] taken [$]);
+      bit [33:0] a;
+      do a = line_in_bucket(b); while (a inside {taken});
+      return a;
+    endfunction
+
+    function automatic void expect_answer(string what, logic [511:0] data, logic [63:0] coverage, logic poison,
+                                          bit want_poison, bit [63:0] want_cover, bit [511:0] want_data);
+      poison_checks++;
+      if (poison !== want_poison || coverage !== want_cover || data !== want_data)
+        fail($sformatf("%s: rsp_poison %b rsp_cover %016h%0s, expected rsp_poison %0d rsp_cover %016h",
+                       what, poison, coverage, data !== want_data ? " and rsp_data differs" : "", want_poison, want_cover));
+    endfunction
+
+    // the next lookup response, sampled before the edge that transfers it
+    task automatic catch_answer(output logic [511:0] data, output logic [63:0] coverage, output logic poison);
+      for (int n = 0; n < 2000; n++) begin
+        @(step_done);
+        if (lk_queue.size() == 0 && !(lk_valid && !lk_taken)) time_lookups = 0;
+        if (rsp_valid === 1'b1 && rsp_ready && rsp_kind === 1'b1) begin
+          data = rsp_data;
+          coverage = rsp_cover;
+          poison = rsp_poison;
+          return;
+        end
+      end
+      fail("lookup response not seen");
+      $finish;
+    endtask
+
+    task automatic wait_lookups_answered();
+      wait_drivers_idle();
+      for (int n = 0; n < 2000 && u_ref.pending_lookups() != 0; n++) @(step_done);
+    endtask
+
+    // one lookup alone, untimed when want_latency is 0
+    task automatic check_lookup(string what, bit [33:0] a, bit want_poison, bit [63:0] want_cover, bit [511:0] want_data,
+                                int want_latency = 0);
+      logic [511:0] data;
+      logic [63:0]  coverage;
+      logic         poison;
+      wait_lookups_answered();
+      if (want_latency != 0) wait_cycles(3);
+      time_lookups = want_latency != 0;
+      lk_queue.push_back(a);
+      catch_answer(data, coverage, poison);
+      expect_answer(what, data, coverage, poison, want_poison, want_cover, want_data);
+      if (want_latency != 0 && last_latency != want_latency)
+        fail($sformatf("%s: latency %0d, expected %0d", what, last_latency, want_latency));
+    endtask
+
+    // a write and a lookup of its line at a distance in edges, after an optional
+    // lead write on the edge before the pair's write
+    task automatic pair_answer(write_t w, bit [33:0] a, int distance, bit lead, write_t lead_write,
+                               output logic [511:0] data, output logic [63:0] coverage, output logic poison);
+      longint write_edge;
+      longint lead_edge;
+      longint lookup_edge;
+      bit answered;
+      wait_lookups_answered();
+      if (lead) hw_queue.push_back(lead_write);
+      pair_write = w;
+      pair_lookup = a;
+      pair_distance = distance;
+      pair_stage = 0;
+      pair_active = 1;
+      write_edge = -1;
+      lead_edge = -1;
+      lookup_edge = -1;
+      answered = 0;
+      for (int n = 0; n < 400 && !(answered && pair_stage == 2); n++) begin
+        @(step_done);
+        if (hw_valid && hw_taken) begin
+          if (lead_edge < 0) lead_edge = cycle + 1;
+          write_edge = cycle + 1;
+        end
+        if (lk_valid && lk_taken) lookup_edge = cycle + 1;
+        if (!answered && rsp_valid === 1'b1 && rsp_ready && rsp_kind === 1'b1) begin
+          data = rsp_data;
+          coverage = rsp_cover;
+          poison = rsp_poison;
+          answered = 1;
+        end
+      end
+      wait_drivers_idle();
+      if (!answered) begin
+        fail("paired lookup not answered");
+        $finish;
+      end
+      if (lookup_edge - write_edge != distance || (lead && lead_edge != write_edge - 1))
+        fail($sformatf("bench: write at edge %0d (lead at %0d) and lookup at %0d, built for a distance of %0d",
+                       write_edge, lead_edge, lookup_edge, distance));
+    endtask
+
+    // lookups beside a write still in the append's write register: a poisoned
+    // write alone (case 0) or over an older full write (1), and a partial write
+    // over a poisoned one accepted long before (2) or on the edge before (3)
+    task automatic poison_in_write_register();
+      for (int variant = 0; variant < 4; variant++)
+        for (int distance = variant == 3 ? 0 : -2; distance <= 2; distance++) begin
+          bit [33:0]    a;
+          write_t       older;
+          write_t       newer;
+          logic [511:0] data;
+          logic [63:0]  coverage;
+          logic         poison;
+          bit           seen;
+          bit           want_poison;
+          bit [63:0]    want_cover;
+          bit [511:0]   want_data;
+
+          quiesce();
+          a = line_in_empty_bucket();
+          older = poison_write(a, variant == 1 ? '1 : partial_mask(), variant >= 2);
+          newer = poison_write(a, partial_mask(), variant < 2);
+
+          // nothing may retire under the walk, and two writes still fit the mirror slots
+          dw_mode = DW_OFF;
+          if (variant == 1 || variant == 2) begin
+            hw_queue.push_back(older);
+            wait_drivers_idle();
+            wait_cycles(12);
+          end
+          pair_answer(newer, a, distance, variant == 3, older, data, coverage, poison);
+
+          seen = distance >= 0;
+          want_cover = '0;
+          want_data = '0;
+          case (variant)
+            0: want_poison = seen;
+            1: begin
+              want_poison = seen;
+              if (!seen) begin
+                want_cover = '1;
+                want_data = older.data;
+              end
+            end
+            default: begin
+              want_poison = 1;
+              if (seen) begin
+                want_cover = newer.mask;
+                want_data = u_ref.masked(newer.data, newer.mask);
+              end
+            end
+          endcase
+          expect_answer($sformatf("write register case %0d, lookup %0d edges after the write", variant, distance),
+                        data, coverage, poison, want_poison, want_cover, want_data);
+          dw_mode = DW_ON;
+        end
+      quiesce();
+    endtask
+
+    // bucket chains held in the log while a backlog keeps the drain busy
+    task automatic poison_in_chains();
+      int           buckets [7];
+      bit [33:0]    a [7];
+      bit [33:0]    neighbour;
+      bit [33:0]    other [3];
+      bit [33:0]    absent;
+      write_t       w [$];
+      bit [31:0]    first;
+      bit [63:0]    first_mask;
+      bit [63:0]    second_mask;
+      bit [63:0]    want_cover [7];
+      bit [511:0]   want_data [7];
+      bit [63:0]    side_mask;
+      bit [511:0]   side_data;
+      int           burst [6];
+      logic [511:0] data;
+      logic [63:0]  coverage;
+      logic         poison;
+
+      quiesce();
+      avoid_bucket.delete();
+      for (int k = 0; k < 7; k++) begin
+        int b;
+        do b = random_below(512); while (avoid_bucket.exists(b));
+        buckets[k] = b;
+        avoid_bucket[b] = 1;
+        a[k] = line_in_bucket(b);
+      end
+      build_backlog(160, 5);
+      hw_pattern = PATTERN_SPREAD;
+      first = u_ref.next_seq;
+
+      // newest entry poisoned over a full write
+      w.push_back(poison_write(a[0], '1, 0));
+      w.push_back(poison_write(a[0], partial_mask(), 1));
+      want_cover[0] = '0;
+      want_data[0] = '0;
+
+      // newest entry poisoned with an empty mask
+      w.push_back(poison_write(a[1], partial_mask(), 0));
+      w.push_back(poison_write(a[1], '0, 1));
+      want_cover[1] = '0;
+      want_data[1] = '0;
+
+      // two partial writes in front of the poisoned entry, a full write behind it
+      first_mask = partial_mask();
+      second_mask = mask_short_of(first_mask);
+      w.push_back(poison_write(a[2], '1, 0));
+      w.push_back(poison_write(a[2], partial_mask(), 1));
+      w.push_back(poison_write(a[2], first_mask, 0));
+      w.push_back(poison_write(a[2], second_mask, 0));
+      want_cover[2] = first_mask | second_mask;
+      want_data[2] = u_ref.masked(w[$].data, second_mask) | u_ref.masked(w[$ - 1].data, first_mask & ~second_mask);
+
+      // another line of the bucket poisoned between two partial writes
+      neighbour = line_apart(buckets[3], '{a[3]});
+      first_mask = partial_mask();
+      second_mask = mask_short_of(first_mask);
+      w.push_back(poison_write(a[3], first_mask, 0));
+      w.push_back(poison_write(neighbour, '1, 1));
+      w.push_back(poison_write(a[3], second_mask, 0));
+      want_cover[3] = first_mask | second_mask;
+      want_data[3] = u_ref.masked(w[$].data, second_mask) | u_ref.masked(w[$ - 2].data, first_mask & ~second_mask);
+
+      // the whole line covered by two newer writes
+      first_mask = partial_mask();
+      w.push_back(poison_write(a[4], '1, 1));
+      w.push_back(poison_write(a[4], first_mask, 0));
+      w.push_back(poison_write(a[4], ~first_mask, 0));
+      want_cover[4] = '1;
+      want_data[4] = u_ref.masked(w[$].data, ~first_mask) | u_ref.masked(w[$ - 1].data, first_mask);
+
+      // the whole line covered by one newer write
+      w.push_back(poison_write(a[5], partial_mask(), 1));
+      w.push_back(poison_write(a[5], '1, 0));
+      want_cover[5] = '1;
+      want_data[5] = w[$].data;
+
+      // eight live entries with the line's poisoned one oldest
+      other[0] = line_apart(buckets[6], '{a[6]});
+      other[1] = line_apart(buckets[6], '{a[6], other[0]});
+      other[2] = line_apart(buckets[6], '{a[6], other[0], other[1]});
+      absent = line_apart(buckets[6], '{a[6], other[0], other[1], other[2]});
+      first_mask = partial_mask();
+      second_mask = mask_short_of(first_mask);
+      side_mask = partial_mask();
+      w.push_back(poison_write(a[6], partial_mask(), 1));
+      w.push_back(poison_write(other[0], '1, 1));
+      w.push_back(poison_write(a[6], first_mask, 0));
+      w.push_back(poison_write(other[1], partial_mask(), 0));
+      w.push_back(poison_write(other[2], partial_mask(), 1));
+      w.push_back(poison_write(a[6], second_mask, 0));
+      w.push_back(poison_write(other[0], side_mask, 0));
+      side_data = u_ref.masked(w[$].data, side_mask);
+      w.push_back(poison_write(other[1], '1, 1));
+      want_cover[6] = first_mask | second_mask;
+      want_data[6] = u_ref.masked(w[$ - 2].data, second_mask) | u_ref.masked(w[$ - 5].data, first_mask & ~second_mask);
+
+      foreach (w[j]) hw_queue.push_back(w[j]);
+      wait_drivers_idle();
+      for (int k = 0; k < 20000 && u_ref.unacked() != 0; k++) @(step_done);
+      dw_mode = DW_OFF;
+      wait_cycles(40);
+      if (u_ref.unacked() != 0 || u_ref.seq_lt(first, u_ref.oldest_seq) || u_ref.bucket_live(buckets[6]) != 8) begin
+        fail($sformatf("bench: %0d unacknowledged, oldest %08h against %08h, bucket %0d holds %0d; the backlog drained too soon",
+                       u_ref.unacked(), u_ref.oldest_seq, first, buckets[6], u_ref.bucket_live(buckets[6])));
+        $finish;
+      end
+
+      // each walk timed against its own probe count
+      check_lookup("poisoned newest entry", a[0], 1, want_cover[0], want_data[0], 6);
+      check_lookup("poisoned newest entry with an empty mask", a[1], 1, want_cover[1], want_data[1], 6);
+      check_lookup("poisoned entry behind two partial writes", a[2], 1, want_cover[2], want_data[2], 8);
+      check_lookup("poisoned entry of another line in the chain", a[3], 0, want_cover[3], want_data[3], 8);
+      check_lookup("poisoned entry of the other line", neighbour, 1, '0, '0, 7);
+      check_lookup("poisoned entry behind a line covered by two writes", a[4], 0, want_cover[4], want_data[4], 7);
+      check_lookup("poisoned entry behind a full write", a[5], 0, want_cover[5], want_data[5], 6);
+      check_lookup("poisoned entry on the eighth probe", a[6], 1, want_cover[6], want_data[6], 13);
+      check_lookup("absent line past poisoned entries of others", absent, 0, '0, '0, 13);
+      check_lookup("poisoned entry on the seventh probe", other[0], 1, side_mask, side_data, 12);
+
+      // the flag belongs to its own lookup when walks follow back to back
+      burst = '{0, 3, 6, 5, 1, 4};
+      wait_lookups_answered();
+      foreach (burst[j]) lk_queue.push_back(a[burst[j]]);
+      foreach (burst[j]) begin
+        catch_answer(data, coverage, poison);
+        expect_answer($sformatf("back-to-back lookup %0d of bucket %0d", j, buckets[burst[j]]), data, coverage, poison,
+                      burst[j] inside {0, 1, 2, 6}, want_cover[burst[j]], want_data[burst[j]]);
+      end
+
+      dw_mode = DW_ON;
+      avoid_bucket.delete();
+      quiesce();
+    endtask
+
+    // poisoned records written before a power loss come back with replay
+    task automatic poison_after_replay();
+      int           buckets [3];
+      bit [33:0]    a [3];
+      write_t       w [$];
+      bit [31:0]    first;
+      bit [63:0]    newer_mask;
+      bit [63:0]    want_cover [3];
+      bit [511:0]   want_data [3];
+      int           saved_min;
+      int           saved_max;
+
+      quiesce();
+      avoid_bucket.delete();
+      for (int k = 0; k < 3; k++) begin
+        int b;
+        do b = random_below(512); while (avoid_bucket.exists(b));
+        buckets[k] = b;
+        avoid_bucket[b] = 1;
+        a[k] = line_in_bucket(b);
+      end
+      build_backlog(120, 5);
+      hw_pattern = PATTERN_SPREAD;
+      first = u_ref.next_seq;
+
+      newer_mask = partial_mask();
+      w.push_back(poison_write(a[0], '1, 0));
+      w.push_back(poison_write(a[0], partial_mask(), 1));
+      w.push_back(poison_write(a[0], newer_mask, 0));
+      want_cover[0] = newer_mask;
+      want_data[0] = u_ref.masked(w[$].data, newer_mask);
+      w.push_back(poison_write(a[1], partial_mask(), 1));
+      w.push_back(poison_write(a[1], '1, 0));
+      want_cover[1] = '1;
+      want_data[1] = w[$].data;
+      w.push_back(poison_write(a[2], partial_mask(), 0));
+      w.push_back(poison_write(a[2], '1, 1));
+      want_cover[2] = '0;
+      want_data[2] = '0;
+      foreach (w[j]) hw_queue.push_back(w[j]);
+      wait_drivers_idle();
+      for (int k = 0; k < 20000 && u_ref.unacked() != 0; k++) @(step_done);
+      if (u_ref.unacked() != 0) fail("bench: writes not acknowledged before the power loss");
+
+      // quick reads, so that the slow drain cannot reach the records during replay
+      power_loss();
+      wait_state(STATE_IDLE);
+      saved_min = dr_latency_min;
+      saved_max = dr_latency_max;
+      dr_latency_min = 2;
+      dr_latency_max = 4;
+      dw_pct = 2;
+      replay_command();
+      wait_until_open(200000);
+      dw_mode = DW_OFF;
+      if (u_ref.seq_lt(first, u_ref.oldest_seq) || !u_ref.log.exists(first + 32'd1) || !u_ref.log[first + 32'd1].poison) begin
+        fail($sformatf("bench: oldest %08h against %08h after replay; the records drained too soon", u_ref.oldest_seq, first));
+        $finish;
+      end
+
+      check_lookup("replayed poisoned record behind a partial write", a[0], 1, want_cover[0], want_data[0]);
+      check_lookup("replayed poisoned record behind a full write", a[1], 0, want_cover[1], want_data[1]);
+      check_lookup("replayed poisoned newest record", a[2], 1, want_cover[2], want_data[2]);
+      replay_finish();
+      $display("replay: %0d records, stop %0d at %08h", replay_count, replay_stop, replay_end);
+
+      dr_latency_min = saved_min;
+      dr_latency_max = saved_max;
+      dw_mode = DW_ON;
+      avoid_bucket.delete();
+      quiesce();
+    endtask
+
+    task automatic run_poison();
+      cycle_limit = 80000;
+      bring_up(random32());
+      if (!u_ref.poison_revision) fail("the poison run needs +poison");
+      poison_in_write_register();
+      poison_in_chains();
+      poison_after_replay();
+      $display("poison: %0d lookup responses checked", poison_checks);
+    endtask
