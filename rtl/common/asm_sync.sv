// Two-flop synchroniser for signals from another clock domain or from outside the block.
module asm_sync #(
  parameter int              WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= RESET;
      out   <= RESET;
    end else begin
      first <= in;
      out   <= first;
    end
  end

endmodule
