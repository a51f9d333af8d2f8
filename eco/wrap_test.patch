--- a/tb/tcs_model_pkg.sv
+++ b/tb/tcs_model_pkg.sv
@@ -39,6 +39,13 @@
     return config_value;
   endfunction
 
+  // Crossing number, which wraps after the orbit's last crossing
+  localparam logic [11:0] ORBIT_LAST = 12'd3563;
+
+  function automatic logic [11:0] number_after(logic [11:0] number);
+    return (number == ORBIT_LAST) ? 12'd0 : number + 12'd1;
+  endfunction
+
   function automatic int lanes_used(logic [2:0] lanes);
     return (lanes == 0) ? 1 : int'(lanes);
   endfunction
--- a/tb/tcs_tb.sv
+++ b/tb/tcs_tb.sv
@@ -109,6 +109,7 @@
     int stretch;
     logic [3:0][15:0] failed;
     logic [3:0] missing;
+    int cleared;
   } crossing_t;
 
   crossing_t record [64];
@@ -119,6 +120,7 @@
   bit any_accepted = 0;
   int last_accept_cycle = 0;
   logic [11:0] next_number = 0;
+  bit cleared_between = 0;
   int crossing_count = 0;
   int accepted_total = 0;
   bit capture_pending = 0;
@@ -158,6 +160,10 @@
   int seen_vote_fail = 0;
   int seen_short = 0;
   int seen_number_zero = 0;
+  int seen_orbit_wraps = 0;
+  int seen_orbit_resets [2][2];
+  int last_framed = -1;
+  logic [11:0] last_framed_number = 0;
   bit [7:0] seen_lanes = '0;
   int seen_all_sent = 0;
   int seen_odd_decisive [4][4];
@@ -789,6 +795,17 @@
     seen_vote_fail += result.vote_fail;
     seen_short += entry.short_crossing;
     seen_number_zero += (entry.number == 0);
+
+    // Neighbouring frames across the end of an orbit, plain or with counter_reset with the
+    // strobe (index 0) or between strobes (index 1), after the last crossing or the one before
+    if (N > 0 && last_framed == N - 1 && entry.number == 0 && last_framed_number >= ORBIT_LAST - 1) begin
+      if (entry.cleared == 0)
+        seen_orbit_wraps += (last_framed_number == ORBIT_LAST);
+      else
+        seen_orbit_resets[last_framed_number == ORBIT_LAST][entry.cleared - 1]++;
+    end
+    last_framed = N;
+    last_framed_number = entry.number;
     seen_lanes[config_value.lanes] = 1;
     seen_tag_wraps += (N % 64 == 0 && N > 0);
     seen_buffer_error += result.frame[197];
@@ -958,6 +975,8 @@
     crossing_count = 0;
     any_accepted = 0;
     next_number = 0;
+    cleared_between = 0;
+    last_framed = -1;
     capture_pending = 0;
     load_pending = 0;
     slot_current = 0;
@@ -989,7 +1008,9 @@
     crossing_t entry;
     entry.words = '0;
     entry.number = counter_clear ? 12'd0 : next_number;
-    next_number = entry.number + 12'd1;
+    entry.cleared = counter_clear ? 1 : cleared_between ? 2 : 0;
+    next_number = number_after(entry.number);
+    cleared_between = 0;
     entry.short_crossing = 0;
     entry.slot = slot_current;
     entry.stretch = stretch_now;
