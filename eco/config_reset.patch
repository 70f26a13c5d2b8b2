diff --git a/doc/interface.rst b/doc/interface.rst
index db0ba74..db8d2e6 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -391,6 +391,10 @@ group can wait a cycle with every resource to spare. With the pool limit at 33 a
 8 destinations offered in three successive cycles show it: the third is presented a cycle late, and ``dec_ready`` is
 low for a cycle.
 
+The ``clk`` side of release 3.0 takes ``cfg_rst_n`` only as ``cfg_clk`` samples it (see `Resets`_). Releases 1.0 to
+2.2 take the pin into the ``clk`` domain directly, so a low pulse within the port's budget that no ``cfg_clk`` edge
+samples can still reset the registers and drop an access under way on the ``clk`` side.
+
 Requests that meet on one resource
 ----------------------------------
 
@@ -460,13 +464,12 @@ Resets
     follows, so a group presented in that first cycle is taken.
 
 ``cfg_rst_n`` alone (configuration reset)
-    ``CONTROL``, ``POOL_LIMIT``, ``INJECT`` and the sticky bits of ``STATUS`` are reset in the ``clk`` domain within
-    four ``clk`` cycles of the first ``cfg_clk`` edge that samples it low. Every field changes at one ``clk`` edge, as
+    ``CONTROL``, ``POOL_LIMIT``, ``INJECT`` and the sticky bits of ``STATUS`` are reset in the ``clk`` domain no
+    earlier than the first ``cfg_clk`` edge that samples it low, and within four ``clk`` cycles of it. Every field changes at one ``clk`` edge, as
     for a write, so a pool limit that returns to ``NUM_PREGS`` under traffic loses no tag. ``cfg_ack`` is 0 and any access under way is
     dropped. Rename goes on, and the free, staged and allocated tags keep their state, since the configuration reset
-    reaches only the registers above. In the first ``cfg_clk`` cycle after the reset a request can be raised. Where the ``clk``
-    side still holds an acknowledge from before the reset, the block waits for it to fall before it serves the new
-    request, so the request is delayed and not lost.
+    reaches only the registers above. In the first ``cfg_clk`` cycle after the reset a request can be raised. It is served and
+    acknowledged by the four-phase rules, and no acknowledge of an access that the reset dropped is taken for it.
 
     The configuration reset does not end a parity recovery, and ``RECOVERY`` still shows a recovery under way.
 
diff --git a/rtl/prn_regs.sv b/rtl/prn_regs.sv
index f90fb78..5de6939 100644
--- a/rtl/prn_regs.sv
+++ b/rtl/prn_regs.sv
@@ -65,14 +65,16 @@ module prn_regs #(
   end
 
   // CFG_CLK: HANDSHAKE
