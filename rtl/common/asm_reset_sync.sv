// Two-flop reset synchroniser whose second stage is built once for each group of loads, so that
// the reset reaches every group from a register placed beside it and the latency stays two edges.
// Every copy samples the same first stage, so all copies hold the same value in every cycle.
module asm_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              in,
  output logic [COPIES-1:0] out
);

  logic first;

  always_ff @(posedge clk) begin
    first <= in;
    out   <= {COPIES{first}};
  end

endmodule
