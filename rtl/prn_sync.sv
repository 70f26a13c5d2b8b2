// Two-flop synchronizer for levels that cross into the domain of clk.
module prn_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_first <= '0;
      sync_out <= '0;
    end else begin
      sync_first <= async_in;
      sync_out <= sync_first;
    end
  end

endmodule
