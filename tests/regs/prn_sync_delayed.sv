// Two-flop synchronizer whose input arrives after a random crossing delay and may be missed near the edge.
module prn_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // CROSSING
  // A change arrives up to cross_ns after it leaves its flop, within the constraints' bound of one
  // clk period. Within meta_ns of its arrival the first flop takes the old or the new value at random.
  real              cross_ns = 0.0;
  real              meta_ns = 0.0;
  logic [WIDTH-1:0] arrived = '0;
  logic [WIDTH-1:0] previous = '0;
  realtime          arrival = -100.0;

  initial begin
    void'($value$plusargs("cross_ns=%f", cross_ns));
    void'($value$plusargs("meta_ns=%f", meta_ns));
  end

  always @(async_in) begin
    automatic logic [WIDTH-1:0] value = async_in;
    automatic real delay = cross_ns * ($urandom % 1000) / 1000.0;
    fork
      begin
        #(delay);
        previous = arrived;
        arrived = value;
        arrival = $realtime;
      end
    join_none
  end

  // FLOPS
  logic [WIDTH-1:0] sync_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_first <= '0;
      sync_out <= '0;
    end else begin
      sync_first <= ($realtime - arrival < meta_ns && $urandom % 2) ? previous : arrived;
      sync_out <= sync_first;
    end
  end

endmodule
