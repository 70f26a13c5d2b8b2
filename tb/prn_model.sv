`timescale 1ns / 1ps

package prn_model_pkg;

  localparam int NUM_PREGS  = 128;
  localparam int IQ_CREDITS = 16;
  localparam int NUM_ARCH   = 17;
  localparam int FFR        = 16;
  localparam int LIMIT_MIN  = 25;
  localparam int RESTORE_MAX = 4;
  localparam real CFG_PERIOD = 10.0;
  // groups that the input register, the two-entry skid buffer and R1 can hold while rename holds
  localparam int HOLD_TAKES = 4;
  // A group sampled at decode at edge a is sampled on iq_* at edge a + 4: the input register,
  // R1, R2 and the output register load at edges a to a + 3, three cycles apart end to end.
  localparam int PRESENT_LATENCY = 4;
  localparam int STAGED_ALLOWANCE = 16;
  localparam longint NEVER  = 64'sh3fff_ffff_ffff_ffff;
  localparam longint LONG_AGO = -64'sd1000;

  // PORT SAMPLE
  // Values of every clk-domain port as sampled at one rising edge.
  typedef struct {
    longint      cycle;
    realtime     t;
    logic        rst_n;
    logic        dec_valid;
    logic        dec_ready;
    logic [7:0]  dec_op_valid;
    logic [31:0] dec_src_valid;
    logic [95:0] dec_src_arch;
    logic [7:0]  dec_dst_valid;
    logic [7:0]  dec_dst_ffr;
    logic [31:0] dec_dst_arch;
    logic [7:0]  dec_first_fault;
    logic [7:0]  dec_branch;
    logic        iq_valid;
    logic [7:0]  iq_op_valid;
    logic [223:0] iq_src_tag;
    logic [31:0] iq_src_ready;
    logic [31:0] iq_src_ffr_wait;
    logic [7:0]  iq_dst_valid;
    logic [55:0] iq_dst_tag;
    logic [6:0]  iq_group;
    logic        iq_ckpt_valid;
    logic [6:0]  iq_ckpt;
    logic        iq_credit_return;
    logic [7:0]  wk_valid;
    logic [55:0] wk_tag;
    logic [7:0]  wk_ffr;
    logic        rob_retire_valid;
    logic [7:0]  rob_retire_mask;
    logic        rob_flush_valid;
    logic [6:0]  rob_flush_ckpt;
    logic [6:0]  rob_flush_group;
    logic        rob_flush_all;
    logic        cfg_req;
    logic        cfg_write;
    logic [2:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_rst_n;
  } prn_sample_t;

  typedef struct {
    realtime     t;
    logic        cfg_rst_n;
    logic        cfg_req;
    logic        cfg_write;
    logic [2:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
  } prn_cfg_sample_t;

  // FIELD TIMELINE
  // The values that a register field held over time. An entry may carry an alternative, for the
  // stretch in which either value can be in force (a write in flight, a set that is still crossing).
  class prn_timeline;
    realtime at[$];
    int      value[$];
    int      other[$];

    function new(int v);
      at.push_back(0);
      value.push_back(v);
      other.push_back(-1);
    endfunction

    function void set(realtime t, int v, int alt = -1);
      int i = at.size();
      while (i > 0 && at[i-1] > t) i--;
      at.insert(i, t);
      value.insert(i, v);
      other.insert(i, alt);
    endfunction

    function int last();
      return value[value.size()-1];
    endfunction

    // every value that may have been in force at some time in [lo, hi]
    function void held(realtime lo, realtime hi, ref int vals[$]);
      int first = 0;
      vals.delete();
      for (int i = 0; i < at.size(); i++) begin
        if (at[i] <= lo) first = i;
      end
      for (int i = first; i < at.size(); i++) begin
        if (i > first && at[i] > hi) break;
        vals.push_back(value[i]);
        if (other[i] >= 0) vals.push_back(other[i]);
      end
    endfunction

    function bit allows(int v, realtime lo, realtime hi);
      int vals[$];
      held(lo, hi, vals);
      foreach (vals[i]) if (vals[i] == v) return 1;
      return 0;
    endfunction

    function bit certain(realtime lo, realtime hi, output int v);
      int vals[$];
      held(lo, hi, vals);
      v = vals[0];
      foreach (vals[i]) if (vals[i] != v) return 0;
      return 1;
    endfunction

    // take back the entries made at time t
    function void retract(realtime t);
      for (int i = at.size() - 1; i > 0; i--) begin
        if (at[i] == t) begin
          at.delete(i);
          value.delete(i);
          other.delete(i);
        end
      end
    endfunction

    function void prune(realtime horizon);
      while (at.size() > 1 && at[1] < horizon) begin
        void'(at.pop_front());
        void'(value.pop_front());
        void'(other.pop_front());
      end
    endfunction
  endclass

  // GROUP RECORD
  // A group as taken from decode, and once presented, what the design gave it.
  class prn_group;
    longint     take_cycle;
    bit [7:0]   op_valid;
    bit [31:0]  src_valid;
    bit [95:0]  src_arch;
    bit [7:0]   dst_valid;
    bit [7:0]   dst_ffr;
    bit [31:0]  dst_arch;
    bit [7:0]   first_fault;
    bit [7:0]   branch;

    longint     seq;
    longint     present_cycle;
    int         number;
    bit         has_ckpt;
    int         slot;
    int         new_tag[8];
    int         map_before[NUM_ARCH];
    bit         inject_parity;
    int         inject_bank;
    bit         inject_free;
    bit         inject_history;
    longint     renamed_at;       // edge at which it entered R2, in the stall prediction
    bit         takes_slot;

    function int src_reg(int k);
      int op = k / 4;
      int j = k % 4;
      if (j == 3) return FFR;
      return int'(src_arch[12*op + 4*j +: 4]);
    endfunction

    function int dst_reg(int op);
      if (dst_ffr[op]) return FFR;
      return int'(dst_arch[4*op +: 4]);
    endfunction

    function bit writes(int op);
      return op_valid[op] && dst_valid[op];
    endfunction

    function bit ff(int op);
      return writes(op) && dst_ffr[op] && first_fault[op];
    endfunction

    function bit snap_request();
      return (op_valid & branch) != 0;
    endfunction

    function int dst_count();
      int n = 0;
      for (int i = 0; i < 8; i++) if (writes(i)) n++;
      return n;
    endfunction

    // nearest earlier op of the group that writes reg, or -1
    function int writer_before(int op, int r);
      int w = -1;
      for (int i = 0; i < op; i++) if (writes(i) && dst_reg(i) == r) w = i;
      return w;
    endfunction
  endclass

  // RESTORE RECORD
  typedef struct {
    longint flush_cycle;
    string  kind;
    int     group;
    longint first_take;
    bit     active;
  } prn_restore_t;

  class prn_model;

    // REPORTING
    int     errors = 0;
    int     error_limit = 2000;
    longint cycle = 0;
    realtime t_now = 0;
    real    clk_period = 1.143;
    int     checks[string];
    bit     verbose = 0;
    bit     cfg_trace = 0;
    longint trace_from = -1;
    longint trace_to = -1;

    int     failures[string];

    // Each check prints its first few failures and counts the rest.
    function void fail(string check, string msg);
      errors++;
      if (failures.exists(check)) failures[check]++;
      else failures[check] = 1;
      if (failures[check] <= 5) $display("CHECK FAIL %s cycle %0d: %s", check, cycle, msg);
    endfunction

    function void pass(string check);
      if (checks.exists(check)) checks[check]++;
      else checks[check] = 1;
    endfunction

    function void expect_eq(string check, longint got, longint exp, string what);
      if (got != exp) fail(check, $sformatf("%s is %0d, expected %0d", what, got, exp));
      else pass(check);
    endfunction

    // ARCHITECTURAL STATE
    bit       started = 0;
    bit       rst_prev = 0;
    longint   reset_end = 0;
    int       spec_map[NUM_ARCH];
    int       committed[NUM_ARCH];
    prn_group xfer[$];
    prn_group inflight[$];
    int       flight_count[128];
    bit       is_committed[128];
    longint   alloc_cycle[128];
    longint   first_wake[128];
    bit       ff_tag[128];
    longint   drain_until[128];
    longint   freed_at[128];
    int       next_group = 0;
    int       last_retired = 0;
    int       slot_accept[$];
    longint   seq_count = 0;
    prn_group live[$];
    longint   presented = 0;
    longint   returned = 0;
    longint   last_present = 0;
    prn_group last_group;
    longint   last_take = 0;

    // flush bookkeeping
    longint   last_flush = 0;
    longint   squash_at = 0;
    longint   squash_upto = 0;
    bit       squash_full = 0;
    int       wp_map[NUM_ARCH];
    int       wp_next_group = 0;
    int       wp_slot_accept[$];
    longint   wp_flush = 0;
    prn_restore_t restore;
    int       restore_max = 0;
    int       restores_measured = 0;
    int       restore_log[$];

    // parity recovery
    bit       recovering = 0;
    longint   rec_flush = 0;
    longint   rec_ready = 0;
    int       rec_slot = 0;
    int       rec_takes = 0;
    int       recovery_max = 0;
    int       recovery_log[$];
    int       recoveries_dropped = 0;
    int       recoveries_unchecked = 0;
    realtime  rec_flush_t = 0;

    // pool limit allowance after a lower limit is acknowledged
    int       allowance = 0;
    int       allowance_ceiling = 0;
    int       allowance_used = 0;

    // STALL PREDICTION
    // The input stage, R1, R2 and the output register, with the counts that the history and slot
    // checks see, cycle by cycle. It holds without flushes, THROTTLE or a change of SNAPSHOT_ALL,
    // so a test turns it on in an empty window.
    bit       timing_asked = 0;
    bit       timing_on = 0;
    prn_group stage_groups[$];
    prn_group r1_group;
    bit       r1_slot = 0;
    prn_group r2_group;
    prn_group out_group;
    prn_group counted_groups[$];     // groups that the history check counts
    prn_group slot_groups[$];        // groups whose slot is live, oldest first
    bit       retire_port = 0;
    bit       ready_expected = 1;
    longint   returned_lag = 0;      // credit returns sampled two edges ago or earlier
    longint   returned_seen = 0;
    longint   timed_cycles = 0;
    longint   ready_low_cycles = 0;
    longint   slot_holds = 0;        // a group with a snapshot held by the slot check alone
    longint   full_entries = 0;      // a group without one entering R1 with every slot taken

    // calm: nothing but the pipeline itself may delay a group
    longint   last_noncalm = 0;
    longint   last_res_bad = 0;
    string    short_of;
    string    last_short_of;
    bit       calm_now = 0;

    // statistics
    longint   ops_presented = 0;
    longint   groups_presented = 0;
    longint   dsts_presented = 0;
    longint   wakeups_seen = 0;
    longint   ready_seen = 0;
    longint   wait_seen = 0;
    longint   max_inflight = 0;
    longint   max_live = 0;
    longint   min_free = 0;
    longint   squashed_groups = 0;
    longint   wp_groups = 0;
    longint   flushes_seen = 0;
    longint   retired_groups = 0;
    int       latency_hist[int];

    // REGISTER STATE
    prn_timeline reg_control;
    prn_timeline reg_limit;
    prn_timeline st_consistency;
    prn_timeline st_parity;
    prn_timeline st_recovery;
    prn_timeline st_history;
    prn_timeline inj_parity;
    prn_timeline inj_bank;
    prn_timeline inj_free;
    prn_timeline inj_history;

    // register port monitor
    bit       cfg_started = 0;
    bit       cfg_rst_prev = 0;
    bit       cfg_req_prev = 0;
    bit       cfg_ack_prev = 0;
    realtime  cfg_t_prev = 0;
    realtime  cfg_req_time = 0;
    bit       cfg_write = 0;
    int       cfg_addr = 0;
    bit [31:0] cfg_wdata = 0;
    bit [31:0] cfg_rdata_held = 0;
    bit       cfg_access_open = 0;
    int       cfg_reads = 0;
    int       cfg_writes = 0;
    bit [31:0] last_read_data = 0;
    bit       last_read_valid = 0;

    function new();
      reg_control    = new(0);
      reg_limit      = new(NUM_PREGS);
      st_consistency = new(0);
      st_parity      = new(0);
      st_recovery    = new(0);
      st_history     = new(0);
      inj_parity     = new(0);
      inj_bank       = new(0);
      inj_free       = new(0);
      inj_history    = new(0);
      min_free = NUM_PREGS;
      restore_max = -1;
      recovery_max = -1;
    endfunction

    // CONFIGURATION IN FORCE ON THE CLK SIDE
    function realtime clk_ns(real n);
      return n * clk_period;
    endfunction

    function bit cfg_certain(prn_timeline tl, output int v);
      return tl.certain(t_now - clk_ns(4), t_now, v);
    endfunction

    function int limit_high();
      int vals[$];
      int m = 0;
      reg_limit.held(t_now - clk_ns(4), t_now, vals);
      foreach (vals[i]) if (vals[i] > m) m = vals[i];
      return m;
    endfunction

    function int limit_low();
      int vals[$];
      int m = 255;
      reg_limit.held(t_now - clk_ns(4), t_now, vals);
      foreach (vals[i]) if (vals[i] < m) m = vals[i];
      return m;
    endfunction

    function bit control_bit_may(int b, bit v);
      int vals[$];
      reg_control.held(t_now - clk_ns(4), t_now, vals);
      foreach (vals[i]) if (vals[i][b] == v) return 1;
      return 0;
    endfunction

    function bit control_bit_certain(int b, bit v);
      return !control_bit_may(b, !v);
    endfunction

    // TAG STATE
    function bit tag_in_use(int t);
      return is_committed[t] || flight_count[t] != 0;
    endfunction

    function void rebuild_committed();
      for (int t = 0; t < 128; t++) is_committed[t] = 0;
      for (int r = 0; r < NUM_ARCH; r++) is_committed[committed[r]] = 1;
    endfunction

    // tags that the design could hand out now, without the ones that are still settling
    function int free_settled();
      int n = 0;
      int lim = limit_low();
      for (int t = 0; t < lim && t < NUM_PREGS; t++) begin
        if (!tag_in_use(t) && drain_until[t] < cycle - 2 && freed_at[t] < cycle - 4) n++;
      end
      return n;
    endfunction

    function int free_unused();
      int n = 0;
      int lim = limit_low();
      for (int t = 0; t < lim && t < NUM_PREGS; t++) if (!tag_in_use(t)) n++;
      return n;
    endfunction

    function int free_now();
      int n = 0;
      int lim = limit_low();
      for (int t = 0; t < lim && t < NUM_PREGS; t++) begin
        if (!tag_in_use(t) && drain_until[t] < cycle) n++;
      end
      return n;
    endfunction

    function void release_tag(int t);
      freed_at[t] = cycle;
    endfunction

    // the pipes may wake tag t, allocated in cycle a, in cycle w
    function bit may_wake(int t, longint a, longint w);
      if (alloc_cycle[t] != a) return 0;
      if (w <= a) return 0;
      if (tag_in_use(t)) return 1;
      return drain_until[t] >= w;
    endfunction

    // RESET
    function void core_reset();
      for (int r = 0; r < NUM_ARCH; r++) begin
        spec_map[r] = r;
        committed[r] = r;
      end
      rebuild_committed();
      for (int t = 0; t < 128; t++) begin
        flight_count[t] = 0;
        alloc_cycle[t] = LONG_AGO;
        first_wake[t] = (t < NUM_ARCH) ? LONG_AGO : NEVER;
        ff_tag[t] = 0;
        drain_until[t] = LONG_AGO;
        freed_at[t] = LONG_AGO;
      end
      xfer.delete();
      inflight.delete();
      live.delete();
      next_group = 0;
      last_retired = 127;
      slot_accept.delete();
      slot_accept.push_back(0);
      presented = 0;
      returned = 0;
      last_present = LONG_AGO;
      last_take = LONG_AGO;
      last_flush = LONG_AGO;
      squash_at = LONG_AGO;
      restore.active = 0;
      recovering = 0;
      allowance = 0;
      allowance_used = 0;
      returned_lag = 0;
      returned_seen = 0;
      last_noncalm = cycle;
      last_res_bad = cycle;
      st_consistency.set(t_now, 0);
      st_parity.set(t_now, 0);
      st_recovery.set(t_now, 0);
      st_history.set(t_now, 0);
      inj_history.set(t_now, 0);
      inj_parity.set(t_now, 0);
      inj_bank.set(t_now, 0);
      inj_free.set(t_now, 0);
    endfunction

    // QUERIES FOR THE STIMULUS
    function int inflight_count();
      return inflight.size();
    endfunction

    function int pending_count();
      return xfer.size();
    endfunction

    function int live_count();
      return live.size();
    endfunction

    function int outstanding();
      return int'(presented - returned);
    endfunction

    function bit restoring();
      return restore.active;
    endfunction

    // CLK EDGE
    // A request is seen here first: the clk side may act on it before the next cfg_clk edge.
    bit cfg_req_clk_prev = 0;
    bit cfg_rst_clk_prev = 0;

    function void watch_request(prn_sample_t s);
      bit req = (s.cfg_req === 1'b1);
      if (req && !cfg_req_clk_prev) begin
        cfg_access_open = 1;
        cfg_req_time = t_now - clk_ns(1);
        cfg_write = s.cfg_write;
        cfg_addr = int'(s.cfg_addr);
        cfg_wdata = s.cfg_wdata;
        if (cfg_write) register_write(cfg_addr, cfg_wdata, cfg_req_time, 0, 1);
      end
      cfg_req_clk_prev = req;
      if (s.cfg_rst_n === 1'b0 && cfg_rst_clk_prev) cfg_reset_early(t_now - clk_ns(1));
      cfg_rst_clk_prev = (s.cfg_rst_n === 1'b1);
    endfunction

    function void step(prn_sample_t s);
      cycle = s.cycle;
      t_now = s.t;
      if (started) watch_request(s);
      if (!started) begin
        if (s.rst_n === 1'b0) begin
          started = 1;
          core_reset();
        end
        rst_prev = (s.rst_n === 1'b1);
        return;
      end

      // reset and the cycle after it
      if (!rst_prev) begin
        if (s.dec_ready !== 1'b0) fail("reset_outputs", "dec_ready is not 0 while rst_n is low");
        else pass("reset_outputs");
        if (s.iq_valid !== 1'b0) fail("reset_outputs", "iq_valid is not 0 while rst_n is low");
      end
      if (cycle == reset_end + 1) begin
        if (s.dec_ready !== 1'b1) fail("reset_first_cycle", "dec_ready is not 1 in the first cycle after reset");
        else pass("reset_first_cycle");
      end
      if (s.rst_n !== 1'b1) begin
        if (timing_on || timing_asked) fail("stimulus", "a core reset while the stall prediction is on");
        timing_on = 0;
        timing_asked = 0;
        core_reset();
        rst_prev = 0;
        return;
      end
      rst_high_times.push_back(t_now);
      while (rst_high_times.size() > 400) void'(rst_high_times.pop_front());
      if (!rst_prev) reset_end = cycle;

      if (cycle >= trace_from && cycle <= trace_to)
        $display("TRACE %0d dec %b/%b iq %b g%0d ckpt %b/%0d dst %h retire %b flush %b/%0d all %b credit %b out %0d pend %0d free %0d/%0d calm %b %s",
                 cycle, s.dec_valid, s.dec_ready, s.iq_valid, s.iq_group, s.iq_ckpt_valid, s.iq_ckpt, s.iq_dst_valid,
                 s.rob_retire_valid, s.rob_flush_valid, s.rob_flush_group, s.rob_flush_all, s.iq_credit_return,
                 outstanding(), xfer.size(), free_unused(), free_settled(), calm_now, short_of);
      update_calm(s);
      if (rst_prev) present(s);
      if (cycle == squash_at) squash_pending();

      // INPUTS OF THIS CYCLE
      returned_lag = returned_seen;
      returned_seen = returned;
      if (s.iq_credit_return === 1'b1) returned++;
      wakeups(s);
      if (s.rob_retire_valid === 1'b1) retire(s);
      if (s.rob_flush_all === 1'b1) flush_all();
      else if (s.rob_flush_valid === 1'b1) flush(int'(s.rob_flush_group), int'(s.rob_flush_ckpt));
      if (s.dec_valid === 1'b1 && s.dec_ready === 1'b1) begin
        take(s);
        timing_step(s, xfer[xfer.size()-1]);
      end else timing_step(s, null);
      if (recovering && rec_ready < 0 && cycle > rec_flush && s.dec_valid === 1'b1 && s.dec_ready === 1'b1) begin
        rec_takes++;
        if (rec_takes > HOLD_TAKES)
          fail("recovery_hold", $sformatf("%0d groups taken while rename holds for a parity recovery", rec_takes));
      end
      if ($isunknown(s.dec_ready)) fail("unknown_output", "dec_ready is unknown");
      rst_prev = 1;
      prune();
    endfunction

    function void prune();
      realtime horizon = t_now - 2000.0;
      reg_control.prune(horizon);
      reg_limit.prune(horizon);
      st_consistency.prune(horizon);
      st_parity.prune(horizon);
      st_recovery.prune(horizon);
      st_history.prune(horizon);
      inj_history.prune(horizon);
      inj_parity.prune(horizon);
      inj_bank.prune(horizon);
      inj_free.prune(horizon);
    endfunction

    // CALM
    // Margins are wide on purpose: a group taken then must be on iq_* exactly four edges later,
    // and dec_ready must stay high.
    function void update_calm(prn_sample_t s);
      int v;
      int pending_dsts = 0;
      int pending_snaps = 0;
      bit ok = 1;
      bit snapshot_all_may = control_bit_may(1, 1);
      int pending_groups = 0;
      foreach (xfer[i]) begin
        if (xfer[i].take_cycle <= last_flush) continue;
        pending_groups++;
        pending_dsts += xfer[i].dst_count();
        if (xfer[i].snap_request() || snapshot_all_may) pending_snaps++;
      end
      if (!cfg_certain(reg_limit, v)) short_of = "pool limit write";
      else if (!control_bit_certain(0, 0)) short_of = "THROTTLE";
      else if (IQ_CREDITS - outstanding() - pending_groups < 3) short_of = "credits";
      else if (inflight.size() + pending_groups > 122) short_of = "history";
      else if (live.size() + pending_snaps > 122) short_of = "snapshot slots";
      else if (free_settled() - pending_dsts < 8) short_of = "tags";
      else short_of = "";
      ok = short_of == "";
      if (!ok) begin
        last_res_bad = cycle;
        last_short_of = short_of;
      end
      if (free_settled() - pending_dsts < 8) ok = 0;
      if (recovering) ok = 0;
      if (cycle - last_flush < 14) ok = 0;
      if (cycle <= reset_end) ok = 0;
      calm_now = ok;
      if (!ok) last_noncalm = cycle;
      if (cycle - last_noncalm > 8) begin
        if (s.dec_ready !== 1'b1) fail("ready_no_stall", "dec_ready is low with every resource to spare");
        else pass("ready_no_stall");
      end
    endfunction

    // PRESENTATION
    function void present(prn_sample_t s);
      prn_group g;
      bit wp;
      longint a;
      int map[NUM_ARCH];
      int exp_group;
      bit exp_ckpt_may0, exp_ckpt_may1;
      bit [7:0] dst_mask;
      int dst_tags[8];

      if ($isunknown(s.iq_valid)) begin
        fail("unknown_output", "iq_valid is unknown");
        return;
      end
      if (!s.iq_valid) begin
        if (s.iq_op_valid !== 0 || s.iq_dst_valid !== 0 || s.iq_ckpt_valid !== 1'b0)
          fail("iq_idle", "a valid bit is set while iq_valid is 0");
        return;
      end

      wp = (cycle == last_flush + 1);
      if (cycle == last_flush + 2 || cycle == last_flush + 3)
        fail("restore_no_group", $sformatf("a group is presented in cycle f+%0d of the flush in cycle %0d",
                                            cycle - last_flush, last_flush));
      if (recovering && cycle > rec_flush + 1 && (rec_ready < 0 || cycle < rec_ready + 2))
        fail("recovery_hold", "a group is presented during a parity recovery before the older groups retired");

      // throttle
      if (control_bit_certain(0, 1) && last_present == cycle - 1)
        fail("throttle", "two groups are presented in consecutive cycles with THROTTLE set");
      else if (control_bit_certain(0, 1)) pass("throttle");

      // credits
      presented++;
      if (presented > IQ_CREDITS + returned)
        fail("credits", $sformatf("%0d groups presented against %0d credits returned", presented, returned));
      else pass("credits");

      if (xfer.size() == 0) begin
        fail("group_match", "a group is presented that decode never transferred");
        return;
      end
      g = xfer.pop_front();

      // copies of the decode fields
      dst_mask = g.dst_valid & g.op_valid;
      expect_eq("group_match", s.iq_op_valid, g.op_valid, "iq_op_valid");
      expect_eq("group_match", s.iq_dst_valid, dst_mask, "iq_dst_valid");

      // latency from transfer
      a = g.take_cycle;
      if (cycle < a + PRESENT_LATENCY)
        fail("latency_3", $sformatf("group taken in cycle %0d is presented in cycle %0d, before its three register stages",
                                    a, cycle));
      else if (cycle - last_noncalm > cycle - a && cycle != a + PRESENT_LATENCY && cycle != last_present + 1)
        fail("latency_3", $sformatf("group taken in cycle %0d is presented in cycle %0d with nothing stalling it",
                                    a, cycle));
      else if (cycle == a + PRESENT_LATENCY) pass("latency_3");
      if (latency_hist.exists(int'(cycle - a))) latency_hist[int'(cycle - a)]++;
      else latency_hist[int'(cycle - a)] = 1;

      g.seq = seq_count++;
      g.present_cycle = cycle;
      g.number = int'(s.iq_group);
      g.has_ckpt = s.iq_ckpt_valid;
      g.slot = int'(s.iq_ckpt);
      g.inject_parity = 0;
      g.inject_free = 0;

      // group number
      exp_group = wp ? wp_next_group : next_group;
      expect_eq("group_number", s.iq_group, exp_group, "iq_group");
      if (wp) wp_next_group = (exp_group + 1) % 128;
      else next_group = (exp_group + 1) % 128;

      // snapshot flag and slot
      exp_ckpt_may1 = g.snap_request() || control_bit_may(1, 1);
      exp_ckpt_may0 = !g.snap_request() && control_bit_may(1, 0);
      if ($isunknown(s.iq_ckpt_valid)) fail("snapshot", "iq_ckpt_valid is unknown");
      else if (s.iq_ckpt_valid && !exp_ckpt_may1) fail("snapshot", "a group without a branch took a snapshot");
      else if (!s.iq_ckpt_valid && !exp_ckpt_may0) fail("snapshot", "a group with a branch took no snapshot");
      else pass("snapshot");
      if (s.iq_ckpt_valid === 1'b1) check_slot(g, wp);

      // sources and destinations
      map = wp ? wp_map : spec_map;
      for (int i = 0; i < 8; i++) dst_tags[i] = int'(s.iq_dst_tag[7*i +: 7]);
      for (int i = 0; i < 8; i++) begin
        if (!g.op_valid[i]) continue;
        for (int j = 0; j < 4; j++) check_source(s, g, map, dst_tags, 4*i + j);
      end
      for (int i = 0; i < 8; i++) begin
        if (!g.writes(i)) continue;
        check_dest(s, g, dst_tags, i);
      end

      // snapshot of the map before the group, then the group's map write
      for (int r = 0; r < NUM_ARCH; r++) g.map_before[r] = map[r];
      for (int i = 0; i < 8; i++) begin
        g.new_tag[i] = dst_tags[i];
        if (!g.writes(i)) continue;
        map[g.dst_reg(i)] = dst_tags[i];
        alloc_cycle[dst_tags[i]] = cycle;
        first_wake[dst_tags[i]] = NEVER;
        ff_tag[dst_tags[i]] = g.ff(i);
      end
      if (wp) wp_map = map;
      else spec_map = map;

      if (g.has_ckpt) attach_injection(g);
      attach_history_injection(g);

      ops_presented += $countones(g.op_valid);
      groups_presented++;
      dsts_presented += $countones(dst_mask);

      if (wp) begin
        squashed_groups++;
        wp_groups++;
        for (int i = 0; i < 8; i++)
          if (g.writes(i) && drain_until[dst_tags[i]] < wp_flush + 3) drain_until[dst_tags[i]] = wp_flush + 3;
      end else begin
        inflight.push_back(g);
        for (int i = 0; i < 8; i++) if (g.writes(i)) flight_count[dst_tags[i]]++;
        if (g.has_ckpt) live.push_back(g);
        if (inflight.size() > max_inflight) max_inflight = inflight.size();
        if (live.size() > max_live) max_live = live.size();
        if (inflight.size() > 128) fail("history_limit", "more than 128 groups are in flight");
        measure_restore(g);
      end
      last_present = cycle;
      last_group = g;
      begin
        int f = free_now();
        if (f < min_free) min_free = f;
      end
    endfunction

    function bit [31:0] op_mask(bit [7:0] ops);
      bit [31:0] m;
      for (int i = 0; i < 8; i++) m[4*i +: 4] = {4{ops[i]}};
      return m;
    endfunction

    function void check_slot(prn_group g, bit wp);
      bit ok = 0;
      if (wp) begin
        foreach (wp_slot_accept[i]) if (wp_slot_accept[i] == g.slot) ok = 1;
        if (!ok) fail("snapshot_slot", $sformatf("iq_ckpt is %0d, expected %0d", g.slot, wp_slot_accept[0]));
        else pass("snapshot_slot");
        wp_slot_accept.delete();
        wp_slot_accept.push_back((g.slot + 1) % 128);
        return;
      end
      foreach (slot_accept[i]) if (slot_accept[i] == g.slot) ok = 1;
      if (!ok) fail("snapshot_slot", $sformatf("iq_ckpt is %0d, expected %0d", g.slot, slot_accept[0]));
      else pass("snapshot_slot");
      foreach (live[i]) begin
        if (live[i].slot == g.slot) fail("snapshot_limit", $sformatf("snapshot slot %0d is taken while live", g.slot));
      end
      if (live.size() >= 128) fail("snapshot_limit", "a snapshot is taken with all 128 slots live");
      slot_accept.delete();
      slot_accept.push_back((g.slot + 1) % 128);
    endfunction


    function void check_source(prn_sample_t s, prn_group g, int map[NUM_ARCH], int dst_tags[8], int k);
      int op = k / 4;
      int r;
      int w;
      int exp_tag;
      bit exp_ready;
      bit exp_wait;
      logic [6:0] tag;
      logic ready;
      logic wait_bit;
      if (!g.src_valid[k]) return;
      r = g.src_reg(k);
      w = g.writer_before(op, r);
      if (w >= 0) begin
        exp_tag = dst_tags[w];
        exp_ready = 0;
        exp_wait = g.ff(w);
      end else begin
        exp_tag = map[r];
        exp_ready = first_wake[exp_tag] <= cycle - 2;
        exp_wait = ff_tag[exp_tag];
      end
      tag = s.iq_src_tag[7*k +: 7];
      ready = s.iq_src_ready[k];
      wait_bit = s.iq_src_ffr_wait[k];
      if ($isunknown(tag) || $isunknown(ready) || $isunknown(wait_bit)) begin
        fail("unknown_output", $sformatf("source slot %0d has an unknown tag, ready or wait bit", k));
        return;
      end
      if (int'(tag) != exp_tag) begin
        fail("source_tag", $sformatf("group %0d slot %0d reads %s: tag %0d, expected %0d (%s)",
                                     g.number, k, reg_name(r), tag, exp_tag, w >= 0 ? "in-group writer" : "map"));
        return;
      end
      pass("source_tag");
      if (ready != exp_ready) begin
        fail("source_ready", $sformatf("group %0d slot %0d tag %0d: ready %0d, expected %0d (allocated %0d, woken %0s)",
                                       g.number, k, tag, ready, exp_ready, alloc_cycle[exp_tag],
                                       first_wake[exp_tag] == NEVER ? "never" : $sformatf("%0d", first_wake[exp_tag])));
      end else begin
        pass("source_ready");
        if (ready) ready_seen++;
      end
      if (wait_bit != exp_wait)
        fail("ffr_wait", $sformatf("group %0d slot %0d tag %0d: iq_src_ffr_wait %0d, expected %0d",
                                   g.number, k, tag, wait_bit, exp_wait));
      else begin
        pass("ffr_wait");
        if (wait_bit) wait_seen++;
      end
    endfunction

    function string reg_name(int r);
      if (r == FFR) return "FFR";
      return $sformatf("P%0d", r);
    endfunction

    function void check_dest(prn_sample_t s, prn_group g, int dst_tags[8], int i);
      logic [6:0] raw = s.iq_dst_tag[7*i +: 7];
      int t = dst_tags[i];
      int vals[$];
      int lim = 0;
      if ($isunknown(raw)) begin
        fail("unknown_output", $sformatf("destination tag of op %0d is unknown", i));
        return;
      end
      reg_limit.held(t_now - clk_ns(1.5), t_now - clk_ns(1.0), vals);
      foreach (vals[v]) if (vals[v] > lim) lim = vals[v];
      if (t >= NUM_PREGS) fail("pool_limit", $sformatf("tag %0d is outside the pool", t));
      else if (t >= lim) begin
        if (allowance > 0 && t < allowance_ceiling) begin
          allowance--;
          allowance_used++;
        end else fail("pool_limit", $sformatf("tag %0d is taken with the pool limit at %0d", t, lim));
      end else pass("pool_limit");
      if (is_committed[t]) fail("tag_free", $sformatf("tag %0d is taken while it is committed", t));
      else if (flight_count[t] != 0) fail("tag_free", $sformatf("tag %0d is taken while a group in flight holds it", t));
      else if (drain_until[t] >= cycle)
        fail("tag_drain", $sformatf("tag %0d is taken in cycle %0d before the wakeup drain ends in cycle %0d",
                                    t, cycle, drain_until[t]));
      else pass("tag_free");
      for (int j = 0; j < i; j++) begin
        if (g.writes(j) && dst_tags[j] == t) fail("tag_distinct", $sformatf("ops %0d and %0d both take tag %0d", j, i, t));
      end
    endfunction

    // INJECTED ERRORS
    // The arm bits belong to the first snapshot taken after the write is in force.
    function void attach_injection(prn_group g);
      realtime lo = t_now - clk_ns(3);
      realtime hi = t_now - clk_ns(1);
      int vp;
      int vf;
      int vb;
      if (!inj_parity.certain(lo, hi, vp) || !inj_free.certain(lo, hi, vf) || (vp && !inj_bank.certain(lo, hi, vb))) begin
        fail("stimulus", $sformatf("a snapshot is taken while a write of INJECT is in flight (%0d %0d %0d)",
                                   inj_parity.certain(lo, hi, vp), inj_free.certain(lo, hi, vf),
                                   inj_bank.certain(lo, hi, vb)));
        return;
      end
      if (!vp && !vf) return;
      g.inject_parity = vp;
      g.inject_bank = vb;
      g.inject_free = vf;
      inj_parity.set(t_now - clk_ns(2), 0);
      inj_free.set(t_now - clk_ns(2), 0);
      if (verbose) $display("INFO cycle %0d: snapshot slot %0d of group %0d takes the injection (parity %0d bank %0d free %0d)",
                            cycle, g.slot, g.number, vp, vb, vf);
    endfunction

    // The history arm belongs to the first group written to the history buffer after the write.
    function void attach_history_injection(prn_group g);
      int vh;
      g.inject_history = 0;
      if (!inj_history.certain(t_now - clk_ns(3), t_now - clk_ns(1), vh)) begin
        fail("stimulus", "a group is renamed while a write of INJECT is in flight");
        return;
      end
      if (!vh) return;
      g.inject_history = 1;
      inj_history.set(t_now - clk_ns(2), 0);
      if (verbose) $display("INFO cycle %0d: history entry of group %0d takes the injection", cycle, g.number);
    endfunction

    // RESTORE LATENCY
    function void start_restore(string kind, int group);
      if (restore.active)
        $display("RESTORE %s flush_cycle=%0d dropped by the flush in cycle %0d", restore.kind, restore.flush_cycle, cycle);
      restore.active = 1;
      restore.kind = kind;
      restore.flush_cycle = cycle;
      restore.group = group;
      restore.first_take = -1;
    endfunction

    function void measure_restore(prn_group g);
      longint f;
      longint a;
      int latency;
      bit exact;
      if (recovering) begin
        end_recovery();
        return;
      end
      if (!restore.active) return;
      f = restore.flush_cycle;
      a = g.take_cycle;
      latency = int'(cycle - f - 3);
      exact = (a == f + 1) || (cycle > a + PRESENT_LATENCY);
      restore.active = 0;
      if (exact && last_res_bad < a) begin
        restore_log.push_back(latency);
        restores_measured++;
        if (latency > restore_max) restore_max = latency;
        $display("RESTORE %s flush_cycle=%0d group=%0d latency=%0d", restore.kind, f, restore.group, latency);
        if (latency > RESTORE_MAX)
          fail("restore_latency", $sformatf("restore of the flush in cycle %0d took %0d cycles", f, latency));
        else pass("restore_latency");
      end else if (exact) begin
        $display("RESTORE %s flush_cycle=%0d group=%0d latency<=%0d (short of %s in cycle %0d)",
                 restore.kind, f, restore.group, latency, last_short_of, last_res_bad);
      end else begin
        $display("RESTORE %s flush_cycle=%0d group=%0d latency<=%0d (first group taken in cycle %0d)",
                 restore.kind, f, restore.group, int'(a - f), a);
      end
    endfunction

    function void end_recovery();
      int latency;
      longint start;
      int limit_ok;
      if (rec_ready < 0) begin
        fail("recovery_hold", "rename resumed before the groups older than the flushed group retired");
        recovering = 0;
        return;
      end
      start = rec_ready > rec_flush ? rec_ready : rec_flush;
      latency = int'(cycle - start);
      recovery_log.push_back(latency);
      if (latency > recovery_max) recovery_max = latency;
      $display("RECOVERY flush_cycle=%0d ready_cycle=%0d latency=%0d", rec_flush, rec_ready, latency);
      recovering = 0;
      st_recovery.set(t_now, 0);
      pass("recovery");
    endfunction

    // STALL PREDICTION
    function void predict_stalls(bit on);
      timing_asked = on;
      if (!on) timing_on = 0;
    endfunction

    function void timing_start();
      timing_asked = 0;
      if (xfer.size() != 0 || inflight.size() != 0 || live.size() != 0 || cycle - last_flush < 14 || recovering) begin
        fail("stimulus", "the stall prediction starts with groups in flight or a flush under way");
        return;
      end
      stage_groups.delete();
      counted_groups.delete();
      slot_groups.delete();
      r1_group = null;
      r2_group = null;
      out_group = null;
      retire_port = 0;
      ready_expected = 1;
      timing_on = 1;
    endfunction

    function int pending_dsts();
      int n = 0;
      foreach (xfer[i]) n += xfer[i].dst_count();
      return n;
    endfunction

    // The state going in is that of cycle c, as the registers hold it after edge c - 1; the state
    // going out is that of cycle c + 1.
    function void timing_step(prn_sample_t s, prn_group taken);
      bit       snapshot_all;
      bit       r1_valid;
      bit       r2_valid;
      bit       head_slot;
      bit       history_ok;
      bit       slot_ok;
      bit       credit_ok;
      bit       advance;
      int       slots_seen;
      longint   credits;
      prn_group head;
      prn_group oldest;

      if (timing_asked) timing_start();
      if (!timing_on) return;
      if (s.rob_flush_valid === 1'b1 || s.rob_flush_all === 1'b1 || !control_bit_certain(0, 0) ||
          !(control_bit_certain(1, 0) || control_bit_certain(1, 1))) begin
        fail("stimulus", "a flush, THROTTLE or a change of SNAPSHOT_ALL while the stall prediction is on");
        timing_on = 0;
        return;
      end
      snapshot_all = control_bit_certain(1, 1);

      // outputs of this cycle
      if (s.dec_ready !== ready_expected)
        fail("ready_timing", $sformatf("dec_ready is %b, expected %0d with %0d groups in the input stage",
                                       s.dec_ready, ready_expected, stage_groups.size()));
      else pass("ready_timing");
      if (s.iq_valid !== (out_group != null))
        fail("present_timing", $sformatf("iq_valid is %b, expected %0d", s.iq_valid, out_group != null));
      else if (out_group != null && (last_present != cycle || last_group != out_group))
        fail("present_timing", "the group on iq_* is not the one that left R2");
      else pass("present_timing");
      timed_cycles++;
      if (s.dec_ready !== 1'b1) ready_low_cycles++;

      // checks of the input stage's head group
      r1_valid = r1_group != null;
      r2_valid = r2_group != null;
      head = stage_groups.size() > 0 ? stage_groups[0] : null;
      head_slot = head != null && (head.snap_request() || snapshot_all);
      if (head != null && head.dst_count() > 0 && free_settled() - pending_dsts() < 8) begin
        fail("stimulus", "a group with destinations is offered with few tags while the stall prediction is on");
        timing_on = 0;
        return;
      end
      credits = IQ_CREDITS - presented + returned_lag;
      slots_seen = slot_groups.size() + ((r1_valid && r1_slot) ? 1 : 0);
      history_ok = counted_groups.size() + (r1_valid ? 1 : 0) < 128;
      slot_ok = !head_slot || slots_seen < 128;
      credit_ok = credits > (r1_valid ? 1 : 0) + (r2_valid ? 1 : 0);
      advance = head != null && history_ok && slot_ok && credit_ok;
      if (head != null && history_ok && credit_ok) begin
        if (!slot_ok) slot_holds++;
        else if (!head_slot && slots_seen >= 128) full_entries++;
      end

      // Slots older than the history head's are released once its entry has been written and
      // read back, which takes three edges from its rename.
      if (counted_groups.size() > 0) begin
        oldest = counted_groups[0];
        if (oldest.takes_slot && oldest.renamed_at <= cycle - 3)
          while (slot_groups.size() > 0 && slot_groups[0] != oldest) void'(slot_groups.pop_front());
      end

      // edge c
      if (retire_port) begin
        if (counted_groups.size() == 0) fail("stimulus", "a retire with no group counted in the history buffer");
        else void'(counted_groups.pop_front());
      end
      if (r1_valid) begin
        r1_group.renamed_at = cycle;
        r1_group.takes_slot = r1_slot;
        counted_groups.push_back(r1_group);
        if (r1_slot) slot_groups.push_back(r1_group);
      end
      out_group = r2_group;
      r2_group = r1_group;
      r1_group = null;
      if (advance) begin
        r1_group = stage_groups.pop_front();
        r1_slot = head_slot;
      end
      if (taken != null) stage_groups.push_back(taken);
      ready_expected = stage_groups.size() < 2;
      retire_port = s.rob_retire_valid === 1'b1;
    endfunction

    // SQUASH OF GROUPS NOT YET PRESENTED

    function void squash_pending();
      bit maybe_snapshot = 0;
      while (xfer.size() > 0 && xfer[0].take_cycle <= squash_upto) begin
        if (xfer[0].snap_request() || control_bit_may(1, 1)) maybe_snapshot = 1;
        void'(xfer.pop_front());
        squashed_groups++;
      end
      if (squash_full) begin
        int base = wp_slot_accept[0];
        slot_accept.delete();
        slot_accept.push_back(base);
        if (maybe_snapshot) slot_accept.push_back((base + 1) % 128);
      end
      if (recovering) begin
        int base = wp_slot_accept[0];
        slot_accept.delete();
        slot_accept.push_back(rec_slot);
        slot_accept.push_back(base);
        if (maybe_snapshot) slot_accept.push_back((base + 1) % 128);
      end
    endfunction

    // RETIRE
    function void retire(prn_sample_t s);
      prn_group g;
      bit [7:0] mask;
      int old_tags[$];
      if (inflight.size() == 0) begin
        fail("stimulus", "a retire comes with no group in flight");
        return;
      end
      g = inflight[0];
      if (g.present_cycle >= cycle) fail("stimulus", "a retire names a group not yet presented");
      mask = (s.rob_flush_all === 1'b1) ? s.rob_retire_mask : 8'hff;
      for (int i = 0; i < 8; i++) begin
        int t = g.new_tag[i];
        if (!g.writes(i)) continue;
        flight_count[t]--;
        if (mask[i]) begin
          old_tags.push_back(committed[g.dst_reg(i)]);
          committed[g.dst_reg(i)] = t;
        end else begin
          old_tags.push_back(t);
          if (drain_until[t] < cycle + 3) drain_until[t] = cycle + 3;
        end
      end
      rebuild_committed();
      foreach (old_tags[i]) if (!tag_in_use(old_tags[i])) release_tag(old_tags[i]);
      void'(inflight.pop_front());
      if (g.inject_history) begin
        st_history.set(t_now, 1, st_history.last());
        st_history.set(t_now + clk_ns(6), 1);
      end
      last_retired = g.number;
      retired_groups++;
      release_slots();
      if (recovering && rec_ready < 0 && inflight.size() == 0) begin
        rec_ready = cycle;
        st_recovery.set(t_now, 1, 0);
      end
    endfunction

    function void release_slots();
      longint oldest = inflight.size() > 0 ? inflight[0].seq : seq_count;
      while (live.size() >= 2 && live[1].seq <= oldest) void'(live.pop_front());
    endfunction

    function void save_wrong_path();
      wp_map = spec_map;
      wp_next_group = next_group;
      wp_slot_accept = slot_accept;
      wp_flush = cycle;
    endfunction

    function void squash_from(int idx);
      while (inflight.size() > idx) begin
        prn_group g = inflight.pop_back();
        squashed_groups++;
        for (int i = 0; i < 8; i++) begin
          if (!g.writes(i)) continue;
          flight_count[g.new_tag[i]]--;
          if (drain_until[g.new_tag[i]] < cycle + 3) drain_until[g.new_tag[i]] = cycle + 3;
        end
      end
    endfunction

    // A flush or full flush drops a parity recovery under way. One in cycle f+1 or f+2 of the
    // failing flush drops the restore before its parity check in cycle f+3, so no error is set.
    function void drop_recovery(string by);
      recovering = 0;
      if (cycle - rec_flush <= 2) begin
        $display("RECOVERY flush_cycle=%0d dropped before its check by the %s in cycle %0d", rec_flush, by, cycle);
        recoveries_unchecked++;
        st_parity.retract(rec_flush_t);
        st_parity.retract(rec_flush_t + clk_ns(6));
        st_recovery.retract(rec_flush_t);
        st_recovery.retract(rec_flush_t + clk_ns(6));
      end else begin
        $display("RECOVERY flush_cycle=%0d dropped by the %s in cycle %0d", rec_flush, by, cycle);
        recoveries_dropped++;
      end
      st_recovery.set(t_now, 0, 1);
      st_recovery.set(t_now + clk_ns(6), 0);
    endfunction

    // FLUSH TO A SNAPSHOT
    function void flush(int group, int slot);
      prn_group g;
      int idx = -1;
      int po;
      foreach (inflight[i]) if (inflight[i].number == group) idx = i;
      if (idx < 0) begin
        fail("stimulus", $sformatf("a flush names group %0d, which is not in flight", group));
        return;
      end
      g = inflight[idx];
      if (!g.has_ckpt || g.slot != slot) begin
        fail("stimulus", $sformatf("a flush names group %0d with slot %0d, which it does not hold", group, slot));
        return;
      end
      if (recovering) drop_recovery("flush");
      flushes_seen++;
      save_wrong_path();
      squash_from(idx);
      while (live.size() > 0 && live[live.size()-1].seq >= g.seq) void'(live.pop_back());
      spec_map = g.map_before;
      next_group = g.number;
      slot_accept.delete();
      slot_accept.push_back(g.slot);
      last_flush = cycle;
      squash_at = cycle + 1;
      squash_upto = cycle;
      squash_full = 0;
      start_restore("flush", g.number);

      if (g.inject_parity) begin
        if (!cfg_certain(reg_control, po)) begin
          fail("stimulus", "a flush to a corrupted snapshot while CONTROL is being written");
        end else if (!po[2]) begin
          restore.active = 0;
          recovering = 1;
          rec_flush = cycle;
          rec_ready = inflight.size() == 0 ? cycle : -1;
          rec_slot = g.slot;
          rec_takes = 0;
          rec_flush_t = t_now;
          st_parity.set(t_now, 1, st_parity.last());
          st_parity.set(t_now + clk_ns(6), 1);
          st_recovery.set(t_now, 1, st_recovery.last());
          st_recovery.set(t_now + clk_ns(6), 1);
          if (rec_ready >= 0) st_recovery.set(t_now + clk_ns(6), 1, 0);
          $display("INFO cycle %0d: flush to group %0d hits the parity error of bank %0d", cycle, g.number, g.inject_bank);
          return;
        end else begin
          if (g.inject_bank < 2) fail("stimulus", "parity off with a flipped bit in a map bank");
          st_consistency.set(t_now, st_consistency.last(), 1);
        end
      end
      if (g.inject_free) begin
        st_consistency.set(t_now, 1, st_consistency.last());
        st_consistency.set(t_now + clk_ns(6), 1);
      end
    endfunction

    // FULL FLUSH
    function void flush_all();
      if (recovering) drop_recovery("full flush");
      flushes_seen++;
      save_wrong_path();
      squash_from(0);
      live.delete();
      spec_map = committed;
      next_group = (last_retired + 1) % 128;
      last_flush = cycle;
      squash_at = cycle + 1;
      squash_upto = cycle;
      squash_full = 1;
      start_restore("full", next_group);
    endfunction

    // WAKEUPS
    function void wakeups(prn_sample_t s);
      for (int p = 0; p < 8; p++) begin
        int t;
        if (s.wk_valid[p] !== 1'b1) continue;
        t = int'(s.wk_tag[7*p +: 7]);
        wakeups_seen++;
        if (!(cycle > alloc_cycle[t] && (tag_in_use(t) || drain_until[t] >= cycle)))
          fail("stimulus", $sformatf("wakeup of tag %0d, which is not allocated", t));
        if ((s.wk_ffr[p] === 1'b1 || !ff_tag[t]) && cycle > alloc_cycle[t] && first_wake[t] > cycle)
          first_wake[t] = cycle;
      end
    endfunction

    // TRANSFER FROM DECODE
    function void take(prn_sample_t s);
      prn_group g = new();
      bit [31:0] m = op_mask(s.dec_op_valid);
      g.take_cycle = cycle;
      g.op_valid = s.dec_op_valid;
      g.src_valid = s.dec_src_valid & m;
      g.src_arch = s.dec_src_arch;
      g.dst_valid = s.dec_dst_valid & s.dec_op_valid;
      g.dst_ffr = s.dec_dst_ffr;
      g.dst_arch = s.dec_dst_arch;
      g.first_fault = s.dec_first_fault;
      g.branch = s.dec_branch;
      if (g.op_valid == 0) fail("stimulus", "decode presents a group with no op");
      last_take = cycle;
      xfer.push_back(g);
      if (restore.active && restore.first_take < 0 && cycle > restore.flush_cycle) restore.first_take = cycle;
    endfunction

    // REGISTER PORT
    function int clamp_limit(int v);
      if (v < LIMIT_MIN) return LIMIT_MIN;
      if (v > NUM_PREGS) return NUM_PREGS;
      return v;
    endfunction

    function void write_timeline(prn_timeline tl, int v, realtime t_req, realtime t_ack, bit begin_part);
      if (begin_part) tl.set(t_req, v, tl.last());
      else tl.set(t_ack, v);
    endfunction

    function void register_write(int addr, bit [31:0] data, realtime t_req, realtime t_ack, bit begin_part);
      case (addr)
        0: write_timeline(reg_control, int'(data[2:0]), t_req, t_ack, begin_part);
        1: begin
          int v = clamp_limit(int'(data[7:0]));
          if (!begin_part) begin
            int limit_then;
            void'(reg_limit.certain(t_req - clk_ns(1), t_req - clk_ns(1), limit_then));
            if (v < limit_then) begin
              allowance = STAGED_ALLOWANCE;
              allowance_ceiling = limit_then;
            end
          end
          write_timeline(reg_limit, v, t_req, t_ack, begin_part);
        end
        2: begin
          if (data[0]) write_timeline(st_consistency, 0, t_req, t_ack, begin_part);
          if (data[1]) write_timeline(st_parity, 0, t_req, t_ack, begin_part);
          if (data[3]) write_timeline(st_history, 0, t_req, t_ack, begin_part);
        end
        3: begin
          write_timeline(inj_parity, int'(data[0]), t_req, t_ack, begin_part);
          write_timeline(inj_bank, int'(data[2:1]), t_req, t_ack, begin_part);
          write_timeline(inj_free, int'(data[3]), t_req, t_ack, begin_part);
          write_timeline(inj_history, int'(data[4]), t_req, t_ack, begin_part);
        end
        default: ;
      endcase
    endfunction

    function bit field_ok(prn_timeline tl, int v, realtime lo, realtime hi);
      return tl.allows(v, lo, hi);
    endfunction

    function void check_read(int addr, bit [31:0] data, realtime lo, realtime hi);
      bit ok = 1;
      case (addr)
        0: ok = data[31:3] == 0 && field_ok(reg_control, int'(data[2:0]), lo, hi);
        1: ok = data[31:8] == 0 && field_ok(reg_limit, int'(data[7:0]), lo, hi);
        2: ok = data[31:4] == 0 && field_ok(st_consistency, int'(data[0]), lo, hi) &&
                field_ok(st_parity, int'(data[1]), lo, hi) && field_ok(st_recovery, int'(data[2]), lo, hi) &&
                field_ok(st_history, int'(data[3]), lo, hi);
        3: ok = data[31:5] == 0 && field_ok(inj_parity, int'(data[0]), lo, hi) &&
                field_ok(inj_bank, int'(data[2:1]), lo, hi) && field_ok(inj_free, int'(data[3]), lo, hi) &&
                field_ok(inj_history, int'(data[4]), lo, hi);
        4: ok = data == {16'd0, 8'(IQ_CREDITS), 8'(NUM_PREGS)};
        default: ok = data == 0;
      endcase
      if (!ok) fail("register_read", $sformatf("address %0d reads 0x%08x, expected %s", addr, data, expected_text(addr)));
      else pass("register_read");
      last_read_data = data;
      last_read_valid = 1;
    endfunction

    function string expected_text(int addr);
      case (addr)
        0: return $sformatf("0x%08x", reg_control.last());
        1: return $sformatf("0x%08x", reg_limit.last());
        2: return $sformatf("0x%08x", {st_history.last() != 0, st_recovery.last() != 0, st_parity.last() != 0,
                                       st_consistency.last() != 0});
        3: return $sformatf("0x%08x", {inj_history.last() != 0, inj_free.last() != 0, 2'(inj_bank.last()),
                                       inj_parity.last() != 0});
        4: return $sformatf("0x%08x", {16'd0, 8'(IQ_CREDITS), 8'(NUM_PREGS)});
        default: return "0";
      endcase
    endfunction

    // The clk side may see the configuration reset before the cfg_clk edge that samples it.
    function void cfg_reset_early(realtime t0);
      reg_control.set(t0, 0, reg_control.last());
      reg_limit.set(t0, NUM_PREGS, reg_limit.last());
      st_consistency.set(t0, 0, st_consistency.last());
      st_parity.set(t0, 0, st_parity.last());
      inj_parity.set(t0, 0, inj_parity.last());
      inj_bank.set(t0, 0, inj_bank.last());
      inj_free.set(t0, 0, inj_free.last());
      inj_history.set(t0, 0, inj_history.last());
      st_history.set(t0, 0, st_history.last());
    endfunction

    function void cfg_reset_event(realtime t0);
      reg_control.set(t0, 0, reg_control.last());
      reg_control.set(t0 + clk_ns(5), 0);
      reg_limit.set(t0, NUM_PREGS, reg_limit.last());
      reg_limit.set(t0 + clk_ns(5), NUM_PREGS);
      st_consistency.set(t0, 0, st_consistency.last());
      st_consistency.set(t0 + clk_ns(5), 0);
      st_parity.set(t0, 0, st_parity.last());
      st_parity.set(t0 + clk_ns(5), 0);
      inj_parity.set(t0, 0, inj_parity.last());
      inj_parity.set(t0 + clk_ns(5), 0);
      inj_bank.set(t0, 0, inj_bank.last());
      inj_bank.set(t0 + clk_ns(5), 0);
      inj_free.set(t0, 0, inj_free.last());
      inj_free.set(t0 + clk_ns(5), 0);
      inj_history.set(t0, 0, inj_history.last());
      inj_history.set(t0 + clk_ns(5), 0);
      st_history.set(t0, 0, st_history.last());
      st_history.set(t0 + clk_ns(5), 0);
    endfunction

    // CFG_CLK EDGE
    // clk edges that sampled rst_n high, for the register port's reset check
    realtime rst_high_times[$];

    function bit rst_high_between(realtime lo, realtime hi);
      foreach (rst_high_times[i]) if (rst_high_times[i] > lo && rst_high_times[i] < hi) return 1;
      return 0;
    endfunction

    function void cfg_step(prn_cfg_sample_t c);
      bit req;
      bit ack;
      if (!cfg_started) begin
        if (c.cfg_rst_n === 1'b0) cfg_started = 1;
        cfg_rst_prev = 0;
        cfg_t_prev = c.t;
        return;
      end
      if (!cfg_rst_prev && c.cfg_ack !== 1'b0) fail("cfg_reset", "cfg_ack is not 0 while cfg_rst_n is low");
      if (c.cfg_rst_n !== 1'b1) begin
        if (cfg_rst_prev) cfg_reset_event(c.t);
        if (cfg_req_clk_prev === 1'b0) cfg_access_open = 0;
        cfg_req_prev = 0;
        cfg_ack_prev = 0;
        cfg_rst_prev = 0;
        cfg_t_prev = c.t;
        return;
      end
      if ($isunknown(c.cfg_ack)) fail("unknown_output", "cfg_ack is unknown");
      req = (c.cfg_req === 1'b1);
      ack = (c.cfg_ack === 1'b1);
      if (cfg_trace) $display("CFG t=%0t req=%b write=%b addr=%0d ack=%b rdata=%h", c.t, c.cfg_req, c.cfg_write, c.cfg_addr, c.cfg_ack, c.cfg_rdata);

      if (req && !cfg_req_prev) begin
        if (ack) fail("cfg_protocol", "cfg_ack is high when a request is raised");
        if (!cfg_access_open) fail("stimulus", "a request was raised between clk edges");
      end
      if (req && cfg_access_open && (c.cfg_write !== cfg_write || c.cfg_addr !== 3'(cfg_addr) || c.cfg_wdata !== cfg_wdata))
        fail("stimulus", "request fields change while cfg_req is high");

      if (ack && !cfg_ack_prev) begin
        if (!req || !cfg_access_open) fail("cfg_protocol", "cfg_ack rises with no request");
        else begin
          // The acknowledge crosses two cfg_clk flops, so the clk side raised it two cfg_clk
          // periods or more before it is seen here.
          if (!rst_high_between(cfg_req_time, c.t - 2 * CFG_PERIOD))
            fail("cfg_core_reset", "cfg_ack rises although rst_n was low from the request until the acknowledge");
          else pass("cfg_core_reset");
          if (cfg_write) begin
            register_write(cfg_addr, cfg_wdata, cfg_req_time, c.t, 0);
            cfg_writes++;
          end else begin
            if ($isunknown(c.cfg_rdata)) fail("unknown_output", "cfg_rdata is unknown while cfg_ack is high");
            check_read(cfg_addr, c.cfg_rdata, cfg_req_time - clk_ns(6), c.t);
            cfg_rdata_held = c.cfg_rdata;
            cfg_reads++;
          end
        end
      end else if (ack && cfg_ack_prev && !cfg_write && c.cfg_rdata !== cfg_rdata_held) begin
        fail("cfg_rdata_stable", "cfg_rdata changes while cfg_ack is high");
      end
      if (!ack && cfg_ack_prev) begin
        if (cfg_req_prev) fail("cfg_protocol", "cfg_ack falls while cfg_req is still high");
        else pass("cfg_protocol");
        cfg_access_open = 0;
      end
      cfg_req_prev = req;
      cfg_ack_prev = ack;
      cfg_rst_prev = 1;
      cfg_t_prev = c.t;
    endfunction

    // SUMMARY
    function void report();
      string line = "";
      $display("SUMMARY groups=%0d ops=%0d dsts=%0d squashed=%0d retired=%0d wakeups=%0d ready=%0d ffr_wait=%0d",
               groups_presented, ops_presented, dsts_presented, squashed_groups, retired_groups, wakeups_seen,
               ready_seen, wait_seen);
      $display("SUMMARY max_inflight=%0d max_live_snapshots=%0d min_free_tags=%0d restores=%0d cfg_reads=%0d cfg_writes=%0d",
               max_inflight, max_live, min_free, restores_measured, cfg_reads, cfg_writes);
      $display("SUMMARY presented_after_flush=%0d recoveries=%0d recoveries_dropped=%0d recoveries_dropped_unchecked=%0d",
               wp_groups, recovery_log.size(), recoveries_dropped, recoveries_unchecked);
      if (timed_cycles > 0)
        $display("SUMMARY stall_prediction cycles=%0d ready_low=%0d slot_holds=%0d entries_with_every_slot_taken=%0d",
                 timed_cycles, ready_low_cycles, slot_holds, full_entries);
      foreach (latency_hist[k]) line = {line, $sformatf(" %0d:%0d", k, latency_hist[k])};
      $display("SUMMARY edges_from_take_to_present%s", line);
      line = "";
      foreach (checks[k]) line = {line, $sformatf(" %s=%0d", k, checks[k])};
      $display("SUMMARY checks_passed%s", line);
      line = "";
      foreach (failures[k]) line = {line, $sformatf(" %s=%0d", k, failures[k])};
      if (errors > 0) $display("SUMMARY checks_failed%s", line);
    endfunction

  endclass

endpackage
