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
index b216ea5..9ee5c21 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -330,7 +330,7 @@ Address  Name          Access  Reset       Fields
                                            [3] FREE: mark every tag free in the next snapshot, parity kept
                                            right; [4] HISTORY: flip the parity of op slot 0 in the next
                                            history entry; each arm bit clears when it has been used
-4        ID            RO      see right   [7:0] ``NUM_PREGS``; [15:8] ``IQ_CREDITS``; [19:16] REVISION, 1 in
+4        ID            RO      see right   [7:0] ``NUM_PREGS``; [15:8] ``IQ_CREDITS``; [19:16] REVISION, 2 in
                                            this release
 =======  ============  ======  ==========  ==================================================================
 
@@ -345,6 +345,17 @@ The lower bound of 25 (17 committed registers and one full group) keeps rename g
 Software that writes ones to the bits that release 2.0 ignored now sets ``SNAPSHOT_FF`` as well, so bit 5 must be
 written 0 unless these snapshots are wanted. A driver can tell release 2.1 from the earlier ones by ``REVISION``.
 
+Release 2.2 adds no field and sets ``REVISION`` to 2. ``REVISION`` reads 0 in releases 1.0 to 2.0, 1 in release 2.1
+and 2 in release 2.2. Release 2.2 also keeps the rule of `Rename`_ that ``dec_ready`` stays high with every resource
+to spare in a case where the earlier releases break it. The free list moves up to eight tags a cycle from the free
+vector through a pick register into eight staging registers, and in releases 1.0 to 2.1 the pick register is held for
+as long as staging is full. When staging fills while fewer than eight tags are free, the pick keeps only those, even
+after retires or flushes have freed many more. A group that then takes all eight staged tags leaves staging short for
+a cycle, and releases 1.0 to 2.1 can hold ``dec_ready`` low for that cycle, and present the groups behind it a cycle
+later, with tags, history slots, snapshot slots and credits to spare. Release 2.2 refills the pick while staging is
+full whenever more tags are free than it holds, so ``dec_ready`` stays high in that case too, including after staging
+filled with no tag free. The tag that a destination takes is not specified, and it can differ between the releases.
+
 Requests that meet on one resource
 ----------------------------------
 
diff --git a/rtl/prn_free_list.sv b/rtl/prn_free_list.sv
index 30e1811..9d6bb7c 100644
--- a/rtl/prn_free_list.sv
+++ b/rtl/prn_free_list.sv
@@ -69,6 +69,7 @@ module prn_free_list #(
   logic [3:0]            pick_count;
   logic [7:0][6:0]       stage;
   logic [3:0]            stage_count;
+  logic                  pick_merge;           // staging full and no take: the pick joins the free vector
   logic [NUM_PREGS-1:0]  stamp_valid;
   logic [NUM_PREGS-1:0][6:0] stamp_group;
 
@@ -76,7 +77,9 @@ module prn_free_list #(
   assign stage_tag = stage;
 
   // FIRST PICK STAGE
-  // The eight lowest available tags, ranked by blocks of eight.
+  // The eight lowest available tags, ranked by blocks of eight. While staging is full and R1 takes
+  // nothing, the pick's own tags count as available too, so that a reload of the pick keeps them
+  // and adds free tags up to eight. The condition comes from registers alone, ahead of the take.
   logic [BLOCKS*8-1:0]         available;
   logic [BLOCKS*8-1:0][7:0]    in_block;
   logic [BLOCKS-1:0][7:0]      block_count;
@@ -86,7 +89,7 @@ module prn_free_list #(
 
   for (genvar t = 0; t < BLOCKS * 8; t++) begin : g_available
     if (t < NUM_PREGS) begin : g_tag
-      assign available[t] = free[t] & (8'(t) < pool_limit);
+      assign available[t] = (free[t] | (pick[t] & pick_merge)) & (8'(t) < pool_limit);
     end else begin : g_pad
       assign available[t] = 1'b0;
     end
@@ -130,6 +133,8 @@ module prn_free_list #(
   // stage_kept + r. Tags that do not fit go back to the free vector.
   logic [3:0]                stage_kept;
   logic                      pick_hold;
+  logic                      pick_refill;
+  logic                      pick_take;            // the pick register takes the first stage's tags
   logic [NUM_PREGS-1:0][2:0] rank;
   logic [NUM_PREGS-1:0]      landed;
   logic [NUM_PREGS-1:0]      returned;
@@ -149,7 +154,7 @@ module prn_free_list #(
     end
     assign rank[t] = pick_offset[t / 8] + below;
     assign landed[t] = pick[t] & ((stage_kept + {1'b0, rank[t]}) < 4'd8);
-    assign returned[t] = pick[t] & ~landed[t] & ~pick_hold;
+    assign returned[t] = pick[t] & ~landed[t] & pick_take & ~picked[t];
   end
 
   always_comb begin
@@ -161,10 +166,16 @@ module prn_free_list #(
     end
   end
 
+  // A short pick reloads while staging is full. It loses no tag at that edge, since its own tags
+  // are in the first stage's choice, and those that the choice leaves out go back to the free
+  // vector.
   logic pick_clk;
   logic pick_load;
 
-  assign pick_load = ~pick_hold | ~rst_n;
+  assign pick_merge = stage_count[3] & ~take;
+  assign pick_refill = pick_merge & ~pick_count[3];
+  assign pick_take = ~pick_hold | pick_refill;
+  assign pick_load = pick_take | ~rst_n;
 
   prn_clock_gate u_pick_gate (
     .clk       (clk),
@@ -319,7 +330,7 @@ module prn_free_list #(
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
index efe4711..bcee935 100644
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
diff --git a/tb/prn_tb.sv b/tb/prn_tb.sv
index 0b39eb9..371c9ed 100644
--- a/tb/prn_tb.sv
+++ b/tb/prn_tb.sv
@@ -1568,6 +1568,57 @@ module prn_tb;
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
   task automatic test_limits();
     dec_group_t gs[$];
     longint count_then;
@@ -1596,6 +1647,10 @@ module prn_tb;
     else model.pass("tag_stall");
     dec_script.delete();
 
+    // staging refill after a pick left empty, then after one left with four tags
+    staging_refill_case(0);
+    staging_refill_case(4);
+
     // 128 groups in flight and 128 live snapshots, with dec_ready and iq_valid predicted every cycle.
     // SNAPSHOT_FF is set, and every other group takes its slot for a first-fault load instead of a
     // branch; all of them would need more tags than the pool has.
@@ -1888,22 +1943,22 @@ module prn_tb;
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
@@ -2096,7 +2151,7 @@ module prn_tb;
 
     // SNAPSHOT_FF is clear after the configuration reset, and ID gives the revision
     expect_field("snapshot_ff_reset", CONTROL, 32'hffff_ffff, 32'h0);
-    expect_field("revision", ID, 32'hffff_0000, 32'h0001_0000);
+    expect_field("revision", ID, 32'hffff_0000, 32'h0002_0000);
 
     // read-only and unused addresses, with traffic running across the clock boundary
     dec_on = 1;