-  // After its own reset this side may still see the acknowledge of an access that the reset
-  // dropped, so a new request goes out only once that acknowledge has fallen.
+  // A new request goes out only once the acknowledge of the last one has fallen. The acknowledge
+  // synchronizer is cleared by the configuration reset, so an acknowledge of an access that the
+  // reset dropped, which falls within four clk cycles of the first edge that samples the reset, is
+  // never taken for that of a request raised after it.
   logic ack_seen;
   logic read_done;
 
   prn_sync u_ack_sync (
     .clk      (cfg_clk),
-    .rst_n    (1'b1),
+    .rst_n    (cfg_rst_n),
     .async_in (ack),
     .sync_out (ack_seen)
   );
@@ -109,6 +111,15 @@ module prn_regs #(
   // Every field but the credit count and revision of ID fits in the width of the pool limit.
   assign cfg_rdata = {12'b0, REVISION & {4{rdata_id}}, CREDITS & {8{rdata_id}}, 8'(rdata_byte)};
 
+  // CFG_CLK: CONFIGURATION RESET
+  // The clk side takes cfg_rst_n only as cfg_clk samples it, so a pulse that moves between two
+  // cfg_clk edges within the port's budget resets nothing.
+  logic config_reset_sampled;
+
+  always_ff @(posedge cfg_clk) begin
+    config_reset_sampled <= cfg_rst_n;
+  end
+
   // CLK: SYNCHRONIZERS
   // The request synchronizer is cleared by the configuration reset, so a request that the
   // reset dropped is never served once the reset has ended.
@@ -118,7 +129,7 @@ module prn_regs #(
   prn_sync u_config_reset_sync (
     .clk      (clk),
     .rst_n    (1'b1),
-    .async_in (cfg_rst_n),
+    .async_in (config_reset_sampled),
     .sync_out (config_rst_n)
   );
 
diff --git a/tb/prn_model.sv b/tb/prn_model.sv
index fdfb92f..05d5aa1 100644
--- a/tb/prn_model.sv
+++ b/tb/prn_model.sv
@@ -796,7 +796,6 @@ package prn_model_pkg;
     // CLK EDGE
     // A request is seen here first: the clk side may act on it before the next cfg_clk edge.
     bit cfg_req_clk_prev = 0;
-    bit cfg_rst_clk_prev = 0;
 
     function void watch_request(prn_sample_t s);
       bit req = (s.cfg_req === 1'b1);
@@ -809,8 +808,6 @@ package prn_model_pkg;
         if (cfg_write) register_write(cfg_addr, cfg_wdata, cfg_req_time, 0, 1);
       end
       cfg_req_clk_prev = req;
-      if (s.cfg_rst_n === 1'b0 && cfg_rst_clk_prev) cfg_reset_early(t_now - clk_ns(1));
-      cfg_rst_clk_prev = (s.cfg_rst_n === 1'b1);
     endfunction
 
     function void step(prn_sample_t s);
@@ -1787,8 +1784,11 @@ package prn_model_pkg;
       return v;
     endfunction
 
+    // A write may take effect from its request on. Where a configuration reset already set later
+    // values, as for a request raised in the cfg_clk cycle in which the reset ends, the write is
+    // possible from the last of them on, so the reset does not hide it.
     function void write_timeline(prn_timeline tl, int v, realtime t_req, realtime t_ack, bit begin_part);
-      if (begin_part) tl.set(t_req, v, tl.last());
+      if (begin_part) tl.set((tl.at[tl.at.size()-1] > t_req) ? tl.at[tl.at.size()-1] : t_req, v, tl.last());
       else tl.set(t_ack, v);
     endfunction
 
@@ -1859,19 +1859,8 @@ package prn_model_pkg;
       endcase
     endfunction
 
-    // The clk side may see the configuration reset before the cfg_clk edge that samples it.
-    function void cfg_reset_early(realtime t0);
-      reg_control.set(t0, 0, reg_control.last());
-      reg_limit.set(t0, NUM_PREGS, reg_limit.last());
-      st_consistency.set(t0, 0, st_consistency.last());
-      st_parity.set(t0, 0, st_parity.last());
-      inj_parity.set(t0, 0, inj_parity.last());
-      inj_bank.set(t0, 0, inj_bank.last());
-      inj_free.set(t0, 0, inj_free.last());
-      inj_history.set(t0, 0, inj_history.last());
-      st_history.set(t0, 0, st_history.last());
-    endfunction
-
+    // The clk side takes the configuration reset only from the cfg_clk edge that samples it, so the
+    // registers keep their values up to that edge.
     function void cfg_reset_event(realtime t0);
       reg_control.set(t0, 0, reg_control.last());
       reg_control.set(t0 + clk_ns(5), 0);
diff --git a/tb/prn_tb.sv b/tb/prn_tb.sv
index 19a8789..3bb9e6d 100644
--- a/tb/prn_tb.sv
+++ b/tb/prn_tb.sv
@@ -61,6 +61,7 @@ module prn_tb;
     real p;
     int  s;
     if ($value$plusargs("period_ns=%f", p)) period_ns = p;
+    if ($value$plusargs("cfg_phase_ns=%f", p)) cfg_phase_ns = p;
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", s)) seed = s;
   end
@@ -779,6 +780,7 @@ module prn_tb;
 
   // The master acts 100 ps after a cfg_clk edge on the values that the monitor sampled at it.
   logic      cfg_ack_seen = 0;
+  logic      cfg_rst_n_seen = 0;
   logic [31:0] cfg_rdata_seen = 0;
   realtime   cfg_edge_time = 0;
   longint    cfg_ack_cycle = 0;     // clk edges counted when cfg_ack was last seen to rise
@@ -786,6 +788,7 @@ module prn_tb;
   always @(posedge cfg_clk) begin
     if (cfg_ack === 1'b1 && cfg_ack_seen !== 1'b1) cfg_ack_cycle <= cycle;
     cfg_ack_seen <= cfg_ack;
+    cfg_rst_n_seen <= cfg_rst_n;
     cfg_rdata_seen <= cfg_rdata;
     cfg_edge_time <= $realtime;
   end
@@ -802,7 +805,7 @@ module prn_tb;
     int n = 0;
     rdata = 0;
     if (!at_once && ($realtime - cfg_edge_time > 0.15 || $realtime - cfg_edge_time < 0.05)) cfg_edge();
-    while ((cfg_ack_seen !== 1'b0 || cfg_rst_n !== 1'b1) && n < 100) begin
+    while ((cfg_ack_seen !== 1'b0 || cfg_rst_n_seen !== 1'b1) && n < 100) begin
       cfg_edge();
       n++;
     end
@@ -815,7 +818,7 @@ module prn_tb;
     do begin
       cfg_edge();
       n++;
-      if (cfg_rst_n !== 1'b1) begin
+      if (cfg_rst_n_seen !== 1'b1) begin
         cfg_req = 0;
         return;
       end
@@ -827,9 +830,9 @@ module prn_tb;
     do begin
       cfg_edge();
       n++;
-      if (cfg_rst_n !== 1'b1) break;
+      if (cfg_rst_n_seen !== 1'b1) break;
     end while (cfg_ack_seen !== 1'b0 && n < 100);
-    if (cfg_ack_seen !== 1'b0 && cfg_rst_n === 1'b1) stimulus_fail("cfg_ack does not fall after the request");
+    if (cfg_ack_seen !== 1'b0 && cfg_rst_n_seen === 1'b1) stimulus_fail("cfg_ack does not fall after the request");
   endtask
 
   // One process serves every access, in order of request.
@@ -1018,6 +1021,7 @@ module prn_tb;
     model.cfg_trace = $test$plusargs("cfg_trace");
     if ($value$plusargs("trace_from=%d", s)) model.trace_from = s;
     if ($value$plusargs("trace_to=%d", s)) model.trace_to = s;
+    if (test_name == "reset_cfg") cycle_limit = 60000;
     if ($value$plusargs("max_cycles=%d", s)) cycle_limit = s;
     repeat (3) cfg_edge();
     cfg_rst_n = 1;
@@ -1033,6 +1037,8 @@ module prn_tb;
       "regs":       test_regs();
       "reset_core": test_reset_core();
       "reset_cfg":  test_reset_cfg();
+      "cfg_pulse":  test_cfg_pulse();
+      "cfg_ack":    test_cfg_ack();
       "overlap":    test_overlap();
       "random":     test_random();
       "pick_reload": test_pick_reload();
@@ -2980,6 +2986,166 @@ module prn_tb;
     tick(150);
     traffic_off();
     audit_tags("after the configuration resets");
+    test_cfg_pulse();
+    test_cfg_ack();
+  endtask
+
+  // CONFIGURATION RESET PULSES
+  // A low pulse on cfg_rst_n that starts offset ns after a cfg_clk edge and ends before the next one
+  task automatic cfg_reset_pulse(real offset, real width);
+    @(posedge cfg_clk);
+    #(offset);
+    cfg_rst_n = 0;
+    #(width);
+    cfg_rst_n = 1;
+  endtask
+
+  // No cfg_clk edge samples these pulses low, so every register keeps its value and every access
+  // completes. The first pulse is the reported case: idle rename, then CONTROL and POOL_LIMIT read.
+  task automatic test_cfg_pulse();
+    cfg_wr(CONTROL, 32'h19);
+    cfg_wr(POOL_LIMIT, 30);
+    tick(10);
+    cfg_reset_pulse(0.037, 2 * period_ns);
+    tick(10);
+    expect_field("cfg_pulse_ignored", CONTROL, 32'hffff_ffff, 32'h19);
+    expect_field("cfg_pulse_ignored", POOL_LIMIT, 32'hffff_ffff, 30);
+    cfg_check(STATUS);
+    cfg_check(INJECT);
+    cfg_wr(CONTROL, 32'h0);
+
+    // under traffic, with an access under way
+    dec_on = 1;
+    retire_mode = 2;
+    retire_age = 2;
+    flush_per_mille = 10;
+    for (int k = 0; k < 12; k++) begin
+      real offset = 0.02 + 0.01 * rng.range(0, 300);
+      real width = 0.01 * rng.range(1, 390 - int'(100 * offset));
+      cfg_wr(CONTROL, 32'(2 | ((k % 4) << 3) | ((k % 2) << 5)));
+      cfg_wr(POOL_LIMIT, 40 + k);
+      cfg_wr(INJECT, 32'h6);
+      fork
+        case (k % 3)
+          0: cfg_wr(POOL_LIMIT, 33 + k);
+          1: cfg_check(CONTROL);
+          default: cfg_wr(CONTROL, 32'(k % 4 << 3));
+        endcase
+      join_none
+      while (cfg_req !== 1'b1) cfg_edge();
+      repeat (k % 4) cfg_edge();
+      cfg_reset_pulse(offset, width);
+      wait (cfg_busy == 0);
+      cfg_check(CONTROL);
+      cfg_check(POOL_LIMIT);
+      cfg_check(INJECT);
+      cfg_check(STATUS);
+      if (k % 3 == 0) expect_field("cfg_pulse_ignored", POOL_LIMIT, 32'hffff_ffff, 33 + k);
+      else expect_field("cfg_pulse_ignored", POOL_LIMIT, 32'hffff_ffff, 40 + k);
+      tick(rng.range(20, 200));
+    end
+    cfg_wr(CONTROL, 32'h0);
+    traffic_off();
+    audit_tags("after the configuration reset pulses");
+  endtask
+
+  // CONFIGURATION RESETS ACROSS AN ACCESS
+  // One access driven edge by edge, 100 ps after each cfg_clk edge. A request is raised after edge
+  // A0 and follows the four-phase rules until the master lowers it and drives cfg_rst_n low after
+  // edge A(k-1), so that edges A(k) to A(k+len-1) alone sample the reset. After the last of them,
+  // in the first cfg_clk cycle after the reset, a new request is raised and completed by the rules.
+  // The model checks the rules at the port and every value read or written.
+  task automatic cfg_reset_in_access(int k, int len, bit old_write, int old_addr, bit [31:0] old_data,
+                                     bit new_write, int new_addr, bit [31:0] new_data);
+    int n = 0;
+    wait (cfg_busy == 0);
+    cfg_busy = 1;
+    cfg_edge();
+    while ((cfg_ack_seen !== 1'b0 || cfg_rst_n_seen !== 1'b1) && n < 100) begin
+      cfg_edge();
+      n++;
+    end
+    cfg_req = 1;
+    cfg_write = old_write;
+    cfg_addr = 3'(old_addr);
+    cfg_wdata = old_data;
+    for (int e = 1; e < k; e++) begin
+      cfg_edge();
+      if (cfg_ack_seen === 1'b1) cfg_req = 0;
+    end
+    cfg_req = 0;
+    cfg_rst_n = 0;
+    repeat (len) cfg_edge();
+    cfg_rst_n = 1;
+    cfg_req = 1;
+    cfg_write = new_write;
+    cfg_addr = 3'(new_addr);
+    cfg_wdata = new_data;
+    n = 0;
+    do begin
+      cfg_edge();
+      n++;
+    end while (cfg_ack_seen !== 1'b1 && n < 100);
+    if (cfg_ack_seen !== 1'b1) stimulus_fail($sformatf("no acknowledge for a request to address %0d after a configuration reset", new_addr));
+    cfg_req = 0;
+    n = 0;
+    do begin
+      cfg_edge();
+      n++;
+    end while (cfg_ack_seen !== 1'b0 && n < 100);
+    if (cfg_ack_seen !== 1'b0) stimulus_fail("cfg_ack does not fall after the request");
+    cfg_busy = 0;
+  endtask
+
+  // The reported case first: with CONTROL = 0x19 and POOL_LIMIT = 30 in force, a write of
+  // CONTROL = 0x02 is taken at A1 and dropped by a reset that A2 alone samples, and a write of
+  // POOL_LIMIT = 40 or a read of POOL_LIMIT is raised after A2; idle rename, then under traffic.
+  // Then one-cycle resets at each edge of an access, from the one after the edge that takes the
+  // request to the one at which its acknowledge has left the acknowledge synchronizer, each
+  // followed by a read and by a write, and eight resets of two to four cycles at random edges.
+  task automatic test_cfg_ack();
+    for (int busy = 0; busy < 2; busy++) begin
+      if (busy) begin
+        dec_on = 1;
+        retire_mode = 2;
+        retire_age = 2;
+        flush_per_mille = 10;
+      end
+      for (int rd = 0; rd < 2; rd++) begin
+        cfg_wr(CONTROL, 32'h19);
+        cfg_wr(POOL_LIMIT, 30);
+        tick(50);
+        cfg_reset_in_access(2, 1, 1, CONTROL, 32'h02, !rd, POOL_LIMIT, 40);
+        expect_field("cfg_ack_reset", CONTROL, 32'hffff_ffff, 32'h0);
+        expect_field("cfg_ack_reset", POOL_LIMIT, 32'hffff_ffff, rd ? NUM_PREGS : 40);
+      end
+    end
+    traffic_off();
+    tick(50);
+    for (int busy = 0; busy < 2; busy++) begin
+      if (busy) begin
+        dec_on = 1;
+        retire_mode = 2;
+        retire_age = 2;
+        flush_per_mille = 10;
+      end
+      for (int j = 0; j < 24; j++) begin
+        int k = (j < 16) ? 2 + j / 2 : rng.range(2, 9);
+        int len = (j < 16) ? 1 : rng.range(2, 4);
+        bit nw = j % 2;
+        bit ow = rng.range(0, 1);
+        int oa = ow ? rng.range(0, 1) : rng.range(0, 4);
+        int na = nw ? rng.range(0, 1) : rng.range(0, 4);
+        bit [31:0] od = (oa == POOL_LIMIT) ? 32'(rng.range(20, 140)) : 32'(rng.range(0, 63));
+        bit [31:0] nd = (na == POOL_LIMIT) ? 32'(rng.range(20, 140)) : 32'(rng.range(0, 63));
+        cfg_reset_in_access(k, len, ow, oa, od, nw, na, nd);
+        tick(rng.range(5, 60));
+      end
+    end
+    cfg_wr(CONTROL, 32'h0);
+    cfg_wr(POOL_LIMIT, NUM_PREGS);
+    traffic_off();
+    audit_tags("after the configuration resets across accesses");
   endtask
 
   // OVERLAPPING FLUSHES
