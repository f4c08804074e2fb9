// Level update of the eight error levels for one reference position per cycle.
module asm_dc #(
  parameter int WINDOW = 64
) (
  input  logic                   clk,
  input  logic                   scan_en,

  input  logic                   step,
  input  logic [7:0]             first,      // per level: p = W-1, start from init
  input  logic [7:0]             exhausted,  // per level: p >= M
  input  logic [WINDOW-1:0]      select,     // PM of ref[p]
  input  logic [WINDOW-1:0]      tail,       // T
  input  logic [WINDOW-1:0]      init,       // init of level 0

  output logic [7:0][WINDOW-1:0] levels
);

  localparam logic [WINDOW-1:0] ONES = '1;

  // LEVEL RECURRENCE
  logic [7:0][WINDOW-1:0] init_level;
  logic [7:0][WINDOW-1:0] previous;
  logic [7:0][WINDOW-1:0] updated;
  logic [7:0][WINDOW-1:0] next_levels;

  for (genvar d = 0; d < 8; d++) begin : g_level
    logic [WINDOW-1:0] previous_shifted;

    assign init_level[d]    = (init >> d) | ~(ONES >> d);
    assign previous[d]      = first[d] ? init_level[d] : levels[d];
    assign previous_shifted = {1'b1, previous[d][WINDOW-1:1]};

    if (d == 0) begin : g_bottom
      assign updated[d] = (previous_shifted & select) | tail;
    end else begin : g_upper
      assign updated[d] = (previous_shifted & select)
                        | {1'b1, previous[d - 1][WINDOW-1:1]}
                        | {1'b1, updated[d - 1][WINDOW-1:1]}
                        | previous[d - 1]
                        | tail;
    end

    assign next_levels[d] = exhausted[d] ? init_level[d] : updated[d];
  end

  // LEVEL REGISTERS
  logic level_clock;

  asm_clock_gate u_gate (
    .clk        (clk),
    .enable     (step),
    .test_enable(scan_en),
    .gclk       (level_clock)
  );

  always_ff @(posedge level_clock) begin
    levels <= next_levels;
  end

endmodule