@@ -1092,8 +1113,10 @@
     else begin
       if (strobe === 1'b1 && any_accepted)
         record[(crossing_count - 1) % 64].short_crossing = 1;
-      if (counter_reset === 1'b1)
+      if (counter_reset === 1'b1) begin
         next_number = 0;
+        cleared_between = 1;
+      end
     end
   endfunction
 
@@ -1534,6 +1557,55 @@
     drain();
   endtask
 
+  function automatic int orbit_cases(int clear_kind);
+    return (clear_kind == 0) ? seen_orbit_wraps : seen_orbit_resets[clear_kind >= 3][(clear_kind - 1) % 2];
+  endfunction
+
+  // The number counts on while the datapath is off, so most of the orbit runs off at three-cycle
+  // crossings and the datapath comes on again some 60 crossings before the orbit's last one.
+  // Kind 1 raises counter_reset with the strobe that would take the last number, kind 2 between
+  // that strobe and the one before, kind 3 with the strobe after the last number, and kind 4
+  // between the last number's strobe and that one.
+  task automatic approach_orbit_end(int clear_kind);
+    int cases_before = orbit_cases(clear_kind);
+    length_mode = LENGTH_THREE;
+    cells_mode = CELLS_IDLE;
+    junk_links = 0;
+    ring_shift_random(4);
+    ring_update_pulse();
+    ring_shift_random(4);
+    if (slot_config(slot_current).enable)
+      fail("bench: the datapath is still on before the orbit's end");
+    wait (next_number == ORBIT_LAST - 60);
+    ring_update_pulse();
+    cells_mode = CELLS_BLEND;
+    junk_links = 1;
+
+    case (clear_kind)
+      1: begin
+        wait (next_number == ORBIT_LAST);
+        request_counter_reset_strobe = 1;
+      end
+      2: begin
+        wait (next_number == ORBIT_LAST - 1);
+        request_counter_reset_alone = 1;
+      end
+      3: begin
+        wait (next_number == 0);
+        request_counter_reset_strobe = 1;
+      end
+      4: begin
+        wait (next_number == ORBIT_LAST);
+        request_counter_reset_alone = 1;
+      end
+      default: ;
+    endcase
+    wait (next_number == 20);
+    wait_crossings(12);
+    if (orbit_cases(clear_kind) == cases_before)
+      fail($sformatf("no pair of frames checked across the orbit's end of kind %0d", clear_kind));
+  endtask
+
   task automatic test_ring_reset();
     logic [RING_BITS-1:0] second;
     start_up(plan_vector('{7, 5}, '{1, 1}));
@@ -1556,17 +1628,19 @@
       ring_release_shifts++;
     end
 
-    // First shift at the first edge after the synchronizer releases
-    second = plan_vector('{6, 4}, '{1, 1});
+    // First shift at the first edge after the synchronizer releases. The image's later steps
+    // turn the datapath off and on for each approach to the orbit's end.
+    second = plan_vector('{6, 7, 4, 7, 5, 7, 3, 7, 6, 7, 2}, '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1});
     second[963] = 1;
     ring_load(second, 1);
     if (ring_out !== 1'b1)
       fail("ring_out does not show the first bit shifted after the ring reset");
     ring_update_pulse();
 
-    // Run on past crossing number 4095
-    while (accepted_total < test_start_accepted + 4150)
-      core_wait();
+    // Orbit's end, plain and then with each kind of counter_reset around it
+    for (int clear_kind = 0; clear_kind < 5; clear_kind++)
+      approach_orbit_end(clear_kind);
+    length_mode = LENGTH_MIXED;
 
     // A ring reset right after ring_update rises drops the load, and one long after it lets the
     // load finish. Both clear the stages.
@@ -1963,6 +2037,8 @@
     seen_vote_fail = 0;
     seen_short = 0;
     seen_number_zero = 0;
+    seen_orbit_wraps = 0;
+    seen_orbit_resets = '{'{0, 0}, '{0, 0}};
     seen_lanes = '0;
     seen_all_sent = 0;
     seen_tag_wraps = 0;
@@ -2070,8 +2146,13 @@
       "core_reset": if (core_resets_done[0] != 1 || core_resets_done[1] != 1 || core_resets_done[2] != 1
                         || core_resets_done[3] != 1 || frames_after_reset < 15)
         fail("resets not all done");
-      "ring_reset": if (ring_release_shifts != 2 || loads_dropped != 1 || loads_taken != 1)
-        fail("ring reset cases not all done");
+      "ring_reset": begin
+        $display("ring_reset: orbit ends %0d plain, with counter_reset at the last crossing %0d %0d and after it %0d %0d",
+                 seen_orbit_wraps, seen_orbit_resets[0][0], seen_orbit_resets[0][1], seen_orbit_resets[1][0],
+                 seen_orbit_resets[1][1]);
+        if (ring_release_shifts != 2 || loads_dropped != 1 || loads_taken != 1)
+          fail("ring reset cases not all done");
+      end
       "lanes": if (seen_lanes != 8'hff)
         fail("not every lane count seen");
       "short": if (seen_short < 20)
