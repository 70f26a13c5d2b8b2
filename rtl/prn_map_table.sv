// Speculative and committed register maps with the R2 tag read and the masked group update.
module prn_map_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [543:0] src_arch,
  input  logic [255:0] src_writer,
  input  logic [135:0] old_arch,
  input  logic [63:0]  old_writer,
  input  logic [63:0]  dst_rank,
  input  logic [16:0]  write_mask,
  input  logic [135:0] last_writer,
  input  logic         rename,
  input  logic [55:0]  stage_tag,
  input  logic         restore,
  input  logic [118:0] restore_map,
  input  logic         flush_all,
  input  logic [7:0]   commit_valid,
  input  logic [39:0]  commit_arch,
  input  logic [55:0]  commit_tag,
  output logic [223:0] src_tag,
  output logic [55:0]  old_tag,
  output logic [55:0]  new_tag,
  output logic [118:0] spec_map,
  output logic [118:0] committed_map
);

  logic [31:0][16:0] src_select;
  logic [31:0][7:0]  src_writer_select;
  logic [7:0][16:0]  old_select;
  logic [7:0][7:0]   old_writer_select;
  logic [7:0][7:0]   rank;
  logic [16:0][7:0]  last_select;
  logic [7:0][6:0]   staged;
  logic [16:0][6:0]  restored;
  logic [7:0][4:0]   commit_register;
  logic [7:0][6:0]   commit_value;
  logic [16:0][6:0]  spec_value;
  logic [16:0][6:0]  committed_value;

  assign src_select = src_arch;
  assign src_writer_select = src_writer;
  assign old_select = old_arch;
  assign old_writer_select = old_writer;
  assign rank = dst_rank;
  assign last_select = last_writer;
  assign staged = stage_tag;
  assign restored = restore_map;
  assign commit_register = commit_arch;
  assign commit_value = commit_tag;
  assign spec_map = spec_value;
  assign committed_map = committed_value;

  // NEW TAGS BY RANK
  logic [7:0][6:0] new_value;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      new_value[i] = '0;
      for (int s = 0; s < 8; s++) begin
        new_value[i] = new_value[i] | ({7{rank[i][s]}} & staged[s]);
      end
    end
  end

  // SOURCE READ
  // One-hot map read, then the nearest earlier writer of the group overrides it.
  logic [31:0][6:0] src_value;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [6:0] map_read;
      logic [6:0] group_read;
      map_read = '0;
      group_read = '0;
      for (int r = 0; r < 17; r++) begin
        map_read = map_read | ({7{src_select[k][r]}} & spec_value[r]);
      end
      for (int j = 0; j < 8; j++) begin
        group_read = group_read | ({7{src_writer_select[k][j]}} & new_value[j]);
      end
      src_value[k] = (|src_writer_select[k]) ? group_read : map_read;
    end
  end

  // OLD DESTINATION READ
  logic [7:0][6:0] old_value;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [6:0] map_read;
      logic [6:0] group_read;
      map_read = '0;
      group_read = '0;
      for (int r = 0; r < 17; r++) begin
        map_read = map_read | ({7{old_select[i][r]}} & spec_value[r]);
      end
      for (int j = 0; j < 8; j++) begin
        group_read = group_read | ({7{old_writer_select[i][j]}} & new_value[j]);
      end
      old_value[i] = (|old_writer_select[i]) ? group_read : map_read;
    end
  end

  // R2 TAGS
  logic tag_clk;

  prn_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (rename),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    src_tag <= src_value;
    old_tag <= old_value;
    new_tag <= new_value;
  end

  // COMMIT
  // A later op of the retiring group wins on the same register. The ops are compared in
  // pairs, which keeps the priority out of a chain through the registers.
  logic [7:0]       commit_last;
  logic [16:0][7:0] commit_hit;
  logic [16:0]      commit_write;
  logic [16:0][6:0] commit_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic overwritten;
      overwritten = 1'b0;
      for (int m = i + 1; m < 8; m++) begin
        overwritten = overwritten | (commit_valid[m] & (commit_register[m] == commit_register[i]));
      end
      commit_last[i] = commit_valid[i] & ~overwritten;
    end
  end

  always_comb begin
    for (int r = 0; r < 17; r++) begin
      commit_write[r] = 1'b0;
      commit_next[r] = '0;
      for (int i = 0; i < 8; i++) begin
        commit_hit[r][i] = commit_last[i] & (commit_register[i] == 5'(r));
        commit_write[r] = commit_write[r] | commit_hit[r][i];
        commit_next[r] = commit_next[r] | ({7{commit_hit[r][i]}} & commit_value[i]);
      end
    end
  end

  // MAP REGISTERS
  // Each register has its own clock gate, which replaces the hold mux of an unwritten entry.
  // A full flush copies the committed map as it stands after this edge's retire.
  for (genvar r = 0; r < 17; r++) begin : g_map
    logic [6:0] committed_entry;
    logic [6:0] spec_entry;
    logic       committed_clk;
    logic       committed_load;
    logic       spec_clk;
    logic       spec_load;
    logic [6:0] committed_after;
    logic [6:0] rename_value;
    logic [6:0] spec_next;

    assign committed_value[r] = committed_entry;
    assign spec_value[r] = spec_entry;
    assign committed_load = commit_write[r] | ~rst_n;
    assign committed_after = commit_write[r] ? commit_next[r] : committed_value[r];

    prn_clock_gate u_committed_gate (
      .clk       (clk),
      .enable    (committed_load),
      .scan_en   (scan_en),
      .gated_clk (committed_clk)
    );

    always_ff @(posedge committed_clk) begin
      if (!rst_n) begin
        committed_entry <= 7'(r);
      end else begin
        committed_entry <= commit_next[r];
      end
    end

    always_comb begin
      rename_value = '0;
      for (int i = 0; i < 8; i++) begin
        rename_value = rename_value | ({7{last_select[r][i]}} & new_value[i]);
      end
    end

    assign spec_load = flush_all | restore | (rename & write_mask[r]) | ~rst_n;
    assign spec_next = flush_all ? committed_after : (restore ? restored[r] : rename_value);

    prn_clock_gate u_spec_gate (
      .clk       (clk),
      .enable    (spec_load),
      .scan_en   (scan_en),
      .gated_clk (spec_clk)
    );

    always_ff @(posedge spec_clk) begin
      if (!rst_n) begin
        spec_entry <= 7'(r);
      end else begin
        spec_entry <= spec_next;
      end
    end
  end

  // CHECKS
  restore_apart_from_rename: assert property (@(posedge clk) disable iff (!rst_n) !(restore && rename));

endmodule
