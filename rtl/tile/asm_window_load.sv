// Takes a window's read bases into the pattern masks and streams its reference bases, last first.
module asm_window_load #(
  parameter int WINDOW = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [1:0][2:0][127:0] read_slots,
  input  logic [1:0][2:0][127:0] ref_slots,

  input  logic                   load_start,
  input  logic                   load_pair,
  input  logic [9:0]             load_offset,   // a, always even
  input  logic [6:0]             load_length,   // L
  input  logic [1:0]             load_abort,
  output logic                   load_busy,
  output logic                   load_done,
  output logic                   shift_valid,
  output logic                   shift_pair,
  output logic [3:0][1:0]        shift_bits,    // [base][r + 1, r]

  input  logic                   run_start,
  input  logic                   run_pair,
  input  logic [9:0]             run_ref_offset, // b
  input  logic                   issue_valid,
  input  logic [5:0]             issue_position, // p
  output logic [1:0]             reference_base
);

  localparam logic [4:0] LAST_STEP = 5'(WINDOW / 2 - 1);

  function automatic logic [1:0] slot_of(input logic [4:0] beat);
    slot_of = 2'(beat % 5'd3);
  endfunction

  // PATTERN LOAD SEQUENCE
  // Two read bases per cycle, r = 0, 2, .. W-2. COMMIT is even, so a window never starts on an odd
  // base and both bases of a step come from the same beat.
  logic            loading;
  logic            pair;
  logic [4:0]      low;        // a[5:1]
  logic [1:0][1:0] slot;
  logic [6:0]      length;
  logic [4:0]      step;       // r / 2
  logic            last_step;
  logic            aborted;

  assign last_step = (step == LAST_STEP);
  assign aborted   = load_abort[pair];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading  <= 1'b0;
      pair     <= 1'b0;
      low      <= 5'd0;
      slot     <= '0;
      length   <= 7'd0;
      step     <= 5'd0;
    end else if (load_start) begin
      loading  <= 1'b1;
      pair     <= load_pair;
      low      <= load_offset[5:1];
      slot[0]  <= slot_of({1'b0, load_offset[9:6]});
      slot[1]  <= slot_of({1'b0, load_offset[9:6]} + 5'd1);
      length   <= load_length;
      step     <= 5'd0;
    end else if (loading) begin
      if (last_step || aborted) begin
        loading <= 1'b0;
      end
      step <= step + 5'd1;
    end
  end

  assign load_busy   = loading;
  assign load_done   = loading && last_step && !aborted;
  assign shift_valid = loading && !aborted;
  assign shift_pair  = pair;

  // READ BASE PICK
  logic [5:0]           index;      // (a + r) / 2
  logic [1:0][3:0][3:0] read_fields;   // slot 3 is never addressed
  logic [3:0]           read_field;
  logic [1:0]           in_read;

  assign index = {1'b0, low} + {1'b0, step};

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int n = 0; n < 3; n++) begin
        read_fields[x][n] = read_slots[x][n][4 * index[4:0] +: 4];
      end
      read_fields[x][3] = 4'd0;
    end
  end

  assign read_field = read_fields[pair][slot[index[5]]];
  assign in_read[0]  = ({1'b0, step, 1'b0} < length);
  assign in_read[1]  = ({1'b0, step, 1'b1} < length);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      shift_bits[c][0] = in_read[0] && (read_field[1:0] == 2'(c));
      shift_bits[c][1] = in_read[1] && (read_field[3:2] == 2'(c));
    end
  end

  // REFERENCE STREAM
  // Slots of the window's first two reference beats are fixed when the window starts.
  logic            ref_pair;
  logic [5:0]      ref_low;
  logic [1:0][1:0] ref_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_pair <= 1'b0;
      ref_low  <= 6'd0;
      ref_slot <= '0;
    end else if (run_start) begin
      ref_pair    <= run_pair;
      ref_low     <= run_ref_offset[5:0];
      ref_slot[0] <= slot_of({1'b0, run_ref_offset[9:6]});
      ref_slot[1] <= slot_of({1'b0, run_ref_offset[9:6]} + 5'd1);
    end
  end

  logic [6:0]           ref_index;
  logic [1:0][3:0][1:0] ref_bases;

  assign ref_index = {1'b0, ref_low} + {1'b0, issue_position};

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int n = 0; n < 3; n++) begin
        ref_bases[x][n] = ref_slots[x][n][2 * ref_index[5:0] +: 2];
      end
      ref_bases[x][3] = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_base <= 2'd0;
    end else if (issue_valid) begin
      reference_base <= ref_bases[ref_pair][ref_slot[ref_index[6]]];
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic checks_armed;

  asm_check_arm u_check_arm (
    .clk  (clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) load_start |-> !load_offset[0]);
`endif

endmodule
