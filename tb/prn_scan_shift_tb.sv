`timescale 1ns / 1ps

module prn_scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  EXTRA = 64;           // bits compared at each scan_out
  localparam real PERIOD_NS = 10.0;     // both clocks in mode shift

  // PORTS
  logic         shift_clk = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;
  logic         dec_ready;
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
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  prn_top dut (
    .clk              (shift_clk),
    .rst_n            (1'b1),
    .cfg_clk          (shift_clk),
    .cfg_rst_n        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .dec_valid        (1'b0),
    .dec_ready        (dec_ready),
    .dec_op_valid     (8'b0),
    .dec_src_valid    (32'b0),
    .dec_src_arch     (96'b0),
    .dec_dst_valid    (8'b0),
    .dec_dst_ffr      (8'b0),
    .dec_dst_arch     (32'b0),
    .dec_first_fault  (8'b0),
    .dec_branch       (8'b0),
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
    .iq_credit_return (1'b0),
    .wk_valid         (8'b0),
    .wk_tag           (56'b0),
    .wk_ffr           (8'b0),
    .rob_retire_valid (1'b0),
    .rob_retire_mask  (8'b0),
    .rob_flush_valid  (1'b0),
    .rob_flush_ckpt   (7'b0),
    .rob_flush_group  (7'b0),
    .rob_flush_all    (1'b0),
    .cfg_req          (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         (3'b0),
    .cfg_wdata        (32'b0),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  // CHAINS
  // Lengths and polarities come from the trace of the netlist (+length_N, +invert_N).
  int         length [CHAINS];
  bit         invert [CHAINS];
  bit [63:0]  state [CHAINS];
  bit         pattern [CHAINS][$];
  int         errors = 0;
  int         longest = 0;

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 7;
    state[chain] ^= state[chain] << 17;
    return state[chain][0];
  endfunction

  function automatic void mismatch(int chain, int edges, string message);
    errors++;
    if (errors <= 20) $error("chain %0d after %0d edges: %s", chain, edges, message);
  endfunction

  initial begin
    int count;
    if (!$value$plusargs("chains=%d", count) || count != CHAINS) begin
      $error("no trace of %0d chains was given", CHAINS);
      $display("SCAN FAIL");
      $finish;
    end
    for (int n = 0; n < CHAINS; n++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", n), length[n]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", n), value) || length[n] < 1) begin
        $error("chain %0d has no length or polarity", n);
        $display("SCAN FAIL");
        $finish;
      end
      invert[n] = value[0];
      state[n] = 64'h2545_f491_4f6c_dd1d + 64'(n) * 64'h9e37_79b9;
      if (length[n] > longest) longest = length[n];
    end

    // SHIFT
    // Bit k goes in before edge k + 1 and must leave the chain after edge k + length. Until the
    // first bit arrives, scan_out shows the unknown start state of the last flop.
    for (int edges = 0; edges < longest + EXTRA; edges++) begin
      for (int n = 0; n < CHAINS; n++) begin
        pattern[n].push_back(next_bit(n));
        scan_in[n] = pattern[n][edges];
      end
      #(PERIOD_NS / 2.0) shift_clk = 1;
      #(PERIOD_NS / 2.0) shift_clk = 0;
      for (int n = 0; n < CHAINS; n++) begin
        automatic int k = edges + 1 - length[n];
        if (k < 0) begin
          if (!$isunknown(scan_out[n])) mismatch(n, edges + 1, "a known value leaves the chain before its first bit");
        end else if (k < EXTRA) begin
          if (scan_out[n] !== (pattern[n][k] ^ invert[n]))
            mismatch(n, edges + 1, $sformatf("scan_out is %b, bit %0d went in as %b", scan_out[n], k, pattern[n][k]));
        end
      end
    end

    for (int n = 0; n < CHAINS; n++)
      $display("chain %0d: %0d flops, %0d bits shifted through, scan_out %s", n, length[n], EXTRA,
               invert[n] ? "inverted" : "true");
    if (errors > 0) $display("SCAN FAIL %0d mismatches", errors);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
