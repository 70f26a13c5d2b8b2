// Register port of prn_regs alone, with configuration resets cut into writes at random.
`timescale 1ns/1ps
module prn_regs_tb;

  // CLOCKS
  real  period_ns = 1.143;
  real  cfg_phase_ns = 3.337;
  int   episodes = 600;
  real  meta_ns = 0.0;
  logic clk = 0;
  logic cfg_clk = 0;

  initial begin
    real value;
    int  count;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    if ($value$plusargs("cfg_phase_ns=%f", value)) cfg_phase_ns = value;
    if ($value$plusargs("episodes=%d", count)) episodes = count;
    void'($value$plusargs("meta_ns=%f", meta_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1;
      #5.0;
      cfg_clk = 0;
      #5.0;
    end
  end

  // DUT
  localparam logic [2:0] POOL_LIMIT = 3'd1;

  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [2:0]  cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  pool_limit;
  logic        throttle;
  logic [1:0]  throttle_gap;
  logic        snapshot_all;
  logic        snapshot_ff;
  logic        parity_off;
  logic        inject_parity;
  logic [1:0]  inject_bank;
  logic        inject_free;
  logic        inject_history;

  prn_regs #(.NUM_PREGS(128)) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_clk               (cfg_clk),
    .cfg_rst_n             (cfg_rst_n),
    .scan_en               (1'b0),
    .cfg_req               (cfg_req),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata),
    .throttle              (throttle),
    .throttle_gap          (throttle_gap),
    .snapshot_all          (snapshot_all),
    .snapshot_ff           (snapshot_ff),
    .parity_off            (parity_off),
    .pool_limit            (pool_limit),
    .inject_parity         (inject_parity),
    .inject_bank           (inject_bank),
    .inject_free           (inject_free),
    .inject_used           (1'b0),
    .inject_history        (inject_history),
    .inject_history_used   (1'b0),
    .set_consistency_error (1'b0),
    .set_parity_error      (1'b0),
    .set_history_error     (1'b0),
    .recovery              (1'b0)
  );

  // STATE OF THE EPISODE
  typedef enum int {LOWER, HOLD, RAISE} master_mode_t;

  master_mode_t mode = LOWER;
  int           errors = 0;
  int           served_again = 0;      // held requests served again after the reset
  int           stray_writes = 0;      // data driven after cfg_req fell, written before the reset
  int           ack_in_core_reset = 0; // cfg_ack rises while rst_n is low
  int           expected = -1;         // limit of the write under way
  int           dropped = -1;          // limit of the write that the reset dropped
  int           stray = -1;            // data driven with the reset, never requested
  bit           reset_applied = 0;     // the clk side has taken the last configuration reset

  task automatic error(string message);
    errors++;
    $display("ERROR %0t %s", $realtime, message);
  endtask

  // PORT RULES
  // Checked 50 ps after each cfg_clk edge, on what the edge sampled and what it drove.
  logic ack_before = 0;
  logic cfg_rst_n_sampled = 0;
  logic cfg_ack_seen = 0;

  always @(posedge cfg_clk) begin
    cfg_rst_n_sampled <= cfg_rst_n;
    cfg_ack_seen <= cfg_ack;
  end

  always @(posedge cfg_clk) begin
    #0.05;
    if (cfg_ack && !ack_before) begin
      if (!cfg_req) error("cfg_ack rises with cfg_req low");
      if (expected >= 0 && pool_limit != expected)
        error($sformatf("cfg_ack rises for a write of %0d while the limit is %0d", expected, pool_limit));
      if (!rst_n) ack_in_core_reset++;
    end
    if (!cfg_ack && ack_before && cfg_req && cfg_rst_n_sampled) error("cfg_ack falls while cfg_req is high");
    ack_before = cfg_ack;
  end

  // RESET LATENCY
  // The registers take their reset values within four clk periods of the first cfg_clk edge that
  // samples cfg_rst_n low, and the resolution time of a first flop.
  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0 && cfg_rst_n_sampled === 1'b1) begin
      fork
        begin
          #(4.0 * period_ns + meta_ns + 0.05);
          if (pool_limit != 8'd128 || throttle || throttle_gap != 0 || snapshot_all || snapshot_ff || parity_off)
            error($sformatf("the registers are not reset %0.3f ns after the edge (limit %0d)",
                            4.0 * period_ns + meta_ns + 0.05, pool_limit));
        end
      join_none
    end
  end

  // LIMIT AFTER THE RESET
  always @(posedge clk) begin
    #0.01;
    if (!dut.config_rst_n) reset_applied = 1;
    if (stray >= 0 && pool_limit == stray) begin
      stray_writes++;
      stray = -1;
    end
    if (reset_applied && dut.config_rst_n && dropped >= 0 && pool_limit == dropped) begin
      if (mode == HOLD) served_again++;
      else error($sformatf("the dropped write of %0d is in force after the reset", dropped));
      dropped = -1;
    end
  end

  // MASTER
  // The master acts 100 ps after each cfg_clk edge on what it saw at the edge.
  task automatic cfg_edge();
    @(posedge cfg_clk);
    #0.1;
  endtask

  // A write of the limit by the four-phase rules, cut after at most max_edges edges
  task automatic write_limit(int value, int max_edges, output bit done);
    int n = 0;
    done = 0;
    cfg_req = 1;
    cfg_write = 1;
    cfg_addr = POOL_LIMIT;
    cfg_wdata = value;
    expected = value;
    while (n < max_edges && cfg_req) begin
      cfg_edge();
      n++;
      if (cfg_ack_seen) cfg_req = 0;
    end
    while (n < max_edges && !cfg_req && !done) begin
      cfg_edge();
      n++;
      if (!cfg_ack_seen) begin
        done = 1;
        expected = -1;
      end
    end
  endtask

  // EPISODES
  // A write is cut after 1 to 10 edges by a reset of 1 to 5 cfg_clk cycles. The master lowers
  // cfg_req with the reset and drives data that it never requests, holds cfg_req through the
  // reset, or lowers it and raises a new write during the reset. In half the episodes a core reset
  // of 1 to 40 clk cycles starts within 30 clk cycles of the configuration reset.
  initial begin
    bit done;
    repeat (3) cfg_edge();
    cfg_rst_n = 1;
    @(posedge clk);
    #0.1;
    rst_n = 1;
    repeat (3) cfg_edge();
    for (int episode = 0; episode < episodes; episode++) begin
      automatic int old_value = 40 + episode % 40;
      automatic int new_value = 80 + episode % 40;
      automatic int cut = 1 + $urandom % 10;
      automatic int length = 1 + $urandom % 5;
      mode = master_mode_t'($urandom % 3);
      write_limit(old_value, cut, done);
      dropped = done ? -1 : old_value;
      if (mode == HOLD && !cfg_req) mode = LOWER;
      if ($urandom % 2) begin
        automatic int start = $urandom % 30;
        automatic int cycles = 1 + $urandom % 40;
        fork
          begin
            repeat (start) @(posedge clk);
            #0.1;
            rst_n = 0;
            repeat (cycles) @(posedge clk);
            #0.1;
            rst_n = 1;
          end
        join_none
      end
      cfg_rst_n = 0;
      reset_applied = 0;
      if (mode != HOLD) begin
        cfg_req = 0;
        stray = 120 + $urandom % 5;
        cfg_wdata = stray;
      end
      repeat (length) begin
        cfg_edge();
        if (mode == RAISE) begin
          cfg_req = 1;
          cfg_wdata = new_value;
        end
      end
      cfg_rst_n = 1;
      expected = -1;
      if (mode == HOLD) begin
        write_limit(old_value, 200, done);
      end else begin
        write_limit(new_value, 100, done);
        if (!done) error($sformatf("the write of %0d after the reset does not complete", new_value));
        else if (pool_limit != new_value) error($sformatf("the limit is %0d after a write of %0d", pool_limit, new_value));
      end
      stray = -1;
      dropped = -1;
      repeat ($urandom % 4) cfg_edge();
      wait (rst_n);
      repeat (2) cfg_edge();
    end
    $display("REGS %s episodes=%0d errors=%0d served_again=%0d stray_writes=%0d ack_in_core_reset=%0d",
             errors ? "FAIL" : "PASS", episodes, errors, served_again, stray_writes, ack_in_core_reset);
    $finish;
  end

endmodule
