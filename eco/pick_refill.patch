diff --git a/design.json b/design.json
index 0957999..0fd0f06 100644
--- a/design.json
+++ b/design.json
@@ -18,8 +18,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 1.143,
-      "target_ns": 1.143
+      "period_ns": 1.0,
+      "target_ns": 1.0
     },
     {
       "port": "cfg_clk",
@@ -71,7 +71,7 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/config_rev2.mk",
     "sdc": [
       "constraints/prn_func.sdc"
     ]
diff --git a/doc/interface.rst b/doc/interface.rst
index b216ea5..598c5cf 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -154,6 +154,23 @@ presented every cycle, dependent ones included.
   ``dec_dst_valid`` and ``dec_dst_ffr``) takes a snapshot exactly as a group with a branch does. It takes a slot,
   waits for one when all 128 are live, shows it on ``iq_ckpt``, releases it as any other, and can be flushed to.
 
+A freed tag is to spare only for a group presented late enough after the event that freed it. Until then the group
+can only take tags that were freed earlier. The history and snapshot slots have their own delays (see `Requests that
+meet on one resource`_).
+
+=============================================  ================================================
+Tags freed by                                  Can be taken by a group presented from cycle
+=============================================  ================================================
+a retire in cycle *r*                          *r* + 6
+a flush in cycle *f* with restore latency *L*  *f* + *L* + 5
+a full flush in cycle *f*                      *f* + 6
+a parity recovery that ends in cycle *p*       *p* + 2
+=============================================  ================================================
+
+A recovery ends in the first cycle in which a group can be presented again (see `Errors and recovery`_). The first
+two groups after a flush or a recovery, and the first group after a full flush, therefore take tags that were freed
+before the event.
+
 Ready bits and wakeups
 ~~~~~~~~~~~~~~~~~~~~~~
 
@@ -330,7 +347,7 @@ Address  Name          Access  Reset       Fields
                                            [3] FREE: mark every tag free in the next snapshot, parity kept
                                            right; [4] HISTORY: flip the parity of op slot 0 in the next
                                            history entry; each arm bit clears when it has been used
-4        ID            RO      see right   [7:0] ``NUM_PREGS``; [15:8] ``IQ_CREDITS``; [19:16] REVISION, 1 in
+4        ID            RO      see right   [7:0] ``NUM_PREGS``; [15:8] ``IQ_CREDITS``; [19:16] REVISION, 2 in
                                            this release
 =======  ============  ======  ==========  ==================================================================
 
@@ -345,6 +362,21 @@ The lower bound of 25 (17 committed registers and one full group) keeps rename g
 Software that writes ones to the bits that release 2.0 ignored now sets ``SNAPSHOT_FF`` as well, so bit 5 must be
 written 0 unless these snapshots are wanted. A driver can tell release 2.1 from the earlier ones by ``REVISION``.
 
+Release 2.2 adds no field and sets ``REVISION`` to 2. ``REVISION`` reads 0 in releases 1.0 to 2.0, 1 in release 2.1
+and 2 in release 2.2. Release 2.2 also keeps the rule of `Rename`_ that ``dec_ready`` stays high with every resource
+to spare in a case where the earlier releases break it. The free list moves up to eight tags a cycle from the free
+vector through a pick register into eight staging registers, and in releases 1.0 to 2.1 the pick register is held for
+as long as staging is full. When staging fills while fewer than eight tags are free, the pick keeps only those, even
+after retires or flushes have freed many more. A group that then takes all eight staged tags leaves staging short for
+a cycle, and releases 1.0 to 2.1 can hold ``dec_ready`` low for that cycle, and present the groups behind it a cycle
+later, with tags, history slots, snapshot slots and credits to spare. In release 2.2 the pick is reloaded in every
+cycle in which staging is full, the pick holds fewer than eight tags and no group with a destination is renamed. The
+reload chooses up to eight tags among the pick's own and the free ones below the pool limit, and the pick's tags that
+it leaves out go back to the free vector. The pick then holds eight tags whenever it and the free vector together hold
+eight below the limit, and ``dec_ready`` stays high in that case too, including after staging filled with no tag free
+and while groups without destinations are renamed back to back. The tag that a destination takes is not specified,
+and it can differ between the releases.
+
 Requests that meet on one resource
 ----------------------------------
 
