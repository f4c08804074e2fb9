// Pattern masks of both reads and the registered select of the next reference base's mask.
module asm_pattern #(
  parameter int WINDOW = 64
) (
  input  logic              clk,
  input  logic              scan_en,

  input  logic              shift_valid,
  input  logic              shift_pair,
  input  logic [3:0][1:0]   shift_bits,

  input  logic              select_valid,
  input  logic              select_pair,
  input  logic [1:0]        select_base,
  input  logic              select_first,
  input  logic [6:0]        tail_from,     // L
  input  logic [6:0]        init_from,     // L - F, at least 0

  output logic [WINDOW-1:0] select,
  output logic [WINDOW-1:0] tail,
  output logic [WINDOW-1:0] init
);

  // MASKS
  // Loaded as a shift register, two read positions a cycle entering at the top.
  logic [1:0][3:0][WINDOW-1:0] masks;

  for (genvar x = 0; x < 2; x++) begin : g_pair
    logic                   mask_clock;
    logic [3:0][WINDOW-1:0] pair_masks;

    asm_clock_gate u_gate (
      .clk        (clk),
      .enable     (shift_valid && (shift_pair == x[0])),
      .test_enable(scan_en),
      .gclk       (mask_clock)
    );

    always_ff @(posedge mask_clock) begin
      for (int c = 0; c < 4; c++) begin
        pair_masks[c] <= {shift_bits[c], pair_masks[c][WINDOW-1:2]};
      end
    end

    assign masks[x] = pair_masks;
  end

  // SELECT
  logic select_clock;

  asm_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (select_valid),
    .test_enable(scan_en),
    .gclk       (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select <= masks[select_pair][select_base];
  end

  // WINDOW END VECTORS
  logic window_clock;
  logic [WINDOW-1:0] tail_next;
  logic [WINDOW-1:0] init_next;

  always_comb begin
    for (int r = 0; r < WINDOW; r++) begin
      tail_next[r] = (7'(r) >= tail_from);
      init_next[r] = (7'(r) >= init_from);
    end
  end

  asm_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (select_valid && select_first),
    .test_enable(scan_en),
    .gclk       (window_clock)
  );

  always_ff @(posedge window_clock) begin
    tail <= tail_next;
    init <= init_next;
  end

endmodule
