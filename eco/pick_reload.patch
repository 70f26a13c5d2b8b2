diff --git a/doc/interface.rst b/doc/interface.rst
index d243a38..db0ba74 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -383,6 +383,14 @@ eight below the limit, and ``dec_ready`` stays high in that case too, including
 and while groups without destinations are renamed back to back. The tag that a destination takes is not specified,
 and it can differ between the releases.
 
+Release 3.0 adds no field, and ``REVISION`` reads 2 as in release 2.2. Release 3.0 keeps the rule of `Rename`_ at
+every reload of the pick. The pick's tags that do not move into staging at the reload stay among its choice, so after
+any reload the pick holds as many tags as they and the free vector together hold below the pool limit, up to eight.
+In releases 1.0 to 2.2 those tags go back to the free vector for one edge, and with few tags free below the limit a
+group can wait a cycle with every resource to spare. With the pool limit at 33 after both resets, groups of 4, 4 and
+8 destinations offered in three successive cycles show it: the third is presented a cycle late, and ``dec_ready`` is
+low for a cycle.
+
 Requests that meet on one resource
 ----------------------------------
 
diff --git a/rtl/prn_free_list.sv b/rtl/prn_free_list.sv
index ee8d6e8..43f5a7f 100644
--- a/rtl/prn_free_list.sv
+++ b/rtl/prn_free_list.sv
@@ -69,7 +69,7 @@ module prn_free_list #(
   logic [3:0]            pick_count;
   logic [7:0][6:0]       stage;
   logic [3:0]            stage_count;
-  logic                  pick_merge;           // staging stays full: the pick joins the free vector
+  logic                  pick_merge;           // staging stays full
   logic [NUM_PREGS-1:0]  stamp_valid;
   logic [NUM_PREGS-1:0][6:0] stamp_group;
 
@@ -77,10 +77,11 @@ module prn_free_list #(
   assign stage_tag = stage;
 
   // FIRST PICK STAGE
-  // The eight lowest available tags, ranked by blocks of eight. While staging is full and R1 takes
-  // no tag from it, the pick's own tags count as available too, so that a reload of the pick keeps
-  // them and adds free tags up to eight. The condition comes from registers alone, ahead of the
-  // take.
+  // The eight lowest available tags, ranked by blocks of eight. The pick's own tags that do not
+  // land in staging at this edge count as available too, so a reload keeps them and adds free
+  // tags up to eight.
+  logic [NUM_PREGS-1:0]        landed;
+  logic [NUM_PREGS-1:0]        unlanded;
   logic [BLOCKS*8-1:0]         available;
   logic [BLOCKS*8-1:0][7:0]    in_block;
   logic [BLOCKS-1:0][7:0]      block_count;
@@ -90,7 +91,7 @@ module prn_free_list #(
 
   for (genvar t = 0; t < BLOCKS * 8; t++) begin : g_available
     if (t < NUM_PREGS) begin : g_tag
