diff --git a/doc/interface.rst b/doc/interface.rst
index bbb7a17..b216ea5 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -34,7 +34,7 @@ Clocks, resets and scan
 =============  ===  =====  ================================================================
 Port           Dir  Width  Description
 =============  ===  =====  ================================================================
-clk            in   1      core clock, 1.143 ns
+clk            in   1      core clock, 1.000 ns (1.143 ns in releases 1.0 and 1.1)
 rst_n          in   1      core reset, active low, synchronous to ``clk``
 cfg_clk        in   1      configuration clock, 10 ns, asynchronous to ``clk``
 cfg_rst_n      in   1      configuration reset, active low, synchronous to ``cfg_clk``
@@ -60,7 +60,8 @@ dec_src_arch      in   96     P number of slot *j* < 3 of op *i* at bits [12 *i*
 dec_dst_valid     in   8      op *i* writes a predicate or FFR
 dec_dst_ffr       in   8      the destination of op *i* is FFR
 dec_dst_arch      in   32     P number of the destination of op *i* at bits [4 *i* +: 4], when not FFR
-dec_first_fault   in   8      op *i* is a fault-only-first load; its FFR destination waits for the partial FFR write
+dec_first_fault   in   8      op *i* is a fault-only-first load; its FFR destination waits for the partial FFR write,
+                              and under ``SNAPSHOT_FF`` the group takes a snapshot
 dec_branch        in   8      op *i* is a branch; the group takes a snapshot
 ================  ===  =====  ======================================================================
 
@@ -149,6 +150,9 @@ presented every cycle, dependent ones included.
 * Every group takes the next group number, one more than the last modulo 128.
 * A group with ``dec_branch`` set on any present op takes a snapshot in the next slot, one more than the last modulo 128.
   Chicken bit ``SNAPSHOT_ALL`` makes every group take one.
+* While ``SNAPSHOT_FF`` is set, a group that holds a fault-only-first load (an op with ``dec_first_fault``,
+  ``dec_dst_valid`` and ``dec_dst_ffr``) takes a snapshot exactly as a group with a branch does. It takes a slot,
+  waits for one when all 128 are live, shows it on ``iq_ckpt``, releases it as any other, and can be flushed to.
 
 Ready bits and wakeups
 ~~~~~~~~~~~~~~~~~~~~~~
@@ -314,7 +318,8 @@ Address  Name          Access  Reset       Fields
                                            [1] SNAPSHOT_ALL: every group takes a snapshot;
                                            [2] PARITY_OFF: restores ignore snapshot parity;
                                            [4:3] THROTTLE_GAP: cycles added to the spacing under
-                                           THROTTLE
+                                           THROTTLE; [5] SNAPSHOT_FF: a group with a fault-only-first
+                                           load takes a snapshot (see `Rename`_)
 1        POOL_LIMIT    RW      NUM_PREGS   [7:0] tags at or above this number are not taken; a write below 25
                                            is taken as 25 and one above ``NUM_PREGS`` as ``NUM_PREGS``, and a
                                            read returns the value in force
@@ -325,7 +330,8 @@ Address  Name          Access  Reset       Fields
                                            [3] FREE: mark every tag free in the next snapshot, parity kept
                                            right; [4] HISTORY: flip the parity of op slot 0 in the next
                                            history entry; each arm bit clears when it has been used
-4        ID            RO      see right   [7:0] ``NUM_PREGS``; [15:8] ``IQ_CREDITS``
+4        ID            RO      see right   [7:0] ``NUM_PREGS``; [15:8] ``IQ_CREDITS``; [19:16] REVISION, 1 in
+                                           this release
 =======  ============  ======  ==========  ==================================================================
 
 The lower bound of 25 (17 committed registers and one full group) keeps rename going at any limit.
@@ -333,6 +339,12 @@ The lower bound of 25 (17 committed registers and one full group) keeps rename g
 ``THROTTLE_GAP`` is new in release 1.1. In release 1.0, bits [4:3] of ``CONTROL`` read 0 and ignore writes, and
 ``THROTTLE`` spaces groups two cycles apart, which is what ``THROTTLE_GAP`` = 0 gives now.
 
+``SNAPSHOT_FF`` and ``REVISION`` are new in release 2.1. In releases 1.0 to 2.0, bit 5 of ``CONTROL`` and bits
+[19:16] of ``ID`` read 0 and ignore writes, and only a branch or ``SNAPSHOT_ALL`` makes a group take a snapshot. With
+``SNAPSHOT_FF`` clear, release 2.1 behaves as release 2.0 in every cycle and differs only in what ``ID`` reads.
+Software that writes ones to the bits that release 2.0 ignored now sets ``SNAPSHOT_FF`` as well, so bit 5 must be
+written 0 unless these snapshots are wanted. A driver can tell release 2.1 from the earlier ones by ``REVISION``.
+
 Requests that meet on one resource
 ----------------------------------
 
@@ -372,9 +384,12 @@ Two wakeup ports with one tag                       The same as one.
 Pool limit written under traffic                    See `Pool limit`_; groups are not stalled by the write itself.
 ``CONTROL`` written under traffic                   ``THROTTLE`` and ``THROTTLE_GAP`` space every group presented
                                                     after ``cfg_ack`` rises (see `Throttle`_), ``SNAPSHOT_ALL``
-                                                    governs every group taken after it and ``PARITY_OFF`` every
-                                                    flush after it. For groups and flushes while the write crosses,
-                                                    either value may apply.
+                                                    and ``SNAPSHOT_FF`` govern every group taken after it and
+                                                    ``PARITY_OFF`` every flush after it. A group takes the
+                                                    snapshot bits as it leaves the input stage for rename, so
+                                                    a group that still waits there when the write takes
+                                                    effect, and every group and flush while the write crosses,
+                                                    may see either value.
 ``STATUS`` cleared as the same error is set         The new error wins and the bit stays set.
 ``INJECT`` written while snapshots are taken        The arm bits apply to the first snapshot, or history entry,
                                                     written after they are in force. One written while the write
diff --git a/rtl/prn_regs.sv b/rtl/prn_regs.sv
index 5bf5233..2c74703 100644
--- a/rtl/prn_regs.sv
+++ b/rtl/prn_regs.sv
@@ -17,6 +17,7 @@ module prn_regs #(
   output logic        throttle,
   output logic [1:0]  throttle_gap,
   output logic        snapshot_all,
+  output logic        snapshot_ff,
   output logic        parity_off,
   output logic [7:0]  pool_limit,
   output logic        inject_parity,
@@ -40,6 +41,7 @@ module prn_regs #(
   localparam logic [7:0] LIMIT_FLOOR = 8'd25;
   localparam logic [7:0] LIMIT_CEILING = 8'(NUM_PREGS);
   localparam logic [7:0] CREDITS = 8'(IQ_CREDITS);
+  localparam logic [3:0] REVISION = 4'd1;
 
   // CROSSING SIGNALS
   logic                  request;        // cfg_clk
@@ -104,8 +106,8 @@ module prn_regs #(
     rdata_id <= read_id;
   end
 
-  // Every field but the credit count of ID fits in the width of the pool limit.
-  assign cfg_rdata = {16'b0, CREDITS & {8{rdata_id}}, 8'(rdata_byte)};
+  // Every field but the credit count and revision of ID fits in the width of the pool limit.
+  assign cfg_rdata = {12'b0, REVISION & {4{rdata_id}}, CREDITS & {8{rdata_id}}, 8'(rdata_byte)};
 
   // CLK: SYNCHRONIZERS
   // The request synchronizer is cleared by the configuration reset, so a request that the
@@ -158,6 +160,7 @@ module prn_regs #(
       throttle <= 1'b0;
       throttle_gap <= 2'b0;
       snapshot_all <= 1'b0;
+      snapshot_ff <= 1'b0;
       parity_off <= 1'b0;
       limit <= LIMIT_BITS'(NUM_PREGS);
     end else begin
@@ -166,6 +169,7 @@ module prn_regs #(
         snapshot_all <= port_wdata[1];
         parity_off <= port_wdata[2];
         throttle_gap <= port_wdata[4:3];
+        snapshot_ff <= port_wdata[5];
       end
       if (write_enable && port_addr == POOL_LIMIT) begin
         limit <= limit_written;
@@ -209,7 +213,7 @@ module prn_regs #(
 
   always_comb begin
     case (port_addr)
-      CONTROL: read_value = LIMIT_BITS'({throttle_gap, parity_off, snapshot_all, throttle});
+      CONTROL: read_value = LIMIT_BITS'({snapshot_ff, throttle_gap, parity_off, snapshot_all, throttle});
       POOL_LIMIT: read_value = limit;
       STATUS: read_value = LIMIT_BITS'({history_error, recovery, parity_error, consistency_error});
       INJECT: read_value = LIMIT_BITS'({inject_history, inject_free, inject_bank, inject_parity});
diff --git a/rtl/prn_top.sv b/rtl/prn_top.sv
index 719185f..835c6d2 100644
--- a/rtl/prn_top.sv
+++ b/rtl/prn_top.sv
@@ -94,6 +94,7 @@ module prn_top #(
   logic       throttle;
   logic [1:0] throttle_gap;
   logic       snapshot_all;
+  logic       snapshot_ff;
   logic       parity_off;
   logic [7:0] pool_limit;
   logic       inject_parity;
@@ -125,6 +126,7 @@ module prn_top #(
     .throttle              (throttle),
     .throttle_gap          (throttle_gap),
     .snapshot_all          (snapshot_all),
+    .snapshot_ff           (snapshot_ff),
     .parity_off            (parity_off),
     .pool_limit            (pool_limit),
     .inject_parity         (inject_parity),
@@ -233,6 +235,7 @@ module prn_top #(
   logic [7:0] group_count;
   logic [7:0] live_count;
   logic [4:0] credits;
+  logic       snapshot_request;
   logic       group_snapshot;
   logic       tags_ok;
   logic       history_ok;
@@ -247,7 +250,8 @@ module prn_top #(
   assign gap_hold = throttle & (r2_valid | (quiet < throttle_gap));
   assign rename = r1_valid & ~squash & ~busy & ~gap_hold;
 
-  assign group_snapshot = group_has_branch | snapshot_all;
+  assign snapshot_request = snapshot_all | (snapshot_ff & |group_first_fault);
+  assign group_snapshot = group_has_branch | snapshot_request;
   assign tags_ok = stage_count_next >= group_dst_count;
   assign history_ok = (group_count + {7'b0, r1_valid}) < 8'd128;
   assign slot_ok = ~group_snapshot | ((live_count + {7'b0, r1_valid & r1_snapshot}) < 8'd128);
@@ -269,7 +273,7 @@ module prn_top #(
 
   always_ff @(posedge clk) begin
     if (advance) begin
-      r1_snapshot_all <= snapshot_all;
+      r1_snapshot_all <= snapshot_request;   // SNAPSHOT_ALL, or SNAPSHOT_FF with a first-fault load
     end
   end
 
diff --git a/tb/prn_model.sv b/tb/prn_model.sv
index 15b1392..efe4711 100644
--- a/tb/prn_model.sv
+++ b/tb/prn_model.sv
@@ -8,6 +8,7 @@ package prn_model_pkg;
   localparam int FFR        = 16;
   localparam int LIMIT_MIN  = 25;
   localparam int RESTORE_MAX = 4;
+  localparam int REVISION = 1;
   localparam int FULL_FLUSH_LATENCY = 2;
   localparam real CFG_PERIOD = 10.0;
   // groups that the input register, the two-entry skid buffer and R1 can hold while rename holds
@@ -172,6 +173,7 @@ package prn_model_pkg;
     int         inject_bank;
     bit         inject_free;
     bit         inject_history;
+    string      snapshot_cause;   // branch, first_fault or all
     longint     renamed_at;       // edge at which it entered R2, in the stall prediction
     bit         takes_slot;
 
@@ -199,6 +201,11 @@ package prn_model_pkg;
       return (op_valid & branch) != 0;
     endfunction
 
+    function bit holds_ff();
+      for (int i = 0; i < 8; i++) if (ff(i)) return 1;
+      return 0;
+    endfunction
+
     function int dst_count();
       int n = 0;
       for (int i = 0; i < 8; i++) if (writes(i)) n++;
@@ -217,6 +224,7 @@ package prn_model_pkg;
   typedef struct {
     longint flush_cycle;
     string  kind;
+    string  snapshot;
     int     group;
     longint first_take;
     bit     active;
@@ -295,6 +303,8 @@ package prn_model_pkg;
     int       restore_max = 0;
     int       restores_measured = 0;
     int       restore_log[$];
+    int       ff_restores = 0;
+    int       ff_restore_max = -1;
 
     // parity recovery
     bit       recovering = 0;
@@ -333,6 +343,7 @@ package prn_model_pkg;
     longint   timed_cycles = 0;
     longint   ready_low_cycles = 0;
     longint   slot_holds = 0;        // a group with a snapshot held by the slot check alone
+    longint   ff_slot_holds = 0;     // the same, for a group whose snapshot SNAPSHOT_FF asks for
     longint   full_entries = 0;      // a group without one entering R1 with every slot taken
     int       timing_gap = -1;       // THROTTLE_GAP in force, or -1 with THROTTLE clear
     int       quiet = 3;
@@ -381,6 +392,8 @@ package prn_model_pkg;
     longint   wp_groups = 0;
     longint   flushes_seen = 0;
     longint   retired_groups = 0;
+    longint   ff_snapshots = 0;         // snapshots that SNAPSHOT_FF alone asked for
+    longint   ff_unsnapped = 0;         // first-fault groups without a branch and no snapshot, SNAPSHOT_FF clear
     int       latency_hist[int];
 
     // REGISTER STATE
@@ -464,6 +477,18 @@ package prn_model_pkg;
       return !control_bit_may(b, !v);
     endfunction
 
+    // the snapshot rule with CONTROL at value v
+    function bit snapshot_under(prn_group g, int v);
+      return g.snap_request() || v[1] || (v[5] && g.holds_ff());
+    endfunction
+
+    function bit snapshot_may(prn_group g, bit taken);
+      int vals[$];
+      reg_control.held(t_now - clk_ns(4), t_now, vals);
+      foreach (vals[i]) if (snapshot_under(g, vals[i]) == taken) return 1;
+      return 0;
+    endfunction
+
     // THROTTLE surely set from lo to now, with one THROTTLE_GAP throughout
     function bit spacing_known(realtime lo, output int gap);
       int vals[$];
@@ -704,13 +729,12 @@ package prn_model_pkg;
       int pending_dsts = 0;
       int pending_snaps = 0;
       bit ok = 1;
-      bit snapshot_all_may = control_bit_may(1, 1);
       int pending_groups = 0;
       foreach (xfer[i]) begin
         if (xfer[i].take_cycle <= last_flush) continue;
         pending_groups++;
         pending_dsts += xfer[i].dst_count();
-        if (xfer[i].snap_request() || snapshot_all_may) pending_snaps++;
+        if (snapshot_may(xfer[i], 1)) pending_snaps++;
       end
       if (!cfg_certain(reg_limit, v)) short_of = "pool limit write";
       else if (IQ_CREDITS - outstanding() - pending_groups < 3) short_of = "credits";
@@ -915,12 +939,25 @@ package prn_model_pkg;
       else next_group = (exp_group + 1) % 128;
 
       // snapshot flag and slot
-      exp_ckpt_may1 = g.snap_request() || control_bit_may(1, 1);
-      exp_ckpt_may0 = !g.snap_request() && control_bit_may(1, 0);
+      exp_ckpt_may1 = snapshot_may(g, 1);
+      exp_ckpt_may0 = snapshot_may(g, 0);
       if ($isunknown(s.iq_ckpt_valid)) fail("snapshot", "iq_ckpt_valid is unknown");
-      else if (s.iq_ckpt_valid && !exp_ckpt_may1) fail("snapshot", "a group without a branch took a snapshot");
-      else if (!s.iq_ckpt_valid && !exp_ckpt_may0) fail("snapshot", "a group with a branch took no snapshot");
-      else pass("snapshot");
+      else if (s.iq_ckpt_valid && !exp_ckpt_may1)
+        fail("snapshot", g.holds_ff() ? "a group with a first-fault load and no branch took a snapshot with SNAPSHOT_FF and SNAPSHOT_ALL clear"
+                                      : "a group without a branch took a snapshot");
+      else if (!s.iq_ckpt_valid && !exp_ckpt_may0)
+        fail("snapshot", g.snap_request() ? "a group with a branch took no snapshot"
+                                          : "a group took no snapshot that CONTROL asks for");
+      else begin
+        pass("snapshot");
+        if (g.holds_ff() && !g.snap_request() && control_bit_certain(1, 0)) begin
+          if (s.iq_ckpt_valid && control_bit_certain(5, 1)) ff_snapshots++;
+          if (!s.iq_ckpt_valid && control_bit_certain(5, 0)) ff_unsnapped++;
+        end
+      end
+      if (g.snap_request()) g.snapshot_cause = "branch";
+      else if (g.holds_ff() && control_bit_certain(1, 0)) g.snapshot_cause = "first_fault";
+      else g.snapshot_cause = "all";
       if (s.iq_ckpt_valid === 1'b1) check_slot(g, wp);
 
       // sources and destinations
@@ -1130,11 +1167,12 @@ package prn_model_pkg;
     endfunction
 
     // RESTORE LATENCY
-    function void start_restore(string kind, int group);
+    function void start_restore(string kind, int group, string snapshot = "");
       if (restore.active)
         $display("RESTORE %s flush_cycle=%0d dropped by the flush in cycle %0d", restore.kind, restore.flush_cycle, cycle);
       restore.active = 1;
       restore.kind = kind;
+      restore.snapshot = snapshot;
       restore.flush_cycle = cycle;
       restore.group = group;
       restore.first_take = -1;
@@ -1145,6 +1183,7 @@ package prn_model_pkg;
       longint a;
       int latency;
       bit exact;
+      string snapshot;
       if (recovering) begin
         end_recovery();
         return;
@@ -1154,22 +1193,27 @@ package prn_model_pkg;
       a = g.take_cycle;
       latency = int'(cycle - f - 3);
       exact = (a == f + 1) || (cycle > a + PRESENT_LATENCY);
+      snapshot = restore.snapshot == "" ? "" : {" snapshot=", restore.snapshot};
       restore.active = 0;
       if (exact && last_res_bad < a) begin
         restore_log.push_back(latency);
         restores_measured++;
         if (latency > restore_max) restore_max = latency;
         if (!restore_seen.exists(restore.kind) || latency > restore_seen[restore.kind]) restore_seen[restore.kind] = latency;
-        $display("RESTORE %s flush_cycle=%0d group=%0d latency=%0d", restore.kind, f, restore.group, latency);
+        if (restore.snapshot == "first_fault") begin
+          ff_restores++;
+          if (latency > ff_restore_max) ff_restore_max = latency;
+        end
+        $display("RESTORE %s flush_cycle=%0d group=%0d%s latency=%0d", restore.kind, f, restore.group, snapshot, latency);
         if (latency > RESTORE_MAX)
           fail("restore_latency", $sformatf("restore of the flush in cycle %0d took %0d cycles", f, latency));
         else pass("restore_latency");
       end else if (exact) begin
-        $display("RESTORE %s flush_cycle=%0d group=%0d latency<=%0d (short of %s in cycle %0d)",
-                 restore.kind, f, restore.group, latency, last_short_of, last_res_bad);
+        $display("RESTORE %s flush_cycle=%0d group=%0d%s latency<=%0d (short of %s in cycle %0d)",
+                 restore.kind, f, restore.group, snapshot, latency, last_short_of, last_res_bad);
       end else begin
-        $display("RESTORE %s flush_cycle=%0d group=%0d latency<=%0d (first group taken in cycle %0d)",
-                 restore.kind, f, restore.group, int'(a - f), a);
+        $display("RESTORE %s flush_cycle=%0d group=%0d%s latency<=%0d (first group taken in cycle %0d)",
+                 restore.kind, f, restore.group, snapshot, int'(a - f), a);
       end
     endfunction
 
@@ -1226,7 +1270,6 @@ package prn_model_pkg;
     // The state going in is that of cycle c, as the registers hold it after edge c - 1; the state
     // going out is that of cycle c + 1.
     function void timing_step(prn_sample_t s, prn_group taken);
-      bit       snapshot_all;
       bit       r1_valid;
       bit       r2_valid;
       bit       head_slot;
@@ -1247,12 +1290,12 @@ package prn_model_pkg;
       else if (spacing_known(t_now - clk_ns(4), gap)) timing_gap = gap;
       else timing_gap = -2;
       if (s.rob_flush_valid === 1'b1 || s.rob_flush_all === 1'b1 || timing_gap == -2 ||
-          !(control_bit_certain(1, 0) || control_bit_certain(1, 1))) begin
-        fail("stimulus", "a flush or a change of THROTTLE, THROTTLE_GAP or SNAPSHOT_ALL while the stall prediction is on");
+          !(control_bit_certain(1, 0) || control_bit_certain(1, 1)) ||
+          !(control_bit_certain(5, 0) || control_bit_certain(5, 1))) begin
+        fail("stimulus", "a flush or a change of THROTTLE, THROTTLE_GAP, SNAPSHOT_ALL or SNAPSHOT_FF while the stall prediction is on");
         timing_on = 0;
         return;
       end
-      snapshot_all = control_bit_certain(1, 1);
 
       // outputs of this cycle
       if (s.dec_ready !== ready_expected)
@@ -1271,7 +1314,7 @@ package prn_model_pkg;
       r1_valid = r1_group != null;
       r2_valid = r2_group != null;
       head = stage_groups.size() > 0 ? stage_groups[0] : null;
-      head_slot = head != null && (head.snap_request() || snapshot_all);
+      head_slot = head != null && snapshot_may(head, 1);
       if (head != null && head.dst_count() > 0 && free_settled() - pending_dsts() < 8) begin
         fail("stimulus", "a group with destinations is offered with few tags while the stall prediction is on");
         timing_on = 0;
@@ -1294,6 +1337,7 @@ package prn_model_pkg;
       end
       if (head != null && history_ok && credit_ok) begin
         if (!slot_ok) slot_holds++;
+        if (!slot_ok && !head.snap_request() && control_bit_certain(1, 0)) ff_slot_holds++;
         else if (!head_slot && slots_seen >= 128) full_entries++;
       end
       head_slot_held = head != null && history_ok && credit_ok && !slot_ok;
@@ -1336,7 +1380,7 @@ package prn_model_pkg;
     function void squash_pending();
       bit maybe_snapshot = 0;
       while (xfer.size() > 0 && xfer[0].take_cycle <= squash_upto) begin
-        if (xfer[0].snap_request() || control_bit_may(1, 1)) maybe_snapshot = 1;
+        if (snapshot_may(xfer[0], 1)) maybe_snapshot = 1;
         void'(xfer.pop_front());
         squashed_groups++;
       end
@@ -1467,7 +1511,7 @@ package prn_model_pkg;
       squash_at = cycle + 1;
       squash_upto = cycle;
       squash_full = 0;
-      start_restore("flush", g.number);
+      start_restore("flush", g.number, g.snapshot_cause);
 
       if (g.inject_parity) begin
         if (!cfg_certain(reg_control, po)) begin
@@ -1563,7 +1607,7 @@ package prn_model_pkg;
 
     function void register_write(int addr, bit [31:0] data, realtime t_req, realtime t_ack, bit begin_part);
       case (addr)
-        0: write_timeline(reg_control, int'(data[4:0]), t_req, t_ack, begin_part);
+        0: write_timeline(reg_control, int'(data[5:0]), t_req, t_ack, begin_part);
         1: begin
           int v = clamp_limit(int'(data[7:0]));
           if (!begin_part) begin
@@ -1598,7 +1642,7 @@ package prn_model_pkg;
     function void check_read(int addr, bit [31:0] data, realtime lo, realtime hi);
       bit ok = 1;
       case (addr)
-        0: ok = data[31:5] == 0 && field_ok(reg_control, int'(data[4:0]), lo, hi);
+        0: ok = data[31:6] == 0 && field_ok(reg_control, int'(data[5:0]), lo, hi);
         1: ok = data[31:8] == 0 && field_ok(reg_limit, int'(data[7:0]), lo, hi);
         2: ok = data[31:4] == 0 && field_ok(st_consistency, int'(data[0]), lo, hi) &&
                 field_ok(st_parity, int'(data[1]), lo, hi) && field_ok(st_recovery, int'(data[2]), lo, hi) &&
@@ -1606,7 +1650,7 @@ package prn_model_pkg;
         3: ok = data[31:5] == 0 && field_ok(inj_parity, int'(data[0]), lo, hi) &&
                 field_ok(inj_bank, int'(data[2:1]), lo, hi) && field_ok(inj_free, int'(data[3]), lo, hi) &&
                 field_ok(inj_history, int'(data[4]), lo, hi);
-        4: ok = data == {16'd0, 8'(IQ_CREDITS), 8'(NUM_PREGS)};
+        4: ok = data == {12'd0, 4'(REVISION), 8'(IQ_CREDITS), 8'(NUM_PREGS)};
         default: ok = data == 0;
       endcase
       if (!ok) fail("register_read", $sformatf("address %0d reads 0x%08x, expected %s", addr, data, expected_text(addr)));
@@ -1623,7 +1667,7 @@ package prn_model_pkg;
                                        st_consistency.last() != 0});
         3: return $sformatf("0x%08x", {inj_history.last() != 0, inj_free.last() != 0, 2'(inj_bank.last()),
                                        inj_parity.last() != 0});
-        4: return $sformatf("0x%08x", {16'd0, 8'(IQ_CREDITS), 8'(NUM_PREGS)});
+        4: return $sformatf("0x%08x", {12'd0, 4'(REVISION), 8'(IQ_CREDITS), 8'(NUM_PREGS)});
         default: return "0";
       endcase
     endfunction
@@ -1744,9 +1788,11 @@ package prn_model_pkg;
                max_inflight, max_live, min_free, restores_measured, cfg_reads, cfg_writes);
       $display("SUMMARY presented_after_flush=%0d recoveries=%0d recoveries_dropped=%0d recoveries_dropped_unchecked=%0d",
                wp_groups, recovery_log.size(), recoveries_dropped, recoveries_unchecked);
+      $display("SUMMARY first_fault_snapshots=%0d first_fault_groups_without=%0d first_fault_restores=%0d first_fault_restore_max=%0d",
+               ff_snapshots, ff_unsnapped, ff_restores, ff_restore_max);
       if (timed_cycles > 0)
-        $display("SUMMARY stall_prediction cycles=%0d ready_low=%0d slot_holds=%0d entries_with_every_slot_taken=%0d spacing_holds=%0d throttled_slot_entries=%0d/%0d",
-                 timed_cycles, ready_low_cycles, slot_holds, full_entries, spacing_holds, slot_entries_throttled,
+        $display("SUMMARY stall_prediction cycles=%0d ready_low=%0d slot_holds=%0d first_fault_slot_holds=%0d entries_with_every_slot_taken=%0d spacing_holds=%0d throttled_slot_entries=%0d/%0d",
+                 timed_cycles, ready_low_cycles, slot_holds, ff_slot_holds, full_entries, spacing_holds, slot_entries_throttled,
                  slot_entries_throttled + slot_entries_late);
       foreach (latency_hist[k]) line = {line, $sformatf(" %0d:%0d", k, latency_hist[k])};
       $display("SUMMARY edges_from_take_to_present%s", line);
diff --git a/tb/prn_tb.sv b/tb/prn_tb.sv
index 95c37ba..0b39eb9 100644
--- a/tb/prn_tb.sv
+++ b/tb/prn_tb.sv
@@ -633,6 +633,12 @@ module prn_tb;
     return g;
   endfunction
 
+  // a group of n ops whose first is a fault-only-first load of FFR, with an optional branch
+  function automatic dec_group_t ff_group(int n, bit branch);
+    dec_group_t g = plain_group(n, branch);
+    return with_op(g, 0, FFR, 1, -1, -1, 0, 1, g.branch[0]);
+  endfunction
+
   // a group whose first d ops each write a P register
   function automatic dec_group_t writer_group(int d, int first_reg, bit branch);
     dec_group_t g = empty_group();
@@ -772,8 +778,10 @@ module prn_tb;
   logic      cfg_ack_seen = 0;
   logic [31:0] cfg_rdata_seen = 0;
   realtime   cfg_edge_time = 0;
+  longint    cfg_ack_cycle = 0;     // clk edges counted when cfg_ack was last seen to rise
 
   always @(posedge cfg_clk) begin
+    if (cfg_ack === 1'b1 && cfg_ack_seen !== 1'b1) cfg_ack_cycle <= cycle;
     cfg_ack_seen <= cfg_ack;
     cfg_rdata_seen <= cfg_rdata;
     cfg_edge_time <= $realtime;
@@ -1588,8 +1596,11 @@ module prn_tb;
     else model.pass("tag_stall");
     dec_script.delete();
 
-    // 128 groups in flight and 128 live snapshots, with dec_ready and iq_valid predicted every cycle
+    // 128 groups in flight and 128 live snapshots, with dec_ready and iq_valid predicted every cycle.
+    // SNAPSHOT_FF is set, and every other group takes its slot for a first-fault load instead of a
+    // branch; all of them would need more tags than the pool has.
     reset_window();
+    cfg_wr(CONTROL, 32'h20);
     model.predict_stalls(1);
     retire_mode = 0;
     send(plain_group(1, 1));
@@ -1597,23 +1608,23 @@ module prn_tb;
     wait_presented();
     retire_one();
     tick(4);
-    for (int i = 0; i < 127; i++) dec_script.push_back(plain_group(1 + i % 8, 1));
+    for (int i = 0; i < 127; i++) dec_script.push_back(i % 2 ? plain_group(1 + i % 8, 1) : ff_group(1 + i % 8, 0));
     wait_presented(500);
     $display("INFO cycle %0d: %0d groups in flight, %0d live snapshots", cycle, model.inflight_count(), model.live_count());
     if (model.inflight_count() != 128 || model.live_count() != 128)
       model.fail("limits_reached", $sformatf("%0d groups and %0d snapshots live, expected 128 of each",
                                              model.inflight_count(), model.live_count()));
     else model.pass("limits_reached");
-    // With both full, a branch group waits. Retiring the plain group makes the first branch group
-    // the oldest in flight, which releases the slot held for the retired one.
+    // With both full, a first-fault group waits. Retiring the plain group makes the first group
+    // with a snapshot the oldest in flight, which releases the slot held for the retired one.
     count_then = model.groups_presented;
-    dec_script.push_back(plain_group(2, 1));
+    dec_script.push_back(ff_group(2, 0));
     tick(60);
-    if (model.groups_presented != count_then) model.fail("snapshot_stall", "a group renamed with 128 snapshots live");
+    if (model.groups_presented != count_then) model.fail("snapshot_stall", "a first-fault group renamed with 128 snapshots live");
     retire_one();
     tick(30);
     if (model.groups_presented != count_then + 1)
-      model.fail("snapshot_release", "a branch group still waits after its oldest snapshot's slot was released");
+      model.fail("snapshot_release", "a first-fault group still waits after the oldest snapshot's slot was released");
     else model.pass("snapshot_release");
     dec_script.push_back(plain_group(2, 0));
     tick(60);
@@ -1624,18 +1635,20 @@ module prn_tb;
     else model.pass("snapshot_stall");
 
     // Decode offers groups back to back while the window stays full, and the oldest group retires
-    // one at a time after gaps of zero to five cycles. One group in 144 has no branch and leaves
-    // the window 16 retires before the next one comes, so that in between every group in flight
-    // holds a snapshot and each branch group waits a cycle for the late release.
-    for (int i = 0; i < 400; i++) dec_script.push_back(plain_group(1 + i % 8, i % 144 != 143));
+    // one at a time after gaps of zero to five cycles. One group in 144 takes no snapshot and
+    // leaves the window 16 retires before the next one comes, so that in between every group in
+    // flight holds a snapshot and each group with one waits a cycle for the late release.
+    for (int i = 0; i < 400; i++)
+      dec_script.push_back(i % 144 == 143 ? plain_group(1 + i % 8, 0) : (i % 2 ? plain_group(1 + i % 8, 1) : ff_group(1 + i % 8, 0)));
     for (int n = 0; (dec_script.size() > 0 || model.pending_count() > 0) && n < 600; n++) begin
       retire_one();
       tick(rng.range(0, 5));
     end
     $display("INFO cycle %0d: %0d cycles predicted, dec_ready low in %0d, %0d holds by the slot check alone, %0d entries with every slot live",
              cycle, model.timed_cycles, model.ready_low_cycles, model.slot_holds, model.full_entries);
-    if (dec_script.size() > 0 || model.ready_low_cycles == 0 || model.slot_holds == 0 || model.full_entries == 0)
-      model.fail("window_cases", "the full window did not fill the input stage, hold a group by the slot check alone and let one without a snapshot in");
+    if (dec_script.size() > 0 || model.ready_low_cycles == 0 || model.slot_holds == 0 || model.full_entries == 0 ||
+        model.ff_slot_holds == 0)
+      model.fail("window_cases", "the full window did not fill the input stage, hold a first-fault group by the slot check alone and let one without a snapshot in");
     else model.pass("window_cases");
     dec_script.delete();
     drain_all();
@@ -1822,13 +1835,90 @@ module prn_tb;
     send(with_op(empty_group(), 0, -1, 2, -1, -1, 1));
     wait_presented();
 
-    // FFR-heavy traffic with flushes
+    // SNAPSHOT_FF
+    // A group with a qualified first-fault load takes a snapshot as a branch group does. A
+    // first-fault flag on a P destination, on an FFR destination that is not written or on an
+    // absent op asks for none.
+    reset_window();
+    cfg_wr(CONTROL, 32'h20);
+    cfg_check(CONTROL);
+    retire_mode = 0;
+    d = with_op(empty_group(), 0, 4, 1, -1, -1, 0, 1);
+    d = with_op(d, 1, -1, 2, -1, -1, 1, 1);
+    d.dst_ffr[1] = 1;
+    d.dst_valid[2] = 1;
+    d.dst_ffr[2] = 1;
+    d.first_fault[2] = 1;
+    send(d);
+    for (int i = 0; i < 4; i++) begin
+      d = writer_group(2, 4 * i, 0);
+      gs.push_back(with_op(d, 2 + i % 2, FFR, 4 * i + 1, -1, -1, 1, 1));
+    end
+    send_queue(gs);
+    wait_presented();
+    if (model.live_count() != 4)
+      model.fail("snapshot_ff", $sformatf("%0d snapshots live after four first-fault groups and one with unqualified flags",
+                                          model.live_count()));
+    else model.pass("snapshot_ff");
+
+    // flushes to the youngest and then the oldest first-fault snapshot, each with the map read back
+    g = find_snapshot(1);
+    if (g != null) flush_measured(g);
+    tick(10);
+    send(reader_group());
+    wait_presented();
+    g = find_snapshot(0);
+    if (g != null) flush_measured(g);
+    tick(10);
+    send(reader_group());
+    wait_presented();
+    audit_tags("after flushes to first-fault snapshots");
+
+    // a first-fault group behind a full window of them, flushed with the group after it in flight
+    reset_window();
+    retire_mode = 0;
+    gs.delete();
+    for (int i = 0; i < 6; i++) gs.push_back(i % 2 ? ff_group(3, 0) : writer_group(3, 5 * i, 0));
+    send_queue(gs);
+    wait_presented();
+    g = model.inflight[3];
+    if (g.has_ckpt) flush_measured(g);
+    else model.fail("snapshot_ff", "a first-fault group took no snapshot with SNAPSHOT_FF set");
+    tick(10);
+    send(reader_group());
+    wait_presented();
+
+    // FFR-heavy traffic with flushes, with SNAPSHOT_FF clear and then set under the traffic, and
+    // flushes to first-fault snapshots that measure the restore
+    cfg_wr(CONTROL, 32'h0);
     ffr_dst_pct = 40;
     ff_pct = 50;
     retire_mode = 2;
     retire_age = 3;
     branch_pct = 10;
-    random_traffic(3000, 15, 2);
+    dec_on = 1;
+    flush_per_mille = 15;
+    flush_all_per_mille = 2;
+    tick(1500);
+    cfg_wr(CONTROL, 32'h20);
+    branch_pct = 2;
+    flush_per_mille = 20;
+    tick(1500);
+    flush_per_mille = 0;
+    flush_all_per_mille = 0;
+    for (int i = 0; i < 8; i++) begin
+      tick(rng.range(20, 40));
+      g = null;
+      foreach (model.inflight[k]) if (model.inflight[k].has_ckpt && model.inflight[k].snapshot_cause == "first_fault") g = model.inflight[k];
+      if (g != null) flush_measured(g);
+    end
+    traffic_off();
+    $display("INFO cycle %0d: %0d snapshots for first-fault loads alone, %0d first-fault groups without one, %0d restores of them measured, the longest %0d cycles",
+             cycle, model.ff_snapshots, model.ff_unsnapped, model.ff_restores, model.ff_restore_max);
+    if (model.ff_snapshots < 20 || model.ff_unsnapped < 20 || model.ff_restores < 5)
+      model.fail("snapshot_ff_cases", "too few first-fault groups with and without a snapshot, or restores of their snapshots");
+    else model.pass("snapshot_ff_cases");
+    cfg_wr(CONTROL, 32'h0);
     audit_tags("after the first-fault traffic");
   endtask
 
@@ -1935,6 +2025,67 @@ module prn_tb;
   endtask
 
   // REGISTER PORT
+  // Every first-fault group taken after cfg_ack rises follows the new value, and every one
+  // presented before the request is raised the old value. Either may apply in between.
+  task automatic snapshot_ff_write(bit value);
+    int saved_branch = branch_pct;
+    int saved_ffr = ffr_dst_pct;
+    int saved_ff = ff_pct;
+    longint raised;
+    longint acked;
+    longint first_new = -1;
+    int old_count = 0;
+    int crossed_count = 0;
+    int new_count = 0;
+    prn_group seen[$];
+    branch_pct = 0;
+    ffr_dst_pct = 40;
+    ff_pct = 60;
+    dec_on = 1;
+    tick(10);
+    for (int n = 0; n < 40; n++) begin
+      tick();
+      if (model.last_present == cycle && model.last_group != null) seen.push_back(model.last_group);
+    end
+    fork
+      cfg_wr(CONTROL, value ? 32'h20 : 32'h0);
+    join_none
+    do begin
+      tick();
+      if (model.last_present == cycle && model.last_group != null) seen.push_back(model.last_group);
+    end while (cfg_busy || seen[seen.size()-1].take_cycle <= cfg_ack_cycle + 40);
+    raised = cfg_raised_after;
+    acked = cfg_ack_cycle;
+    foreach (seen[i]) begin
+      prn_group g = seen[i];
+      if (!g.holds_ff()) continue;
+      if (g.take_cycle > acked) begin
+        new_count++;
+        if (g.has_ckpt != value)
+          model.fail("snapshot_ff_write", $sformatf("group taken in cycle %0d, after cfg_ack in cycle %0d, has iq_ckpt_valid %0d",
+                                                    g.take_cycle, acked, g.has_ckpt));
+        else model.pass("snapshot_ff_write");
+      end else if (g.present_cycle <= raised) begin
+        old_count++;
+        if (g.has_ckpt == value)
+          model.fail("snapshot_ff_write", $sformatf("group presented in cycle %0d, before the request after cycle %0d, has iq_ckpt_valid %0d",
+                                                    g.present_cycle, raised, g.has_ckpt));
+        else model.pass("snapshot_ff_write");
+      end else begin
+        crossed_count++;
+        if (first_new < 0 && g.has_ckpt == value) first_new = g.take_cycle;
+      end
+    end
+    $display("INFO cycle %0d: SNAPSHOT_FF written to %0d, request after cycle %0d, cfg_ack in cycle %0d; first-fault groups: %0d before, %0d while the write crossed (the new value from the one taken in cycle %0d), %0d after",
+             cycle, value, raised, acked, old_count, crossed_count, first_new, new_count);
+    if (old_count < 5 || new_count < 10) model.fail("snapshot_ff_write", "too few first-fault groups around the write");
+    traffic_off();
+    branch_pct = saved_branch;
+    ffr_dst_pct = saved_ffr;
+    ff_pct = saved_ff;
+    wait_pipeline_empty();
+  endtask
+
   task automatic test_regs();
     longint count_then;
     prn_group g;
@@ -1943,6 +2094,10 @@ module prn_tb;
     int exact_before;
     int limits[$] = '{0, 24, 25, 26, 77, 111, 112, 113, 255, 32'h1ff, 32'hffff_ff30};
 
+    // SNAPSHOT_FF is clear after the configuration reset, and ID gives the revision
+    expect_field("snapshot_ff_reset", CONTROL, 32'hffff_ffff, 32'h0);
+    expect_field("revision", ID, 32'hffff_0000, 32'h0001_0000);
+
     // read-only and unused addresses, with traffic running across the clock boundary
     dec_on = 1;
     retire_mode = 2;
@@ -1960,8 +2115,12 @@ module prn_tb;
     cfg_check(CONTROL);
     for (int gap = 0; gap < 4; gap++) begin
       cfg_wr(CONTROL, 32'hffff_ffe6 | 32'(gap << 3));
-      expect_field("throttle_gap_field", CONTROL, 32'hffff_ffff, 32'h6 | 32'(gap << 3));
+      expect_field("throttle_gap_field", CONTROL, 32'hffff_ffff, 32'h26 | 32'(gap << 3));
     end
+    cfg_wr(CONTROL, 32'hffff_ffdf);
+    expect_field("snapshot_ff_field", CONTROL, 32'hffff_ffff, 32'h1f);
+    cfg_wr(CONTROL, 32'h20);
+    expect_field("snapshot_ff_field", CONTROL, 32'hffff_ffff, 32'h20);
     for (int gap = 0; gap < 4; gap++) begin
       count_then = takes;
       cfg_wr(CONTROL, 32'(1 | (gap << 3)));
@@ -1972,11 +2131,11 @@ module prn_tb;
                                          takes - count_then, gap));
     end
 
-    // All ones, as a 1.0 driver might write, read back as 0x1f and space groups five cycles apart.
-    // The value before is put back afterwards.
+    // All ones, as an older driver might write, read back as 0x3f and space groups five cycles
+    // apart. The value before is put back afterwards.
     cfg_rd(CONTROL, saved);
     cfg_wr(CONTROL, 32'hffff_ffff);
-    expect_field("throttle_gap_field", CONTROL, 32'hffff_ffff, 32'h1f);
+    expect_field("throttle_gap_field", CONTROL, 32'hffff_ffff, 32'h3f);
     exact_before = checked("throttle_exact");
     measure_window(300, rate);
     if (window_gap_min != 5 || checked("throttle_exact") - exact_before < 20)
@@ -1993,6 +2152,11 @@ module prn_tb;
     cfg_wr(CONTROL, 32'h0);
     cfg_check(CONTROL);
 
+    // SNAPSHOT_FF set and cleared under a stream of groups without a branch, most of them with a
+    // first-fault load
+    snapshot_ff_write(1);
+    snapshot_ff_write(0);
+
     // POOL_LIMIT clamping
     foreach (limits[i]) begin
       cfg_wr(POOL_LIMIT, limits[i]);
@@ -2040,15 +2204,15 @@ module prn_tb;
     cfg_wr(STATUS, 32'h2);
     expect_field("status_w1c", STATUS, 32'h7, 32'h0);
 
-    // SNAPSHOT_ALL and THROTTLE under random traffic, written at random times
+    // SNAPSHOT_ALL, SNAPSHOT_FF and THROTTLE under random traffic, written at random times
     retire_mode = 2;
     dec_on = 1;
     flush_per_mille = 8;
     branch_pct = 2;
     for (int i = 0; i < 16; i++) begin
-      int fields = rng.range(0, 3);
+      int fields = rng.range(0, 7);
       int gap = rng.range(0, 3);
-      cfg_wr(CONTROL, 32'(fields | (gap << 3)));
+      cfg_wr(CONTROL, 32'((fields & 3) | (gap << 3) | ((fields >> 2) << 5)));
       tick(rng.range(50, 150));
       cfg_check(rng.range(0, 4));
     end
@@ -2201,7 +2365,7 @@ module prn_tb;
     flush_per_mille = 10;
     for (int k = 0; k < 12; k++) begin
       int gap = (k / 3) % 4;
-      cfg_wr(CONTROL, 32'(3 | ((1 + k % 3) << 3)));
+      cfg_wr(CONTROL, 32'(3 | ((1 + k % 3) << 3) | 32'h20));
       cfg_wr(POOL_LIMIT, 45 + k);
       cfg_wr(INJECT, 32'h6);
       fork
@@ -2224,6 +2388,7 @@ module prn_tb;
         1: cfg_wr(CONTROL, 32'(1 | (gap << 3)));
         default: cfg_wr(CONTROL, 32'((gap == 0 ? 3 : gap) << 3));
       endcase
+      expect_field("snapshot_ff_reset", CONTROL, 32'h20, 32'h0);
       cfg_check(POOL_LIMIT);
       cfg_check(CONTROL);
       cfg_check(INJECT);
@@ -2408,18 +2573,26 @@ module prn_tb;
   endtask
 
   // RANDOM
+  bit cfg_random_stop = 0;
+  bit cfg_random_running = 0;
+
   task automatic cfg_random_accesses(int count);
-    for (int i = 0; i < count && !finished; i++) begin
+    cfg_random_running = 1;
+    for (int i = 0; i < count && !finished && !cfg_random_stop; i++) begin
       int a = rng.range(0, 7);
       int gap = rng.range(0, 3);
       case (rng.range(0, 5))
-        0: cfg_wr(CONTROL, 32'(rng.range(0, 3) | (gap << 3)));
+        0: begin
+          int fields = rng.range(0, 7);
+          cfg_wr(CONTROL, 32'((fields & 3) | (gap << 3) | ((fields >> 2) << 5)));
+        end
         1: cfg_wr(POOL_LIMIT, 32'(rng.range(20, 130)));
         2: cfg_wr(STATUS, 32'(rng.next()));
         default: cfg_check(a);
       endcase
       repeat (rng.range(1, 20)) @(posedge cfg_clk);
     end
+    cfg_random_running = 0;
   endtask
 
   task automatic test_random();
@@ -2453,6 +2626,9 @@ module prn_tb;
         traffic_off();
       end
     end
+    // The accesses end before the audit, whose count a pool limit written under it would upset.
+    cfg_random_stop = 1;
+    wait (!cfg_random_running);
     wait (!cfg_busy);
     cfg_wr(CONTROL, 0);
     cfg_wr(POOL_LIMIT, NUM_PREGS);
