// Decode port registers, a two-entry skid buffer and the one-hot register masks.
module prn_decode_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dec_valid,
  input  logic [7:0]   dec_op_valid,
  input  logic [31:0]  dec_src_valid,
  input  logic [95:0]  dec_src_arch,
  input  logic [7:0]   dec_dst_valid,
  input  logic [7:0]   dec_dst_ffr,
  input  logic [31:0]  dec_dst_arch,
  input  logic [7:0]   dec_first_fault,
  input  logic [7:0]   dec_branch,
  input  logic         advance,
  input  logic         squash,
  output logic         dec_ready,
  output logic         group_valid,
  output logic [7:0]   op_valid,
  output logic [31:0]  src_valid,
  output logic [543:0] src_onehot,
  output logic [7:0]   dst_valid,
  output logic [135:0] dst_onehot,
  output logic [7:0]   first_fault,
  output logic         has_branch,
  output logic [3:0]   dst_count
);

  localparam int FFR = 16;

  // PORT FIELDS
  // Fields of absent ops are cleared before they are stored, so every later stage sees 0.
  logic [31:0] port_src_valid;
  logic [7:0]  port_dst_valid;
  logic [7:0]  port_first_fault;
  logic        port_has_branch;

  for (genvar k = 0; k < 32; k++) begin : g_port_src
    assign port_src_valid[k] = dec_src_valid[k] & dec_op_valid[k / 4];
  end

  assign port_dst_valid = dec_dst_valid & dec_op_valid;
  assign port_first_fault = dec_first_fault & dec_dst_ffr & port_dst_valid;
  assign port_has_branch = |(dec_branch & dec_op_valid);

  // OCCUPANCY
  logic head_valid;
  logic skid_valid;
  logic transfer;
  logic head_from_skid;
  logic head_from_port;
  logic head_load;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;

  assign transfer = dec_valid & dec_ready;
  assign head_from_skid = advance & skid_valid & ~squash;
  assign head_from_port = transfer & (~head_valid | squash | (advance & ~skid_valid));
  assign head_load = head_from_skid | head_from_port;
  assign skid_load = transfer & head_valid & ~squash & (~advance | skid_valid);
  assign head_valid_next = squash ? transfer : (head_valid & ~advance) | skid_valid | transfer;
  assign skid_valid_next = skid_load | (skid_valid & ~advance & ~squash);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      dec_ready <= ~skid_valid_next;
    end
  end

  // ENTRIES
  logic        head_clk;
  logic [7:0]  head_op_valid;
  logic [31:0] head_src_valid;
  logic [95:0] head_src_arch;
  logic [7:0]  head_dst_valid;
  logic [7:0]  head_dst_ffr;
  logic [31:0] head_dst_arch;
  logic [7:0]  head_first_fault;
  logic        head_has_branch;
  logic        skid_clk;
  logic [7:0]  skid_op_valid;
  logic [31:0] skid_src_valid;
  logic [95:0] skid_src_arch;
  logic [7:0]  skid_dst_valid;
  logic [7:0]  skid_dst_ffr;
  logic [31:0] skid_dst_arch;
  logic [7:0]  skid_first_fault;
  logic        skid_has_branch;

  // HEAD ENTRY
  prn_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_op_valid <= head_from_skid ? skid_op_valid : dec_op_valid;
    head_src_valid <= head_from_skid ? skid_src_valid : port_src_valid;
    head_src_arch <= head_from_skid ? skid_src_arch : dec_src_arch;
    head_dst_valid <= head_from_skid ? skid_dst_valid : port_dst_valid;
    head_dst_ffr <= head_from_skid ? skid_dst_ffr : dec_dst_ffr;
    head_dst_arch <= head_from_skid ? skid_dst_arch : dec_dst_arch;
    head_first_fault <= head_from_skid ? skid_first_fault : port_first_fault;
    head_has_branch <= head_from_skid ? skid_has_branch : port_has_branch;
  end

  // SKID ENTRY
  prn_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_op_valid <= dec_op_valid;
    skid_src_valid <= port_src_valid;
    skid_src_arch <= dec_src_arch;
    skid_dst_valid <= port_dst_valid;
    skid_dst_ffr <= dec_dst_ffr;
    skid_dst_arch <= dec_dst_arch;
    skid_first_fault <= port_first_fault;
    skid_has_branch <= port_has_branch;
  end

  // HEAD GROUP
  assign group_valid = head_valid;
  assign op_valid = head_op_valid;
  assign src_valid = head_src_valid;
  assign dst_valid = head_dst_valid;
  assign first_fault = head_first_fault;
  assign has_branch = head_has_branch;

  // ONE-HOT MASKS
  // Slots 0 to 2 name a P register and slot 3 always reads FFR.
  for (genvar k = 0; k < 32; k++) begin : g_src_onehot
    if (k % 4 == 3) begin : g_ffr
      assign src_onehot[17 * k +: 17] = {head_src_valid[k], 16'b0};
    end else begin : g_pred
      logic [3:0] arch;
      assign arch = head_src_arch[12 * (k / 4) + 4 * (k % 4) +: 4];
      for (genvar r = 0; r < FFR; r++) begin : g_bit
        assign src_onehot[17 * k + r] = head_src_valid[k] & (arch == r);
      end
      assign src_onehot[17 * k + FFR] = 1'b0;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_dst_onehot
    logic [3:0] arch;
    logic       pred_valid;
    assign arch = head_dst_arch[4 * i +: 4];
    assign pred_valid = head_dst_valid[i] & ~head_dst_ffr[i];
    for (genvar r = 0; r < FFR; r++) begin : g_bit
      assign dst_onehot[17 * i + r] = pred_valid & (arch == r);
    end
    assign dst_onehot[17 * i + FFR] = head_dst_valid[i] & head_dst_ffr[i];
  end

  // DESTINATION COUNT
  always_comb begin
    dst_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      dst_count = dst_count + {3'b0, head_dst_valid[i]};
    end
  end

  // CHECKS
  advance_needs_group: assert property (@(posedge clk) disable iff (!rst_n) advance |-> head_valid);
  skid_behind_head: assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> head_valid);

endmodule