-      assign available[t] = (free[t] | (pick[t] & pick_merge)) & (8'(t) < pool_limit);
+      assign available[t] = (free[t] | unlanded[t]) & (8'(t) < pool_limit);
     end else begin : g_pad
       assign available[t] = 1'b0;
     end
@@ -137,13 +138,19 @@ module prn_free_list #(
   logic                      pick_refill;
   logic                      pick_take;            // the pick register takes the first stage's tags
   logic [NUM_PREGS-1:0][2:0] rank;
-  logic [NUM_PREGS-1:0]      landed;
   logic [NUM_PREGS-1:0]      returned;
   logic [7:0][6:0]           ranked_tag;
 
   assign stage_kept = take ? stage_count - take_count : stage_count;
   assign pick_hold = stage_kept[3];
 
+  // Staging room with and without the take, from registers alone, so the take only selects.
+  logic [3:0] room_taken;
+  logic [3:0] room_held;
+
+  assign room_taken = 4'd8 - stage_count + take_count;
+  assign room_held = 4'd8 - stage_count;
+
   for (genvar t = 0; t < NUM_PREGS; t++) begin : g_rank
     localparam int LOW = (t / 8) * 8;
     logic [2:0] below;
@@ -154,8 +161,9 @@ module prn_free_list #(
       end
     end
     assign rank[t] = pick_offset[t / 8] + below;
-    assign landed[t] = pick[t] & ((stage_kept + {1'b0, rank[t]}) < 4'd8);
-    assign returned[t] = pick[t] & ~landed[t] & pick_take & ~picked[t];
+    assign landed[t] = pick[t] & (take ? ({1'b0, rank[t]} < room_taken) : ({1'b0, rank[t]} < room_held));
+    assign unlanded[t] = pick[t] & ~landed[t];
+    assign returned[t] = unlanded[t] & pick_take & ~picked[t];
   end
 
   always_comb begin
@@ -167,9 +175,8 @@ module prn_free_list #(
     end
   end
 
-  // A short pick reloads while staging is full. It loses no tag at that edge, since its own tags
-  // are in the first stage's choice, and those that the choice leaves out go back to the free
-  // vector.
+  // A short pick also reloads while staging is full. Its tags that the choice leaves out go back
+  // to the free vector.
   logic pick_clk;
   logic pick_load;
 
diff --git a/tb/prn_model.sv b/tb/prn_model.sv
index eac7f6d..fdfb92f 100644
--- a/tb/prn_model.sv
+++ b/tb/prn_model.sv
@@ -366,6 +366,30 @@ package prn_model_pkg;
     string    last_short_of;
     bit       calm_now = 0;
 
+    // TAGS TO SPARE
+    // Every tag that is not in use carries the first cycle in which a group presented then may
+    // take it, as a range while the event that freed it is not yet timed. Tags freed by a flush or
+    // a recovery follow their event, whose cycle is fixed when the restore or recovery is measured.
+    longint   spare_lo[128];
+    longint   spare_hi[128];
+    int       spare_event[128];         // -1 when spare_lo and spare_hi apply
+    longint   event_cycle[int];
+    longint   event_lo[int];
+    longint   event_hi[int];
+    int       event_next[int];          // a later flush whose restore may free the same tags
+    int       event_hidden[int];        // destinations of a group that may have been squashed in R2
+    int       hidden_events[$];
+    int       event_count = 0;
+    int       event_open = -1;
+    longint   last_unsettled = 0;       // THROTTLE or a pool limit write may hold a group
+    longint   last_other_short = 0;     // credits, history or snapshot slots may be short
+    longint   ready_cycle[64];
+    bit       ready_high[64];
+    longint   spare_checked = 0;
+    longint   spare_tight = 0;          // checked with fewer than eight tags over the need
+    longint   spare_short = 0;
+    longint   spare_unsure = 0;
+
     // THROTTLE SPACING
     // The reference for the spacing is the last group on iq_*, squashed ones and those before a
     // core reset included, or the group that a flush squashed in R2 where the model can tell
@@ -543,6 +567,151 @@ package prn_model_pkg;
 
     function void release_tag(int t);
       freed_at[t] = cycle;
+      spare_lo[t] = cycle + RETIRE_TAG_DELAY;
+      spare_hi[t] = cycle + RETIRE_TAG_DELAY;
+      spare_event[t] = -1;
+    endfunction
+
+    // TAGS TO SPARE
+    function void spare_reset();
+      for (int t = 0; t < 128; t++) begin
+        spare_lo[t] = LONG_AGO;
+        spare_hi[t] = LONG_AGO;
+        spare_event[t] = -1;
+      end
+      hidden_events.delete();
+      event_open = -1;
+    endfunction
+
+    // latest bound of an event, through the flushes that may have dropped its restore
+    function longint event_until(int e);
+      longint hi = event_hi[e];
+      if (event_next[e] >= 0) begin
+        longint later = event_until(event_next[e]);
+        if (later > hi) hi = later;
+      end
+      return hi;
+    endfunction
+
+    function longint tag_spare_hi(int t);
+      return spare_event[t] >= 0 ? event_until(spare_event[t]) : spare_hi[t];
+    endfunction
+
+    function longint tag_spare_lo(int t);
+      return spare_event[t] >= 0 ? event_lo[spare_event[t]] : spare_lo[t];
+    endfunction
+
+    // A group renamed at edge f is squashed in R2 and frees its tags with the restore, and the
+    // model never sees which tags it took. It is one of the first two groups not yet presented,
+    // taken by f - 2, so the larger of their destination counts is held back.
+    function void open_free_event(longint lo, longint hi);
+      int e = event_count++;
+      int hidden = 0;
+      int looked = 0;
+      event_cycle[e] = cycle;
+      event_lo[e] = lo;
+      event_hi[e] = hi;
+      event_next[e] = -1;
+      foreach (xfer[i]) begin
+        if (looked == 2 || xfer[i].take_cycle > cycle - 2) break;
+        if (xfer[i].dst_count() > hidden) hidden = xfer[i].dst_count();
+        looked++;
+      end
+      event_hidden[e] = hidden;
+      if (hidden > 0) hidden_events.push_back(e);
+      while (hidden_events.size() > 0 && event_until(hidden_events[0]) < cycle - 20) void'(hidden_events.pop_front());
+
+      // a restore or recovery that may not have written yet is dropped, and the new one frees its tags
+      if (event_open >= 0 && (event_hi[event_open] == NEVER || cycle - event_cycle[event_open] <= RESTORE_MAX)) begin
+        if (event_hi[event_open] == NEVER) event_hi[event_open] = cycle;
+        event_next[event_open] = e;
+      end
+      event_open = e;
+    endfunction
+
+    // the restore of the open flush took latency cycles, or at most that many
+    function void settle_restore(longint f, int latency, bit exact);
+      if (event_open < 0 || event_cycle[event_open] != f) return;
+      if (latency > RESTORE_MAX) latency = RESTORE_MAX;
+      if (f + latency + RESTORE_TAG_DELAY < event_hi[event_open]) event_hi[event_open] = f + latency + RESTORE_TAG_DELAY;
+      if (exact) event_lo[event_open] = event_hi[event_open];
+    endfunction
+
+    // The first group after a recovery comes in its last cycle p when it had to wait, and after p
+    // otherwise.
+    function void settle_recovery(prn_group g);
+      if (event_open < 0 || event_hi[event_open] != NEVER) return;
+      event_hi[event_open] = cycle + RECOVERY_TAG_DELAY;
+      if (cycle > g.take_cycle + PRESENT_LATENCY && last_res_bad < g.take_cycle) event_lo[event_open] = event_hi[event_open];
+    endfunction
+
+    // tags below the limit that a group presented in cycle m may take, surely or possibly
+    function int tags_spare_at(longint m, bit surely);
+      int n = 0;
+      int lim = limit_low();
+      for (int t = 0; t < lim && t < NUM_PREGS; t++) begin
+        if (!tag_in_use(t) && (surely ? tag_spare_hi(t) : tag_spare_lo(t)) <= m) n++;
+      end
+      if (surely) foreach (hidden_events[i]) if (event_until(hidden_events[i]) > m) n -= event_hidden[hidden_events[i]];
+      return n;
+    endfunction
+
+    // Credits, history and snapshot slots are judged with wide margins, and a cycle in which one
+    // of them may be short is skipped. The tag count is exact.
+    function void track_spare(prn_sample_t s);
+      int pending_groups = 0;
+      int pending_snaps = 0;
+      int limit;
+      ready_cycle[cycle % 64] = cycle;
+      ready_high[cycle % 64] = s.dec_ready === 1'b1;
+      foreach (xfer[i]) begin
+        if (xfer[i].take_cycle <= last_flush) continue;
+        pending_groups++;
+        if (snapshot_may(xfer[i], 1)) pending_snaps++;
+      end
+      if (IQ_CREDITS - outstanding() - pending_groups < 3 || inflight.size() + pending_groups > 120 ||
+          live.size() + pending_snaps > 120)
+        last_other_short = cycle;
+      if (!control_bit_certain(0, 0) || !cfg_certain(reg_limit, limit)) last_unsettled = cycle;
+    endfunction
+
+    // dec_ready in cycle c as sampled, or -1 when it is no longer recorded
+    function int ready_in(longint c);
+      if (ready_cycle[c % 64] != c) return -1;
+      return ready_high[c % 64];
+    endfunction
+
+    // A group taken in cycle a with every resource to spare is presented in a + 4, or right behind
+    // the group before it when that one came late. When it comes in a + 4, it waited alone in the
+    // input stage, so dec_ready was high in a + 1. The first group after a full flush comes in
+    // f + 5 at the earliest. The first after a flush or a recovery is skipped, since the restore
+    // may hold it for a time that the model does not know, and the groups behind it are checked.
+    function void check_tags_to_spare(prn_group g);
+      longint a = g.take_cycle;
+      longint due = a + PRESENT_LATENCY;
+      int need = g.dst_count();
+      int have;
+      bit after_full = restore.active && restore.kind == "full";
+      if (last_present + 1 > due) due = last_present + 1;
+      if (after_full && last_flush + 3 + FULL_FLUSH_LATENCY > due) due = last_flush + 3 + FULL_FLUSH_LATENCY;
+      if (a <= reset_end || a <= last_flush || (restore.active && !after_full) || recovering || a <= last_unsettled + 8 ||
+          a <= last_other_short + 1 || cycle < due)
+        return;
+      have = tags_spare_at(due, 1);
+      if (have < need) begin
+        if (tags_spare_at(due, 0) >= need) spare_unsure++;
+        else spare_short++;
+        return;
+      end
+      spare_checked++;
+      if (have - need < 8) spare_tight++;
+      if (cycle != due)
+        fail("tags_to_spare", $sformatf("group taken in cycle %0d with %0d destinations and %0d tags to spare is presented in cycle %0d, expected %0d",
+                                        a, need, have, cycle, due));
+      else if (due == a + PRESENT_LATENCY && ready_in(a + 1) == 0)
+        fail("tags_to_spare", $sformatf("dec_ready is low in cycle %0d behind a group taken in cycle %0d with %0d tags to spare",
+                                        a + 1, a, have));
+      else pass("tags_to_spare");
     endfunction
 
     // the pipes may wake tag t, allocated in cycle a, in cycle w
@@ -600,6 +769,7 @@ package prn_model_pkg;
       inj_parity.set(t_now, 0);
       inj_bank.set(t_now, 0);
       inj_free.set(t_now, 0);
+      spare_reset();
     endfunction
 
     // QUERIES FOR THE STIMULUS
@@ -684,6 +854,7 @@ package prn_model_pkg;
                  s.rob_retire_valid, s.rob_flush_valid, s.rob_flush_group, s.rob_flush_all, s.iq_credit_return,
                  outstanding(), xfer.size(), free_unused(), free_settled(), calm_now, short_of);
       update_calm(s);
+      track_spare(s);
       if (gap_flush >= 0 && cycle > gap_flush && gap_flush_take < 0) begin
         if (cycle == gap_flush + 1) gap_flush_ready = s.dec_ready === 1'b1;
         if (s.dec_valid !== 1'b1) gap_flush_offered = 0;
@@ -930,6 +1101,7 @@ package prn_model_pkg;
       if (latency_hist.exists(int'(cycle - a))) latency_hist[int'(cycle - a)]++;
       else latency_hist[int'(cycle - a)] = 1;
       if (!wp) check_throttle_timing(g);
+      if (!wp) check_tags_to_spare(g);
 
       g.seq = seq_count++;
       g.present_cycle = cycle;
@@ -1004,6 +1176,7 @@ package prn_model_pkg;
         wp_groups++;
         for (int i = 0; i < 8; i++)
           if (g.writes(i) && drain_until[dst_tags[i]] < wp_flush + 3) drain_until[dst_tags[i]] = wp_flush + 3;
+        for (int i = 0; i < 8; i++) if (g.writes(i)) spare_event[dst_tags[i]] = event_open;
       end else begin
         inflight.push_back(g);
         for (int i = 0; i < 8; i++) if (g.writes(i)) flight_count[dst_tags[i]]++;
@@ -1192,6 +1365,7 @@ package prn_model_pkg;
       bit exact;
       string snapshot;
       if (recovering) begin
+        settle_recovery(g);
         end_recovery();
         return;
       end
@@ -1202,6 +1376,7 @@ package prn_model_pkg;
       exact = (a == f + 1) || (cycle > a + PRESENT_LATENCY);
       snapshot = restore.snapshot == "" ? "" : {" snapshot=", restore.snapshot};
       restore.active = 0;
+      if (restore.kind == "flush") settle_restore(f, latency, exact && last_res_bad < a);
       if (exact && last_res_bad < a) begin
         restore_log.push_back(latency);
         restores_measured++;
@@ -1466,6 +1641,7 @@ package prn_model_pkg;
           if (!g.writes(i)) continue;
           flight_count[g.new_tag[i]]--;
           if (drain_until[g.new_tag[i]] < cycle + 3) drain_until[g.new_tag[i]] = cycle + 3;
+          if (!tag_in_use(g.new_tag[i])) spare_event[g.new_tag[i]] = event_open;
         end
       end
     endfunction
@@ -1506,6 +1682,7 @@ package prn_model_pkg;
       end
       if (recovering) drop_recovery("flush");
       spacing_at_flush("flush");
+      open_free_event(cycle + RESTORE_TAG_DELAY, cycle + RESTORE_MAX + RESTORE_TAG_DELAY);
       flushes_seen++;
       save_wrong_path();
       squash_from(idx);
@@ -1526,6 +1703,8 @@ package prn_model_pkg;
         end else if (!po[2]) begin
           restore.active = 0;
           gap_flush_steady = 0;
+          event_lo[event_open] = cycle + 1 + RECOVERY_TAG_DELAY;
+          event_hi[event_open] = NEVER;
           recovering = 1;
           rec_flush = cycle;
           rec_ready = inflight.size() == 0 ? cycle : -1;
@@ -1554,6 +1733,7 @@ package prn_model_pkg;
     function void flush_all();
       if (recovering) drop_recovery("full flush");
       spacing_at_flush("full");
+      open_free_event(cycle + FULL_FLUSH_TAG_DELAY, cycle + FULL_FLUSH_TAG_DELAY);
       flushes_seen++;
       save_wrong_path();
       squash_from(0);
@@ -1801,6 +1981,8 @@ package prn_model_pkg;
         $display("SUMMARY stall_prediction cycles=%0d ready_low=%0d slot_holds=%0d first_fault_slot_holds=%0d entries_with_every_slot_taken=%0d spacing_holds=%0d throttled_slot_entries=%0d/%0d",
                  timed_cycles, ready_low_cycles, slot_holds, ff_slot_holds, full_entries, spacing_holds, slot_entries_throttled,
                  slot_entries_throttled + slot_entries_late);
+      $display("SUMMARY tags_to_spare checked=%0d tight=%0d short=%0d unsure=%0d", spare_checked, spare_tight, spare_short,
+               spare_unsure);
       foreach (latency_hist[k]) line = {line, $sformatf(" %0d:%0d", k, latency_hist[k])};
       $display("SUMMARY edges_from_take_to_present%s", line);
       line = "";
diff --git a/tb/prn_tb.sv b/tb/prn_tb.sv
index a9a8ec4..19a8789 100644
--- a/tb/prn_tb.sv
+++ b/tb/prn_tb.sv
@@ -1035,6 +1035,8 @@ module prn_tb;
       "reset_cfg":  test_reset_cfg();
       "overlap":    test_overlap();
       "random":     test_random();
+      "pick_reload": test_pick_reload();
+      "pick_random": test_pick_random();
       default:      stimulus_fail({"unknown test ", test_name});
     endcase
     tick(20);
@@ -2020,6 +2022,116 @@ module prn_tb;
     drain_all();
   endtask
 
+  // PICK RELOAD
+  // Both resets, then POOL_LIMIT 33 leaves tags 17 to 32 free, with staging and the pick full and
+  // the free vector empty. Three groups that need all 16 tags and three without destinations are
+  // offered in cycles a to a + 5, and each is taken at once and presented four cycles later.
+  task automatic both_resets();
+    traffic_off();
+    retire_mode = 0;
+    wait_pipeline_empty();
+    cfg_edge();
+    cfg_rst_n = 0;
+    cmd_reset_cycles = 6;
+    repeat (2) cfg_edge();
+    cfg_rst_n = 1;
+    cfg_edge();
+    tick(4);
+  endtask
+
+  task automatic pick_reload_case(int first, int second, int third);
+    int counts[3] = '{first, second, third};
+    int reg_first = 0;
+    longint start;
+    longint takes[$];
+    longint presents[$];
+    longint expected[$];
+    string low = "";
+    string what = $sformatf("groups of %0d, %0d and %0d destinations with 16 tags free", first, second, third);
+
+    both_resets();
+    cfg_wr(POOL_LIMIT, 33);
+    tick(30);
+    if (model.free_settled() != 16) stimulus_fail($sformatf("%0d tags to spare, expected 16", model.free_settled()));
+
+    // offered back to back from cycle a
+    start = cycle + 2;
+    burst_first = script_take_cycles.size();
+    burst_count = 6;
+    present_log.delete();
+    present_logging = 1;
+    for (int i = 0; i < burst_count; i++) begin
+      dec_group_t g = plain_group(1, 0);
+      if (i < 3) begin
+        g = writer_group(counts[i], reg_first, 0);
+        reg_first += counts[i] - 1;
+      end
+      g.not_before = start;
+      dec_script.push_back(g);
+    end
+    burst_cycles(takes, presents);
+
+    for (int i = 0; i < burst_count; i++) expected.push_back(start + i);
+    if (takes.size() != burst_count || takes != expected)
+      model.fail("pick_reload_take", $sformatf("%s: taken in%s, expected%s", what, cycles_text(takes, start, "a"),
+                                               cycles_text(expected, start, "a")));
+    else model.pass("pick_reload_take");
+    foreach (expected[i]) expected[i] += PRESENT_LATENCY;
+    presented_as("pick_reload", what, takes, presents, expected, start, "a");
+    for (longint c = start; c <= start + PRESENT_LATENCY + burst_count - 1; c++)
+      if (model.ready_in(c) != 1) low = {low, $sformatf(" a+%0d", c - start)};
+    if (low != "") model.fail("pick_reload_ready", $sformatf("%s: dec_ready low in%s", what, low));
+    else model.pass("pick_reload_ready");
+    cfg_wr(POOL_LIMIT, NUM_PREGS);
+  endtask
+
+  task automatic test_pick_reload();
+    credit_min = 1;
+    credit_max = 1;
+    pick_reload_case(4, 4, 8);
+    pick_reload_case(2, 6, 4);
+    pick_reload_case(1, 7, 8);
+    if (checked("pick_reload") != 3 || checked("tags_to_spare") < 18)
+      stimulus_fail($sformatf("%0d reload cases and %0d groups with tags to spare were checked",
+                              checked("pick_reload"), checked("tags_to_spare")));
+  endtask
+
+  // PICK UNDER RANDOM TRAFFIC
+  // A low pool limit keeps tags short while groups of up to eight destinations come every cycle,
+  // groups retire as soon as they may and credits come back in a cycle or two. The model checks
+  // every group that has tags to spare by the table of freed tags.
+  task automatic test_pick_random();
+    int limit;
+    ops_full_pct = rng.range(50, 90);
+    src_pct = rng.range(20, 60);
+    dst_pct = rng.range(40, 90);
+    ffr_dst_pct = rng.range(0, 10);
+    ff_pct = rng.range(0, 40);
+    branch_pct = rng.range(2, 10);
+    credit_min = 1;
+    credit_max = rng.range(1, 2);
+    retire_mode = 2;
+    retire_pct = rng.range(60, 100);
+    retire_age = rng.range(1, 3);
+    $display("INFO knobs ops %0d src %0d dst %0d ffr %0d ff %0d branch %0d credit %0d retire %0d/%0d",
+             ops_full_pct, src_pct, dst_pct, ffr_dst_pct, ff_pct, branch_pct, credit_max, retire_pct, retire_age);
+    for (int phase = 0; phase < 4; phase++) begin
+      limit = rng.range(LIMIT_MIN, 48);
+      traffic_off();
+      wait_pipeline_empty();
+      cfg_wr(POOL_LIMIT, limit);
+      $display("INFO cycle %0d: phase %0d at POOL_LIMIT %0d", cycle, phase, limit);
+      random_traffic(2500, phase % 2 == 0 ? 0 : rng.range(2, 10), phase % 2 == 0 ? 0 : rng.range(0, 3));
+    end
+    traffic_off();
+    wait_pipeline_empty();
+    cfg_wr(POOL_LIMIT, NUM_PREGS);
+    audit_tags("after the random traffic at low pool limits");
+    if (model.spare_checked < 300 || model.spare_tight < 100)
+      stimulus_fail($sformatf("only %0d groups with tags to spare were checked, %0d of them with fewer than eight over the need",
+                              model.spare_checked, model.spare_tight));
+  endtask
+
   task automatic test_limits();
     dec_group_t gs[$];
     longint count_then;
@@ -2193,6 +2305,7 @@ module prn_tb;
     cfg_wr(POOL_LIMIT, NUM_PREGS + 1);
     expect_field("pool_limit_clamp", POOL_LIMIT, 32'hffff_ffff, NUM_PREGS);
     audit_tags("with the full pool");
+    test_pick_reload();
   endtask
 
   // FAULT-ONLY-FIRST LOADS AND FFR
@@ -3092,6 +3205,7 @@ module prn_tb;
     cfg_wr(POOL_LIMIT, NUM_PREGS);
     audit_tags("after the random traffic");
     cfg_check(STATUS);
+    test_pick_random();
   endtask
 
 endmodule
