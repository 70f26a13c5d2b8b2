`timescale 1ns / 1ps

module prn_reset_known_tb;

  localparam real CLK_NS = 1.143;
  localparam real CFG_NS = 10.0;
  localparam int  CYCLES = 300;           // clk cycles checked after the reset

  // CLOCKS
  logic clk = 0;
  logic cfg_clk = 0;

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(CFG_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // PORTS
  logic         rst_n = 0;
  logic         cfg_rst_n = 0;
  logic [7:0]   scan_out;
  logic         dec_valid = 0;
  logic         dec_ready;
  logic [7:0]   dec_op_valid = 0;
  logic [31:0]  dec_src_valid = 0;
  logic [95:0]  dec_src_arch = 0;
  logic [7:0]   dec_dst_valid = 0;
  logic [31:0]  dec_dst_arch = 0;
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
    .scan_en          (1'b0),
    .scan_in          (8'b0),
    .scan_out         (scan_out),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_op_valid     (dec_op_valid),
    .dec_src_valid    (dec_src_valid),
    .dec_src_arch     (dec_src_arch),
    .dec_dst_valid    (dec_dst_valid),
    .dec_dst_ffr      (8'b0),
    .dec_dst_arch     (dec_dst_arch),
    .dec_first_fault  (8'b0),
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
    .wk_valid         (8'b0),
    .wk_tag           (56'b0),
    .wk_ffr           (8'b0),
    .rob_retire_valid (rob_retire_valid),
    .rob_retire_mask  (8'hff),
    .rob_flush_valid  (1'b0),
    .rob_flush_ckpt   (7'b0),
    .rob_flush_group  (7'b0),
    .rob_flush_all    (1'b0),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  // CHECKS
  // Control outputs are judged at every edge of their clock through the reset and after it,
  // once the reset has held for eight clk edges (two of cfg_clk). The configuration reset
  // takes up to four clk edges to reach the acknowledge flop of the clk side.
  int errors = 0;
  int presented = 0;
  int clk_edges_in_reset = 0;
  int cfg_edges_in_reset = 0;

  int      unknown_edges[string];
  realtime last_unknown[string];

  function automatic void unknown(string name, string clock);
    errors++;
    if (errors <= 20) $error("%s is unknown at a %s edge", name, clock);
    if (!unknown_edges.exists(name)) unknown_edges[name] = 0;
    unknown_edges[name]++;
    last_unknown[name] = $realtime;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) clk_edges_in_reset++;
    if (clk_edges_in_reset > 8) begin
      if (iq_valid === 1'b1) presented++;
      if ($isunknown(dec_ready)) unknown("dec_ready", "clk");
      if ($isunknown(iq_valid)) unknown("iq_valid", "clk");
      if ($isunknown(iq_op_valid)) unknown("iq_op_valid", "clk");
      if ($isunknown(iq_dst_valid)) unknown("iq_dst_valid", "clk");
      if ($isunknown(iq_ckpt_valid)) unknown("iq_ckpt_valid", "clk");
      for (int n = 0; n < 7; n++) if ($isunknown(scan_out[n])) unknown($sformatf("scan_out[%0d]", n), "clk");
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_edges_in_reset++;
    if (cfg_edges_in_reset > 2) begin
      if ($isunknown(cfg_ack)) unknown("cfg_ack", "cfg_clk");
      if ($isunknown(scan_out[7])) unknown("scan_out[7]", "cfg_clk");
    end
  end

  // TRAFFIC
  // Groups of eight writers go in whenever the block is ready, and every presented group
  // returns its credit and retires four cycles later.
  logic [3:0] credit_delay = 0;
  logic       rob_retire_valid = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      dec_valid = 1;
      dec_op_valid = 8'hff;
      dec_dst_valid = 8'hff;
      dec_src_valid = 32'h7777_7777;
      for (int i = 0; i < 8; i++) dec_dst_arch[4 * i +: 4] = 4'(i + 3);
      for (int k = 0; k < 24; k++) dec_src_arch[4 * k +: 4] = 4'(k);
      dec_branch = 8'h01;
    end
    credit_delay = {credit_delay[2:0], iq_valid === 1'b1};
    iq_credit_return = credit_delay[3];
    rob_retire_valid = credit_delay[3];
  end

  task automatic cfg_access(bit write, int addr, bit [31:0] data);
    int wait_edges = 0;
    @(negedge cfg_clk);
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = 3'(addr);
    cfg_wdata = data;
    while (cfg_ack !== 1'b1 && wait_edges < 20) begin
      @(negedge cfg_clk);
      wait_edges++;
    end
    if (cfg_ack !== 1'b1) begin
      errors++;
      $error("no acknowledge for address %0d", addr);
    end
    cfg_req = 0;
    wait_edges = 0;
    while (cfg_ack !== 1'b0 && wait_edges < 20) begin
      @(negedge cfg_clk);
      wait_edges++;
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    cfg_access(0, 4, 0);
    cfg_access(1, 0, 32'h2);
    cfg_access(0, 0, 0);
    repeat (CYCLES) @(negedge clk);
    $display("%0d groups presented", presented);
    foreach (unknown_edges[name])
      $display("%s unknown at %0d edges, last at %0.3f ns", name, unknown_edges[name], last_unknown[name]);
    if (errors > 0) $display("KNOWN FAIL %0d unknown outputs", errors);
    else $display("KNOWN PASS");
    $finish;
  end

endmodule
