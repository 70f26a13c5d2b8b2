// Top level of the predicate and FFR renamer, with its pipeline control and output register.
module prn_top #(
  parameter int NUM_PREGS = 128,
  parameter int IQ_CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [7:0]   dec_op_valid,
  input  logic [31:0]  dec_src_valid,
  input  logic [95:0]  dec_src_arch,
  input  logic [7:0]   dec_dst_valid,
  input  logic [7:0]   dec_dst_ffr,
  input  logic [31:0]  dec_dst_arch,
  input  logic [7:0]   dec_first_fault,
  input  logic [7:0]   dec_branch,
  output logic         iq_valid,
  output logic [7:0]   iq_op_valid,
  output logic [223:0] iq_src_tag,
  output logic [31:0]  iq_src_ready,
  output logic [31:0]  iq_src_ffr_wait,
  output logic [7:0]   iq_dst_valid,
  output logic [55:0]  iq_dst_tag,
  output logic [6:0]   iq_group,
  output logic         iq_ckpt_valid,
  output logic [6:0]   iq_ckpt,
  input  logic         iq_credit_return,
  input  logic [7:0]   wk_valid,
  input  logic [55:0]  wk_tag,
  input  logic [7:0]   wk_ffr,
  input  logic         rob_retire_valid,
  input  logic [7:0]   rob_retire_mask,
  input  logic         rob_flush_valid,
  input  logic [6:0]   rob_flush_ckpt,
  input  logic [6:0]   rob_flush_group,
  input  logic         rob_flush_all,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // Chains are stitched in the layout, which rewires these outputs.
  assign scan_out = '0;

  // PORT REGISTERS
  logic       retire_valid_port;
  logic [7:0] retire_mask_port;
  logic       flush_valid_port;
  logic [6:0] flush_ckpt_port;
  logic [6:0] flush_group_port;
  logic       flush_all_port;
  logic       credit_return_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_port <= 1'b0;
      flush_valid_port <= 1'b0;
      flush_all_port <= 1'b0;
      credit_return_port <= 1'b0;
    end else begin
      retire_valid_port <= rob_retire_valid;
      flush_valid_port <= rob_flush_valid;
      flush_all_port <= rob_flush_all;
      credit_return_port <= iq_credit_return;
    end
  end

  always_ff @(posedge clk) begin
    retire_mask_port <= rob_retire_mask;
    flush_ckpt_port <= rob_flush_ckpt;
    flush_group_port <= rob_flush_group;
  end

  // A full flush in the same cycle overrides a flush to a snapshot.
  logic flush;
  logic squash;
  logic full_flush;
  logic recovery_flush;

  assign flush = flush_valid_port & ~flush_all_port;
  assign squash = flush_valid_port | flush_all_port;
  assign full_flush = flush_all_port | recovery_flush;

  // REGISTER PORT
  logic       throttle;
  logic       snapshot_all;
  logic       parity_off;
  logic [7:0] pool_limit;
  logic       inject_parity;
  logic [1:0] inject_bank;
  logic       inject_free;
  logic       inject_used;
  logic       set_consistency_error;
  logic       set_parity_error;
  logic       recovery;
  logic       history_parity_error;   // only reported, as a history entry has no other copy
  logic       inject_history;
  logic       inject_history_used;

  prn_regs #(
    .NUM_PREGS  (NUM_PREGS),
    .IQ_CREDITS (IQ_CREDITS)
  ) u_regs (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_clk               (cfg_clk),
    .cfg_rst_n             (cfg_rst_n),
    .scan_en               (scan_en),
    .cfg_req               (cfg_req),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata),
    .throttle              (throttle),
    .snapshot_all          (snapshot_all),
    .parity_off            (parity_off),
    .pool_limit            (pool_limit),
    .inject_parity         (inject_parity),
    .inject_bank           (inject_bank),
    .inject_free           (inject_free),
    .inject_used           (inject_used),
    .inject_history        (inject_history),
    .inject_history_used   (inject_history_used),
    .set_consistency_error (set_consistency_error),
    .set_parity_error      (set_parity_error),
    .set_history_error     (history_parity_error),
    .recovery              (recovery)
  );

  // INPUT STAGE
  logic         advance;
  logic         group_valid;
  logic [7:0]   group_op_valid;
  logic [31:0]  group_src_valid;
  logic [543:0] group_src_onehot;
  logic [7:0]   group_dst_valid;
  logic [135:0] group_dst_onehot;
  logic [7:0]   group_first_fault;
  logic         group_has_branch;
  logic [3:0]   group_dst_count;

  prn_decode_stage u_decode (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_op_valid    (dec_op_valid),
    .dec_src_valid   (dec_src_valid),
    .dec_src_arch    (dec_src_arch),
    .dec_dst_valid   (dec_dst_valid),
    .dec_dst_ffr     (dec_dst_ffr),
    .dec_dst_arch    (dec_dst_arch),
    .dec_first_fault (dec_first_fault),
    .dec_branch      (dec_branch),
    .advance         (advance),
    .squash          (squash),
    .dec_ready       (dec_ready),
    .group_valid     (group_valid),
    .op_valid        (group_op_valid),
    .src_valid       (group_src_valid),
    .src_onehot      (group_src_onehot),
    .dst_valid       (group_dst_valid),
    .dst_onehot      (group_dst_onehot),
    .first_fault     (group_first_fault),
    .has_branch      (group_has_branch),
    .dst_count       (group_dst_count)
  );

  // R1
  logic [543:0] r1_src_arch;
  logic [255:0] r1_src_writer;
  logic [135:0] r1_old_arch;
  logic [63:0]  r1_old_writer;
  logic [63:0]  r1_dst_rank;
  logic [16:0]  r1_write_mask;
  logic [135:0] r1_last_writer;
  logic [7:0]   r1_op_valid;
  logic [7:0]   r1_dst_valid;
  logic [7:0]   r1_first_fault;
  logic         r1_has_branch;
  logic [3:0]   r1_dst_count;

  prn_group_deps u_deps (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load              (advance),
    .group_op_valid    (group_op_valid),
    .group_src_valid   (group_src_valid),
    .group_src_onehot  (group_src_onehot),
    .group_dst_valid   (group_dst_valid),
    .group_dst_onehot  (group_dst_onehot),
    .group_first_fault (group_first_fault),
    .group_has_branch  (group_has_branch),
    .group_dst_count   (group_dst_count),
    .src_valid         (),
    .src_arch          (r1_src_arch),
    .src_writer        (r1_src_writer),
    .old_arch          (r1_old_arch),
    .old_writer        (r1_old_writer),
    .dst_rank          (r1_dst_rank),
    .write_mask        (r1_write_mask),
    .last_writer       (r1_last_writer),
    .op_valid          (r1_op_valid),
    .dst_valid         (r1_dst_valid),
    .first_fault       (r1_first_fault),
    .has_branch        (r1_has_branch),
    .dst_count         (r1_dst_count)
  );

  // PIPELINE CONTROL
  // A group enters R1 only when tags, a history entry, a snapshot slot and a credit are sure
  // for it, so that only R1 ever holds, and only during a restore or a parity recovery.
  logic       r1_valid;
  logic       r1_snapshot_all;
  logic       r1_snapshot;
  logic       r2_valid;
  logic       busy;
  logic       rename;
  logic [3:0] stage_count_next;
  logic [7:0] group_count;
  logic [7:0] live_count;
  logic [4:0] credits;
  logic       group_snapshot;
  logic       tags_ok;
  logic       history_ok;
  logic       slot_ok;
  logic       credit_ok;
  logic       present;

  assign r1_snapshot = r1_has_branch | r1_snapshot_all;
  assign rename = r1_valid & ~squash & ~busy & ~(throttle & r2_valid);

  assign group_snapshot = group_has_branch | snapshot_all;
  assign tags_ok = stage_count_next >= group_dst_count;
  assign history_ok = (group_count + {7'b0, r1_valid}) < 8'd128;
  assign slot_ok = ~group_snapshot | ((live_count + {7'b0, r1_valid & r1_snapshot}) < 8'd128);
  assign credit_ok = credits > ({4'b0, r1_valid} + {4'b0, r2_valid});
  assign advance = group_valid & ~squash & (~r1_valid | rename) & tags_ok & history_ok & slot_ok & credit_ok;
  assign present = r2_valid & ~squash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      credits <= 5'(IQ_CREDITS);
    end else begin
      r1_valid <= advance | (r1_valid & ~rename & ~squash);
      r2_valid <= rename;
      credits <= credits - {4'b0, present} + {4'b0, credit_return_port};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r1_snapshot_all <= snapshot_all;
    end
  end

  // MAP TABLE
  logic [55:0]  stage_tag;
  logic [118:0] restore_map;
  logic         restore;
  logic [7:0]   commit_valid;
  logic [39:0]  commit_arch;
  logic [55:0]  commit_tag;
  logic [55:0]  commit_old_tag;
  logic [223:0] r2_src_tag;
  logic [55:0]  r2_old_tag;
  logic [55:0]  r2_new_tag;
  logic [118:0] spec_map;

  prn_map_table u_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .src_arch      (r1_src_arch),
    .src_writer    (r1_src_writer),
    .old_arch      (r1_old_arch),
    .old_writer    (r1_old_writer),
    .dst_rank      (r1_dst_rank),
    .write_mask    (r1_write_mask),
    .last_writer   (r1_last_writer),
    .rename        (rename),
    .stage_tag     (stage_tag),
    .restore       (restore),
    .restore_map   (restore_map),
    .flush_all     (full_flush),
    .commit_valid  (commit_valid),
    .commit_arch   (commit_arch),
    .commit_tag    (commit_tag),
    .src_tag       (r2_src_tag),
    .old_tag       (r2_old_tag),
    .new_tag       (r2_new_tag),
    .spec_map      (spec_map),
    .committed_map ()
  );

  // HISTORY BUFFER
  logic [6:0]  tail_group;
  logic [6:0]  head_group;
  logic [7:0]  r2_dst_valid;
  logic [39:0] r2_dst_arch;
  logic        r2_ckpt_valid;
  logic [6:0]  r2_ckpt;
  logic [6:0]  r2_group;
  logic        release_valid;
  logic [6:0]  release_ckpt;

  prn_history u_history (
    .clk              (clk),
    .rst_n            (rst_n),
    .rename           (rename),
    .tail_group       (tail_group),
    .head_group       (head_group),
    .group_count      (group_count),
    .write_valid      (r2_valid),
    .write_group      (r2_group),
    .write_dst_valid  (r2_dst_valid),
    .write_dst_arch   (r2_dst_arch),
    .write_old_tag    (r2_old_tag),
    .write_new_tag    (r2_new_tag),
    .write_ckpt_valid (r2_ckpt_valid),
    .write_ckpt       (r2_ckpt),
    .retire           (retire_valid_port),
    .retire_mask      (retire_mask_port),
    .commit_valid     (commit_valid),
    .commit_arch      (commit_arch),
    .commit_tag       (commit_tag),
    .commit_old_tag   (commit_old_tag),
    .release_valid    (release_valid),
    .release_ckpt     (release_ckpt),
    .parity_error     (history_parity_error),
    .inject_history   (inject_history),
    .inject_used      (inject_history_used),
    .flush            (flush),
    .flush_group      (flush_group_port),
    .full_flush       (full_flush)
  );

  // FREE LIST
  logic [NUM_PREGS-1:0] free_vector;
  logic [NUM_PREGS-1:0] unallocated;
  logic [6:0]           restore_group;

  prn_free_list #(
    .NUM_PREGS (NUM_PREGS)
  ) u_free_list (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pool_limit       (pool_limit),
    .take             (rename),
    .take_count       (r1_dst_count),
    .take_group       (tail_group),
    .stage_tag        (stage_tag),
    .stage_count_next (stage_count_next),
    .retire_valid     (commit_valid),
    .retire_old_tag   (commit_old_tag),
    .retire_new_tag   (commit_tag),
    .restore          (restore),
    .restore_group    (restore_group),
    .head_group       (head_group),
    .full_flush       (full_flush),
    .free_vector      (free_vector),
    .unallocated      (unallocated)
  );

  // CHECKPOINT STORE
  logic       snapshot;
  logic [6:0] next_slot;

  assign snapshot = rename & r1_snapshot;

  prn_checkpoint #(
    .NUM_PREGS (NUM_PREGS)
  ) u_checkpoint (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .snapshot              (snapshot),
    .spec_map              (spec_map),
    .free_vector           (free_vector),
    .inject_parity         (inject_parity),
    .inject_bank           (inject_bank),
    .inject_free           (inject_free),
    .inject_used           (inject_used),
    .next_slot             (next_slot),
    .live_count            (live_count),
    .release_valid         (release_valid),
    .release_slot          (release_ckpt),
    .flush                 (flush),
    .flush_slot            (flush_ckpt_port),
    .flush_group           (flush_group_port),
    .flush_all             (flush_all_port),
    .flush_all_slot        (r2_valid & r2_ckpt_valid),
    .head_group            (head_group),
    .parity_off            (parity_off),
    .unallocated           (unallocated),
    .restore               (restore),
    .restore_map           (restore_map),
    .restore_group         (restore_group),
    .busy                  (busy),
    .recovery              (recovery),
    .recovery_flush        (recovery_flush),
    .set_parity_error      (set_parity_error),
    .set_consistency_error (set_consistency_error)
  );

  // R2 CONTROL FIELDS
  logic [7:0]  r2_op_valid;
  logic [7:0]  r2_first_fault;
  logic [31:0] r2_src_in_group;
  logic [31:0] r2_src_group_wait;
  logic        r2_clk;

  function automatic logic [4:0] register_number(input logic [16:0] onehot);
    register_number = '0;
    for (int r = 0; r < 17; r++) begin
      register_number = register_number | ({5{onehot[r]}} & 5'(r));
    end
  endfunction

  prn_clock_gate u_r2_gate (
    .clk       (clk),
    .enable    (rename),
    .scan_en   (scan_en),
    .gated_clk (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_op_valid <= r1_op_valid;
    r2_dst_valid <= r1_dst_valid;
    r2_first_fault <= r1_first_fault;
    r2_group <= tail_group;
    r2_ckpt_valid <= r1_snapshot;
    r2_ckpt <= next_slot;
    for (int i = 0; i < 8; i++) begin
      r2_dst_arch[5 * i +: 5] <= register_number(r1_old_arch[17 * i +: 17]);
    end
    for (int k = 0; k < 32; k++) begin
      r2_src_in_group[k] <= |r1_src_writer[8 * k +: 8];
      r2_src_group_wait[k] <= |(r1_src_writer[8 * k +: 8] & r1_first_fault);
    end
  end

  // SCOREBOARD
  logic [31:0] read_ready;
  logic [31:0] read_wait;

  prn_scoreboard #(
    .NUM_PREGS (NUM_PREGS)
  ) u_scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wk_valid    (wk_valid),
    .wk_tag      (wk_tag),
    .wk_ffr      (wk_ffr),
    .alloc_valid (r2_dst_valid & {8{r2_valid}}),
    .alloc_tag   (r2_new_tag),
    .alloc_wait  (r2_first_fault),
    .read_tag    (r2_src_tag),
    .read_ready  (read_ready),
    .read_wait   (read_wait)
  );

  // OUTPUT REGISTER
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iq_valid <= 1'b0;
      iq_op_valid <= '0;
      iq_dst_valid <= '0;
      iq_ckpt_valid <= 1'b0;
    end else begin
      iq_valid <= present;
      iq_op_valid <= r2_op_valid & {8{present}};
      iq_dst_valid <= r2_dst_valid & {8{present}};
      iq_ckpt_valid <= r2_ckpt_valid & present;
    end
  end

  prn_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (r2_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // In-group sources are never ready and wait when their writer is a first-fault load.
  always_ff @(posedge output_clk) begin
    iq_src_tag <= r2_src_tag;
    iq_src_ready <= read_ready & ~r2_src_in_group;
    iq_src_ffr_wait <= (read_wait & ~r2_src_in_group) | r2_src_group_wait;
    iq_dst_tag <= r2_new_tag;
    iq_group <= r2_group;
    iq_ckpt <= r2_ckpt;
  end

  // CHECKS
  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n) credits <= 5'(IQ_CREDITS));
  present_with_credit: assert property (@(posedge clk) disable iff (!rst_n) present |-> credits != 0);

endmodule
