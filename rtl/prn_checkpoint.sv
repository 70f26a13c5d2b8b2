// Checkpoint store of map and free-vector snapshots, with the restore and its error recovery.
module prn_checkpoint #(
  parameter int NUM_PREGS = 128
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 snapshot,          // the group renamed at this edge takes next_slot
  input  logic [118:0]         spec_map,
  input  logic [NUM_PREGS-1:0] free_vector,
  input  logic                 inject_parity,
  input  logic [1:0]           inject_bank,
  input  logic                 inject_free,
  output logic                 inject_used,
  output logic [6:0]           next_slot,
  output logic [7:0]           live_count,
  input  logic                 release_valid,
  input  logic [6:0]           release_slot,
  input  logic                 flush,
  input  logic [6:0]           flush_slot,
  input  logic [6:0]           flush_group,
  input  logic                 flush_all,
  input  logic                 flush_all_slot,    // R2 took a slot and is squashed by flush_all
  input  logic [6:0]           head_group,
  input  logic                 parity_off,
  input  logic [NUM_PREGS-1:0] unallocated,
  output logic                 restore,
  output logic [118:0]         restore_map,
  output logic [6:0]           restore_group,
  output logic                 busy,
  output logic                 recovery,
  output logic                 recovery_flush,
  output logic                 set_parity_error,
  output logic                 set_consistency_error
);

  localparam int MAP_BITS = 119;
  localparam int DATA_BITS = 63;

  // SLOTS
  // Live slots run from head to tail. Once a group with a snapshot is the oldest in flight,
  // every older slot is released, since no flush can name an older group.
  logic [7:0] head;
  logic [7:0] tail;
  logic [7:0] head_released;
  logic [7:0] head_next;
  logic [7:0] tail_next;
  logic       release_all;

  assign release_all = flush_all | recovery_flush;
  assign head_released = release_valid ? head + {1'b0, release_slot - head[6:0]} : head;
  assign head_next = release_all ? tail_next : head_released;

  // A full flush gives back the slot of the group that it squashes in R2, which is never
  // presented, so numbering goes on from the last slot seen at the output.
  always_comb begin
    if (flush) begin
      tail_next = head_released + {1'b0, flush_slot - head_released[6:0]};
    end else if (flush_all) begin
      tail_next = tail - {7'b0, flush_all_slot};
    end else begin
      tail_next = tail + {7'b0, snapshot};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      live_count <= '0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      live_count <= tail_next - head_next;
    end
  end

  assign next_slot = tail[6:0];

  // SNAPSHOT WRITE
  // Parity sits in bit 63 of each word. Injection flips the parity bit of one bank, or marks
  // every tag free and keeps the parity right.
  logic [127:0]              snapshot_free;
  logic [4*DATA_BITS-1:0]    snapshot_data;
  logic [3:0][63:0]          write_word;

  for (genvar t = 0; t < 128; t++) begin : g_snapshot_free
    if (t < NUM_PREGS) begin : g_tag
      assign snapshot_free[t] = free_vector[t] | inject_free;
    end else begin : g_pad
      assign snapshot_free[t] = 1'b0;
    end
  end

  assign snapshot_data = {5'b0, snapshot_free, spec_map};

  for (genvar b = 0; b < 4; b++) begin : g_write_word
    logic flip;
    assign flip = inject_parity & (inject_bank == 2'(b));
    assign write_word[b] = {^snapshot_data[DATA_BITS * b +: DATA_BITS] ^ flip, snapshot_data[DATA_BITS * b +: DATA_BITS]};
  end

  assign inject_used = snapshot;

  // BANKS
  logic [3:0][63:0] read_word;

  prn_sram_128x64 u_bank0 (
    .clk          (clk),
    .read_enable  (flush),
    .read_addr    (flush_slot),
    .read_data    (read_word[0]),
    .write_enable (snapshot),
    .write_addr   (tail[6:0]),
    .write_data   (write_word[0])
  );

  prn_sram_128x64 u_bank1 (
    .clk          (clk),
    .read_enable  (flush),
    .read_addr    (flush_slot),
    .read_data    (read_word[1]),
    .write_enable (snapshot),
    .write_addr   (tail[6:0]),
    .write_data   (write_word[1])
  );

  prn_sram_128x64 u_bank2 (
    .clk          (clk),
    .read_enable  (flush),
    .read_addr    (flush_slot),
    .read_data    (read_word[2]),
    .write_enable (snapshot),
    .write_addr   (tail[6:0]),
    .write_data   (write_word[2])
  );

  prn_sram_128x64 u_bank3 (
    .clk          (clk),
    .read_enable  (flush),
    .read_addr    (flush_slot),
    .read_data    (read_word[3]),
    .write_enable (snapshot),
    .write_addr   (tail[6:0]),
    .write_data   (write_word[3])
  );

  // RESTORE SEQUENCE
  // Edge f samples the flush, f+1 reads the banks, f+2 registers the read data and its parity
  // next to the macros, and f+3 writes the map and free state. A newer flush or a full flush
  // drops it.
  logic                          read_valid;
  logic [6:0]                    read_group;
  logic                          check_valid;
  logic [6:0]                    check_group;
  logic                          consistency_valid;
  logic                          drop;
  logic [MAP_BITS+NUM_PREGS-1:0] read_data;
  logic [MAP_BITS+NUM_PREGS-1:0] restore_data;
  logic [3:0]                    read_bad;
  logic [3:0]                    bank_bad;
  logic                          parity_bad;
  logic                          data_clk;

  assign drop = flush | flush_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      check_valid <= 1'b0;
      consistency_valid <= 1'b0;
    end else begin
      read_valid <= flush;
      check_valid <= read_valid & ~drop;
      consistency_valid <= restore;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      read_group <= flush_group;
    end
    if (read_valid) begin
      check_group <= read_group;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_parity
    assign read_bad[b] = ^read_word[b];
  end

  for (genvar n = 0; n < MAP_BITS + NUM_PREGS; n++) begin : g_read_data
    assign read_data[n] = read_word[n / DATA_BITS][n % DATA_BITS];
  end

  prn_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    restore_data <= read_data;
    bank_bad <= read_bad;
  end

  assign parity_bad = |bank_bad & ~parity_off;
  assign restore = check_valid & ~drop & ~parity_bad;
  assign restore_map = restore_data[MAP_BITS-1:0];
  assign restore_group = check_group;
  assign set_parity_error = check_valid & ~drop & parity_bad;

  // CONSISTENCY
  logic [NUM_PREGS-1:0] snapshot_free_read;

  assign snapshot_free_read = restore_data[MAP_BITS +: NUM_PREGS];
  assign set_consistency_error = consistency_valid & |(snapshot_free_read & ~unallocated);

  // PARITY RECOVERY
  // The committed map equals the snapshot once the flushed group is the history head, so
  // the recovery then does a full flush in place of the failed restore.
  logic       recovery_active;
  logic [6:0] recovery_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recovery_active <= 1'b0;
    end else begin
      recovery_active <= set_parity_error | (recovery_active & ~drop & ~recovery_flush);
    end
  end

  always_ff @(posedge clk) begin
    if (set_parity_error) begin
      recovery_group <= check_group;
    end
  end

  assign recovery = recovery_active;
  assign recovery_flush = recovery_active & (head_group == recovery_group);
  assign busy = read_valid | check_valid | recovery_active;

  // CHECKS
  snapshot_with_room: assert property (@(posedge clk) disable iff (!rst_n) snapshot |-> live_count < 8'd128);
  snapshot_apart_from_flush: assert property (@(posedge clk) disable iff (!rst_n) !(snapshot && (flush || flush_all || busy)));

endmodule
