`timescale 1ns / 1ps

module prn_tb;
  import prn_model_pkg::*;

  // RANDOM NUMBERS
  // A generator of our own keeps every simulator on the same sequence for a seed.
  class prn_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next() % 64'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit per_mille(int n);
      return range(0, 999) < n;
    endfunction
  endclass

  // DECODE GROUP
  typedef struct {
    bit [7:0]  op_valid;
    bit [31:0] src_valid;
    bit [95:0] src_arch;
    bit [7:0]  dst_valid;
    bit [7:0]  dst_ffr;
    bit [31:0] dst_arch;
    bit [7:0]  first_fault;
    bit [7:0]  branch;
    longint    not_before;
  } dec_group_t;

  // CLOCKS
  real    period_ns = 1.143;
  real    cfg_period_ns = 10.0;
  real    cfg_phase_ns = 3.337;
  string  test_name = "random";
  longint seed = 1;
  logic   clk = 0;
  logic   cfg_clk = 0;

  initial begin
    real p;
    int  s;
    if ($value$plusargs("period_ns=%f", p)) period_ns = p;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", s)) seed = s;
  end

  // Half periods are whole picoseconds that add up to the period, so the clock does not drift.
  initial begin
    real high_ns;
    real low_ns;
    #0.001;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      clk = 1;
      #(high_ns);
      clk = 0;
      #(low_ns);
    end
  end

  initial begin
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 0;
      #(cfg_period_ns / 2.0);
    end
  end

  // DUT
  logic         rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;
  logic         dec_valid = 0;
  logic         dec_ready;
  logic [7:0]   dec_op_valid = 0;
  logic [31:0]  dec_src_valid = 0;
  logic [95:0]  dec_src_arch = 0;
  logic [7:0]   dec_dst_valid = 0;
  logic [7:0]   dec_dst_ffr = 0;
  logic [31:0]  dec_dst_arch = 0;
  logic [7:0]   dec_first_fault = 0;
  logic [7:0]   dec_branch = 0;
  logic         iq_valid;
  logic [7:0]   iq_op_valid;
  logic [223:0] iq_src_tag;
  logic [31:0]  iq_src_ready;
  logic [31:0]  iq_src_ffr_wait;
  logic [7:0]   iq_dst_valid;
  logic [55:0]  iq_dst_tag;
  logic [6:0]   iq_group;
  logic         iq_ckpt_valid;
  logic [6:0]   iq_ckpt;
  logic         iq_credit_return = 0;
  logic [7:0]   wk_valid = 0;
  logic [55:0]  wk_tag = 0;
  logic [7:0]   wk_ffr = 0;
  logic         rob_retire_valid = 0;
  logic [7:0]   rob_retire_mask = 0;
  logic         rob_flush_valid = 0;
  logic [6:0]   rob_flush_ckpt = 0;
  logic [6:0]   rob_flush_group = 0;
  logic         rob_flush_all = 0;
  logic         cfg_req = 0;
  logic         cfg_write = 0;
  logic [2:0]   cfg_addr = 0;
  logic [31:0]  cfg_wdata = 0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  prn_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_op_valid     (dec_op_valid),
    .dec_src_valid    (dec_src_valid),
    .dec_src_arch     (dec_src_arch),
    .dec_dst_valid    (dec_dst_valid),
    .dec_dst_ffr      (dec_dst_ffr),
    .dec_dst_arch     (dec_dst_arch),
    .dec_first_fault  (dec_first_fault),
    .dec_branch       (dec_branch),
    .iq_valid         (iq_valid),
    .iq_op_valid      (iq_op_valid),
    .iq_src_tag       (iq_src_tag),
    .iq_src_ready     (iq_src_ready),
    .iq_src_ffr_wait  (iq_src_ffr_wait),
    .iq_dst_valid     (iq_dst_valid),
    .iq_dst_tag       (iq_dst_tag),
    .iq_group         (iq_group),
    .iq_ckpt_valid    (iq_ckpt_valid),
    .iq_ckpt          (iq_ckpt),
    .iq_credit_return (iq_credit_return),
    .wk_valid         (wk_valid),
    .wk_tag           (wk_tag),
    .wk_ffr           (wk_ffr),
    .rob_retire_valid (rob_retire_valid),
    .rob_retire_mask  (rob_retire_mask),
    .rob_flush_valid  (rob_flush_valid),
    .rob_flush_ckpt   (rob_flush_ckpt),
    .rob_flush_group  (rob_flush_group),
    .rob_flush_all    (rob_flush_all),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  // MODEL AND MONITORS
  longint    cycle_limit = 30000;

  prn_model  model = new();
  prn_random rng = new(1);
  longint    cycle = 0;

  always @(posedge clk) begin
    prn_sample_t s;
    cycle++;
    s.cycle = cycle;
    s.t = $realtime;
    s.rst_n = rst_n;
    s.dec_valid = dec_valid;
    s.dec_ready = dec_ready;
    s.dec_op_valid = dec_op_valid;
    s.dec_src_valid = dec_src_valid;
    s.dec_src_arch = dec_src_arch;
    s.dec_dst_valid = dec_dst_valid;
    s.dec_dst_ffr = dec_dst_ffr;
    s.dec_dst_arch = dec_dst_arch;
    s.dec_first_fault = dec_first_fault;
    s.dec_branch = dec_branch;
    s.iq_valid = iq_valid;
    s.iq_op_valid = iq_op_valid;
    s.iq_src_tag = iq_src_tag;
    s.iq_src_ready = iq_src_ready;
    s.iq_src_ffr_wait = iq_src_ffr_wait;
    s.iq_dst_valid = iq_dst_valid;
    s.iq_dst_tag = iq_dst_tag;
    s.iq_group = iq_group;
    s.iq_ckpt_valid = iq_ckpt_valid;
    s.iq_ckpt = iq_ckpt;
    s.iq_credit_return = iq_credit_return;
    s.wk_valid = wk_valid;
    s.wk_tag = wk_tag;
    s.wk_ffr = wk_ffr;
    s.rob_retire_valid = rob_retire_valid;
    s.rob_retire_mask = rob_retire_mask;
    s.rob_flush_valid = rob_flush_valid;
    s.rob_flush_ckpt = rob_flush_ckpt;
    s.rob_flush_group = rob_flush_group;
    s.rob_flush_all = rob_flush_all;
    s.cfg_req = cfg_req;
    s.cfg_write = cfg_write;
    s.cfg_addr = cfg_addr;
    s.cfg_wdata = cfg_wdata;
    s.cfg_rst_n = cfg_rst_n;
    model.step(s);
    environment(s);
    if (model.errors >= model.error_limit) finish_run();
    if (cycle > cycle_limit && !finished) begin
      model.fail("watchdog", $sformatf("the run did not finish within %0d cycles", cycle_limit));
      finish_run();
    end
  end

  always @(posedge cfg_clk) begin
    prn_cfg_sample_t c;
    c.t = $realtime;
    c.cfg_rst_n = cfg_rst_n;
    c.cfg_req = cfg_req;
    c.cfg_write = cfg_write;
    c.cfg_addr = cfg_addr;
    c.cfg_wdata = cfg_wdata;
    c.cfg_ack = cfg_ack;
    c.cfg_rdata = cfg_rdata;
    model.cfg_step(c);
  end

  // ENVIRONMENT KNOBS
  // decode
  bit         dec_on = 0;
  bit         dec_dependent = 0;
  int         ops_full_pct = 70;
  int         src_pct = 60;
  int         dst_pct = 60;
  int         ffr_dst_pct = 8;
  int         ff_pct = 40;
  int         branch_pct = 4;
  int         reg_span = 16;
  dec_group_t dec_script[$];
  dec_group_t dec_current;
  bit         dec_current_script = 0;
  longint     takes = 0;
  longint     last_take_cycle = 0;
  longint     script_take_cycles[$];
  int         workload_index = 0;

  // issue queue
  bit         iq_hold = 0;
  int         credit_min = 1;
  int         credit_max = 6;
  longint     credit_due[$];

  // pipes
  typedef struct {
    longint due;
    int     tag;
    longint alloc;
    bit     ffr;
  } wake_t;
  bit         wake_on = 1;
  int         wake_min = 1;
  int         wake_max = 12;
  int         wake_pct = 95;
  int         plain_first_pct = 30;
  wake_t      wake_pending[$];
  wake_t      wake_script[$];

  // reorder buffer
  int         retire_mode = 0;
  int         retire_pct = 70;
  int         retire_age = 1;
  int         flush_per_mille = 0;
  int         flush_all_per_mille = 0;
  int         partial_pct = 50;
  bit         cmd_flush = 0;
  int         cmd_flush_group = 0;
  int         cmd_flush_slot = 0;
  bit         cmd_flush_all = 0;
  bit         cmd_retire = 0;
  bit [7:0]   cmd_mask = 8'hff;
  bit         cmd_flush_and_all = 0;
  longint     last_flush_drive = 0;
  int         cmd_reset_cycles = 0;
  bit         reset_garbage = 1;
  int         reset_left = 24;
  longint     first_after_reset_taken = 0;

  // statistics
  longint     window_start = 0;
  longint     window_end = 0;
  longint     window_ops = 0;
  bit         window_open = 0;

  // ENVIRONMENT STEP
  // Runs after the model at every edge and drives the inputs of the next cycle.
  function automatic void environment(prn_sample_t s);
    bit in_reset_next;
    bit retire_now = 0;
    bit flush_now = 0;
    bit flush_all_now = 0;
    int flush_group = 0;
    int flush_slot = 0;
    bit [7:0] mask = 8'hff;
    bit [7:0] wv = 0;
    bit [55:0] wt = 0;
    bit [7:0] wf = 0;
    int port = 0;

    if (window_open && s.iq_valid === 1'b1) window_ops += $countones(s.iq_op_valid);
    if (s.rst_n === 1'b1 && s.dec_valid === 1'b1 && s.dec_ready === 1'b1 && cycle == model.reset_end + 1)
      first_after_reset_taken = cycle;

    // reset pulses
    if (cmd_reset_cycles > 0) begin
      reset_left = cmd_reset_cycles;
      cmd_reset_cycles = 0;
    end
    in_reset_next = reset_left > 0;
    if (reset_left > 0) begin
      rst_n <= 0;
      reset_left--;
    end else rst_n <= 1;

    if (s.rst_n !== 1'b1) begin
      credit_due.delete();
      wake_pending.delete();
    end

    // DECODE
    if (s.dec_valid === 1'b1 && s.dec_ready === 1'b1 && s.rst_n === 1'b1) begin
      takes++;
      last_take_cycle = cycle;
      if (dec_current_script && dec_script.size() > 0) begin
        script_take_cycles.push_back(cycle);
        void'(dec_script.pop_front());
      end
      dec_current_script = 0;
      dec_valid <= 0;
      drive_next_group();
    end else if (!(s.dec_valid === 1'b1)) begin
      drive_next_group();
    end

    // ISSUE QUEUE CREDITS
    if (s.iq_valid === 1'b1 && s.rst_n === 1'b1 && model.last_present == cycle)
      credit_due.push_back(cycle + rng.range(credit_min, credit_max));
    if (!iq_hold && !in_reset_next && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
      void'(credit_due.pop_front());
      iq_credit_return <= 1;
    end else iq_credit_return <= in_reset_next && reset_garbage && rng.chance(50);

    // PIPES
    if (model.last_present == cycle && model.last_group != null && wake_on) schedule_wakeups(model.last_group);
    for (int i = 0; i < wake_script.size(); ) begin
      if (wake_script[i].due == cycle + 1 && port < 8) begin
        wv[port] = 1;
        wt[7*port +: 7] = 7'(wake_script[i].tag);
        wf[port] = wake_script[i].ffr;
        port++;
        wake_script.delete(i);
      end else if (wake_script[i].due <= cycle) wake_script.delete(i);
      else i++;
    end
    for (int i = 0; i < wake_pending.size(); ) begin
      if (wake_pending[i].due <= cycle + 1 && port < 8) begin
        if (model.may_wake(wake_pending[i].tag, wake_pending[i].alloc, cycle + 1)) begin
          wv[port] = 1;
          wt[7*port +: 7] = 7'(wake_pending[i].tag);
          wf[port] = wake_pending[i].ffr;
          port++;
        end
        wake_pending.delete(i);
      end else i++;
    end
    if (in_reset_next && reset_garbage) begin
      wv = 8'(rng.next());
      wt = 56'(rng.next());
      wf = 8'(rng.next());
    end
    wk_valid <= wv;
    wk_tag <= wt;
    wk_ffr <= wf;

    // REORDER BUFFER
    if (!in_reset_next) begin
      if (cmd_flush_all) begin
        flush_all_now = 1;
        cmd_flush_all = 0;
        if (cmd_retire) begin
          retire_now = can_retire(1);
          mask = cmd_mask;
          cmd_retire = 0;
        end
      end else if (cmd_flush) begin
        cmd_flush = 0;
        if (flush_target_ok(cmd_flush_group, cmd_flush_slot)) begin
          flush_now = 1;
          flush_group = cmd_flush_group;
          flush_slot = cmd_flush_slot;
          if (cmd_flush_and_all) flush_all_now = 1;
          cmd_flush_and_all = 0;
        end else $display("INFO cycle %0d: directed flush to group %0d dropped, the group is gone", cycle, cmd_flush_group);
      end else if (cmd_retire) begin
        cmd_retire = 0;
        retire_now = can_retire(1);
      end else if (rng.per_mille(flush_per_mille)) begin
        flush_now = pick_flush(flush_group, flush_slot);
      end else if (rng.per_mille(flush_all_per_mille)) begin
        flush_all_now = 1;
        if (rng.chance(partial_pct)) begin
          retire_now = can_retire(retire_age);
          mask = 8'hff >> rng.range(0, 8);
        end
      end
      if (!flush_all_now && !retire_now && retire_mode != 0) begin
        if (retire_mode == 1 || rng.chance(retire_pct)) retire_now = can_retire(retire_age);
        if (flush_now && retire_now && model.inflight[0].number == flush_group) retire_now = 0;
      end
      rob_retire_valid <= retire_now;
      rob_retire_mask <= retire_now ? mask : 8'(rng.next());
      rob_flush_valid <= flush_now;
      rob_flush_group <= flush_now ? 7'(flush_group) : 7'(rng.next());
      rob_flush_ckpt <= flush_now ? 7'(flush_slot) : 7'(rng.next());
      rob_flush_all <= flush_all_now;
      if (flush_now) last_flush_drive = cycle + 1;
    end else begin
      rob_retire_valid <= reset_garbage && rng.chance(30);
      rob_retire_mask <= 8'(rng.next());
      rob_flush_valid <= reset_garbage && rng.chance(20);
      rob_flush_group <= 7'(rng.next());
      rob_flush_ckpt <= 7'(rng.next());
      rob_flush_all <= reset_garbage && rng.chance(10);
    end
  endfunction

  function automatic bit can_retire(int age);
    if (model.inflight.size() == 0) return 0;
    return model.inflight[0].present_cycle <= cycle + 1 - age;
  endfunction

  function automatic bit flush_target_ok(int group, int slot);
    foreach (model.inflight[i]) begin
      if (model.inflight[i].number == group && model.inflight[i].has_ckpt && model.inflight[i].slot == slot) return 1;
    end
    return 0;
  endfunction

  function automatic bit pick_flush(output int group, output int slot);
    int candidates[$];
    int k;
    foreach (model.inflight[i]) if (model.inflight[i].has_ckpt) candidates.push_back(i);
    if (candidates.size() == 0) return 0;
    k = candidates[rng.range(0, candidates.size() - 1)];
    group = model.inflight[k].number;
    slot = model.inflight[k].slot;
    return 1;
  endfunction

  function automatic void schedule_wakeups(prn_group g);
    for (int i = 0; i < 8; i++) begin
      wake_t w;
      if (!g.writes(i) || !rng.chance(wake_pct)) continue;
      w.tag = g.new_tag[i];
      w.alloc = g.present_cycle;
      w.due = g.present_cycle + rng.range(wake_min, wake_max);
      w.ffr = g.ff(i);
      if (w.ffr && rng.chance(plain_first_pct)) begin
        wake_t plain = w;
        plain.ffr = 0;
        plain.due = g.present_cycle + rng.range(wake_min, wake_max);
        wake_pending.push_back(plain);
      end
      wake_pending.push_back(w);
    end
  endfunction

  // DECODE GROUPS
  function automatic void drive_group(dec_group_t g);
    dec_valid <= 1;
    dec_op_valid <= g.op_valid;
    dec_src_valid <= g.src_valid;
    dec_src_arch <= g.src_arch;
    dec_dst_valid <= g.dst_valid;
    dec_dst_ffr <= g.dst_ffr;
    dec_dst_arch <= g.dst_arch;
    dec_first_fault <= g.first_fault;
    dec_branch <= g.branch;
  endfunction

  function automatic void drive_next_group();
    if (dec_script.size() > 0) begin
      if (dec_script[0].not_before <= cycle + 1) begin
        drive_group(dec_script[0]);
        dec_current_script = 1;
      end else dec_valid <= 0;
    end else if (dec_on) begin
      drive_group(dec_dependent ? workload_group() : random_group());
      dec_current_script = 0;
    end else dec_valid <= 0;
  endfunction

  // Fields of absent ops carry noise, which the block must ignore.
  function automatic dec_group_t random_group();
    dec_group_t g;
    g.op_valid = rng.chance(ops_full_pct) ? 8'hff : 8'(rng.next());
    if (g.op_valid == 0) g.op_valid = 8'h01;
    g.src_arch = {32'(rng.next()), 64'(rng.next())};
    g.dst_arch = 32'(rng.next());
    g.first_fault = 8'(rng.next());
    g.src_valid = 0;
    g.dst_valid = 0;
    g.dst_ffr = 0;
    g.branch = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 4; j++) g.src_valid[4*i + j] = rng.chance(src_pct);
      for (int j = 0; j < 3; j++) g.src_arch[12*i + 4*j +: 4] = 4'(rng.range(0, reg_span - 1));
      g.dst_valid[i] = rng.chance(dst_pct);
      g.dst_ffr[i] = rng.chance(ffr_dst_pct);
      g.dst_arch[4*i +: 4] = 4'(rng.range(0, reg_span - 1));
      g.first_fault[i] = rng.chance(ff_pct);
      g.branch[i] = rng.per_mille(branch_pct * 10);
      if (!g.op_valid[i]) begin
        g.src_valid[4*i +: 4] = 4'(rng.next());
        g.dst_valid[i] = rng.chance(50);
        g.dst_ffr[i] = rng.chance(50);
        g.branch[i] = rng.chance(50);
      end
    end
    g.not_before = 0;
    return g;
  endfunction

  // Eight ops, each writing the next P register; sources read the previous group's results and
  // the op just before, and every fourth group ends with a branch.
  function automatic dec_group_t workload_group();
    dec_group_t g;
    int n = workload_index++;
    g.op_valid = 8'hff;
    g.dst_valid = 8'hff;
    g.dst_ffr = 0;
    g.first_fault = 0;
    g.branch = (n % 4 == 3) ? 8'h80 : 8'h00;
    g.src_valid = 0;
    g.src_arch = 0;
    g.dst_arch = 0;
    for (int i = 0; i < 8; i++) begin
      int base = 8 * n + i;
      g.dst_arch[4*i +: 4] = 4'(base % 16);
      g.src_valid[4*i +: 3] = 3'b111;
      g.src_arch[12*i +: 4] = 4'((base + 15) % 16);
      g.src_arch[12*i + 4 +: 4] = 4'((base + 8) % 16);
      g.src_arch[12*i + 8 +: 4] = 4'((base + 5) % 16);
      g.src_valid[4*i + 3] = (i == 0);
    end
    g.dst_ffr[7] = (n % 8 == 5);
    g.not_before = 0;
    return g;
  endfunction

  function automatic dec_group_t empty_group();
    dec_group_t g;
    g.op_valid = 0;
    g.src_valid = 0;
    g.src_arch = 0;
    g.dst_valid = 0;
    g.dst_ffr = 0;
    g.dst_arch = 0;
    g.first_fault = 0;
    g.branch = 0;
    g.not_before = 0;
    return g;
  endfunction

  // op i: destination dst (-1 none, 0 to 15 a P register, 16 FFR), sources s0 to s2 (-1 none),
  // FFR read, fault-only-first and branch flags
  function automatic dec_group_t with_op(dec_group_t g, int i, int dst, int s0 = -1, int s1 = -1, int s2 = -1,
                                         bit ffr_read = 0, bit first_fault = 0, bit branch = 0);
    int srcs[3] = '{s0, s1, s2};
    g.op_valid[i] = 1;
    for (int j = 0; j < 3; j++) begin
      g.src_valid[4*i + j] = srcs[j] >= 0;
      g.src_arch[12*i + 4*j +: 4] = srcs[j] >= 0 ? 4'(srcs[j]) : 4'(0);
    end
    g.src_valid[4*i + 3] = ffr_read;
    g.dst_valid[i] = dst >= 0;
    g.dst_ffr[i] = dst == FFR;
    g.dst_arch[4*i +: 4] = (dst >= 0 && dst < 16) ? 4'(dst) : 4'(0);
    g.first_fault[i] = first_fault;
    g.branch[i] = branch;
    return g;
  endfunction

  // a group of n ops that write nothing, with an optional branch
  function automatic dec_group_t plain_group(int n, bit branch);
    dec_group_t g = empty_group();
    for (int i = 0; i < n; i++) g = with_op(g, i, -1, i % 16);
    if (branch) g.branch[n - 1] = 1;
    return g;
  endfunction

  // a group whose first d ops each write a P register
  function automatic dec_group_t writer_group(int d, int first_reg, bit branch);
    dec_group_t g = empty_group();
    for (int i = 0; i < d; i++) g = with_op(g, i, (first_reg + i) % 16, (first_reg + i + 3) % 16);
    if (d == 0) g = with_op(g, 0, -1, first_reg % 16);
    if (branch) g.branch[0] = 1;
    return g;
  endfunction

  // TEST CONTROL
  // Tests act 100 ps after an edge, once the model and the environment have seen it, so a
  // command set now is driven at the next edge and sampled at the one after.
  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  function automatic void stimulus_fail(string msg);
    model.fail("stimulus", msg);
  endfunction

  task automatic wait_until_taken(int count, int max_cycles = 2000);
    int n = 0;
    while (script_take_cycles.size() < count && n < max_cycles) begin
      tick();
      n++;
    end
    if (script_take_cycles.size() < count) stimulus_fail($sformatf("only %0d of %0d directed groups were taken",
                                                                  script_take_cycles.size(), count));
  endtask

  // send groups and wait until decode has taken them
  task automatic send(dec_group_t g);
    int taken_so_far = script_take_cycles.size();
    dec_script.push_back(g);
    wait_until_taken(taken_so_far + 1);
  endtask

  task automatic send_queue(dec_group_t gs[$]);
    int taken_so_far = script_take_cycles.size();
    foreach (gs[i]) dec_script.push_back(gs[i]);
    wait_until_taken(taken_so_far + gs.size());
  endtask

  task automatic wait_pipeline_empty(int max_cycles = 400);
    int n = 0;
    while ((model.pending_count() > 0 || dec_script.size() > 0 || model.restoring() || model.recovering) &&
           n < max_cycles) begin
      tick();
      n++;
    end
    tick(4);
  endtask

  task automatic flush_group(prn_group g);
    cmd_flush_group = g.number;
    cmd_flush_slot = g.slot;
    cmd_flush = 1;
    tick();
  endtask

  task automatic flush_and_full_flush(prn_group g);
    cmd_flush_group = g.number;
    cmd_flush_slot = g.slot;
    cmd_flush_and_all = 1;
    cmd_flush = 1;
    tick();
  endtask

  task automatic full_flush(bit with_retire = 0, bit [7:0] mask = 8'hff);
    cmd_retire = with_retire;
    cmd_mask = mask;
    cmd_flush_all = 1;
    tick();
  endtask

  task automatic retire_one();
    cmd_retire = 1;
    tick();
  endtask

  task automatic traffic_off();
    dec_on = 0;
    flush_per_mille = 0;
    flush_all_per_mille = 0;
  endtask

  // every group in flight retires, then the wakeup drain passes
  task automatic drain_all_body(int max_cycles = 1000);
    int n = 0;
    int saved_mode = retire_mode;
    traffic_off();
    wait_pipeline_empty();
    retire_mode = 1;
    while (model.inflight_count() > 0 && n < max_cycles) begin
      tick();
      n++;
    end
    retire_mode = saved_mode;
    tick(8);
    if (model.inflight_count() > 0) stimulus_fail("groups still in flight after the drain");
  endtask

  // full flush to the committed state, then nothing in flight
  task automatic reset_window_body();
    traffic_off();
    retire_mode = 0;
    wait_pipeline_empty();
    full_flush();
    tick(12);
    wait_pipeline_empty();
  endtask

  function automatic prn_group youngest();
    return model.inflight[model.inflight.size() - 1];
  endfunction

  function automatic prn_group oldest();
    return model.inflight[0];
  endfunction

  // REGISTER PORT MASTER
  localparam int CONTROL = 0;
  localparam int POOL_LIMIT = 1;
  localparam int STATUS = 2;
  localparam int INJECT = 3;
  localparam int ID = 4;

  bit cfg_busy = 0;

  // The master acts 100 ps after a cfg_clk edge on the values that the monitor sampled at it.
  logic      cfg_ack_seen = 0;
  logic [31:0] cfg_rdata_seen = 0;
  realtime   cfg_edge_time = 0;

  always @(posedge cfg_clk) begin
    cfg_ack_seen <= cfg_ack;
    cfg_rdata_seen <= cfg_rdata;
    cfg_edge_time <= $realtime;
  end

  task automatic cfg_edge();
    @(posedge cfg_clk);
    #0.1;
  endtask

  task automatic cfg_access(bit write, int addr, bit [31:0] data, output bit [31:0] rdata);
    int n = 0;
    rdata = 0;
    if ($realtime - cfg_edge_time > 0.15 || $realtime - cfg_edge_time < 0.05) cfg_edge();
    while ((cfg_ack_seen !== 1'b0 || cfg_rst_n !== 1'b1) && n < 100) begin
      cfg_edge();
      n++;
    end
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = 3'(addr);
    cfg_wdata = data;
    n = 0;
    do begin
      cfg_edge();
      n++;
      if (cfg_rst_n !== 1'b1) begin
        cfg_req = 0;
        return;
      end
    end while (cfg_ack_seen !== 1'b1 && n < 100);
    if (cfg_ack_seen !== 1'b1) stimulus_fail($sformatf("no acknowledge for a request to address %0d", addr));
    rdata = cfg_rdata_seen;
    cfg_req = 0;
    n = 0;
    do begin
      cfg_edge();
      n++;
      if (cfg_rst_n !== 1'b1) break;
    end while (cfg_ack_seen !== 1'b0 && n < 100);
    if (cfg_ack_seen !== 1'b0 && cfg_rst_n === 1'b1) stimulus_fail("cfg_ack does not fall after the request");
  endtask

  // One process serves every access, in order of request.
  typedef struct {
    bit        write;
    int        addr;
    bit [31:0] data;
  } cfg_op_t;

  cfg_op_t   cfg_queue[$];
  int        cfg_posted = 0;
  int        cfg_completed = 0;
  bit [31:0] cfg_result[int];

  initial begin
    forever begin
      cfg_op_t op;
      bit [31:0] rdata;
      wait (cfg_queue.size() > 0);
      cfg_busy = 1;
      op = cfg_queue[0];
      cfg_access(op.write, op.addr, op.data, rdata);
      void'(cfg_queue.pop_front());
      cfg_completed++;
      cfg_result[cfg_completed] = rdata;
      if (cfg_result.exists(cfg_completed - 64)) cfg_result.delete(cfg_completed - 64);
      cfg_busy = cfg_queue.size() > 0;
    end
  end

  task automatic cfg_post(bit write, int addr, bit [31:0] data, output bit [31:0] rdata);
    cfg_op_t op;
    int id;
    op.write = write;
    op.addr = addr;
    op.data = data;
    cfg_queue.push_back(op);
    cfg_busy = 1;
    cfg_posted++;
    id = cfg_posted;
    wait (cfg_completed >= id);
    rdata = cfg_result.exists(id) ? cfg_result[id] : 0;
  endtask

  task automatic cfg_wr(int addr, bit [31:0] data);
    bit [31:0] unused;
    cfg_post(1, addr, data, unused);
  endtask

  task automatic cfg_rd(int addr, output bit [31:0] data);
    cfg_post(0, addr, 0, data);
  endtask

  // read and let the model judge the value
  task automatic cfg_check(int addr);
    bit [31:0] data;
    cfg_post(0, addr, 0, data);
  endtask

  task automatic expect_field(string check, int addr, bit [31:0] mask, bit [31:0] value);
    bit [31:0] data;
    cfg_rd(addr, data);
    if ((data & mask) != value)
      model.fail(check, $sformatf("address %0d reads 0x%08x, expected 0x%08x under mask 0x%08x", addr, data, value, mask));
    else model.pass(check);
  endtask

  // FREE TAG AUDIT
  // From an empty window, one-destination groups take tags until rename stops; the count must be
  // every tag below the limit that is not committed. A leak shows as a shortfall.
  task automatic audit_body(string where);
    int expected;
    longint start_dsts;
    int start_allowance;
    longint quiet = 0;
    int sent = 0;
    int saved_mode = retire_mode;
    drain_all_body();
    tick(8);
    expected = model.free_now();
    start_dsts = model.dsts_presented;
    start_allowance = model.allowance_used;
    iq_hold = 0;
    retire_mode = 0;
    while (quiet < 40 && sent < 140) begin
      if (dec_script.size() < 2) begin
        dec_script.push_back(writer_group(1, sent % 16, 0));
        sent++;
      end
      tick();
      if (model.last_present == cycle) quiet = 0;
      else quiet++;
    end
    if (model.dsts_presented - start_dsts - (model.allowance_used - start_allowance) != expected)
      model.fail("tag_leak", $sformatf("%s: %0d tags could be taken, expected %0d",
                                       where, model.dsts_presented - start_dsts, expected));
    else begin
      model.pass("tag_leak");
      $display("INFO cycle %0d: audit %s took all %0d free tags", cycle, where, expected);
    end
    dec_script.delete();
    full_flush();
    tick(12);
    wait_pipeline_empty();
    retire_mode = saved_mode;
  endtask

  // SERVICES
  // Long directed sequences run in one process each, which keeps the compiled bench small.
  int    service_op = 0;
  string service_arg;
  int    service_posted = 0;
  int    service_done = 0;

  task automatic service(int op, string arg = "");
    int id;
    service_op = op;
    service_arg = arg;
    service_posted++;
    id = service_posted;
    wait (service_done >= id);
  endtask

  initial begin
    forever begin
      wait (service_posted > service_done);
      case (service_op)
        1: reset_window_body();
        2: audit_body(service_arg);
        3: drain_all_body();
        default: ;
      endcase
      service_done++;
    end
  end

  task automatic reset_window();
    service(1);
  endtask

  task automatic audit_tags(string where);
    service(2, where);
  endtask

  task automatic drain_all();
    service(3);
  endtask

  // RUN END
  bit finished = 0;

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    model.report();
    if (test_name == "workload" || model.restores_measured > 0)
      $display("FIGURE restore_cycles_max %0d", model.restore_max);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors > 0) $display("BENCH FAIL %0d check failures in test %s", model.errors, test_name);
    else $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG
  // The clk edge count ends a run that hangs; this ends one whose clock stops.
  initial begin
    #(30000 * 2.0 * 10.0);
    model.fail("watchdog", "the run did not finish in time");
    finish_run();
  end

  // MAIN
  initial begin
    int s;
    #0.002;
    rng = new(seed);
    model.clk_period = period_ns;
    model.verbose = 1;
    model.cfg_trace = $test$plusargs("cfg_trace");
    if ($value$plusargs("trace_from=%d", s)) model.trace_from = s;
    if ($value$plusargs("trace_to=%d", s)) model.trace_to = s;
    if ($value$plusargs("max_cycles=%d", s)) cycle_limit = s;
    repeat (3) cfg_edge();
    cfg_rst_n = 1;
    tick(30);
    $display("INFO test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "restore":    test_restore();
      "parity":     test_parity();
      "limits":     test_limits();
      "ffr":        test_ffr();
      "wakeup":     test_wakeup();
      "regs":       test_regs();
      "reset_core": test_reset_core();
      "reset_cfg":  test_reset_cfg();
      "overlap":    test_overlap();
      "random":     test_random();
      default:      stimulus_fail({"unknown test ", test_name});
    endcase
    tick(20);
    finish_run();
  end

  // DIRECTED SEQUENCES
  // flush g with a group offered in cycle f+1, so that the model measures the restore exactly
  task automatic flush_measured(prn_group g);
    if (!dec_on) begin
      dec_group_t next = writer_group(2, 3, 0);
      next.not_before = cycle + 3;
      dec_script.push_back(next);
    end
    flush_group(g);
  endtask

  task automatic full_flush_measured(bit with_retire = 0, bit [7:0] mask = 8'hff);
    if (!dec_on) begin
      dec_group_t next = writer_group(2, 9, 0);
      next.not_before = cycle + 3;
      dec_script.push_back(next);
    end
    full_flush(with_retire, mask);
  endtask

  task automatic wait_presented(int max_cycles = 200);
    int n = 0;
    while ((model.pending_count() > 0 || dec_script.size() > 0) && n < max_cycles) begin
      tick();
      n++;
    end
    tick(2);
  endtask

  // a group that reads all sixteen P registers and FFR
  function automatic dec_group_t reader_group();
    dec_group_t g = empty_group();
    for (int i = 0; i < 6; i++) g = with_op(g, i, -1, (3*i) % 16, (3*i + 1) % 16, (3*i + 2) % 16, i == 0);
    return g;
  endfunction

  task automatic random_traffic(int cycles, int flush_rate = 0, int flush_all_rate = 0);
    dec_on = 1;
    dec_dependent = 0;
    flush_per_mille = flush_rate;
    flush_all_per_mille = flush_all_rate;
    tick(cycles);
    traffic_off();
  endtask

  function automatic prn_group find_snapshot(bit youngest_first);
    prn_group found = null;
    foreach (model.inflight[i]) begin
      if (model.inflight[i].has_ckpt) begin
        if (found == null || youngest_first) found = model.inflight[i];
      end
    end
    return found;
  endfunction

  task automatic wait_snapshot_in_flight(bit youngest_first, output prn_group g);
    int n = 0;
    g = find_snapshot(youngest_first);
    while (g == null && n < 200) begin
      tick();
      n++;
      g = find_snapshot(youngest_first);
    end
    if (g == null) stimulus_fail("no group with a snapshot came into flight");
  endtask

  // WORKLOAD
  // Dependent groups back to back, a branch every fourth group, retire every cycle; then flushes
  // and full flushes under the same load.
  task automatic test_workload();
    real ops_per_cycle;
    prn_group g;
    dec_dependent = 1;
    dec_on = 1;
    retire_mode = 1;
    retire_age = 4;
    credit_min = 3;
    credit_max = 3;
    wake_min = 1;
    wake_max = 4;
    wake_pct = 100;
    tick(200);
    window_ops = 0;
    window_start = cycle;
    window_open = 1;
    tick(2000);
    window_open = 0;
    window_end = cycle;
    ops_per_cycle = real'(window_ops) / real'(window_end - window_start);
    $display("FIGURE ops_per_cycle %0.3f", ops_per_cycle);
    if (ops_per_cycle < 8.0) model.fail("throughput", $sformatf("%0.3f ops a cycle in the steady window", ops_per_cycle));
    else model.pass("throughput");

    for (int i = 0; i < 24; i++) begin
      tick(rng.range(24, 40));
      if (i % 6 == 5) full_flush_measured(i % 12 == 5, 8'hff >> rng.range(0, 8));
      else begin
        wait_snapshot_in_flight(1, g);
        if (g != null) flush_measured(g);
      end
    end
    tick(100);
    dec_dependent = 0;
    traffic_off();
    audit_tags("after the workload");
  endtask

  // RESTORES
  task automatic test_restore();
    prn_group g;
    prn_group older;
    dec_group_t gs[$];
    retire_mode = 2;
    retire_pct = 40;
    retire_age = 3;
    branch_pct = 20;

    // one flush of each kind under traffic: youngest, oldest, full, full with a partial retire
    dec_on = 1;
    tick(100);
    for (int i = 0; i < 12; i++) begin
      wait_snapshot_in_flight(i % 2 == 0, g);
      if (g != null) flush_measured(g);
      tick(rng.range(15, 30));
    end
    for (int k = 0; k <= 8; k++) begin
      full_flush_measured(1, 8'hff >> (8 - k));
      tick(rng.range(15, 30));
    end
    for (int i = 0; i < 4; i++) begin
      wait_snapshot_in_flight(1, g);
      if (g != null) flush_and_full_flush(g);
      tick(rng.range(15, 30));
    end
    traffic_off();

    // a flush during a restore names an older group, 1 to 4 cycles after the first
    for (int offset = 1; offset <= 4; offset++) begin
      reset_window();
      gs.delete();
      for (int i = 0; i < 6; i++) gs.push_back(writer_group(3, 2 * i, i % 2 == 0));
      send_queue(gs);
      wait_presented();
      g = find_snapshot(1);
      older = find_snapshot(0);
      dec_on = 1;
      flush_group(g);
      tick(offset - 1);
      flush_measured(older);
      tick(30);
      traffic_off();
    end

    // a younger flush, then an older one while tags freed by the first are still staged
    for (int refetch = 2; refetch <= 8; refetch += 3) begin
      reset_window();
      gs.delete();
      for (int i = 0; i < 6; i++) gs.push_back(writer_group(4, 3 * i, 1));
      send_queue(gs);
      wait_presented();
      g = model.inflight[0];
      flush_group(g);
      gs.delete();
      for (int i = 0; i < refetch; i++) gs.push_back(writer_group(1, i, 1));
      send_queue(gs);
      wait_presented();
      if (model.inflight_count() > 1) flush_measured(model.inflight[1]);
      tick(10);
      gs.delete();
      for (int i = 0; i < 10; i++) gs.push_back(writer_group(8, i, 0));
      send_queue(gs);
      wait_presented();
      gs.delete();
      gs.push_back(reader_group());
      send_queue(gs);
      wait_presented();
      audit_tags("after two flushes");
    end

    // a mispredict in the oldest group with the window full
    reset_window();
    send(writer_group(2, 4, 1));
    for (int i = 0; i < 127; i++) dec_script.push_back(plain_group(2, 0));
    wait_presented(400);
    if (model.inflight_count() != 128) stimulus_fail($sformatf("window holds %0d groups, not 128", model.inflight_count()));
    retire_mode = 1;
    retire_age = 1;
    flush_measured(model.inflight[0]);
    gs.delete();
    gs.push_back(writer_group(3, 7, 1));
    gs.push_back(reader_group());
    send_queue(gs);
    wait_presented();
    tick(10);
    retire_mode = 0;
    send(reader_group());
    wait_presented();
    audit_tags("after a flush of the oldest group in a full window");

    // the same with the buffer nearly empty, the refetched group retiring at once
    for (int n = 1; n <= 2; n++) begin
      reset_window();
      retire_mode = 0;
      for (int i = 0; i < n; i++) dec_script.push_back(writer_group(3, 5 * i, 1));
      wait_presented();
      retire_mode = 1;
      retire_age = 1;
      flush_measured(model.inflight[0]);
      gs.delete();
      gs.push_back(writer_group(4, 1, 1));
      gs.push_back(writer_group(4, 5, 0));
      send_queue(gs);
      wait_presented();
      tick(6);
      retire_mode = 0;
      full_flush();
      tick(12);
      send(reader_group());
      wait_presented();
      audit_tags("after a flush of the only group");
    end

    // A flush squashes a group of eight destinations in R1. A core reset first puts tag 2 alone
    // among the low tags on the free list, and the group ahead takes two tags, so tag 2 waits in
    // the seventh staging register while the restore runs. Every tag must still be taken once.
    for (int offset = -1; offset <= 1; offset++) begin
      dec_group_t big;
      longint taken;
      traffic_off();
      retire_mode = 0;
      wait_pipeline_empty();
      cmd_reset_cycles = 3;
      tick(8);
      send(with_op(empty_group(), 0, 2));
      wait_presented();
      retire_one();
      tick(4);
      send(writer_group(1, 5, 0));
      send(writer_group(2, 6, 1));
      taken = cycle;
      big = writer_group(8, 8, 0);
      big.not_before = taken + 8;
      dec_script.push_back(big);
      tick(7 + offset);
      flush_group(youngest());
      wait_presented();
      audit_tags("after a flush of a group held in R1");
    end

    // a flush with tags staged sets no error; an injected FREE mismatch does
    reset_window();
    send(plain_group(1, 1));
    wait_presented();
    tick(20);
    flush_measured(model.inflight[0]);
    tick(20);
    cfg_check(STATUS);
    expect_field("consistency_error", STATUS, 32'h1, 32'h0);

    // A retire frees tag 5 while the nine tags below a pool limit of 26 fill staging and the pick,
    // so tag 5 is free in the next branch group's snapshot and is staged after it. The restore
    // then finds it in the last of 7, 5, 3 or 1 staging registers, and must not flag it.
    cfg_wr(POOL_LIMIT, 26);
    for (int count = 2; count <= 8; count += 2) begin
      traffic_off();
      retire_mode = 0;
      wait_pipeline_empty();
      cmd_reset_cycles = 3;
      tick(8);
      send(with_op(empty_group(), 0, 5));
      wait_presented();
      retire_one();
      tick(4);
      send(writer_group(count, 8, 1));
      wait_presented();
      flush_measured(youngest());
      tick(20);
      expect_field("consistency_error", STATUS, 32'h1, 32'h0);
    end
    cfg_wr(POOL_LIMIT, NUM_PREGS);

    reset_window();
    send(writer_group(2, 0, 0));
    cfg_wr(INJECT, 32'h8);
    tick(4);
    send(writer_group(3, 6, 1));
    send(writer_group(3, 9, 0));
    wait_presented();
    cfg_check(INJECT);
    g = find_snapshot(1);
    flush_measured(g);
    tick(20);
    expect_field("consistency_error", STATUS, 32'h1, 32'h1);
    cfg_wr(STATUS, 32'h1);
    expect_field("consistency_error", STATUS, 32'h3, 32'h0);

    // full flush with a partial retire of the oldest group, every prefix
    for (int k = 0; k <= 8; k++) begin
      reset_window();
      gs.delete();
      gs.push_back(writer_group(8, k, 0));
      gs.push_back(writer_group(4, k + 3, 1));
      send_queue(gs);
      wait_presented();
      full_flush_measured(1, 8'hff >> (8 - k));
      tick(12);
      send(reader_group());
      wait_presented();
    end
    audit_tags("after the restores");
    cfg_check(STATUS);
  endtask

  // PARITY ERRORS AND RECOVERY
  // One flipped bit in each bank; the flush must hold rename until the older groups retire.
  task automatic test_parity();
    prn_group g;
    dec_group_t gs[$];
    for (int bank = 0; bank < 4; bank++) begin
      for (int older = 0; older <= 3; older += 3) begin
        reset_window();
        retire_mode = 0;
        gs.delete();
        for (int i = 0; i < older; i++) gs.push_back(writer_group(3, 4 * i, 0));
        send_queue(gs);
        wait_presented();
        cfg_wr(INJECT, 32'(1 | (bank << 1)));
        tick(4);
        gs.delete();
        gs.push_back(writer_group(4, 2, 1));
        gs.push_back(writer_group(4, 8, 0));
        gs.push_back(writer_group(2, 11, 1));
        send_queue(gs);
        wait_presented();
        cfg_check(INJECT);
        g = find_snapshot(0);
        dec_on = 1;
        branch_pct = 0;
        flush_group(g);
        tick(40);
        expect_field("parity_error", STATUS, 32'h6, older > 0 ? 32'h6 : 32'h2);
        retire_mode = 1;
        retire_age = 1;
        tick(60);
        traffic_off();
        expect_field("parity_error", STATUS, 32'h6, 32'h2);
        cfg_wr(STATUS, 32'h2);
        cfg_check(STATUS);
        branch_pct = 4;
      end
    end

    // a full flush during the recovery drops it
    reset_window();
    retire_mode = 0;
    send(writer_group(3, 0, 0));
    cfg_wr(INJECT, 32'h1);
    tick(4);
    send(writer_group(3, 5, 1));
    wait_presented();
    flush_group(find_snapshot(0));
    tick(20);
    full_flush_measured();
    tick(30);
    cfg_wr(STATUS, 32'h3);

    // PARITY_OFF takes a corrupted free vector as it is
    for (int bank = 2; bank < 4; bank++) begin
      reset_window();
      cfg_wr(CONTROL, 32'h4);
      send(writer_group(3, 0, 0));
      cfg_wr(INJECT, 32'(1 | (bank << 1)));
      tick(4);
      send(writer_group(3, 5, 1));
      wait_presented();
      flush_measured(find_snapshot(0));
      tick(20);
      expect_field("parity_off", STATUS, 32'h6, 32'h0);
      cfg_wr(CONTROL, 32'h0);
      cfg_wr(STATUS, 32'h1);
      cfg_check(STATUS);
    end
    // a flipped parity bit in a history entry shows at its retire, and not when the group is flushed
    for (int squash = 0; squash <= 1; squash++) begin
      reset_window();
      retire_mode = 0;
      cfg_wr(INJECT, 32'h10);
      tick(4);
      send(writer_group(3, 2, 1));
      send(writer_group(2, 7, 0));
      wait_presented();
      cfg_check(INJECT);
      if (squash) flush_measured(find_snapshot(0));
      else retire_one();
      tick(20);
      expect_field("history_error", STATUS, 32'h8, squash ? 32'h0 : 32'h8);
      cfg_wr(STATUS, 32'h8);
      cfg_check(STATUS);
    end

    $display("FIGURE recovery_cycles_max %0d", model.recovery_max);
    if (model.recovery_log.size() != 8)
      model.fail("recovery", $sformatf("%0d parity recoveries completed, expected 8", model.recovery_log.size()));
    audit_tags("after the parity errors");
  endtask

  // STRUCTURES AT THEIR LIMITS
  task automatic test_limits();
    dec_group_t gs[$];
    longint count_then;
    longint presented_before;
    int free_left;

    // no free tags
    reset_window();
    retire_mode = 0;
    free_left = model.free_now();
    for (int i = 0; free_left > 0; i++) begin
      dec_script.push_back(writer_group(free_left >= 8 ? 8 : free_left, i, 0));
      free_left -= 8;
    end
    wait_presented();
    if (model.free_now() != 0) stimulus_fail($sformatf("%0d tags still free", model.free_now()));
    count_then = model.groups_presented;
    dec_script.push_back(writer_group(1, 5, 0));
    tick(60);
    if (model.groups_presented != count_then) model.fail("tag_stall", "a group renamed with no free tag");
    retire_one();
    tick(30);
    if (model.groups_presented != count_then + 1) model.fail("tag_stall", "rename did not resume after a retire freed tags");
    else model.pass("tag_stall");
    dec_script.delete();

    // 128 groups in flight and 128 live snapshots, with dec_ready and iq_valid predicted every cycle
    reset_window();
    model.predict_stalls(1);
    retire_mode = 0;
    send(plain_group(1, 1));
    send(plain_group(1, 0));
    wait_presented();
    retire_one();
    tick(4);
    for (int i = 0; i < 127; i++) dec_script.push_back(plain_group(1 + i % 8, 1));
    wait_presented(500);
    $display("INFO cycle %0d: %0d groups in flight, %0d live snapshots", cycle, model.inflight_count(), model.live_count());
    if (model.inflight_count() != 128 || model.live_count() != 128)
      model.fail("limits_reached", $sformatf("%0d groups and %0d snapshots live, expected 128 of each",
                                             model.inflight_count(), model.live_count()));
    else model.pass("limits_reached");
    // With both full, a branch group waits. Retiring the plain group makes the first branch group
    // the oldest in flight, which releases the slot held for the retired one.
    count_then = model.groups_presented;
    dec_script.push_back(plain_group(2, 1));
    tick(60);
    if (model.groups_presented != count_then) model.fail("snapshot_stall", "a group renamed with 128 snapshots live");
    retire_one();
    tick(30);
    if (model.groups_presented != count_then + 1)
      model.fail("snapshot_release", "a branch group still waits after its oldest snapshot's slot was released");
    else model.pass("snapshot_release");
    dec_script.push_back(plain_group(2, 0));
    tick(60);
    if (model.groups_presented > count_then + 1) model.fail("snapshot_stall", "a group renamed with 128 groups in flight");
    retire_one();
    tick(30);
    if (model.groups_presented != count_then + 2) model.fail("snapshot_stall", "rename did not resume after two retires");
    else model.pass("snapshot_stall");

    // Decode offers groups back to back while the window stays full, and the oldest group retires
    // one at a time after gaps of zero to five cycles. One group in 144 has no branch and leaves
    // the window 16 retires before the next one comes, so that in between every group in flight
    // holds a snapshot and each branch group waits a cycle for the late release.
    for (int i = 0; i < 400; i++) dec_script.push_back(plain_group(1 + i % 8, i % 144 != 143));
    for (int n = 0; (dec_script.size() > 0 || model.pending_count() > 0) && n < 600; n++) begin
      retire_one();
      tick(rng.range(0, 5));
    end
    $display("INFO cycle %0d: %0d cycles predicted, dec_ready low in %0d, %0d holds by the slot check alone, %0d entries with every slot live",
             cycle, model.timed_cycles, model.ready_low_cycles, model.slot_holds, model.full_entries);
    if (dec_script.size() > 0 || model.ready_low_cycles == 0 || model.slot_holds == 0 || model.full_entries == 0)
      model.fail("window_cases", "the full window did not fill the input stage, hold a group by the slot check alone and let one without a snapshot in");
    else model.pass("window_cases");
    dec_script.delete();
    drain_all();
    model.predict_stalls(0);

    // credits
    reset_window();
    iq_hold = 1;
    presented_before = model.groups_presented;
    for (int i = 0; i < 20; i++) dec_script.push_back(plain_group(3, 0));
    tick(80);
    if (model.groups_presented - presented_before != IQ_CREDITS)
      model.fail("credit_stall", $sformatf("%0d groups presented with no credit returned",
                                           model.groups_presented - presented_before));
    else model.pass("credit_stall");
    iq_hold = 0;
    wait_presented();
    retire_mode = 1;
    tick(40);

    // pool limit under traffic, with clamping
    retire_mode = 2;
    retire_pct = 60;
    retire_age = 2;
    dec_on = 1;
    flush_per_mille = 10;
    tick(200);
    cfg_wr(POOL_LIMIT, 40);
    cfg_check(POOL_LIMIT);
    tick(300);
    cfg_wr(POOL_LIMIT, 10);
    expect_field("pool_limit_clamp", POOL_LIMIT, 32'hffff_ffff, 25);
    tick(300);
    cfg_wr(POOL_LIMIT, 32'h12c);
    expect_field("pool_limit_clamp", POOL_LIMIT, 32'hffff_ffff, 44);
    tick(200);
    cfg_wr(POOL_LIMIT, 200);
    expect_field("pool_limit_clamp", POOL_LIMIT, 32'hffff_ffff, NUM_PREGS);
    tick(200);
    cfg_wr(POOL_LIMIT, 60);
    tick(200);
    traffic_off();
    audit_tags("with the pool limit at 60");
    cfg_wr(POOL_LIMIT, 24);
    expect_field("pool_limit_clamp", POOL_LIMIT, 32'hffff_ffff, 25);
    audit_tags("with the pool limit at 25");
    cfg_wr(POOL_LIMIT, NUM_PREGS + 1);
    expect_field("pool_limit_clamp", POOL_LIMIT, 32'hffff_ffff, NUM_PREGS);
    audit_tags("with the full pool");
  endtask

  // FAULT-ONLY-FIRST LOADS AND FFR
  task automatic test_ffr();
    prn_group g;
    int t;
    longint a;
    int found;
    wake_t w;
    dec_group_t gs[$];
    dec_group_t d;

    // a first-fault FFR destination waits for the partial write; a plain wakeup is ignored
    reset_window();
    retire_mode = 0;
    wake_on = 0;
    d = with_op(empty_group(), 0, FFR, 1, -1, -1, 0, 1);
    d = with_op(d, 1, 3, 2, -1, -1, 1);
    send(d);
    wait_presented();
    t = model.spec_map[FFR];
    a = model.alloc_cycle[t];
    w.tag = t;
    w.ffr = 0;
    w.due = cycle + 3;
    wake_script.push_back(w);
    tick(8);
    send(with_op(empty_group(), 0, -1, 4, -1, -1, 1));
    wait_presented();
    w.ffr = 1;
    w.due = cycle + 3;
    wake_script.push_back(w);
    tick(8);
    send(with_op(empty_group(), 0, -1, 4, -1, -1, 1));
    wait_presented();

    // a plain FFR write and a first-fault flag on a P destination do not wait
    d = with_op(empty_group(), 0, FFR, 1);
    d = with_op(d, 1, 6, 1, -1, -1, 0, 1);
    d = with_op(d, 2, -1, 6, -1, -1, 1);
    send(d);
    wait_presented();
    w.tag = model.spec_map[FFR];
    w.ffr = 0;
    w.due = cycle + 3;
    wake_script.push_back(w);
    w.tag = model.spec_map[6];
    wake_script.push_back(w);
    tick(8);
    send(with_op(empty_group(), 0, -1, 6, -1, -1, 1));
    wait_presented();

    // flush an unissued first-fault load and give its tag to a plain predicate write
    reset_window();
    retire_mode = 0;
    d = with_op(empty_group(), 0, -1, 1, -1, -1, 0, 0, 1);
    d = with_op(d, 1, FFR, 2, -1, -1, 0, 1);
    d = with_op(d, 2, 5, -1, -1, -1, 1);
    send(d);
    wait_presented();
    g = find_snapshot(0);
    t = g.new_tag[1];
    flush_measured(g);
    tick(10);
    wait_presented();
    retire_mode = 0;
    found = -1;
    for (int i = 0; i < 100 && found < 0; i++) begin
      for (int r = 0; r < 16; r++) if (model.spec_map[r] == t) found = r;
      if (found < 0) begin
        send(writer_group(1, i % 16, 0));
        wait_presented();
      end
    end
    if (found < 0) stimulus_fail($sformatf("tag %0d of the flushed load never came back", t));
    else begin
      $display("INFO cycle %0d: tag %0d of the flushed load now holds P%0d", cycle, t, found);
      retire_mode = 0;
      w.tag = t;
      w.ffr = 0;
      w.due = cycle + 2;
      wake_script.push_back(w);
      tick(6);
      send(with_op(empty_group(), 0, -1, found, found, -1, 1));
      wait_presented();
    end
    wake_on = 1;

    // a retired first-fault FFR tag still waits after a full flush
    reset_window();
    retire_mode = 0;
    send(with_op(empty_group(), 0, FFR, 1, -1, -1, 0, 1));
    wait_presented();
    retire_one();
    tick(4);
    full_flush();
    tick(12);
    send(with_op(empty_group(), 0, -1, 2, -1, -1, 1));
    wait_presented();

    // FFR-heavy traffic with flushes
    ffr_dst_pct = 40;
    ff_pct = 50;
    retire_mode = 2;
    retire_age = 3;
    branch_pct = 10;
    random_traffic(3000, 15, 2);
    audit_tags("after the first-fault traffic");
  endtask

  // WAKEUPS AROUND THE RENAME CYCLE AND THE FLUSH
  task automatic test_wakeup();
    int t;
    longint x;
    longint m;
    longint f;
    wake_t w;
    dec_group_t d;
    dec_group_t gs[$];

    // one wakeup at each offset from m-3 to m+1, plain and first-fault
    for (int ff = 0; ff <= 1; ff++) begin
      for (int offset = -3; offset <= 1; offset++) begin
        reset_window();
        retire_mode = 0;
        wake_on = 0;
        if (ff) d = with_op(empty_group(), 0, FFR, 1, -1, -1, 0, 1);
        else d = with_op(empty_group(), 0, 5, 1);
        send(d);
        wait_presented();
        t = ff ? model.spec_map[FFR] : model.spec_map[5];
        x = cycle + 10;
        m = x + PRESENT_LATENCY;
        d = ff ? with_op(empty_group(), 0, -1, 2, -1, -1, 1) : with_op(empty_group(), 0, -1, 5, 5, 5);
        d.not_before = x;
        dec_script.push_back(d);
        w.tag = t;
        w.ffr = ff;
        w.due = m + offset;
        wake_script.push_back(w);
        if (offset == 0) begin
          w.due = m - 3;
          w.ffr = 0;
          if (ff) wake_script.push_back(w);
        end
        wait_presented();
        if (script_take_cycles[script_take_cycles.size() - 1] != x)
          stimulus_fail($sformatf("the consumer was taken in cycle %0d, not %0d", script_take_cycles[$], x));
        else if (model.last_present != m)
          model.fail("latency_3", $sformatf("the consumer is presented in cycle %0d, not %0d", model.last_present, m));
        d.not_before = 0;
        send(d);
        wait_presented();
      end
    end

    // all eight ports at once, two of them with the same tag
    reset_window();
    retire_mode = 0;
    send(writer_group(8, 0, 0));
    wait_presented();
    for (int p = 0; p < 8; p++) begin
      w.tag = model.spec_map[p == 7 ? 0 : p];
      w.ffr = 0;
      w.due = cycle + 4;
      wake_script.push_back(w);
    end
    tick(8);
    send(reader_group());
    wait_presented();

    // wakeups of squashed tags from f-1 to f+3, then the tag comes back with no wakeup of its own
    reset_window();
    retire_mode = 0;
    d = with_op(empty_group(), 0, 6, 1, -1, -1, 0, 0, 1);
    send(d);
    wait_presented();
    t = model.spec_map[6];
    f = cycle + 3;
    for (longint c = f - 1; c <= f + 3; c++) begin
      w.tag = t;
      w.ffr = 0;
      w.due = c;
      wake_script.push_back(w);
    end
    tick();
    flush_group(find_snapshot(0));
    if (last_flush_drive != f) stimulus_fail($sformatf("flush driven in cycle %0d, not %0d", last_flush_drive, f));
    tick(8);
    retire_mode = 1;
    retire_age = 8;
    for (int i = 0; i < 200; i++) begin
      send(writer_group(1, 6, 0));
      wait_presented();
      if (model.spec_map[6] == t) break;
    end
    retire_mode = 0;
    if (model.spec_map[6] != t) stimulus_fail($sformatf("tag %0d never came back", t));
    send(with_op(empty_group(), 0, -1, 6, 6, 6));
    wait_presented();
    wake_on = 1;

    // wakeups close to rename under random traffic and flushes
    wake_min = 1;
    wake_max = 4;
    retire_mode = 2;
    retire_age = 2;
    branch_pct = 10;
    random_traffic(3000, 20, 3);
    audit_tags("after the wakeup traffic");
  endtask

  // REGISTER PORT
  task automatic test_regs();
    longint count_then;
    prn_group g;
    int limits[$] = '{0, 24, 25, 26, 77, 111, 112, 113, 255, 32'h1ff, 32'hffff_ff30};

    // read-only and unused addresses, with traffic running across the clock boundary
    dec_on = 1;
    retire_mode = 2;
    retire_age = 2;
    cfg_check(ID);
    cfg_wr(ID, 32'hffff_ffff);
    cfg_check(ID);
    for (int a = 5; a < 8; a++) begin
      cfg_wr(a, 32'hffff_ffff);
      cfg_check(a);
    end

    // CONTROL fields and their effect
    cfg_wr(CONTROL, 32'hffff_fff8);
    cfg_check(CONTROL);
    count_then = takes;
    cfg_wr(CONTROL, 32'h1);
    cfg_check(CONTROL);
    tick(300);
    if (takes - count_then < 100) model.fail("throttle", "rename stopped under THROTTLE");
    cfg_wr(CONTROL, 32'h2);
    cfg_check(CONTROL);
    tick(300);
    cfg_wr(CONTROL, 32'h4);
    cfg_check(CONTROL);
    cfg_wr(CONTROL, 32'h0);
    cfg_check(CONTROL);

    // POOL_LIMIT clamping
    foreach (limits[i]) begin
      cfg_wr(POOL_LIMIT, limits[i]);
      cfg_check(POOL_LIMIT);
      tick(20);
    end
    cfg_wr(POOL_LIMIT, NUM_PREGS);
    traffic_off();

    // INJECT fields hold while no snapshot is taken
    reset_window();
    cfg_wr(INJECT, 32'hffff_fff0);
    cfg_check(INJECT);
    cfg_wr(INJECT, 32'h6);
    cfg_check(INJECT);
    cfg_wr(INJECT, 32'h0);
    cfg_check(INJECT);

    // STATUS: both sticky bits, then each cleared alone by writing one
    reset_window();
    cfg_wr(INJECT, 32'h8);
    tick(4);
    send(writer_group(2, 1, 1));
    wait_presented();
    cfg_check(INJECT);
    flush_measured(find_snapshot(0));
    tick(20);
    wait_presented();
    reset_window();
    cfg_wr(INJECT, 32'h3);
    tick(4);
    send(writer_group(2, 1, 1));
    wait_presented();
    flush_group(find_snapshot(0));
    tick(30);
    expect_field("status_sticky", STATUS, 32'h7, 32'h3);
    cfg_wr(STATUS, 32'h0);
    expect_field("status_sticky", STATUS, 32'h7, 32'h3);
    cfg_wr(STATUS, 32'h4);
    expect_field("status_sticky", STATUS, 32'h7, 32'h3);
    cfg_wr(STATUS, 32'h1);
    expect_field("status_w1c", STATUS, 32'h7, 32'h2);
    cfg_wr(STATUS, 32'hffff_fffd);
    expect_field("status_w1c", STATUS, 32'h7, 32'h2);
    cfg_wr(STATUS, 32'h2);
    expect_field("status_w1c", STATUS, 32'h7, 32'h0);

    // SNAPSHOT_ALL and THROTTLE under random traffic, written at random times
    retire_mode = 2;
    dec_on = 1;
    flush_per_mille = 8;
    branch_pct = 2;
    for (int i = 0; i < 12; i++) begin
      cfg_wr(CONTROL, 32'(rng.range(0, 3)));
      tick(rng.range(50, 150));
      cfg_check(rng.range(0, 4));
    end
    cfg_wr(CONTROL, 0);
    traffic_off();
    audit_tags("after the register tests");
  endtask

  // CORE RESET ALONE
  // rst_n pulses of 1 to 20 cycles across a read and across a write, with traffic; a group is
  // offered in the first cycle after each reset and the access completes after it.

  task automatic test_reset_core();
    bit [31:0] data;
    int n;
    cfg_wr(CONTROL, 32'h2);
    cfg_wr(POOL_LIMIT, 90);
    dec_on = 1;
    retire_mode = 2;
    retire_age = 2;
    flush_per_mille = 10;
    tick(100);
    for (int k = 1; k <= 20; k++) begin
      bit write = k % 2;
      if (k % 5 == 0) begin
        cfg_wr(INJECT, 32'h6);
        cfg_wr(STATUS, 32'h3);
      end
      fork
        if (write) cfg_wr(k % 4 == 1 ? POOL_LIMIT : CONTROL, k % 4 == 1 ? 32'(60 + k) : 32'(k % 3));
        else cfg_check(k % 4 == 0 ? POOL_LIMIT : CONTROL);
      join_none
      n = 0;
      while (cfg_req !== 1'b1 && n < 100) begin
        tick();
        n++;
      end
      tick(rng.range(0, 3));
      cmd_reset_cycles = k;
      tick(k + 4);
      if (first_after_reset_taken != model.reset_end + 1)
        model.fail("reset_first_cycle", "no group was taken in the first cycle after the reset");
      else model.pass("reset_first_cycle");
      if (k % 4 == 0) begin
        iq_hold = 1;
        tick(40);
        iq_hold = 0;
      end
      n = 0;
      while (cfg_busy && n < 2000) begin
        tick();
        n++;
      end
      cfg_check(CONTROL);
      cfg_check(POOL_LIMIT);
      cfg_check(STATUS);
      cfg_check(INJECT);
      tick(rng.range(10, 60));
    end

    // a request raised while rst_n is low waits for the reset to end
    for (int k = 0; k < 3; k++) begin
      tick(rng.range(0, 9));
      cmd_reset_cycles = 40;
      tick(2);
      cfg_check(k == 1 ? CONTROL : POOL_LIMIT);
      tick(30);
    end

    // a request raised in the first cfg_clk cycle after a core reset
    for (int k = 1; k <= 3; k++) begin
      @(posedge clk);
      cmd_reset_cycles = 9 * k;
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      cfg_check(POOL_LIMIT);
      tick(30);
    end
    traffic_off();
    cfg_wr(POOL_LIMIT, NUM_PREGS);
    cfg_wr(CONTROL, 0);
    audit_tags("after the core resets");
  endtask

  // CONFIGURATION RESET ALONE
  task automatic test_reset_cfg();
    int n;
    dec_on = 1;
    retire_mode = 2;
    retire_age = 2;
    flush_per_mille = 10;
    for (int k = 0; k < 8; k++) begin
      cfg_wr(CONTROL, 32'h3);
      cfg_wr(POOL_LIMIT, 45 + k);
      cfg_wr(INJECT, 32'h6);
      fork
        if (k % 2) cfg_wr(POOL_LIMIT, 33);
        else cfg_check(POOL_LIMIT);
      join_none
      n = 0;
      while (cfg_req !== 1'b1 && n < 100) begin
        cfg_edge();
        n++;
      end
      repeat (k % 4) cfg_edge();
      cfg_rst_n = 0;
      if (k == 5) cmd_reset_cycles = 6;
      repeat (1 + k % 3) cfg_edge();
      cfg_rst_n = 1;
      cfg_edge();
      cfg_check(POOL_LIMIT);
      cfg_check(CONTROL);
      cfg_check(INJECT);
      cfg_check(STATUS);
      tick(rng.range(20, 200));
    end

    // the reset alone takes a pool limit of 63 back to the full pool under traffic
    cfg_wr(POOL_LIMIT, 63);
    cfg_check(POOL_LIMIT);
    tick(150);
    cfg_rst_n = 0;
    repeat (2) cfg_edge();
    cfg_rst_n = 1;
    cfg_edge();
    cfg_check(POOL_LIMIT);
    tick(150);
    traffic_off();
    audit_tags("after the configuration resets");
  endtask

  // OVERLAPPING FLUSHES
  // Flushes that meet groups in every stage, an unfinished restore or a parity recovery.
  task automatic test_overlap();
    prn_group g;
    prn_group older;
    dec_group_t gs[$];
    longint wp_before;
    longint flushes_before;
    longint presented_before;
    int n;
    int offsets[7] = '{1, 2, 3, 4, 5, 8, 20};

    // Under traffic a flush finds groups in the input stage, R1, R2 and the output register.
    // The one in R2 is presented in cycle f+1, and the issue queue drops it and returns its credit.
    retire_mode = 2;
    retire_pct = 50;
    retire_age = 3;
    branch_pct = 25;
    dec_on = 1;
    tick(60);
    wp_before = model.wp_groups;
    flushes_before = model.flushes_seen;
    for (int i = 0; i < 16; i++) begin
      wait_snapshot_in_flight(i % 2 == 0, g);
      if (i % 4 == 3) full_flush();
      else if (g != null) flush_group(g);
      tick(rng.range(12, 25));
    end
    traffic_off();
    wait_pipeline_empty();
    $display("INFO %0d of %0d flushes met a group presented in cycle f+1", model.wp_groups - wp_before,
             model.flushes_seen - flushes_before);
    if (2 * (model.wp_groups - wp_before) < model.flushes_seen - flushes_before)
      stimulus_fail("fewer than half of the flushes met a group on its way to iq_*");

    // every credit comes back: with the issue queue holding them, exactly IQ_CREDITS groups go out
    n = 0;
    while (model.outstanding() > 0 && n < 200) begin
      tick();
      n++;
    end
    iq_hold = 1;
    presented_before = model.groups_presented;
    for (int i = 0; i < 20; i++) dec_script.push_back(plain_group(3, 0));
    tick(80);
    if (model.groups_presented - presented_before != IQ_CREDITS)
      model.fail("credit_restore", $sformatf("%0d groups presented after the flushes with no credit returned",
                                             model.groups_presented - presented_before));
    else model.pass("credit_restore");
    iq_hold = 0;
    wait_presented();

    // a full flush 1 to 4 cycles after a flush, while its restore runs
    for (int offset = 1; offset <= 4; offset++) begin
      reset_window();
      gs.delete();
      for (int i = 0; i < 6; i++) gs.push_back(writer_group(3, 2 * i, i % 2 == 0));
      send_queue(gs);
      wait_presented();
      g = find_snapshot(1);
      dec_on = 1;
      flush_group(g);
      tick(offset - 1);
      full_flush_measured(offset % 2, 8'h03);
      tick(30);
      traffic_off();
    end
    audit_tags("after full flushes during restores");

    // An older flush during a parity recovery. The younger snapshot fails parity, and the
    // flush to an older group comes 1 to 20 cycles later, before or after the check.
    foreach (offsets[k]) begin
      reset_window();
      retire_mode = 0;
      gs.delete();
      gs.push_back(writer_group(3, 0, 0));
      gs.push_back(writer_group(3, 4, 1));
      gs.push_back(writer_group(2, 9, 0));
      send_queue(gs);
      wait_presented();
      cfg_wr(INJECT, 32'(1 | ((k % 4) << 1)));
      tick(4);
      gs.delete();
      gs.push_back(writer_group(4, 2, 1));
      gs.push_back(writer_group(4, 8, 0));
      send_queue(gs);
      wait_presented();
      cfg_check(INJECT);
      g = find_snapshot(1);
      older = find_snapshot(0);
      dec_on = 1;
      branch_pct = 0;
      flush_group(g);
      tick(offsets[k] - 1);
      flush_measured(older);
      tick(30);
      cfg_check(STATUS);
      traffic_off();
      cfg_wr(STATUS, 32'h3);
    end

    // both snapshots fail parity: the older flush starts a second recovery, which ends when
    // the groups ahead of it retire
    reset_window();
    retire_mode = 0;
    send(writer_group(3, 0, 0));
    cfg_wr(INJECT, 32'h3);
    tick(4);
    send(writer_group(3, 4, 1));
    wait_presented();
    cfg_check(INJECT);
    send(writer_group(2, 9, 0));
    cfg_wr(INJECT, 32'h5);
    tick(4);
    send(writer_group(4, 2, 1));
    wait_presented();
    cfg_check(INJECT);
    g = find_snapshot(1);
    older = find_snapshot(0);
    dec_on = 1;
    branch_pct = 0;
    flush_group(g);
    tick(10);
    flush_group(older);
    tick(20);
    expect_field("second_recovery", STATUS, 32'h6, 32'h6);
    retire_mode = 1;
    retire_age = 1;
    tick(40);
    traffic_off();
    expect_field("second_recovery", STATUS, 32'h6, 32'h2);
    cfg_wr(STATUS, 32'h2);

    // a full flush 1 to 5 cycles after a flush whose snapshot fails parity
    for (int offset = 1; offset <= 5; offset++) begin
      reset_window();
      retire_mode = 0;
      send(writer_group(3, 0, 0));
      cfg_wr(INJECT, 32'(1 | ((offset % 4) << 1)));
      tick(4);
      send(writer_group(3, 5, 1));
      send(writer_group(2, 9, 0));
      wait_presented();
      cfg_check(INJECT);
      dec_on = 1;
      branch_pct = 0;
      flush_group(find_snapshot(0));
      tick(offset - 1);
      full_flush_measured();
      tick(30);
      traffic_off();
      cfg_check(STATUS);
      cfg_wr(STATUS, 32'h3);
    end
    audit_tags("after the overlapping flushes");

    if (model.recoveries_dropped == 0 || model.recoveries_unchecked == 0 || model.recovery_log.size() != 1)
      stimulus_fail($sformatf("recoveries: %0d dropped after the check, %0d before it, %0d completed",
                              model.recoveries_dropped, model.recoveries_unchecked, model.recovery_log.size()));
  endtask

  // RANDOM
  task automatic cfg_random_accesses(int count);
    for (int i = 0; i < count && !finished; i++) begin
      int a = rng.range(0, 7);
      case (rng.range(0, 5))
        0: cfg_wr(CONTROL, 32'(rng.range(0, 3)));
        1: cfg_wr(POOL_LIMIT, 32'(rng.range(20, 130)));
        2: cfg_wr(STATUS, 32'(rng.next()));
        default: cfg_check(a);
      endcase
      repeat (rng.range(1, 20)) @(posedge cfg_clk);
    end
  endtask

  task automatic test_random();
    ops_full_pct = rng.range(20, 90);
    src_pct = rng.range(20, 90);
    dst_pct = rng.range(20, 90);
    ffr_dst_pct = rng.range(0, 20);
    ff_pct = rng.range(0, 60);
    branch_pct = rng.range(1, 20);
    reg_span = rng.range(3, 16);
    credit_min = 1;
    credit_max = rng.range(2, 10);
    wake_min = 1;
    wake_max = rng.range(2, 20);
    retire_mode = 2;
    retire_pct = rng.range(30, 90);
    retire_age = rng.range(1, 6);
    $display("INFO knobs ops %0d src %0d dst %0d ffr %0d ff %0d branch %0d span %0d credit %0d wake %0d retire %0d/%0d",
             ops_full_pct, src_pct, dst_pct, ffr_dst_pct, ff_pct, branch_pct, reg_span, credit_max, wake_max,
             retire_pct, retire_age);
    fork
      cfg_random_accesses(60);
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      random_traffic(2500, rng.range(2, 30), rng.range(0, 5));
      if (phase == 1) begin
        iq_hold = 1;
        dec_on = 1;
        tick(60);
        iq_hold = 0;
        traffic_off();
      end
    end
    wait (!cfg_busy);
    cfg_wr(CONTROL, 0);
    cfg_wr(POOL_LIMIT, NUM_PREGS);
    audit_tags("after the random traffic");
    cfg_check(STATUS);
  endtask

endmodule