@@ -417,7 +449,8 @@ Resets
     ``CONTROL``, ``POOL_LIMIT``, ``STATUS`` and ``INJECT`` return to their reset values in the ``clk`` domain within
     four ``clk`` cycles of the first ``cfg_clk`` edge that samples it low. Every field changes at one ``clk`` edge, as
     for a write, so a pool limit that returns to ``NUM_PREGS`` under traffic loses no tag. ``cfg_ack`` is 0 and any access under way is
-    dropped. Rename goes on. In the first ``cfg_clk`` cycle after the reset a request can be raised. Where the ``clk``
+    dropped. Rename goes on, and the free, staged and allocated tags keep their state, since the configuration reset
+    reaches only the registers above. In the first ``cfg_clk`` cycle after the reset a request can be raised. Where the ``clk``
     side still holds an acknowledge from before the reset, the block waits for it to fall before it serves the new
     request, so the request is delayed and not lost.
 
diff --git a/rtl/prn_free_list.sv b/rtl/prn_free_list.sv
index 30e1811..ee8d6e8 100644
--- a/rtl/prn_free_list.sv
+++ b/rtl/prn_free_list.sv
@@ -69,6 +69,7 @@ module prn_free_list #(
   logic [3:0]            pick_count;
   logic [7:0][6:0]       stage;
   logic [3:0]            stage_count;
+  logic                  pick_merge;           // staging stays full: the pick joins the free vector
   logic [NUM_PREGS-1:0]  stamp_valid;
   logic [NUM_PREGS-1:0][6:0] stamp_group;
 
@@ -76,7 +77,10 @@ module prn_free_list #(
   assign stage_tag = stage;
 
   // FIRST PICK STAGE
-  // The eight lowest available tags, ranked by blocks of eight.
+  // The eight lowest available tags, ranked by blocks of eight. While staging is full and R1 takes
+  // no tag from it, the pick's own tags count as available too, so that a reload of the pick keeps
+  // them and adds free tags up to eight. The condition comes from registers alone, ahead of the
+  // take.
   logic [BLOCKS*8-1:0]         available;
   logic [BLOCKS*8-1:0][7:0]    in_block;
   logic [BLOCKS-1:0][7:0]      block_count;
@@ -86,7 +90,7 @@ module prn_free_list #(
 
   for (genvar t = 0; t < BLOCKS * 8; t++) begin : g_available
     if (t < NUM_PREGS) begin : g_tag
