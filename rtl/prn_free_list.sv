// Free vector of the physical predicates, the two-stage tag pick, staging and allocation stamps.
module prn_free_list #(
  parameter int NUM_PREGS = 128
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           pool_limit,
  input  logic                 take,              // R1 renames at this edge
  input  logic [3:0]           take_count,        // and takes so many staged tags
  input  logic [6:0]           take_group,
  output logic [55:0]          stage_tag,
  output logic [3:0]           stage_count_next,
  input  logic [7:0]           retire_valid,
  input  logic [55:0]          retire_old_tag,
  input  logic [55:0]          retire_new_tag,
  input  logic                 restore,
  input  logic [6:0]           restore_group,
  input  logic [6:0]           head_group,
  input  logic                 full_flush,
  output logic [NUM_PREGS-1:0] free_vector,
  output logic [NUM_PREGS-1:0] unallocated
);

  localparam int BLOCKS = (NUM_PREGS + 7) / 8;
  localparam int LEVELS = $clog2(BLOCKS);
  localparam int FIRST_FREE = 17;

  // Counts up to eight are kept as thermometer codes (bit k-1 set means at least k), so a
  // saturating sum is an AND-OR of two levels instead of a carry chain.
  function automatic logic [7:0] count_sum(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] a_at_least;
    logic [8:0] b_at_least;
    a_at_least = {a, 1'b1};
    b_at_least = {b, 1'b1};
    for (int k = 1; k <= 8; k++) begin
      count_sum[k - 1] = 1'b0;
      for (int j = 0; j <= k; j++) begin
        count_sum[k - 1] = count_sum[k - 1] | (a_at_least[j] & b_at_least[k - j]);
      end
    end
  endfunction

  function automatic logic sum_reaches_eight(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] a_at_least;
    logic [8:0] b_at_least;
    a_at_least = {a, 1'b1};
    b_at_least = {b, 1'b1};
    sum_reaches_eight = 1'b0;
    for (int j = 0; j <= 8; j++) begin
      sum_reaches_eight = sum_reaches_eight | (a_at_least[j] & b_at_least[8 - j]);
    end
  endfunction

  function automatic logic [2:0] count_below_eight(input logic [6:0] count);
    count_below_eight[2] = count[3];
    count_below_eight[1] = (count[1] & ~count[3]) | count[5];
    count_below_eight[0] = (count[0] & ~count[1]) | (count[2] & ~count[3]) | (count[4] & ~count[5]) | count[6];
  endfunction

  function automatic logic [3:0] count_value(input logic [7:0] count);
    count_value = {count[7], count[7] ? 3'b0 : count_below_eight(count[6:0])};
  endfunction

  // STATE
  logic [NUM_PREGS-1:0]  free;
  logic [NUM_PREGS-1:0]  pick;                 // second pick stage, up to eight tags
  logic [BLOCKS-1:0][2:0] pick_offset;         // picked tags below each block
  logic [3:0]            pick_count;
  logic [7:0][6:0]       stage;
  logic [3:0]            stage_count;
  logic [NUM_PREGS-1:0]  stamp_valid;
  logic [NUM_PREGS-1:0][6:0] stamp_group;

  assign free_vector = free;
  assign stage_tag = stage;

  // FIRST PICK STAGE
  // The eight lowest available tags, ranked by blocks of eight.
  logic [BLOCKS*8-1:0]         available;
  logic [BLOCKS*8-1:0][7:0]    in_block;
  logic [BLOCKS-1:0][7:0]      block_count;
  logic [BLOCKS-1:0][7:0]      inclusive;
  logic [BLOCKS-1:0][7:0]      block_offset;
  logic [NUM_PREGS-1:0]        picked;

  for (genvar t = 0; t < BLOCKS * 8; t++) begin : g_available
    if (t < NUM_PREGS) begin : g_tag
      assign available[t] = free[t] & (8'(t) < pool_limit);
    end else begin : g_pad
      assign available[t] = 1'b0;
    end
  end

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      in_block[8 * b] = '0;
      for (int u = 1; u < 8; u++) begin
        in_block[8 * b + u] = count_sum(in_block[8 * b + u - 1], {7'b0, available[8 * b + u - 1]});
      end
      block_count[b] = count_sum(in_block[8 * b + 7], {7'b0, available[8 * b + 7]});
    end
  end

  // Sklansky prefix over the blocks, in place. A level adds only into blocks whose level bit
  // is set, from a block whose level bit is clear.
  always_comb begin
    inclusive = block_count;
    for (int l = 0; l < LEVELS; l++) begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (((b >> l) & 1) == 1) begin
          inclusive[b] = count_sum(inclusive[b], inclusive[((b >> l) << l) - 1]);
        end
      end
    end
  end

  assign block_offset[0] = '0;

  for (genvar b = 1; b < BLOCKS; b++) begin : g_offset
    assign block_offset[b] = inclusive[b - 1];
  end

  for (genvar t = 0; t < NUM_PREGS; t++) begin : g_picked
    assign picked[t] = available[t] & ~sum_reaches_eight(block_offset[t / 8], in_block[t]);
  end

  // SECOND PICK STAGE
  // Picked tags are sorted by rank from registers alone and rank r lands in staging register
  // stage_kept + r. Tags that do not fit go back to the free vector.
  logic [3:0]                stage_kept;
  logic                      pick_hold;
  logic [NUM_PREGS-1:0][2:0] rank;
  logic [NUM_PREGS-1:0]      landed;
  logic [NUM_PREGS-1:0]      returned;
  logic [7:0][6:0]           ranked_tag;

  assign stage_kept = take ? stage_count - take_count : stage_count;
  assign pick_hold = stage_kept[3];

  for (genvar t = 0; t < NUM_PREGS; t++) begin : g_rank
    localparam int LOW = (t / 8) * 8;
    logic [2:0] below;
    always_comb begin
      below = '0;
      for (int u = LOW; u < t; u++) begin
        below = below + {2'b0, pick[u]};
      end
    end
    assign rank[t] = pick_offset[t / 8] + below;
    assign landed[t] = pick[t] & ((stage_kept + {1'b0, rank[t]}) < 4'd8);
    assign returned[t] = pick[t] & ~landed[t] & ~pick_hold;
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      ranked_tag[r] = '0;
      for (int t = 0; t < NUM_PREGS; t++) begin
        ranked_tag[r] = ranked_tag[r] | ({7{pick[t] & (rank[t] == 3'(r))}} & 7'(t));
      end
    end
  end

  logic pick_clk;
  logic pick_load;

  assign pick_load = ~pick_hold | ~rst_n;

  prn_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (pick_load),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (!rst_n) begin
      pick <= '0;
      pick_count <= '0;
    end else begin
      pick <= picked;
      pick_count <= count_value(inclusive[BLOCKS - 1]);
    end
  end

  always_ff @(posedge pick_clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      pick_offset[b] <= count_below_eight(block_offset[b][6:0]);
    end
  end

  // STAGING
  logic [7:0][6:0] stage_next;
  logic [3:0]      stage_shift;
  logic [4:0]      stage_sum;
  logic            stage_clk;

  assign stage_shift = take ? take_count : 4'd0;

  for (genvar j = 0; j < 8; j++) begin : g_stage
    logic [6:0] shifted;
    logic [6:0] landing;
    always_comb begin
      shifted = '0;
      for (int m = 0; m < 8 - j; m++) begin
        shifted = shifted | ({7{stage_shift == 4'(m)}} & stage[j + m]);
      end
    end
    always_comb begin
      landing = '0;
      for (int r = 0; r <= j; r++) begin
        landing = landing | ({7{stage_kept == 4'(j - r)}} & ranked_tag[r]);
      end
    end
    assign stage_next[j] = (4'(j) < stage_kept) ? shifted : landing;
  end

  assign stage_sum = {1'b0, stage_kept} + {1'b0, pick_count};
  assign stage_count_next = (stage_sum > 5'd8) ? 4'd8 : stage_sum[3:0];

  prn_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (~pick_hold),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= stage_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
    end else begin
      stage_count <= stage_count_next;
    end
  end

  // TAG DECODE
  logic [NUM_PREGS-1:0] allocated;
  logic [NUM_PREGS-1:0] staged;
  logic [NUM_PREGS-1:0] retire_free;
  logic [NUM_PREGS-1:0] retire_clear;

  always_comb begin
    allocated = '0;
    staged = '0;
    retire_free = '0;
    retire_clear = '0;
    for (int t = 0; t < NUM_PREGS; t++) begin
      for (int r = 0; r < 8; r++) begin
        allocated[t] = allocated[t] | (take & (4'(r) < take_count) & (stage[r] == 7'(t)));
        staged[t] = staged[t] | ((4'(r) < stage_count) & (stage[r] == 7'(t)));
        retire_free[t] = retire_free[t] | (retire_valid[r] & (retire_old_tag[7 * r +: 7] == 7'(t)));
        retire_clear[t] = retire_clear[t] | (retire_valid[r] & (retire_new_tag[7 * r +: 7] == 7'(t)));
      end
    end
  end

  assign unallocated = free | pick | staged;

  // STAMPS
  // A stamp names a squashed group when it is at or after the flushed group, counting from
  // the history head, which is older than every group in flight.
  logic                 head_not_after;
  logic [NUM_PREGS-1:0] restore_free;
  logic [NUM_PREGS-1:0] full_free;

  assign head_not_after = head_group <= restore_group;

  for (genvar t = 0; t < NUM_PREGS; t++) begin : g_stamp
    logic       at_or_after;
    logic       before_head;
    logic       squashed;
    logic       stamp_clk;
    logic [6:0] group_number;

    assign at_or_after = stamp_group[t] >= restore_group;
    assign before_head = stamp_group[t] < head_group;
    assign squashed = head_not_after ? (at_or_after | before_head) : (at_or_after & before_head);
    assign restore_free[t] = stamp_valid[t] & restore & squashed;
    assign full_free[t] = stamp_valid[t] & full_flush & ~retire_clear[t];

    prn_clock_gate u_stamp_gate (
      .clk       (clk),
      .enable    (allocated[t]),
      .scan_en   (scan_en),
      .gated_clk (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      group_number <= take_group;
    end

    assign stamp_group[t] = group_number;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= '0;
    end else begin
      stamp_valid <= allocated | (stamp_valid & ~retire_clear & ~restore_free & ~{NUM_PREGS{full_flush}});
    end
  end

  // FREE VECTOR
  // There is no separate hold for the wakeup drain. A tag freed by a flush at edge f+1 or
  // later is picked at f+2, staged at f+3 and renamed at f+4 at the earliest, so its new
  // allocation reaches the scoreboard at f+5, after the last squashed wakeup (cycle f+3) has
  // been applied at f+4.
  logic [NUM_PREGS-1:0] free_reset;

  for (genvar t = 0; t < NUM_PREGS; t++) begin : g_free_reset
    assign free_reset[t] = (t >= FIRST_FREE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= free_reset;
    end else begin
      free <= (free & ~(picked & {NUM_PREGS{~pick_hold}})) | returned | retire_free | restore_free | full_free;
    end
  end

  // CHECKS
  take_within_stage: assert property (@(posedge clk) disable iff (!rst_n) take |-> take_count <= stage_count);
  restore_apart_from_take: assert property (@(posedge clk) disable iff (!rst_n) !(restore && take));
  full_flush_apart_from_take: assert property (@(posedge clk) disable iff (!rst_n) !(full_flush && take));
  freed_tags_unallocated: assert property (@(posedge clk) disable iff (!rst_n) ((retire_free | restore_free | full_free) & unallocated) == '0);

endmodule
