// One 128-word by 64-bit band memory with a write port and a read port on the core clock.
module asm_ram (
  input  logic        clk,

  input  logic [6:0]  waddr,
  input  logic        wen,
  input  logic [63:0] wdata,

  input  logic [6:0]  raddr,
  input  logic        ren,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .raddr_in (raddr),
    .waddr_in (waddr),
    .ren_in   (ren),
    .wen_in   (wen),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
