// Full-rate register slice for a valid/ready stream. The input's ready and the output's valid and
// data all come from registers, so neither side's logic reaches the other's in one cycle. The second
// entry takes the beat that arrives in the cycle the output stalls; a stream passes it in order,
// one beat a cycle, with one cycle of latency.
module asm_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      // the output register is free: it takes the spare entry first, else the input
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // The data registers load without reset and only with a beat, and each is read only with its
  // valid bit.
  always_ff @(posedge clk) begin
    if ((!out_valid || out_ready) && (spare_valid || in_valid)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (in_valid && !spare_valid && out_valid && !out_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
