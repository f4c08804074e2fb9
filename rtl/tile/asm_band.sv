// Cuts the 16-bit band around the diagonal out of each level for the word of position p.
module asm_band #(
  parameter int WINDOW = 64
) (
  input  logic [7:0][WINDOW-1:0] levels,
  input  logic [5:0]             position,
  output logic [127:0]           word
);

  // Bit b of level d is R_d[p + b - 8]: read positions below 0 read 0 and those past the window 1.
  logic [7:0][WINDOW+15:0] extended;
  logic [7:0][WINDOW+15:0] shifted;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      extended[d]       = {8'hFF, levels[d], 8'h00};
      shifted[d]        = extended[d] >> position;
      word[16 * d +: 16] = shifted[d][15:0];
    end
  end

endmodule