-      assign available[t] = free[t] & (8'(t) < pool_limit);
+      assign available[t] = (free[t] | (pick[t] & pick_merge)) & (8'(t) < pool_limit);
     end else begin : g_pad
       assign available[t] = 1'b0;
     end
@@ -130,6 +134,8 @@ module prn_free_list #(
   // stage_kept + r. Tags that do not fit go back to the free vector.
   logic [3:0]                stage_kept;
   logic                      pick_hold;
+  logic                      pick_refill;
+  logic                      pick_take;            // the pick register takes the first stage's tags
   logic [NUM_PREGS-1:0][2:0] rank;
   logic [NUM_PREGS-1:0]      landed;
   logic [NUM_PREGS-1:0]      returned;
@@ -149,7 +155,7 @@ module prn_free_list #(
     end
     assign rank[t] = pick_offset[t / 8] + below;
     assign landed[t] = pick[t] & ((stage_kept + {1'b0, rank[t]}) < 4'd8);
-    assign returned[t] = pick[t] & ~landed[t] & ~pick_hold;
+    assign returned[t] = pick[t] & ~landed[t] & pick_take & ~picked[t];
   end
 
   always_comb begin
@@ -161,10 +167,16 @@ module prn_free_list #(
     end
   end
 
+  // A short pick reloads while staging is full. It loses no tag at that edge, since its own tags
+  // are in the first stage's choice, and those that the choice leaves out go back to the free
+  // vector.
   logic pick_clk;
   logic pick_load;
 
-  assign pick_load = ~pick_hold | ~rst_n;
+  assign pick_merge = stage_count[3] & ~(take & |take_count);
+  assign pick_refill = pick_merge & ~pick_count[3];
+  assign pick_take = ~pick_hold | pick_refill;
+  assign pick_load = pick_take | ~rst_n;
 
   prn_clock_gate u_pick_gate (
     .clk       (clk),
@@ -319,7 +331,7 @@ module prn_free_list #(
     if (!rst_n) begin
       free <= free_reset;
     end else begin
-      free <= (free & ~(picked & {NUM_PREGS{~pick_hold}})) | returned | retire_free | restore_free | full_free;
+      free <= (free & ~(picked & {NUM_PREGS{pick_take}})) | returned | retire_free | restore_free | full_free;
     end
   end
 
diff --git a/rtl/prn_regs.sv b/rtl/prn_regs.sv
index 2c74703..f90fb78 100644
--- a/rtl/prn_regs.sv
+++ b/rtl/prn_regs.sv
@@ -41,7 +41,7 @@ module prn_regs #(
   localparam logic [7:0] LIMIT_FLOOR = 8'd25;
   localparam logic [7:0] LIMIT_CEILING = 8'(NUM_PREGS);
   localparam logic [7:0] CREDITS = 8'(IQ_CREDITS);
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // CROSSING SIGNALS
   logic                  request;        // cfg_clk
diff --git a/tb/prn_model.sv b/tb/prn_model.sv
index efe4711..eac7f6d 100644
--- a/tb/prn_model.sv
+++ b/tb/prn_model.sv
@@ -8,7 +8,7 @@ package prn_model_pkg;
   localparam int FFR        = 16;
   localparam int LIMIT_MIN  = 25;
   localparam int RESTORE_MAX = 4;
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
   localparam int FULL_FLUSH_LATENCY = 2;
   localparam real CFG_PERIOD = 10.0;
   // groups that the input register, the two-entry skid buffer and R1 can hold while rename holds
@@ -17,6 +17,13 @@ package prn_model_pkg;
   // R1, R2 and the output register load at edges a to a + 3, three cycles apart end to end.
   localparam int PRESENT_LATENCY = 4;
   localparam int STAGED_ALLOWANCE = 16;
+  // A freed tag is to spare for a group presented this many cycles after the retire, after the
+  // edge f + L that writes a restore, after a full flush, and after the first cycle in which a
+  // group can be presented at the end of a parity recovery.
+  localparam int RETIRE_TAG_DELAY = 6;
+  localparam int RESTORE_TAG_DELAY = 5;
+  localparam int FULL_FLUSH_TAG_DELAY = 6;
+  localparam int RECOVERY_TAG_DELAY = 2;
   localparam longint NEVER  = 64'sh3fff_ffff_ffff_ffff;
   localparam longint LONG_AGO = -64'sd1000;
 
diff --git a/tb/prn_tb.sv b/tb/prn_tb.sv
index 0b39eb9..a9a8ec4 100644
--- a/tb/prn_tb.sv
+++ b/tb/prn_tb.sv
@@ -269,6 +269,8 @@ module prn_tb;
   bit         take_logging = 0;
   longint     script_take_cycles[$];
   int         workload_index = 0;
+  bit         present_logging = 0;
+  prn_group   present_log[$];       // groups presented while logging is on
 
   // issue queue
   bit         iq_hold = 0;
@@ -343,6 +345,7 @@ module prn_tb;
     end
     if (s.rst_n === 1'b1 && s.dec_valid === 1'b1 && s.dec_ready === 1'b1 && cycle == model.reset_end + 1)
       first_after_reset_taken = cycle;
+    if (present_logging && model.last_present == cycle && model.last_group != null) present_log.push_back(model.last_group);
 
     // reset pulses
     if (cmd_reset_cycles > 0) begin
@@ -1568,6 +1571,455 @@ module prn_tb;
   endtask
 
   // STRUCTURES AT THEIR LIMITS
+  // Staging fills at a take that leaves the given number of available tags in the free vector,
+  // so the pick holds no more than that while staging stays full. Retires then bring tags back,
+  // and a burst of groups of eight takes the staged tags: each group must be taken in the cycle
+  // after the one before it. With staging and the pick full, a take of k tags leaves k fewer in
+  // the free vector, so the groups before the last one take all spare tags but the given number.
+  task automatic staging_refill_case(int left);
+    dec_group_t gs[$];
+    int spare;
+    int free_before;
+    int first;
+    bit ok;
+    string got;
+
+    reset_window();
+    retire_mode = 0;
+    send(writer_group(8, 0, 0));
+    wait_presented();
+    spare = model.free_now() - 16 - left;
+    if (spare % 8 > 0) gs.push_back(writer_group(spare % 8, 8, 0));
+    for (int i = 0; i < spare / 8 + 1; i++) gs.push_back(writer_group(8, i, 0));
+    send_queue(gs);
+    wait_presented();
+    tick(10);
+    if (model.free_now() != 8 + left) stimulus_fail($sformatf("%0d tags free after the fill, expected %0d",
+                                                               model.free_now(), 8 + left));
+
+    // tags come back, then the burst
+    for (int i = 0; i < 8; i++) retire_one();
+    tick(20);
+    gs.delete();
+    for (int i = 0; i < 5; i++) begin
+      gs.push_back(writer_group(8, 3 * i, 0));
+      gs[i].not_before = cycle + 2;
+    end
+    free_before = model.free_now();
+    first = script_take_cycles.size();
+    send_queue(gs);
+    wait_presented();
+    ok = 1;
+    got = "";
+    for (int i = first + 1; i < script_take_cycles.size(); i++) begin
+      if (script_take_cycles[i] != script_take_cycles[i - 1] + 1) ok = 0;
+      got = {got, $sformatf(" %0d", script_take_cycles[i] - script_take_cycles[i - 1])};
+    end
+    $display("INFO cycle %0d: burst after staging filled with %0d tags left in the free vector, cycles between takes%s",
+             cycle, left, got);
+    if (!ok) model.fail("staging_refill", $sformatf("a group of the burst waited with %0d tags free before it, cycles between takes%s",
+                                                    free_before, got));
+    else model.pass("staging_refill");
+  endtask
+
+  // SHORT PICK
+  // Staging fills while the free vector holds few tags or none, so that the pick is left short.
+  // Tags then come back by retire, flush, full flush or parity recovery, or a lower pool limit
+  // takes some away, and groups of eight destinations arrive as a burst.
+  localparam int FREED_BY_RETIRE = 0;
+  localparam int FREED_BY_FLUSH = 1;
+  localparam int FREED_BY_FULL_FLUSH = 2;
+  localparam int FREED_BY_RECOVERY = 3;
+
+  function automatic int dst_total(dec_group_t gs[$]);
+    int n = 0;
+    foreach (gs[i]) n += $countones(gs[i].dst_valid & gs[i].op_valid);
+    return n;
+  endfunction
+
+  function automatic string event_name(int kind);
+    case (kind)
+      FREED_BY_RETIRE:     return "retire";
+      FREED_BY_FLUSH:      return "flush";
+      FREED_BY_FULL_FLUSH: return "full flush";
+      default:             return "parity recovery";
+    endcase
+  endfunction
+
+  task automatic wait_cycle(longint c);
+    while (cycle < c) tick();
+  endtask
+
+  // a core reset: tags 0 to 16 committed, the rest free, no group in flight
+  task automatic clean_start();
+    traffic_off();
+    retire_mode = 0;
+    wait_pipeline_empty();
+    cmd_reset_cycles = 3;
+    tick(8);
+  endtask
+
+  // The given groups go first, then groups of up to eight destinations take tags until only keep
+  // tags are not in use. Nothing retires.
+  task automatic fill_tags(dec_group_t first[$], int keep);
+    dec_group_t gs[$];
+    int rest;
+    gs = first;
+    rest = model.free_now() - keep - dst_total(first);
+    for (int i = 0; rest > 0; i++) begin
+      gs.push_back(writer_group(rest >= 8 ? 8 : rest, i, 0));
+      rest -= 8;
+    end
+    send_queue(gs);
+    wait_presented();
+    tick(10);
+    if (model.free_now() != keep)
+      stimulus_fail($sformatf("%0d tags not in use after the fill, expected %0d", model.free_now(), keep));
+  endtask
+
+  // BURSTS
+  // Groups of eight destinations offered back to back from cycle start, logged as they are
+  // presented.
+  int burst_first = 0;
+  int burst_count = 0;
+
+  task automatic offer_burst(int count, longint start);
+    if (dec_script.size() > 0) stimulus_fail("a burst is offered behind other directed groups");
+    burst_first = script_take_cycles.size();
+    burst_count = count;
+    present_log.delete();
+    present_logging = 1;
+    for (int i = 0; i < count; i++) begin
+      dec_group_t g = writer_group(8, 3 * i, 0);
+      g.not_before = start;
+      dec_script.push_back(g);
+    end
+  endtask
+
+  task automatic burst_cycles(output longint takes[$], output longint presents[$]);
+    wait_until_taken(burst_first + burst_count);
+    wait_presented();
+    present_logging = 0;
+    takes.delete();
+    presents.delete();
+    for (int i = 0; i < burst_count; i++) begin
+      longint a = script_take_cycles[burst_first + i];
+      longint m = -1;
+      foreach (present_log[j]) if (present_log[j].take_cycle == a) m = present_log[j].present_cycle;
+      takes.push_back(a);
+      presents.push_back(m);
+    end
+  endtask
+
+  function automatic string cycles_text(longint cycles[$], longint base, string base_name);
+    string text = "";
+    foreach (cycles[i]) text = {text, $sformatf(" %s%s%0d", base_name, cycles[i] < base ? "-" : "+",
+                                                cycles[i] < base ? base - cycles[i] : cycles[i] - base)};
+    return text;
+  endfunction
+
+  // The first count groups are taken in successive cycles and presented in successive cycles.
+  function automatic void back_to_back(string check, string what, longint takes[$], longint presents[$], int count);
+    bit ok = 1;
+    for (int i = 1; i < count; i++) begin
+      if (takes[i] != takes[i - 1] + 1 || presents[i] != presents[i - 1] + 1) ok = 0;
+    end
+    $display("BURST %s: %s, taken in%s, presented in%s", check, what, cycles_text(takes, takes[0], "a"),
+             cycles_text(presents, takes[0], "a"));
+    if (!ok) model.fail(check, $sformatf("%s: one of the first %0d groups waited (taken in%s, presented in%s)", what, count,
+                                         cycles_text(takes, takes[0], "a"), cycles_text(presents, takes[0], "a")));
+    else model.pass(check);
+  endfunction
+
+  function automatic void presented_as(string check, string what, longint takes[$], longint presents[$],
+                                       longint expected[$], longint base, string base_name);
+    bit ok = 1;
+    foreach (expected[i]) if (presents[i] != expected[i]) ok = 0;
+    $display("BURST %s: %s, taken in%s, presented in%s, expected%s", check, what, cycles_text(takes, base, base_name),
+             cycles_text(presents, base, base_name), cycles_text(expected, base, base_name));
+    if (!ok) model.fail(check, $sformatf("%s: presented in%s, expected%s", what, cycles_text(presents, base, base_name),
+                                         cycles_text(expected, base, base_name)));
+    else model.pass(check);
+  endfunction
+
+  // AFTER FREES
+  // Staging full and the free vector empty, then seven and seven more tags freed two cycles
+  // apart; and the pool exhausted with three tags staged, then eight and five tags freed on
+  // successive edges. Each burst holds as many groups as there are tags to spare for.
+  task automatic bursts_after_frees();
+    dec_group_t gs[$];
+    longint takes[$];
+    longint presents[$];
+
+    clean_start();
+    gs.push_back(writer_group(7, 0, 0));
+    gs.push_back(writer_group(7, 7, 0));
+    fill_tags(gs, 8);
+    retire_one();
+    tick();
+    retire_one();
+    tick(12);
+    if (model.free_settled() != 22) stimulus_fail($sformatf("%0d tags to spare, expected 22", model.free_settled()));
+    offer_burst(model.free_settled() / 8, cycle + 2);
+    burst_cycles(takes, presents);
+    back_to_back("burst_two_frees", "seven and seven tags freed two cycles apart with staging full", takes, presents,
+                 takes.size());
+
+    clean_start();
+    gs.delete();
+    gs.push_back(writer_group(8, 0, 0));
+    gs.push_back(writer_group(5, 8, 0));
+    fill_tags(gs, 3);
+    retire_one();
+    retire_one();
+    tick(12);
+    if (model.free_settled() != 16) stimulus_fail($sformatf("%0d tags to spare, expected 16", model.free_settled()));
+    offer_burst(model.free_settled() / 8, cycle + 2);
+    burst_cycles(takes, presents);
+    back_to_back("burst_pool_exhausted", "eight and five tags freed on successive edges with three staged", takes, presents,
+                 takes.size());
+  endtask
+
+  // AFTER RESTORES
+  // Staging full, the free vector empty and the pick holding pick_left tags. The oldest group
+  // writes eight registers when older_frees is set and none otherwise, and the next one takes a
+  // snapshot, with a flipped parity bit for a recovery.
+  task automatic short_pick_setup(int kind, int pick_left, bit older_frees, output prn_group target);
+    dec_group_t gs[$];
+    clean_start();
+    send(older_frees ? writer_group(8, 0, 0) : plain_group(2, 0));
+    wait_presented();
+    if (kind == FREED_BY_RECOVERY) begin
+      cfg_wr(INJECT, 32'h1);
+      tick(4);
+    end
+    gs.push_back(writer_group(8, 8, 1));
+    fill_tags(gs, 8 + pick_left);
+    if (kind == FREED_BY_RECOVERY) cfg_check(INJECT);
+    target = model.inflight[1];
+  endtask
+
+  // The event frees tags in cycle e, and a burst of count groups is offered from e + offset. A
+  // retire, flush or full flush comes in e, and with older_frees and a flush or full flush the
+  // oldest group retires in e - 1. A recovery starts with a flush in e - 12 and ends with the
+  // retire of the oldest group in e.
+  task automatic short_pick_case(int kind, int pick_left, bit older_frees, int offset, int count,
+                                 output longint e, output longint takes[$], output longint presents[$]);
+    prn_group target;
+    short_pick_setup(kind, pick_left, older_frees, target);
+    e = cycle + (kind == FREED_BY_RECOVERY ? 20 : 10);
+    if (kind == FREED_BY_RECOVERY) begin
+      wait_cycle(e - 14);
+      flush_group(target);
+    end
+    offer_burst(count, e + offset);
+    if (kind == FREED_BY_RETIRE || kind == FREED_BY_RECOVERY) begin
+      wait_cycle(e - 2);
+      retire_one();
+    end else begin
+      if (older_frees) begin
+        wait_cycle(e - 3);
+        retire_one();
+      end
+      wait_cycle(e - 2);
+      if (kind == FREED_BY_FLUSH) flush_group(target);
+      else full_flush();
+    end
+    burst_cycles(takes, presents);
+  endtask
+
+  // Where the burst waits for the restore or the recovery, its first group shows how long they
+  // took: the restore latency L of a flush, and for a recovery the first cycle in which a group
+  // can be presented, counted from the retire that ends it.
+  int measured_restore = -1;
+  int measured_recovery = -1;
+
+  function automatic void measure_end(int kind, longint e, longint first);
+    if (kind == FREED_BY_FLUSH) begin
+      measured_restore = int'(first - e - 3);
+      if (measured_restore > RESTORE_MAX)
+        model.fail("restore_latency", $sformatf("restore of the flush in cycle %0d took %0d cycles", e, measured_restore));
+      else model.pass("restore_latency");
+    end else if (kind == FREED_BY_RECOVERY) measured_recovery = int'(first - e);
+  endfunction
+
+  // The cycles in which the first two groups of a burst offered from cycle start are presented.
+  // The first comes when the restore or recovery allows. The second needs tags that the event
+  // frees, or that a retire in cycle retired frees when it is not negative, and comes once they
+  // are to spare.
+  function automatic void expected_pair(int kind, longint e, longint start, longint retired, ref longint expected[$]);
+    longint first = start + PRESENT_LATENCY;
+    longint bound = first;
+    longint spare;
+    case (kind)
+      FREED_BY_RETIRE: spare = e + RETIRE_TAG_DELAY;
+      FREED_BY_FLUSH: begin
+        bound = e + 3 + measured_restore;
+        spare = e + measured_restore + RESTORE_TAG_DELAY;
+      end
+      FREED_BY_FULL_FLUSH: begin
+        bound = e + 3 + FULL_FLUSH_LATENCY;
+        spare = e + FULL_FLUSH_TAG_DELAY;
+      end
+      default: begin
+        bound = e + measured_recovery;
+        spare = bound + RECOVERY_TAG_DELAY;
+      end
+    endcase
+    if (retired >= 0) spare = retired + RETIRE_TAG_DELAY;
+    if (bound > first) first = bound;
+    expected.delete();
+    expected.push_back(first);
+    expected.push_back(spare > first + 1 ? spare : first + 1);
+  endfunction
+
+  // A flush, a full flush and a parity recovery, each entered with staging full and three tags in
+  // the pick, with a group offered in every cycle from f + 1. The first group comes at the bound
+  // of the interface note and the next ones in the cycles after it, unless the tags that the
+  // second needs come from the restore alone, and then as soon as they are to spare.
+  task automatic bursts_after_restore();
+    longint e;
+    longint f;
+    longint takes[$];
+    longint presents[$];
+    longint expected[$];
+    string what;
+    for (int kind = FREED_BY_FLUSH; kind <= FREED_BY_RECOVERY; kind++) begin
+      for (int older_frees = 1; older_frees >= 0; older_frees--) begin
+        short_pick_case(kind, 3, older_frees, kind == FREED_BY_RECOVERY ? -11 : 1, 3, e, takes, presents);
+        f = kind == FREED_BY_RECOVERY ? e - 12 : e;
+        measure_end(kind, e, presents[0]);
+        expected_pair(kind, e, f + 1, older_frees ? (kind == FREED_BY_RECOVERY ? e : e - 1) : -1, expected);
+        expected.push_back(expected[1] + 1);
+        what = $sformatf("%s entered with three tags in the pick", event_name(kind));
+        if (older_frees) what = {what, ", eight more freed by a retire"};
+        else what = {what, ", no tag freed but by it"};
+        presented_as("burst_after_restore", what, takes, presents, expected, f, "f");
+      end
+    end
+  endtask
+
+  // The burst start is swept across the cycle from which the tags freed by each kind of event
+  // are to spare. Staging is full and the pick and free vector are empty, so the first group
+  // takes the staged tags and the second the freed ones.
+  task automatic tag_spare_sweep();
+    longint e;
+    longint takes[$];
+    longint presents[$];
+    longint expected[$];
+    int lo;
+    int hi;
+    for (int kind = FREED_BY_RETIRE; kind <= FREED_BY_RECOVERY; kind++) begin
+      lo = kind == FREED_BY_RETIRE ? -5 : (kind == FREED_BY_RECOVERY ? -3 : 1);
+      hi = kind == FREED_BY_RETIRE ? 2 : (kind == FREED_BY_FULL_FLUSH ? 3 : 4);
+      for (int offset = lo; offset <= hi; offset++) begin
+        short_pick_case(kind, 0, kind == FREED_BY_RETIRE, offset, 2, e, takes, presents);
+        if (offset == lo) measure_end(kind, e, presents[0]);
+        expected_pair(kind, e, e + offset, -1, expected);
+        presented_as("tag_spare_latency", $sformatf("%s in cycle e, burst offered from e%s%0d", event_name(kind),
+                                                    offset < 0 ? "-" : "+", offset < 0 ? -offset : offset),
+                     takes, presents, expected, e, "e");
+      end
+    end
+  endtask
+
+  // AT A LOWER POOL LIMIT
+  // A lower pool limit is written with a burst offered offset cycles after the write is posted.
+  // The first groups of the burst use the tags in hand, above and below the new limit, and must
+  // not wait. Once cfg_ack has risen, no more than 16 destinations take tags at or above the
+  // limit, although the free vector holds many more. With a short pick, retires first give it
+  // tags below the limit.
+  task automatic limit_write_case(bit short_pick, int offset);
+    dec_group_t gs[$];
+    longint takes[$];
+    longint presents[$];
+    longint start;
+    longint raised;
+    longint acked;
+    int above = 0;
+    int limit = 40;
+    string pick_state = "full";
+
+    // tags 17 to 33 live and then retired, which frees 0 to 16
+    if (short_pick) pick_state = "short";
+    clean_start();
+    gs.push_back(writer_group(8, 0, 0));
+    gs.push_back(writer_group(8, 8, 0));
+    gs.push_back(with_op(empty_group(), 0, FFR));
+    if (short_pick) fill_tags(gs, 11);
+    else begin
+      for (int i = 0; i < 4; i++) gs.push_back(writer_group(8, 8 * (i % 2), 0));
+      send_queue(gs);
+      wait_presented();
+    end
+    repeat (3) retire_one();
+    tick(10);
+
+    start = cycle + 70;
+    offer_burst(short_pick ? 4 : 6, start);
+    wait_cycle(start - offset);
+    fork
+      cfg_wr(POOL_LIMIT, limit);
+    join_none
+    wait_until_taken(burst_first + burst_count);
+    tick(20);
+    retire_mode = 1;
+    retire_age = 1;
+    burst_cycles(takes, presents);
+    while (cfg_busy) tick();
+    raised = cfg_raised_after;
+    acked = cfg_ack_cycle;
+    retire_mode = 0;
+    foreach (present_log[i]) begin
+      if (present_log[i].present_cycle <= acked) continue;
+      for (int op = 0; op < 8; op++) if (present_log[i].writes(op) && present_log[i].new_tag[op] >= limit) above++;
+    end
+    back_to_back("burst_limit_write", $sformatf("%s pick, POOL_LIMIT %0d requested in a%s%0d and acknowledged in a%s%0d",
+                                                pick_state, limit, raised < start ? "-" : "+",
+                                                raised < start ? start - raised : raised - start, acked < start ? "-" : "+",
+                                                acked < start ? start - acked : acked - start),
+                 takes, presents, short_pick ? 3 : 4);
+    $display("INFO cycle %0d: %0d destinations took tags at or above %0d after cfg_ack rose", cycle, above, limit);
+    if (above > STAGED_ALLOWANCE)
+      model.fail("limit_write_allowance", $sformatf("%0d destinations took tags at or above %0d after cfg_ack rose in cycle %0d",
+                                                    above, limit, acked));
+    else model.pass("limit_write_allowance");
+    cfg_wr(POOL_LIMIT, NUM_PREGS);
+  endtask
+
+  // Retires free 48 tags while staging is full and groups without destinations are renamed back
+  // to back; the groups of eight destinations behind them must follow without a gap.
+  task automatic burst_after_plain_groups();
+    dec_group_t gs[$];
+    longint takes[$];
+    longint presents[$];
+    clean_start();
+    fill_tags(gs, 8);
+    burst_first = script_take_cycles.size();
+    burst_count = 27;
+    present_log.delete();
+    present_logging = 1;
+    for (int i = 0; i < burst_count; i++) begin
+      dec_group_t g = i < 24 ? plain_group(8, 0) : writer_group(8, 3 * i, 0);
+      g.not_before = cycle + 2;
+      dec_script.push_back(g);
+    end
+    tick(6);
+    repeat (6) retire_one();
+    burst_cycles(takes, presents);
+    back_to_back("burst_after_plain_groups", "48 tags freed while groups without destinations are renamed back to back",
+                 takes, presents, burst_count);
+  endtask
+
+  task automatic test_short_pick();
+    bursts_after_frees();
+    bursts_after_restore();
+    tag_spare_sweep();
+    for (int short_pick = 0; short_pick <= 1; short_pick++)
+      for (int offset = -10; offset <= 60; offset += 10) limit_write_case(short_pick, offset);
+    drain_all();
+  endtask
+
   task automatic test_limits();
     dec_group_t gs[$];
     longint count_then;
@@ -1596,6 +2048,12 @@ module prn_tb;
     else model.pass("tag_stall");
     dec_script.delete();
 
+    // staging refill after a pick left empty, then after one left with four tags
+    staging_refill_case(0);
+    staging_refill_case(4);
+    burst_after_plain_groups();
+    test_short_pick();
+
     // 128 groups in flight and 128 live snapshots, with dec_ready and iq_valid predicted every cycle.
     // SNAPSHOT_FF is set, and every other group takes its slot for a first-fault load instead of a
     // branch; all of them would need more tags than the pool has.
@@ -1888,22 +2346,22 @@ module prn_tb;
     send(reader_group());
     wait_presented();
 
-    // FFR-heavy traffic with flushes, with SNAPSHOT_FF clear and then set under the traffic, and
-    // flushes to first-fault snapshots that measure the restore
+    // FFR-heavy traffic with flushes, with SNAPSHOT_FF clear and then set between two spells of it,
+    // and flushes to first-fault snapshots that measure the restore
     cfg_wr(CONTROL, 32'h0);
     ffr_dst_pct = 40;
     ff_pct = 50;
     retire_mode = 2;
     retire_age = 3;
     branch_pct = 10;
-    dec_on = 1;
-    flush_per_mille = 15;
-    flush_all_per_mille = 2;
-    tick(1500);
+    random_traffic(1500, 15, 2);
+
+    // Traffic stops while CONTROL is written, so tags come back while staging is full, and the
+    // first groups after the gap arrive as a burst.
     cfg_wr(CONTROL, 32'h20);
     branch_pct = 2;
-    flush_per_mille = 20;
-    tick(1500);
+    random_traffic(1500, 20, 2);
+    dec_on = 1;
     flush_per_mille = 0;
     flush_all_per_mille = 0;
     for (int i = 0; i < 8; i++) begin
@@ -2096,7 +2554,7 @@ module prn_tb;
 
     // SNAPSHOT_FF is clear after the configuration reset, and ID gives the revision
     expect_field("snapshot_ff_reset", CONTROL, 32'hffff_ffff, 32'h0);
-    expect_field("revision", ID, 32'hffff_0000, 32'h0001_0000);
+    expect_field("revision", ID, 32'hffff_0000, 32'h0002_0000);
 
     // read-only and unused addresses, with traffic running across the clock boundary
     dec_on = 1;
