// In-group dependence selects, destination ranks and the group write mask, held in R1.
module prn_group_deps (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [7:0]   group_op_valid,
  input  logic [31:0]  group_src_valid,
  input  logic [543:0] group_src_onehot,
  input  logic [7:0]   group_dst_valid,
  input  logic [135:0] group_dst_onehot,
  input  logic [7:0]   group_first_fault,
  input  logic         group_has_branch,
  input  logic [3:0]   group_dst_count,
  output logic [31:0]  src_valid,
  output logic [543:0] src_arch,
  output logic [255:0] src_writer,
  output logic [135:0] old_arch,
  output logic [63:0]  old_writer,
  output logic [63:0]  dst_rank,
  output logic [16:0]  write_mask,
  output logic [135:0] last_writer,
  output logic [7:0]   op_valid,
  output logic [7:0]   dst_valid,
  output logic [7:0]   first_fault,
  output logic         has_branch,
  output logic [3:0]   dst_count
);

  logic [7:0][16:0] destination;

  assign destination = group_dst_onehot;

  // EARLIER WRITERS
  // Only ops older than the reader count, so a source never sees its own op's destination.
  // Slots 0 to 2 name a P register and slot 3 always reads FFR, so the remaining bits of the
  // source masks carry nothing.
  logic [31:0][7:0] src_match;
  logic [7:0][7:0]  old_match;
  logic [7:0][16:0] ffr_slot_unused;
  logic [7:0][2:0]  ffr_bit_unused;

  for (genvar k = 0; k < 32; k++) begin : g_src_match
    if (k % 4 == 3) begin : g_ffr
      assign ffr_slot_unused[k / 4] = group_src_onehot[17 * k +: 17];
    end else begin : g_pred
      assign ffr_bit_unused[k / 4][k % 4] = group_src_onehot[17 * k + 16];
    end

    for (genvar j = 0; j < 8; j++) begin : g_op
      if (j >= k / 4) begin : g_younger
        assign src_match[k][j] = 1'b0;
      end else if (k % 4 == 3) begin : g_ffr
        assign src_match[k][j] = group_src_valid[k] & destination[j][16];
      end else begin : g_pred
        assign src_match[k][j] = |(group_src_onehot[17 * k +: 16] & destination[j][15:0]);
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_old_match
    for (genvar j = 0; j < 8; j++) begin : g_op
      if (j < i) begin : g_older
        assign old_match[i][j] = |(destination[i] & destination[j]);
      end else begin : g_younger
        assign old_match[i][j] = 1'b0;
      end
    end
  end

  // NEAREST WRITER
  logic [31:0][7:0] src_writer_next;
  logic [7:0][7:0]  old_writer_next;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      for (int j = 0; j < 8; j++) begin
        src_writer_next[k][j] = src_match[k][j];
        for (int m = j + 1; m < 8; m++) begin
          src_writer_next[k][j] = src_writer_next[k][j] & ~src_match[k][m];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        old_writer_next[i][j] = old_match[i][j];
        for (int m = j + 1; m < 8; m++) begin
          old_writer_next[i][j] = old_writer_next[i][j] & ~old_match[i][m];
        end
      end
    end
  end

  // DESTINATION RANKS
  // Op i takes the staging register numbered by the destinations ahead of it.
  logic [7:0][7:0] rank_ahead;
  logic [7:0][7:0] dst_rank_next;

  assign rank_ahead[0] = 8'b1;

  for (genvar i = 1; i < 8; i++) begin : g_rank
    assign rank_ahead[i] = group_dst_valid[i - 1] ? {rank_ahead[i - 1][6:0], 1'b0} : rank_ahead[i - 1];
  end

  for (genvar i = 0; i < 8; i++) begin : g_rank_taken
    assign dst_rank_next[i] = group_dst_valid[i] ? rank_ahead[i] : 8'b0;
  end

  // WRITE MASK AND LAST WRITERS
  logic [16:0]      write_mask_next;
  logic [16:0][7:0] last_writer_next;

  always_comb begin
    for (int r = 0; r < 17; r++) begin
      write_mask_next[r] = 1'b0;
      for (int i = 7; i >= 0; i--) begin
        last_writer_next[r][i] = destination[i][r] & ~write_mask_next[r];
        write_mask_next[r] = write_mask_next[r] | destination[i][r];
      end
    end
  end

  // R1 SELECTS
  // Only bits that can be set are held. An op has no writer at or after its own place, takes
  // no staging register above its own number, and slot 3 always reads FFR.
  logic select_clk;

  prn_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    old_arch <= group_dst_onehot;
    write_mask <= write_mask_next;
    last_writer <= last_writer_next;
  end

  for (genvar k = 0; k < 32; k++) begin : g_src_select
    if (k % 4 == 3) begin : g_ffr
      assign src_arch[17 * k +: 17] = {src_valid[k], 16'b0};
    end else begin : g_pred
      logic [15:0] register_select;
      always_ff @(posedge select_clk) begin
        register_select <= group_src_onehot[17 * k +: 16];
      end
      assign src_arch[17 * k +: 17] = {1'b0, register_select};
    end

    if (k / 4 == 0) begin : g_first_op
      assign src_writer[8 * k +: 8] = 8'b0;
    end else begin : g_later_op
      logic [k / 4 - 1:0] writer;
      always_ff @(posedge select_clk) begin
        writer <= src_writer_next[k][k / 4 - 1:0];
      end
      assign src_writer[8 * k +: 8] = 8'(writer);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_op_select
    logic [i:0] rank;
    always_ff @(posedge select_clk) begin
      rank <= dst_rank_next[i][i:0];
    end
    assign dst_rank[8 * i +: 8] = 8'(rank);

    if (i == 0) begin : g_first_op
      assign old_writer[7:0] = 8'b0;
    end else begin : g_later_op
      logic [i - 1:0] writer;
      always_ff @(posedge select_clk) begin
        writer <= old_writer_next[i][i - 1:0];
      end
      assign old_writer[8 * i +: 8] = 8'(writer);
    end
  end

  // R1 VALID FIELDS
  // These clear at reset so that an empty R1 presents no ops downstream.
  logic field_clk;
  logic field_load;

  assign field_load = load | ~rst_n;

  prn_clock_gate u_field_gate (
    .clk       (clk),
    .enable    (field_load),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      src_valid <= '0;
      op_valid <= '0;
      dst_valid <= '0;
      first_fault <= '0;
      has_branch <= 1'b0;
      dst_count <= '0;
    end else begin
      src_valid <= group_src_valid;
      op_valid <= group_op_valid;
      dst_valid <= group_dst_valid;
      first_fault <= group_first_fault;
      has_branch <= group_has_branch;
      dst_count <= group_dst_count;
    end
  end

endmodule
