// History buffer of the groups in flight, with group numbering and the retire decode.
module prn_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rename,            // the group renamed at this edge takes tail_group
  output logic [6:0]  tail_group,
  output logic [6:0]  head_group,
  output logic [7:0]  group_count,
  input  logic        write_valid,       // R2 holds a group, written as it leaves R2
  input  logic [6:0]  write_group,
  input  logic [7:0]  write_dst_valid,
  input  logic [39:0] write_dst_arch,
  input  logic [55:0] write_old_tag,
  input  logic [55:0] write_new_tag,
  input  logic        write_ckpt_valid,
  input  logic [6:0]  write_ckpt,
  input  logic        retire,
  input  logic [7:0]  retire_mask,
  output logic [7:0]  commit_valid,
  output logic [39:0] commit_arch,
  output logic [55:0] commit_tag,
  output logic [55:0] commit_old_tag,
  output logic        release_valid,
  output logic [6:0]  release_ckpt,
  output logic        parity_error,
  input  logic        inject_history,    // flip the parity of op slot 0 in the next entry
  output logic        inject_used,
  input  logic        flush,
  input  logic [6:0]  flush_group,
  input  logic        full_flush
);

  localparam int SLOT = 21;

  // GROUP NUMBERS
  // The eighth pointer bit tells a full buffer of 128 groups from an empty one.
  logic [7:0] head;
  logic [7:0] tail;
  logic [7:0] head_next;
  logic [7:0] tail_next;

  assign head_next = head + {7'b0, retire};

  always_comb begin
    if (full_flush) begin
      tail_next = head_next;
    end else if (flush) begin
      tail_next = head + {1'b0, flush_group - head[6:0]};
    end else begin
      tail_next = tail + {7'b0, rename};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      group_count <= '0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      group_count <= tail_next - head_next;
    end
  end

  assign tail_group = tail[6:0];
  assign head_group = head[6:0];

  // ENTRY WRITE
  // Op slots 0 to 7 and then the group slot, three to a bank word.
  logic [8:0][SLOT-1:0] write_slot;
  logic [2:0][63:0]     write_word;

  for (genvar i = 0; i < 8; i++) begin : g_write_op
    logic [SLOT-2:0] fields;
    assign fields = {write_new_tag[7 * i +: 7], write_old_tag[7 * i +: 7], write_dst_arch[5 * i +: 5], write_dst_valid[i]};
    if (i == 0) begin : g_injected
      assign write_slot[i] = {^fields ^ inject_history, fields};
    end else begin : g_plain
      assign write_slot[i] = {^fields, fields};
    end
  end

  assign write_slot[8] = {12'b0, ^{write_ckpt_valid, write_ckpt}, write_ckpt_valid, write_ckpt};

  for (genvar b = 0; b < 3; b++) begin : g_write_word
    assign write_word[b] = {1'b0, write_slot[3 * b + 2], write_slot[3 * b + 1], write_slot[3 * b]};
  end

  assign inject_used = write_valid & inject_history;

  // BANKS
  // The head entry is read at every edge, so the read data holds the head entry as it stood
  // one edge earlier and serves as the prefetch register. A group is written as it leaves R2,
  // and its retire reads the entry two edges later at the earliest, so a retire never sees a
  // word older than its group, even after a flush has renumbered the head group.
  logic [2:0][63:0] read_word;

  prn_sram_128x64 u_bank0 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_addr    (head_next[6:0]),
    .read_data    (read_word[0]),
    .write_enable (write_valid),
    .write_addr   (write_group),
    .write_data   (write_word[0])
  );

  prn_sram_128x64 u_bank1 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_addr    (head_next[6:0]),
    .read_data    (read_word[1]),
    .write_enable (write_valid),
    .write_addr   (write_group),
    .write_data   (write_word[1])
  );

  prn_sram_128x64 u_bank2 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_addr    (head_next[6:0]),
    .read_data    (read_word[2]),
    .write_enable (write_valid),
    .write_addr   (write_group),
    .write_data   (write_word[2])
  );

  // RETIRE DECODE
  logic [8:0][SLOT-1:0] read_slot;
  logic [8:0]           slot_error;

  for (genvar s = 0; s < 9; s++) begin : g_read_slot
    assign read_slot[s] = read_word[s / 3][SLOT * (s % 3) +: SLOT];
    assign slot_error[s] = ^read_slot[s];
  end

  for (genvar i = 0; i < 8; i++) begin : g_commit
    assign commit_valid[i] = retire & retire_mask[i] & read_slot[i][0];
    assign commit_arch[5 * i +: 5] = read_slot[i][5:1];
    assign commit_old_tag[7 * i +: 7] = read_slot[i][12:6];
    assign commit_tag[7 * i +: 7] = read_slot[i][19:13];
  end

  // A group's snapshot releases every older slot once the group is the oldest in flight. The
  // head's word is current only if the head was renamed at least three edges ago, since its
  // write follows the rename by one edge and the read returns the word from before its edge.
  logic       renamed_last;
  logic       renamed_before;
  logic [1:0] recent_renames;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      renamed_last <= 1'b0;
      renamed_before <= 1'b0;
    end else begin
      renamed_last <= rename;
      renamed_before <= renamed_last;
    end
  end

  assign recent_renames = {1'b0, renamed_last} + {1'b0, renamed_before};
  assign release_valid = (group_count > {6'b0, recent_renames}) & read_slot[8][7];
  assign release_ckpt = read_slot[8][6:0];
  assign parity_error = retire & |slot_error;

  // CHECKS
  rename_apart_from_flush: assert property (@(posedge clk) disable iff (!rst_n) !(rename && (flush || full_flush)));
  retire_in_flight: assert property (@(posedge clk) disable iff (!rst_n) retire |-> group_count != 0);
  rename_with_room: assert property (@(posedge clk) disable iff (!rst_n) rename |-> group_count < 8'd128);

endmodule
