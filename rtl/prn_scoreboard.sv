// Ready and FFR wait bits of the physical predicates, with registered wakeups and bypassed reads.
module prn_scoreboard #(
  parameter int NUM_PREGS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   wk_valid,
  input  logic [55:0]  wk_tag,
  input  logic [7:0]   wk_ffr,
  input  logic [7:0]   alloc_valid,
  input  logic [55:0]  alloc_tag,
  input  logic [7:0]   alloc_wait,
  input  logic [223:0] read_tag,
  output logic [31:0]  read_ready,
  output logic [31:0]  read_wait
);

  localparam int RESET_READY = 17;
  localparam int BLOCK = 16;
  localparam int NUM_BLOCKS = (NUM_PREGS + BLOCK - 1) / BLOCK;

  // WAKEUP PORT REGISTER
  logic [7:0]      wake_valid;
  logic [7:0][6:0] wake_tag;
  logic [7:0]      wake_ffr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= '0;
    end else begin
      wake_valid <= wk_valid;
    end
  end

  always_ff @(posedge clk) begin
    wake_tag <= wk_tag;
    wake_ffr <= wk_ffr;
  end

  // TAG DECODE
  logic [7:0][6:0] alloc_number;
  logic [NUM_PREGS-1:0] alloc_hit;
  logic [NUM_PREGS-1:0] alloc_wait_hit;
  logic [NUM_PREGS-1:0] wake_hit;
  logic [NUM_PREGS-1:0] wake_ffr_hit;

  assign alloc_number = alloc_tag;

  always_comb begin
    for (int t = 0; t < NUM_PREGS; t++) begin
      alloc_hit[t] = 1'b0;
      alloc_wait_hit[t] = 1'b0;
      wake_hit[t] = 1'b0;
      wake_ffr_hit[t] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        alloc_hit[t] = alloc_hit[t] | (alloc_valid[p] & (alloc_number[p] == 7'(t)));
        alloc_wait_hit[t] = alloc_wait_hit[t] | (alloc_valid[p] & alloc_wait[p] & (alloc_number[p] == 7'(t)));
        wake_hit[t] = wake_hit[t] | (wake_valid[p] & (wake_tag[p] == 7'(t)));
        wake_ffr_hit[t] = wake_ffr_hit[t] | (wake_valid[p] & wake_ffr[p] & (wake_tag[p] == 7'(t)));
      end
    end
  end

  // READY AND WAIT BITS
  // Bits are clocked in blocks of 16 tags, each block gated by the allocations and wakeups
  // that name it. An allocation clears the ready bit even when a wakeup of the tag comes in
  // at the same edge.
  logic [127:0] ready_seen;
  logic [127:0] wait_ffr;

  for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_block
    localparam int LOW = b * BLOCK;
    localparam int HIGH = (LOW + BLOCK < NUM_PREGS) ? LOW + BLOCK : NUM_PREGS;
    localparam int WIDTH = HIGH - LOW;

    logic             block_clk;
    logic             block_load;
    logic [WIDTH-1:0] ready_bits;
    logic [WIDTH-1:0] wait_bits;
    logic [WIDTH-1:0] ready_next;
    logic [WIDTH-1:0] wait_next;

    assign block_load = |alloc_hit[HIGH-1:LOW] | |wake_hit[HIGH-1:LOW] | ~rst_n;

    prn_clock_gate u_block_gate (
      .clk       (clk),
      .enable    (block_load),
      .scan_en   (scan_en),
      .gated_clk (block_clk)
    );

    for (genvar t = 0; t < WIDTH; t++) begin : g_tag
      logic woken;
      assign woken = wake_ffr_hit[LOW + t] | (wake_hit[LOW + t] & ~wait_bits[t]);
      assign ready_seen[LOW + t] = ready_bits[t] | woken;
      assign ready_next[t] = ~alloc_hit[LOW + t] & ready_seen[LOW + t];
      assign wait_next[t] = alloc_hit[LOW + t] ? alloc_wait_hit[LOW + t] : wait_bits[t];
    end

    always_ff @(posedge block_clk) begin
      if (!rst_n) begin
        for (int t = 0; t < WIDTH; t++) begin
          ready_bits[t] <= (LOW + t < RESET_READY);
        end
        wait_bits <= '0;
      end else begin
        ready_bits <= ready_next;
        wait_bits <= wait_next;
      end
    end

    assign wait_ffr[HIGH-1:LOW] = wait_bits;
  end

  // Tags at and above the pool size are never allocated and read as not ready.
  if (NUM_PREGS < 128) begin : g_unused_tags
    assign ready_seen[127:NUM_PREGS] = '0;
    assign wait_ffr[127:NUM_PREGS] = '0;
  end

  // READ PORTS
  // A read sees the registered wakeups through the same per-tag terms that set the ready
  // bits at the next edge, so no read port compares tags of its own.
  logic [31:0][6:0] read_number;

  assign read_number = read_tag;

  for (genvar k = 0; k < 32; k++) begin : g_read
    assign read_ready[k] = ready_seen[read_number[k]];
    assign read_wait[k] = wait_ffr[read_number[k]];
  end

  // CHECKS
  for (genvar p = 0; p < 8; p++) begin : g_check
    for (genvar q = p + 1; q < 8; q++) begin : g_pair
      distinct_allocations: assert property (@(posedge clk) disable iff (!rst_n)
        !(alloc_valid[p] && alloc_valid[q] && alloc_number[p] == alloc_number[q]));
    end
  end

endmodule
