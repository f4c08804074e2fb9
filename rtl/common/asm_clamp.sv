// Forces a bus to 0 while the clamp is asserted, with one kit AND gate per bit.
module asm_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             clamp,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic pass;

  assign pass = ~clamp;

  // Kit cells are used so that synthesis cannot merge a clamp into the logic on either side, and
  // each clamp stays a single always-on gate at the domain boundary.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(in[i]),
      .B(pass),
      .Y(out[i])
    );
  end

endmodule
