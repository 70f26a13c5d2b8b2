diff --git a/rtl/prn_regs.sv b/rtl/prn_regs.sv
index 62ad5fe..5bf5233 100644
--- a/rtl/prn_regs.sv
+++ b/rtl/prn_regs.sv
@@ -15,6 +15,7 @@ module prn_regs #(
   output logic        cfg_ack,
   output logic [31:0] cfg_rdata,
   output logic        throttle,
+  output logic [1:0]  throttle_gap,
   output logic        snapshot_all,
   output logic        parity_off,
   output logic [7:0]  pool_limit,
@@ -155,6 +156,7 @@ module prn_regs #(
   always_ff @(posedge clk) begin
     if (!config_rst_n) begin
       throttle <= 1'b0;
+      throttle_gap <= 2'b0;
       snapshot_all <= 1'b0;
       parity_off <= 1'b0;
       limit <= LIMIT_BITS'(NUM_PREGS);
@@ -163,6 +165,7 @@ module prn_regs #(
         throttle <= port_wdata[0];
         snapshot_all <= port_wdata[1];
         parity_off <= port_wdata[2];
+        throttle_gap <= port_wdata[4:3];
       end
       if (write_enable && port_addr == POOL_LIMIT) begin
         limit <= limit_written;
@@ -206,7 +209,7 @@ module prn_regs #(
 
   always_comb begin
     case (port_addr)
-      CONTROL: read_value = LIMIT_BITS'({parity_off, snapshot_all, throttle});
+      CONTROL: read_value = LIMIT_BITS'({throttle_gap, parity_off, snapshot_all, throttle});
       POOL_LIMIT: read_value = limit;
       STATUS: read_value = LIMIT_BITS'({history_error, recovery, parity_error, consistency_error});
       INJECT: read_value = LIMIT_BITS'({inject_history, inject_free, inject_bank, inject_parity});
diff --git a/rtl/prn_top.sv b/rtl/prn_top.sv
index 397eeb4..719185f 100644
--- a/rtl/prn_top.sv
+++ b/rtl/prn_top.sv
@@ -92,6 +92,7 @@ module prn_top #(
 
   // REGISTER PORT
   logic       throttle;
+  logic [1:0] throttle_gap;
   logic       snapshot_all;
   logic       parity_off;
   logic [7:0] pool_limit;
@@ -122,6 +123,7 @@ module prn_top #(
     .cfg_ack               (cfg_ack),
     .cfg_rdata             (cfg_rdata),
     .throttle              (throttle),
+    .throttle_gap          (throttle_gap),
     .snapshot_all          (snapshot_all),
     .parity_off            (parity_off),
     .pool_limit            (pool_limit),
@@ -238,8 +240,12 @@ module prn_top #(
   logic       credit_ok;
   logic       present;
 
+  logic       gap_hold;
+  logic [1:0] quiet;
+
   assign r1_snapshot = r1_has_branch | r1_snapshot_all;
-  assign rename = r1_valid & ~squash & ~busy & ~(throttle & r2_valid);
+  assign gap_hold = throttle & (r2_valid | (quiet < throttle_gap));
+  assign rename = r1_valid & ~squash & ~busy & ~gap_hold;
 
   assign group_snapshot = group_has_branch | snapshot_all;
   assign tags_ok = stage_count_next >= group_dst_count;
@@ -267,6 +273,21 @@ module prn_top #(
     end
   end
 
