// Rises at the first reset and stays high, so that assertions ignore a random start state.
module asm_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  initial begin
    armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

endmodule