+  // THROTTLE GAP
+  // A rename clears the count, and each edge at which R2 is empty and does not load adds one, up
+  // to 3. Under THROTTLE a group leaves R1 only once the count reaches THROTTLE_GAP, so renames
+  // are THROTTLE_GAP + 2 cycles apart. Flushes leave the count alone, so a group squashed after
+  // its rename still counts.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      quiet <= 2'd3;
+    end else if (rename) begin
+      quiet <= 2'd0;
+    end else if (!r2_valid && quiet != 2'd3) begin
+      quiet <= quiet + 2'd1;
+    end
+  end
+
   // MAP TABLE
   logic [55:0]  stage_tag;
   logic [118:0] restore_map;
diff --git a/tb/prn_model.sv b/tb/prn_model.sv
index 86948b6..15b1392 100644
--- a/tb/prn_model.sv
+++ b/tb/prn_model.sv
@@ -8,6 +8,7 @@ package prn_model_pkg;
   localparam int FFR        = 16;
   localparam int LIMIT_MIN  = 25;
   localparam int RESTORE_MAX = 4;
+  localparam int FULL_FLUSH_LATENCY = 2;
   localparam real CFG_PERIOD = 10.0;
   // groups that the input register, the two-entry skid buffer and R1 can hold while rename holds
   localparam int HOLD_TAKES = 4;
@@ -314,8 +315,8 @@ package prn_model_pkg;
 
     // STALL PREDICTION
     // The input stage, R1, R2 and the output register, with the counts that the history and slot
-    // checks see, cycle by cycle. It holds without flushes, THROTTLE or a change of SNAPSHOT_ALL,
-    // so a test turns it on in an empty window.
+    // checks see, and the spacing count under THROTTLE, cycle by cycle. It holds without flushes
+    // or a change of CONTROL, so a test turns it on in an empty window or during a core reset.
     bit       timing_asked = 0;
     bit       timing_on = 0;
     prn_group stage_groups[$];
@@ -333,6 +334,12 @@ package prn_model_pkg;
     longint   ready_low_cycles = 0;
     longint   slot_holds = 0;        // a group with a snapshot held by the slot check alone
     longint   full_entries = 0;      // a group without one entering R1 with every slot taken
+    int       timing_gap = -1;       // THROTTLE_GAP in force, or -1 with THROTTLE clear
+    int       quiet = 3;
+    bit       head_slot_held = 0;
+    longint   spacing_holds = 0;     // cycles in which R1 holds a group for the spacing alone
+    longint   slot_entries_throttled = 0;  // slot-held groups entering R1 as the slot frees, under THROTTLE
+    longint   slot_entries_late = 0;       // the same, one cycle or more later, R1 still held by the spacing
 
     // calm: nothing but the pipeline itself may delay a group
     longint   last_noncalm = 0;
@@ -341,6 +348,25 @@ package prn_model_pkg;
     string    last_short_of;
     bit       calm_now = 0;
 
+    // THROTTLE SPACING
+    // The reference for the spacing is the last group on iq_*, squashed ones and those before a
+    // core reset included, or the group that a flush squashed in R2 where the model can tell
+    // that one was there.
+    longint   spaced_last = LONG_AGO;
+    longint   spaced_hidden = LONG_AGO;
+    longint   spaced_ref = LONG_AGO;     // the reference that the group of this cycle was held to
+    longint   last_short = 0;            // a resource other than THROTTLE may hold a group
+    longint   last_unsteady = 0;         // the same, or a flush, recovery or reset close by
+    longint   gap_flush = -1;            // flush under a known spacing whose first group is due
+    string    gap_flush_kind;
+    int       gap_flush_gap = 0;
+    bit       gap_flush_steady = 0;
+    bit       gap_flush_offered = 0;
+    longint   gap_flush_take = -1;
+    bit       gap_flush_ready = 0;   // dec_ready in cycle f + 1
+    bit       reset_first_due = 0;
+    int       restore_seen[string];      // restore latency of each kind, measured without THROTTLE
+
     // statistics
     longint   ops_presented = 0;
     longint   groups_presented = 0;
@@ -438,6 +464,15 @@ package prn_model_pkg;
       return !control_bit_may(b, !v);
     endfunction
 
+    // THROTTLE surely set from lo to now, with one THROTTLE_GAP throughout
+    function bit spacing_known(realtime lo, output int gap);
+      int vals[$];
+      reg_control.held(lo, t_now, vals);
+      gap = (vals[0] >> 3) & 3;
+      foreach (vals[i]) if (vals[i][0] !== 1'b1 || ((vals[i] >> 3) & 3) != gap) return 0;
+      return 1;
+    endfunction
+
     // TAG STATE
     function bit tag_in_use(int t);
       return is_committed[t] || flight_count[t] != 0;
@@ -522,6 +557,9 @@ package prn_model_pkg;
       returned_seen = 0;
       last_noncalm = cycle;
       last_res_bad = cycle;
+      last_unsteady = cycle;
+      gap_flush = -1;
+      reset_first_due = 1;
       st_consistency.set(t_now, 0);
       st_parity.set(t_now, 0);
       st_recovery.set(t_now, 0);
@@ -577,6 +615,7 @@ package prn_model_pkg;
       cycle = s.cycle;
       t_now = s.t;
       if (started) watch_request(s);
+      if (started) check_spacing(s);
       if (!started) begin
         if (s.rst_n === 1'b0) begin
           started = 1;
@@ -597,9 +636,8 @@ package prn_model_pkg;
         else pass("reset_first_cycle");
       end
       if (s.rst_n !== 1'b1) begin
-        if (timing_on || timing_asked) fail("stimulus", "a core reset while the stall prediction is on");
+        if (timing_on) fail("stimulus", "a core reset while the stall prediction is on");
         timing_on = 0;
-        timing_asked = 0;
         core_reset();
         rst_prev = 0;
         return;
@@ -614,6 +652,11 @@ package prn_model_pkg;
                  s.rob_retire_valid, s.rob_flush_valid, s.rob_flush_group, s.rob_flush_all, s.iq_credit_return,
                  outstanding(), xfer.size(), free_unused(), free_settled(), calm_now, short_of);
       update_calm(s);
+      if (gap_flush >= 0 && cycle > gap_flush && gap_flush_take < 0) begin
+        if (cycle == gap_flush + 1) gap_flush_ready = s.dec_ready === 1'b1;
+        if (s.dec_valid !== 1'b1) gap_flush_offered = 0;
+        else if (s.dec_ready === 1'b1) gap_flush_take = cycle;
+      end
       if (rst_prev) present(s);
       if (cycle == squash_at) squash_pending();
 
@@ -670,12 +713,14 @@ package prn_model_pkg;
         if (xfer[i].snap_request() || snapshot_all_may) pending_snaps++;
       end
       if (!cfg_certain(reg_limit, v)) short_of = "pool limit write";
-      else if (!control_bit_certain(0, 0)) short_of = "THROTTLE";
       else if (IQ_CREDITS - outstanding() - pending_groups < 3) short_of = "credits";
       else if (inflight.size() + pending_groups > 122) short_of = "history";
       else if (live.size() + pending_snaps > 122) short_of = "snapshot slots";
       else if (free_settled() - pending_dsts < 8) short_of = "tags";
       else short_of = "";
+      if (short_of != "" || recovering) last_short = cycle;
+      if (short_of != "" || recovering || cycle - last_flush < 14 || cycle <= reset_end) last_unsteady = cycle;
+      if (short_of == "" && !control_bit_certain(0, 0)) short_of = "THROTTLE";
       ok = short_of == "";
       if (!ok) begin
         last_res_bad = cycle;
@@ -693,6 +738,110 @@ package prn_model_pkg;
       end
     endfunction
 
+    // THROTTLE SPACING
+    // Runs on every sample, before the reset is looked at, so a group on iq_* in the first cycle
+    // of a core reset still counts.
+    function void check_spacing(prn_sample_t s);
+      int gap;
+      if (s.iq_valid !== 1'b1) return;
+      spaced_ref = spaced_last > spaced_hidden ? spaced_last : spaced_hidden;
+      if (spacing_known(t_now - clk_ns(4), gap)) begin
+        if (cycle - spaced_ref < gap + 2)
+          fail("throttle", $sformatf("a group follows the one of cycle %0d after %0d cycles with THROTTLE_GAP at %0d",
+                                     spaced_ref, cycle - spaced_ref, gap));
+        else pass("throttle");
+      end
+      spaced_last = cycle;
+    endfunction
+
+    // With nothing else holding R1, the group after the last one on iq_* was renamed in cycle f
+    // exactly when that one came G cycles before f, and the flush squashed it in R2.
+    function void spacing_at_flush(string kind);
+      int gap;
+      gap_flush = -1;
+      if (!spacing_known(t_now - clk_ns(8), gap)) return;
+      gap_flush = cycle;
+      gap_flush_kind = kind;
+      gap_flush_gap = gap;
+      gap_flush_offered = 1;
+      gap_flush_take = -1;
+      gap_flush_steady = last_unsteady < cycle - 8;
+      if (gap_flush_steady && xfer.size() > 0 && xfer[0].take_cycle <= cycle - 2 && spaced_last + gap == cycle)
+        spaced_hidden = cycle + 2;
+    endfunction
+
+    function void check_throttle_timing(prn_group g);
+      longint a = g.take_cycle;
+      longint expected;
+      int gap;
+
+      // the first group after a core reset is not held by the spacing
+      if (reset_first_due) begin
+        reset_first_due = 0;
+        if (last_flush < reset_end) begin
+          if (cycle != a + PRESENT_LATENCY)
+            fail("reset_unheld", $sformatf("the first group after the reset, taken in cycle %0d, is presented in cycle %0d",
+                                           a, cycle));
+          else pass("reset_unheld");
+        end
+      end
+
+      // The first group after a flush under THROTTLE comes in cycle max(f + 3 + L, p + G + 2, a + 4),
+      // p being the last group counted by the spacing. Where the model cannot tell whether a group
+      // was renamed in cycle f, p may be as late as f + 2 and the formula is an upper bound.
+      if (gap_flush >= 0 && cycle >= gap_flush + 2) begin
+        longint f = gap_flush;
+        longint p = spaced_ref;
+        bit exact = gap_flush_steady;
+        int lat;
+        string which;
+        string event_name;
+        gap_flush = -1;
+        event_name = gap_flush_kind == "full" ? "full flush" : "flush";
+        if (!spacing_known(t_now - clk_ns(cycle - f + 8), gap) || gap != gap_flush_gap) return;
+        if (last_short >= f - 8) return;
+        if (gap_flush_kind == "full") lat = FULL_FLUSH_LATENCY;
+        else if (restore_seen.exists(gap_flush_kind)) lat = restore_seen[gap_flush_kind];
+        else begin
+          lat = RESTORE_MAX;
+          exact = 0;
+        end
+        if (!gap_flush_steady && p < f + 2) p = f + 2;
+        expected = f + 3 + lat;
+        if (p + gap + 2 > expected) expected = p + gap + 2;
+        if (a + PRESENT_LATENCY > expected) expected = a + PRESENT_LATENCY;
+        which = exact ? "expected" : "bound";
+        $display("SPACING %s flush_cycle=%0d gap=%0d squashed_in_r2=%0d reference=%0d ready=%0d taken=f+%0d presented=f+%0d %s=f+%0d",
+                 gap_flush_kind, f, gap, spaced_hidden == f + 2, p, gap_flush_ready, a - f, cycle - f,
+                 which, expected - f);
+        if (exact ? cycle != expected : cycle > expected)
+          fail("throttle_flush", $sformatf("the first group after the %s in cycle %0d comes in cycle f+%0d, %s f+%0d (L %0d, THROTTLE_GAP %0d, last counted group in cycle %0d, taken in f+%0d)",
+                                           event_name, f, cycle - f, which, expected - f,
+                                           lat, gap, p, a - f));
+        else pass("throttle_flush");
+
+        // dec_ready in f + 1 shows the input stage before the flush, and the squash empties it
+        if (gap_flush_offered) begin
+          if (a != (gap_flush_ready ? f + 1 : f + 2))
+            fail("throttle_flush_take", $sformatf("decode offered a group from cycle f+1 of the %s in cycle %0d, taken in f+%0d with dec_ready %0d in f+1",
+                                                  event_name, f, a - f, gap_flush_ready));
+          else pass("throttle_flush_take");
+        end
+        return;
+      end
+
+      // Under THROTTLE with nothing else holding it, a group is presented G + 2 cycles after the
+      // one before, or four edges after its transfer if that is later.
+      if (last_unsteady >= a || last_unsteady >= last_present - 2 || last_present <= last_flush + 1) return;
+      if (!spacing_known(t_now - clk_ns(cycle - last_present + 4), gap)) return;
+      expected = last_present + gap + 2;
+      if (a + PRESENT_LATENCY > expected) expected = a + PRESENT_LATENCY;
+      if (cycle != expected)
+        fail("throttle_exact", $sformatf("group taken in cycle %0d is presented in cycle %0d, expected %0d (THROTTLE_GAP %0d, last group in cycle %0d)",
+                                         a, cycle, expected, gap, last_present));
+      else pass("throttle_exact");
+    endfunction
+
     // PRESENTATION
     function void present(prn_sample_t s);
       prn_group g;
@@ -721,11 +870,6 @@ package prn_model_pkg;
       if (recovering && cycle > rec_flush + 1 && (rec_ready < 0 || cycle < rec_ready + 2))
         fail("recovery_hold", "a group is presented during a parity recovery before the older groups retired");
 
-      // throttle
-      if (control_bit_certain(0, 1) && last_present == cycle - 1)
-        fail("throttle", "two groups are presented in consecutive cycles with THROTTLE set");
-      else if (control_bit_certain(0, 1)) pass("throttle");
-
       // credits
       presented++;
       if (presented > IQ_CREDITS + returned)
@@ -754,6 +898,7 @@ package prn_model_pkg;
       else if (cycle == a + PRESENT_LATENCY) pass("latency_3");
       if (latency_hist.exists(int'(cycle - a))) latency_hist[int'(cycle - a)]++;
       else latency_hist[int'(cycle - a)] = 1;
+      if (!wp) check_throttle_timing(g);
 
       g.seq = seq_count++;
       g.present_cycle = cycle;
@@ -1014,6 +1159,7 @@ package prn_model_pkg;
         restore_log.push_back(latency);
         restores_measured++;
         if (latency > restore_max) restore_max = latency;
+        if (!restore_seen.exists(restore.kind) || latency > restore_seen[restore.kind]) restore_seen[restore.kind] = latency;
         $display("RESTORE %s flush_cycle=%0d group=%0d latency=%0d", restore.kind, f, restore.group, latency);
         if (latency > RESTORE_MAX)
           fail("restore_latency", $sformatf("restore of the flush in cycle %0d took %0d cycles", f, latency));
@@ -1065,7 +1211,9 @@ package prn_model_pkg;
       r2_group = null;
       out_group = null;
       retire_port = 0;
-      ready_expected = 1;
+      head_slot_held = 0;
+      ready_expected = cycle != reset_end;
+      quiet = cycle - last_present < 3 ? int'(cycle - last_present) : 3;
       timing_on = 1;
     endfunction
 
@@ -1090,12 +1238,17 @@ package prn_model_pkg;
       longint   credits;
       prn_group head;
       prn_group oldest;
+      bit       rename;
+      int       gap;
 
       if (timing_asked) timing_start();
       if (!timing_on) return;
-      if (s.rob_flush_valid === 1'b1 || s.rob_flush_all === 1'b1 || !control_bit_certain(0, 0) ||
+      if (control_bit_certain(0, 0)) timing_gap = -1;
+      else if (spacing_known(t_now - clk_ns(4), gap)) timing_gap = gap;
+      else timing_gap = -2;
+      if (s.rob_flush_valid === 1'b1 || s.rob_flush_all === 1'b1 || timing_gap == -2 ||
           !(control_bit_certain(1, 0) || control_bit_certain(1, 1))) begin
-        fail("stimulus", "a flush, THROTTLE or a change of SNAPSHOT_ALL while the stall prediction is on");
+        fail("stimulus", "a flush or a change of THROTTLE, THROTTLE_GAP or SNAPSHOT_ALL while the stall prediction is on");
         timing_on = 0;
         return;
       end
@@ -1129,11 +1282,21 @@ package prn_model_pkg;
       history_ok = counted_groups.size() + (r1_valid ? 1 : 0) < 128;
       slot_ok = !head_slot || slots_seen < 128;
       credit_ok = credits > (r1_valid ? 1 : 0) + (r2_valid ? 1 : 0);
-      advance = head != null && history_ok && slot_ok && credit_ok;
+      rename = r1_valid && (timing_gap < 0 || (!r2_valid && quiet >= timing_gap));
+      advance = head != null && history_ok && slot_ok && credit_ok && (!r1_valid || rename);
+      if (r1_valid && !rename) spacing_holds++;
+
+      // Under THROTTLE a group held for a slot leaves the input stage as the slot frees, unless
+      // R1 still holds a group for the spacing.
+      if (head_slot_held && slot_ok && timing_gap >= 0) begin
+        if (advance) slot_entries_throttled++;
+        else if (r1_valid && !rename) slot_entries_late++;
+      end
       if (head != null && history_ok && credit_ok) begin
         if (!slot_ok) slot_holds++;
         else if (!head_slot && slots_seen >= 128) full_entries++;
       end
+      head_slot_held = head != null && history_ok && credit_ok && !slot_ok;
 
       // Slots older than the history head's are released once its entry has been written and
       // read back, which takes three edges from its rename.
@@ -1148,15 +1311,17 @@ package prn_model_pkg;
         if (counted_groups.size() == 0) fail("stimulus", "a retire with no group counted in the history buffer");
         else void'(counted_groups.pop_front());
       end
-      if (r1_valid) begin
+      if (rename) begin
         r1_group.renamed_at = cycle;
         r1_group.takes_slot = r1_slot;
         counted_groups.push_back(r1_group);
         if (r1_slot) slot_groups.push_back(r1_group);
       end
+      if (rename) quiet = 0;
+      else if (!r2_valid && quiet < 3) quiet++;
       out_group = r2_group;
-      r2_group = r1_group;
-      r1_group = null;
+      r2_group = rename ? r1_group : null;
+      if (rename) r1_group = null;
       if (advance) begin
         r1_group = stage_groups.pop_front();
         r1_slot = head_slot;
@@ -1289,6 +1454,7 @@ package prn_model_pkg;
         return;
       end
       if (recovering) drop_recovery("flush");
+      spacing_at_flush("flush");
       flushes_seen++;
       save_wrong_path();
       squash_from(idx);
@@ -1308,6 +1474,7 @@ package prn_model_pkg;
           fail("stimulus", "a flush to a corrupted snapshot while CONTROL is being written");
         end else if (!po[2]) begin
           restore.active = 0;
+          gap_flush_steady = 0;
           recovering = 1;
           rec_flush = cycle;
           rec_ready = inflight.size() == 0 ? cycle : -1;
@@ -1335,6 +1502,7 @@ package prn_model_pkg;
     // FULL FLUSH
     function void flush_all();
       if (recovering) drop_recovery("full flush");
+      spacing_at_flush("full");
       flushes_seen++;
       save_wrong_path();
       squash_from(0);
@@ -1395,7 +1563,7 @@ package prn_model_pkg;
 
     function void register_write(int addr, bit [31:0] data, realtime t_req, realtime t_ack, bit begin_part);
       case (addr)
-        0: write_timeline(reg_control, int'(data[2:0]), t_req, t_ack, begin_part);
+        0: write_timeline(reg_control, int'(data[4:0]), t_req, t_ack, begin_part);
         1: begin
           int v = clamp_limit(int'(data[7:0]));
           if (!begin_part) begin
@@ -1430,7 +1598,7 @@ package prn_model_pkg;
     function void check_read(int addr, bit [31:0] data, realtime lo, realtime hi);
       bit ok = 1;
       case (addr)
-        0: ok = data[31:3] == 0 && field_ok(reg_control, int'(data[2:0]), lo, hi);
+        0: ok = data[31:5] == 0 && field_ok(reg_control, int'(data[4:0]), lo, hi);
         1: ok = data[31:8] == 0 && field_ok(reg_limit, int'(data[7:0]), lo, hi);
         2: ok = data[31:4] == 0 && field_ok(st_consistency, int'(data[0]), lo, hi) &&
                 field_ok(st_parity, int'(data[1]), lo, hi) && field_ok(st_recovery, int'(data[2]), lo, hi) &&
@@ -1577,8 +1745,9 @@ package prn_model_pkg;
       $display("SUMMARY presented_after_flush=%0d recoveries=%0d recoveries_dropped=%0d recoveries_dropped_unchecked=%0d",
                wp_groups, recovery_log.size(), recoveries_dropped, recoveries_unchecked);
       if (timed_cycles > 0)
-        $display("SUMMARY stall_prediction cycles=%0d ready_low=%0d slot_holds=%0d entries_with_every_slot_taken=%0d",
-                 timed_cycles, ready_low_cycles, slot_holds, full_entries);
+        $display("SUMMARY stall_prediction cycles=%0d ready_low=%0d slot_holds=%0d entries_with_every_slot_taken=%0d spacing_holds=%0d throttled_slot_entries=%0d/%0d",
+                 timed_cycles, ready_low_cycles, slot_holds, full_entries, spacing_holds, slot_entries_throttled,
+                 slot_entries_throttled + slot_entries_late);
       foreach (latency_hist[k]) line = {line, $sformatf(" %0d:%0d", k, latency_hist[k])};
       $display("SUMMARY edges_from_take_to_present%s", line);
       line = "";
diff --git a/tb/prn_tb.sv b/tb/prn_tb.sv
index 0c8d7d8..95c37ba 100644
--- a/tb/prn_tb.sv
+++ b/tb/prn_tb.sv
@@ -265,6 +265,8 @@ module prn_tb;
   bit         dec_current_script = 0;
   longint     takes = 0;
   longint     last_take_cycle = 0;
+  longint     take_log[$];          // take cycles while logging is on
+  bit         take_logging = 0;
   longint     script_take_cycles[$];
   int         workload_index = 0;
 
@@ -314,6 +316,9 @@ module prn_tb;
   longint     window_end = 0;
   longint     window_ops = 0;
   bit         window_open = 0;
+  longint     window_last = 0;
+  longint     window_gap_min = 0;
+  longint     window_gap_max = 0;
 
   // ENVIRONMENT STEP
   // Runs after the model at every edge and drives the inputs of the next cycle.
@@ -330,7 +335,12 @@ module prn_tb;
     bit [7:0] wf = 0;
     int port = 0;
 
-    if (window_open && s.iq_valid === 1'b1) window_ops += $countones(s.iq_op_valid);
+    if (window_open && s.iq_valid === 1'b1) begin
+      window_ops += $countones(s.iq_op_valid);
+      if (window_last > 0 && cycle - window_last < window_gap_min) window_gap_min = cycle - window_last;
+      if (window_last > 0 && cycle - window_last > window_gap_max) window_gap_max = cycle - window_last;
+      window_last = cycle;
+    end
     if (s.rst_n === 1'b1 && s.dec_valid === 1'b1 && s.dec_ready === 1'b1 && cycle == model.reset_end + 1)
       first_after_reset_taken = cycle;
 
@@ -354,6 +364,7 @@ module prn_tb;
     if (s.dec_valid === 1'b1 && s.dec_ready === 1'b1 && s.rst_n === 1'b1) begin
       takes++;
       last_take_cycle = cycle;
+      if (take_logging) take_log.push_back(cycle);
       if (dec_current_script && dec_script.size() > 0) begin
         script_take_cycles.push_back(cycle);
         void'(dec_script.pop_front());
@@ -643,6 +654,11 @@ module prn_tb;
     model.fail("stimulus", msg);
   endfunction
 
+  // times a check was made, whether it passed or failed
+  function automatic int checked(string check);
+    return (model.checks.exists(check) ? model.checks[check] : 0) + (model.failures.exists(check) ? model.failures[check] : 0);
+  endfunction
+
   task automatic wait_until_taken(int count, int max_cycles = 2000);
     int n = 0;
     while (script_take_cycles.size() < count && n < max_cycles) begin
@@ -768,14 +784,18 @@ module prn_tb;
     #0.1;
   endtask
 
-  task automatic cfg_access(bit write, int addr, bit [31:0] data, output bit [31:0] rdata);
+  // A request raised at once, between cfg_clk edges, records the clk edge before it.
+  longint cfg_raised_after = 0;
+
+  task automatic cfg_access(bit write, int addr, bit [31:0] data, bit at_once, output bit [31:0] rdata);
     int n = 0;
     rdata = 0;
-    if ($realtime - cfg_edge_time > 0.15 || $realtime - cfg_edge_time < 0.05) cfg_edge();
+    if (!at_once && ($realtime - cfg_edge_time > 0.15 || $realtime - cfg_edge_time < 0.05)) cfg_edge();
     while ((cfg_ack_seen !== 1'b0 || cfg_rst_n !== 1'b1) && n < 100) begin
       cfg_edge();
       n++;
     end
+    cfg_raised_after = cycle;
     cfg_req = 1;
     cfg_write = write;
     cfg_addr = 3'(addr);
@@ -806,6 +826,7 @@ module prn_tb;
     bit        write;
     int        addr;
     bit [31:0] data;
+    bit        at_once;
   } cfg_op_t;
 
   cfg_op_t   cfg_queue[$];
@@ -820,7 +841,7 @@ module prn_tb;
       wait (cfg_queue.size() > 0);
       cfg_busy = 1;
       op = cfg_queue[0];
-      cfg_access(op.write, op.addr, op.data, rdata);
+      cfg_access(op.write, op.addr, op.data, op.at_once, rdata);
       void'(cfg_queue.pop_front());
       cfg_completed++;
       cfg_result[cfg_completed] = rdata;
@@ -829,12 +850,13 @@ module prn_tb;
     end
   end
 
-  task automatic cfg_post(bit write, int addr, bit [31:0] data, output bit [31:0] rdata);
+  task automatic cfg_post(bit write, int addr, bit [31:0] data, output bit [31:0] rdata, input bit at_once = 0);
     cfg_op_t op;
     int id;
     op.write = write;
     op.addr = addr;
     op.data = data;
+    op.at_once = at_once;
     cfg_queue.push_back(op);
     cfg_busy = 1;
     cfg_posted++;
@@ -848,6 +870,11 @@ module prn_tb;
     cfg_post(1, addr, data, unused);
   endtask
 
+  task automatic cfg_wr_at_once(int addr, bit [31:0] data);
+    bit [31:0] unused;
+    cfg_post(1, addr, data, unused, 1);
+  endtask
+
   task automatic cfg_rd(int addr, output bit [31:0] data);
     cfg_post(0, addr, 0, data);
   endtask
@@ -1071,10 +1098,71 @@ module prn_tb;
 
   // WORKLOAD
   // Dependent groups back to back, a branch every fourth group, retire every cycle; then flushes
-  // and full flushes under the same load.
+  // and full flushes under the same load, and the same load under THROTTLE.
+  task automatic measure_window(int cycles, output real ops_per_cycle);
+    window_ops = 0;
+    window_last = 0;
+    window_gap_min = cycles;
+    window_gap_max = 0;
+    window_start = cycle;
+    window_open = 1;
+    tick(cycles);
+    window_open = 0;
+    window_end = cycle;
+    ops_per_cycle = real'(window_ops) / real'(window_end - window_start);
+  endtask
+
+  task automatic wait_group_on_iq(int max_cycles = 40);
+    int n = 0;
+    while (model.last_present != cycle && n < max_cycles) begin
+      tick();
+      n++;
+    end
+    if (model.last_present != cycle) stimulus_fail("no group came to iq_* under the full decode stream");
+  endtask
+
+  task automatic log_takes(int cycles);
+    take_log.delete();
+    take_logging = 1;
+    tick(cycles);
+    take_logging = 0;
+  endtask
+
+  // After an idle spell or a core reset, with a group offered in every cycle, four are taken in a
+  // row, then one every G + 2 cycles, or one a cycle with THROTTLE clear (gap -1).
+  function automatic void check_take_rhythm(int gap, string where);
+    int spacing = gap < 0 ? 1 : gap + 2;
+    bit ok = take_log.size() >= 8;
+    string got = "";
+    for (int i = 1; i < take_log.size(); i++) begin
+      if (take_log[i] - take_log[i-1] != (i < 4 ? 1 : spacing)) ok = 0;
+      if (i < 10) got = {got, $sformatf(" %0d", take_log[i] - take_log[i-1])};
+    end
+    if (!ok) model.fail("throttle_ready", $sformatf("%s, THROTTLE_GAP %0d: %0d groups taken, cycles between takes%s",
+                                                   where, gap, take_log.size(), got));
+    else model.pass("throttle_ready");
+  endfunction
+
+  // An empty pipeline, then a full decode stream, with dec_ready and iq_valid predicted under
+  // THROTTLE. The full flush empties the snapshot slots, which the prediction starts from.
+  task automatic stream_after_idle(int gap);
+    traffic_off();
+    wait_pipeline_empty();
+    full_flush();
+    tick(16);
+    if (gap >= 0) model.predict_stalls(1);
+    tick(2);
+    dec_on = 1;
+    log_takes(12 + 6 * (gap + 2));
+    check_take_rhythm(gap, "after an idle spell");
+  endtask
+
   task automatic test_workload();
     real ops_per_cycle;
     prn_group g;
+    int flushes_before;
+    int checked_before;
+    longint timed_before;
     dec_dependent = 1;
     dec_on = 1;
     retire_mode = 1;
@@ -1085,14 +1173,10 @@ module prn_tb;
     wake_max = 4;
     wake_pct = 100;
     tick(200);
-    window_ops = 0;
-    window_start = cycle;
-    window_open = 1;
-    tick(2000);
-    window_open = 0;
-    window_end = cycle;
-    ops_per_cycle = real'(window_ops) / real'(window_end - window_start);
+    measure_window(2000, ops_per_cycle);
     $display("FIGURE ops_per_cycle %0.3f", ops_per_cycle);
+    // end of the full-rate stretch, which power is measured over
+    $display("FIGURE full_rate_end_ns %0.1f", $realtime);
     if (ops_per_cycle < 8.0) model.fail("throughput", $sformatf("%0.3f ops a cycle in the steady window", ops_per_cycle));
     else model.pass("throughput");
 
@@ -1104,6 +1188,69 @@ module prn_tb;
         if (g != null) flush_measured(g);
       end
     end
+
+    // THROTTLE_GAP alone leaves the full rate. Each window starts after an idle spell and holds
+    // 600 cycles, whole periods of every spacing, so its op count is exact. Under THROTTLE,
+    // dec_ready and iq_valid are predicted throughout.
+    timed_before = model.timed_cycles;
+    cfg_wr(CONTROL, 32'h18);
+    stream_after_idle(-1);
+    tick(20);
+    measure_window(600, ops_per_cycle);
+    model.predict_stalls(0);
+    $display("FIGURE throttle_off_gap3_ops_per_cycle %0.3f", ops_per_cycle);
+    if (window_ops != 8 * 600 || window_gap_max != 1)
+      model.fail("throughput", $sformatf("%0d ops in 600 cycles with THROTTLE_GAP 3 and THROTTLE clear", window_ops));
+    else model.pass("throughput");
+
+    // THROTTLE: one group every G + 2 cycles
+    for (int gap = 0; gap < 4; gap++) begin
+      cfg_wr(CONTROL, 32'(1 | (gap << 3)));
+      stream_after_idle(gap);
+      tick(20);
+      measure_window(600, ops_per_cycle);
+      model.predict_stalls(0);
+      $display("FIGURE throttle_gap%0d_ops_per_cycle %0.3f", gap, ops_per_cycle);
+      if (window_ops != 8 * 600 / (gap + 2) || window_gap_min != gap + 2 || window_gap_max != gap + 2)
+        model.fail("throttle_rate", $sformatf("THROTTLE_GAP %0d: %0d ops in 600 cycles, groups %0d to %0d cycles apart",
+                                              gap, window_ops, window_gap_min, window_gap_max));
+      else model.pass("throttle_rate");
+    end
+    if (model.timed_cycles - timed_before < 4 * 640)
+      model.fail("throttle_ready", $sformatf("dec_ready was predicted in %0d cycles of the four throttled windows",
+                                             model.timed_cycles - timed_before));
+
+    // A flush and a full flush at every phase of the spacing, so that one of each finds a group
+    // in R2. Groups stay long enough in flight for a snapshot to be there to flush to.
+    flushes_before = model.flushes_seen;
+    checked_before = checked("throttle_flush");
+    for (int gap = 0; gap < 4; gap++) begin
+      cfg_wr(CONTROL, 32'(1 | (gap << 3)));
+      retire_age = 6 * (gap + 2);
+      for (int kind = 0; kind < 2; kind++) begin
+        for (int phase = 0; phase < gap + 2; phase++) begin
+          g = null;
+          for (int tries = 0; kind == 0 && g == null && tries < 4; tries++) begin
+            wait_snapshot_in_flight(1, g);
+            wait_group_on_iq();
+            tick(phase);
+            g = find_snapshot(1);
+          end
+          if (kind == 1) begin
+            wait_group_on_iq();
+            tick(phase);
+            full_flush();
+          end else if (g != null) flush_group(g);
+          tick(30);
+        end
+      end
+    end
+    if (checked("throttle_flush") - checked_before != 28 || model.flushes_seen - flushes_before != 28)
+      model.fail("throttle_flush_cases", $sformatf("%0d of %0d flushes under THROTTLE had their first group checked, expected 28",
+                                                   checked("throttle_flush") - checked_before, model.flushes_seen - flushes_before));
+    cfg_wr(CONTROL, 0);
+    retire_age = 4;
+
     tick(100);
     dec_dependent = 0;
     traffic_off();
@@ -1318,12 +1465,14 @@ module prn_tb;
 
   // PARITY ERRORS AND RECOVERY
   // One flipped bit in each bank; the flush must hold rename until the older groups retire.
+  // Recoveries behind older groups run under THROTTLE, with the bank number as the gap.
   task automatic test_parity();
     prn_group g;
     dec_group_t gs[$];
     for (int bank = 0; bank < 4; bank++) begin
       for (int older = 0; older <= 3; older += 3) begin
         reset_window();
+        cfg_wr(CONTROL, older > 0 ? 32'(1 | (bank << 3)) : 32'h0);
         retire_mode = 0;
         gs.delete();
         for (int i = 0; i < older; i++) gs.push_back(writer_group(3, 4 * i, 0));
@@ -1354,6 +1503,7 @@ module prn_tb;
         branch_pct = 4;
       end
     end
+    cfg_wr(CONTROL, 32'h0);
 
     // a full flush during the recovery drops it
     reset_window();
@@ -1413,6 +1563,8 @@ module prn_tb;
   task automatic test_limits();
     dec_group_t gs[$];
     longint count_then;
+    longint holds_before;
+    longint entries_before;
     longint presented_before;
     int free_left;
 
@@ -1489,6 +1641,43 @@ module prn_tb;
     drain_all();
     model.predict_stalls(0);
 
+    // The same window under THROTTLE with THROTTLE_GAP 3, with retires 2 to 10 cycles apart, so
+    // that a slot frees sometimes with R1 empty and sometimes with R1 holding a group for the
+    // spacing.
+    reset_window();
+    cfg_wr(CONTROL, 32'h19);
+    holds_before = model.slot_holds;
+    entries_before = model.full_entries;
+    model.predict_stalls(1);
+    retire_mode = 0;
+    send(plain_group(1, 1));
+    send(plain_group(1, 0));
+    wait_presented();
+    retire_one();
+    tick(4);
+    for (int i = 0; i < 127; i++) dec_script.push_back(plain_group(1 + i % 8, 1));
+    wait_presented(1000);
+    if (model.inflight_count() != 128 || model.live_count() != 128)
+      model.fail("limits_reached", $sformatf("%0d groups and %0d snapshots live under THROTTLE, expected 128 of each",
+                                             model.inflight_count(), model.live_count()));
+    else model.pass("limits_reached");
+    for (int i = 0; i < 300; i++) dec_script.push_back(plain_group(1 + i % 8, i % 144 != 143));
+    for (int n = 0; (dec_script.size() > 0 || model.pending_count() > 0) && n < 600; n++) begin
+      retire_one();
+      tick(rng.range(1, 9));
+    end
+    $display("INFO cycle %0d: under THROTTLE %0d holds by the slot check alone, %0d entries with every slot live, %0d of %0d slot-held groups entered R1 as the slot freed",
+             cycle, model.slot_holds - holds_before, model.full_entries - entries_before, model.slot_entries_throttled,
+             model.slot_entries_throttled + model.slot_entries_late);
+    if (dec_script.size() > 0 || model.slot_holds == holds_before || model.full_entries == entries_before ||
+        model.slot_entries_throttled == 0)
+      model.fail("window_cases", "the full window under THROTTLE did not hold a group by the slot check alone and let it and one without a snapshot in");
+    else model.pass("window_cases");
+    dec_script.delete();
+    drain_all();
+    model.predict_stalls(0);
+    cfg_wr(CONTROL, 32'h0);
+
     // credits
     reset_window();
     iq_hold = 1;
@@ -1749,6 +1938,9 @@ module prn_tb;
   task automatic test_regs();
     longint count_then;
     prn_group g;
+    bit [31:0] saved;
+    real rate;
+    int exact_before;
     int limits[$] = '{0, 24, 25, 26, 77, 111, 112, 113, 255, 32'h1ff, 32'hffff_ff30};
 
     // read-only and unused addresses, with traffic running across the clock boundary
@@ -1766,11 +1958,33 @@ module prn_tb;
     // CONTROL fields and their effect
     cfg_wr(CONTROL, 32'hffff_fff8);
     cfg_check(CONTROL);
-    count_then = takes;
-    cfg_wr(CONTROL, 32'h1);
-    cfg_check(CONTROL);
-    tick(300);
-    if (takes - count_then < 100) model.fail("throttle", "rename stopped under THROTTLE");
+    for (int gap = 0; gap < 4; gap++) begin
+      cfg_wr(CONTROL, 32'hffff_ffe6 | 32'(gap << 3));
+      expect_field("throttle_gap_field", CONTROL, 32'hffff_ffff, 32'h6 | 32'(gap << 3));
+    end
+    for (int gap = 0; gap < 4; gap++) begin
+      count_then = takes;
+      cfg_wr(CONTROL, 32'(1 | (gap << 3)));
+      cfg_check(CONTROL);
+      tick(300);
+      if (takes - count_then < 240 / (gap + 2))
+        model.fail("throttle", $sformatf("%0d groups taken in 300 cycles under THROTTLE with THROTTLE_GAP %0d",
+                                         takes - count_then, gap));
+    end
+
+    // All ones, as a 1.0 driver might write, read back as 0x1f and space groups five cycles apart.
+    // The value before is put back afterwards.
+    cfg_rd(CONTROL, saved);
+    cfg_wr(CONTROL, 32'hffff_ffff);
+    expect_field("throttle_gap_field", CONTROL, 32'hffff_ffff, 32'h1f);
+    exact_before = checked("throttle_exact");
+    measure_window(300, rate);
+    if (window_gap_min != 5 || checked("throttle_exact") - exact_before < 20)
+      model.fail("throttle_all_ones", $sformatf("CONTROL at all ones: groups at least %0d cycles apart, %0d exact spacings checked",
+                                                window_gap_min, checked("throttle_exact") - exact_before));
+    else model.pass("throttle_all_ones");
+    cfg_wr(CONTROL, saved);
+    expect_field("throttle_gap_field", CONTROL, 32'hffff_ffff, saved);
     cfg_wr(CONTROL, 32'h2);
     cfg_check(CONTROL);
     tick(300);
@@ -1831,8 +2045,10 @@ module prn_tb;
     dec_on = 1;
     flush_per_mille = 8;
     branch_pct = 2;
-    for (int i = 0; i < 12; i++) begin
-      cfg_wr(CONTROL, 32'(rng.range(0, 3)));
+    for (int i = 0; i < 16; i++) begin
+      int fields = rng.range(0, 3);
+      int gap = rng.range(0, 3);
+      cfg_wr(CONTROL, 32'(fields | (gap << 3)));
       tick(rng.range(50, 150));
       cfg_check(rng.range(0, 4));
     end
@@ -1841,6 +2057,20 @@ module prn_tb;
     audit_tags("after the register tests");
   endtask
 
+  // Waits until a reset of this length, asked for now, would end at an edge followed by a whole
+  // clk cycle without a cfg_clk edge, so that clk sees a request raised in that cycle first.
+  task automatic align_reset(int length);
+    real t_end;
+    real next_cfg;
+    for (int n = 0; n < 20; n++) begin
+      t_end = $realtime - 0.1 + (length + 2) * period_ns;
+      next_cfg = cfg_phase_ns + cfg_period_ns * $ceil((t_end - cfg_phase_ns) / cfg_period_ns);
+      if (next_cfg - t_end > period_ns + 0.2) return;
+      tick();
+    end
+    stimulus_fail("no clk cycle clear of cfg_clk edges after the reset");
+  endtask
+
   // CORE RESET ALONE
   // rst_n pulses of 1 to 20 cycles across a read and across a write, with traffic; a group is
   // offered in the first cycle after each reset and the access completes after it.
@@ -1911,21 +2141,67 @@ module prn_tb;
       cfg_check(POOL_LIMIT);
       tick(30);
     end
-    traffic_off();
+
+    // Resets in mid-traffic under THROTTLE with a nonzero gap, and a write of CONTROL raised in
+    // the first clk cycle after each, with THROTTLE set or clear and every gap.
+    for (int k = 0; k < 8; k++) begin
+      int length = 1 + (5 * k) % 13;
+      bit [31:0] after = 32'((k % 2) | (((k / 2) % 4) << 3));
+      cfg_wr(CONTROL, 32'(1 | ((1 + k % 3) << 3)));
+      tick(rng.range(20, 60));
+      align_reset(length);
+      cmd_reset_cycles = length;
+      tick(length + 2);
+      if (model.reset_end != cycle) stimulus_fail($sformatf("the reset ended in cycle %0d, not %0d", model.reset_end, cycle));
+      cfg_wr_at_once(CONTROL, after);
+      if (cfg_raised_after != model.reset_end)
+        stimulus_fail($sformatf("the write was raised after edge %0d, not in the first cycle after the reset", cfg_raised_after));
+      if (first_after_reset_taken != model.reset_end + 1)
+        model.fail("reset_first_cycle", "no group was taken in the first cycle after the reset");
+      else model.pass("reset_first_cycle");
+      cfg_check(CONTROL);
+      tick(rng.range(30, 80));
+    end
+
+    // A reset under THROTTLE for each gap, with dec_ready and iq_valid predicted from the first
+    // cycle after it. The group offered in z + 1 is taken then and presented in z + 5.
+    flush_per_mille = 0;
     cfg_wr(POOL_LIMIT, NUM_PREGS);
+    for (int gap = 0; gap < 4; gap++) begin
+      cfg_wr(CONTROL, 32'(1 | (gap << 3)));
+      tick(rng.range(20, 60));
+      cmd_reset_cycles = 2 + gap;
+      tick(2);
+      model.predict_stalls(1);
+      take_log.delete();
+      take_logging = 1;
+      while (rst_n !== 1'b1 || model.reset_end != cycle) tick();
+      tick(8 + 5 * (gap + 2));
+      take_logging = 0;
+      model.predict_stalls(0);
+      if (take_log.size() == 0 || take_log[0] != model.reset_end + 1)
+        model.fail("reset_first_cycle", "no group was taken in the first cycle after the reset");
+      else model.pass("reset_first_cycle");
+      check_take_rhythm(gap, "after a core reset");
+      tick(rng.range(20, 40));
+    end
+    traffic_off();
     cfg_wr(CONTROL, 0);
     audit_tags("after the core resets");
   endtask
 
   // CONFIGURATION RESET ALONE
+  // Each reset comes under THROTTLE with a nonzero gap. The first access after it, raised in its
+  // first cfg_clk cycle, reads CONTROL back or writes it with THROTTLE set or clear.
   task automatic test_reset_cfg();
     int n;
     dec_on = 1;
     retire_mode = 2;
     retire_age = 2;
     flush_per_mille = 10;
-    for (int k = 0; k < 8; k++) begin
-      cfg_wr(CONTROL, 32'h3);
+    for (int k = 0; k < 12; k++) begin
+      int gap = (k / 3) % 4;
+      cfg_wr(CONTROL, 32'(3 | ((1 + k % 3) << 3)));
       cfg_wr(POOL_LIMIT, 45 + k);
       cfg_wr(INJECT, 32'h6);
       fork
@@ -1943,12 +2219,18 @@ module prn_tb;
       repeat (1 + k % 3) cfg_edge();
       cfg_rst_n = 1;
       cfg_edge();
+      case (k % 3)
+        0: cfg_check(CONTROL);
+        1: cfg_wr(CONTROL, 32'(1 | (gap << 3)));
+        default: cfg_wr(CONTROL, 32'((gap == 0 ? 3 : gap) << 3));
+      endcase
       cfg_check(POOL_LIMIT);
       cfg_check(CONTROL);
       cfg_check(INJECT);
       cfg_check(STATUS);
       tick(rng.range(20, 200));
     end
+    cfg_wr(CONTROL, 32'h0);
 
     // the reset alone takes a pool limit of 63 back to the full pool under traffic
     cfg_wr(POOL_LIMIT, 63);
@@ -2129,8 +2411,9 @@ module prn_tb;
   task automatic cfg_random_accesses(int count);
     for (int i = 0; i < count && !finished; i++) begin
       int a = rng.range(0, 7);
+      int gap = rng.range(0, 3);
       case (rng.range(0, 5))
-        0: cfg_wr(CONTROL, 32'(rng.range(0, 3)));
+        0: cfg_wr(CONTROL, 32'(rng.range(0, 3) | (gap << 3)));
         1: cfg_wr(POOL_LIMIT, 32'(rng.range(20, 130)));
         2: cfg_wr(STATUS, 32'(rng.next()));
         default: cfg_check(a);
