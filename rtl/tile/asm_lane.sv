// Lane of the tile, with window planning and ping-pong between its two pairs around the level update.
module asm_lane #(
  parameter int WINDOW = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_pair,
  input  logic [1:0]   beat_kind,
  input  logic [127:0] beat_data,
  input  logic [2:0]   k,

  input  logic         tb_valid,
  input  logic         tb_pair,
  input  logic         tb_end,
  input  logic [5:0]   tb_read_adv,
  input  logic [6:0]   tb_ref_adv,

  output logic         band_valid,
  output logic [6:0]   band_addr,
  output logic [127:0] band_word,
  output logic         win_valid,
  output logic [15:0]  win_info,

  output logic         credit_valid,
  output logic         credit_pair,
  output logic [1:0]   credit_kind,
  output logic         busy
);

  localparam int          COMMIT    = WINDOW - 24;
  localparam int          LAST_MAX  = WINDOW - 17;
  localparam logic [5:0]  FIRST_POS = 6'(WINDOW - 1);
  localparam logic [1:0]  KIND_HEADER = 2'd0;

  // PAIR STATE
  logic [1:0]       job_open;
  logic [1:0][9:0]  read_length;
  logic [1:0][9:0]  ref_length;
  logic [1:0][9:0]  read_offset;   // a
  logic [1:0][9:0]  ref_offset;    // b
  logic [1:0]       need_masks;
  logic [1:0]       masks_ready;
  logic [1:0]       waiting;       // window started, traceback result not back yet
  logic [1:0][13:0] window;        // {M, last, n} of the started window
  logic [1:0][6:0]  tail_from;
  logic [1:0][6:0]  init_from;

  // WINDOW PLAN
  logic [1:0][4:0]  read_received;
  logic [1:0][4:0]  ref_received;
  logic [1:0][9:0]  read_left;
  logic [1:0][9:0]  ref_left;
  logic [1:0]       plan_last;
  logic [1:0][6:0]  plan_length;   // L
  logic [1:0][6:0]  plan_ref;      // M
  logic [1:0][5:0]  plan_target;   // n
  logic [1:0][2:0]  plan_free;     // F
  logic [1:0][6:0]  plan_init;     // L - F, at least 0
  logic [1:0]       read_ready;
  logic [1:0]       ref_ready;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      read_left[x]   = read_length[x] - read_offset[x];
      ref_left[x]    = ref_length[x] - ref_offset[x];
      plan_last[x]   = (read_left[x] <= 10'(LAST_MAX));
      plan_length[x] = (read_left[x] >= 10'(WINDOW)) ? 7'(WINDOW) : read_left[x][6:0];
      plan_ref[x]    = (ref_left[x] >= 10'(WINDOW)) ? 7'(WINDOW) : ref_left[x][6:0];
      plan_target[x] = plan_last[x] ? plan_length[x][5:0] : 6'(COMMIT);
      plan_free[x]   = plan_last[x] ? 3'd0 : k;
      plan_init[x]   = (plan_length[x] > 7'(plan_free[x])) ? plan_length[x] - 7'(plan_free[x]) : 7'd0;
      read_ready[x]  = ({read_received[x], 6'd0} >= {1'b0, read_offset[x]} + 11'(plan_length[x]));
      ref_ready[x]   = ({ref_received[x], 6'd0} >= {1'b0, ref_offset[x]} + 11'(plan_ref[x]));
    end
  end

  // BEATS AND RESULTS
  logic [1:0] header;
  logic [1:0] result;
  logic [1:0] flush;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      result[x] = tb_valid && (tb_pair == x[0]);
      flush[x]  = result[x] && tb_end;
      header[x] = beat_valid && (beat_pair == x[0]) && (beat_kind == KIND_HEADER) && (!job_open[x] || flush[x])
                && (beat_data[25:16] != 10'd0) && (beat_data[41:32] != 10'd0);
    end
  end

  // PATTERN LOAD CHOICE
  logic       load_busy;
  logic       load_done;
  logic       loading_pair;
  logic [1:0] load_want;
  logic       load_start;
  logic       load_pair;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      load_want[x] = need_masks[x] && read_ready[x] && !flush[x];
    end
  end

  assign load_start = !load_busy && (|load_want);
  assign load_pair  = !load_want[0];

  // WINDOW ISSUE
  // A pair is ready once its masks are loaded, its traceback result is back and every reference
  // base of the window has arrived. Both ready: the pair that did not run last goes first.
  logic       run_valid;
  logic       run_pair;
  logic [5:0] run_position;
  logic       last_pair;
  logic [1:0] ready;
  logic       issue_free;
  logic       start;
  logic       start_pair;
  logic       run_end;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      ready[x] = job_open[x] && masks_ready[x] && !waiting[x] && ref_ready[x];
    end
  end

  assign issue_free = !run_valid || (run_position == 6'd0);
  assign start      = issue_free && (|ready);
  assign start_pair = (ready[0] && ready[1]) ? !last_pair : ready[1];
  assign run_end    = run_valid && (run_position == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid    <= 1'b0;
      run_pair     <= 1'b0;
      run_position <= 6'd0;
      last_pair    <= 1'b1;
    end else if (start) begin
      run_valid    <= 1'b1;
      run_pair     <= start_pair;
      run_position <= FIRST_POS;
      last_pair    <= start_pair;
    end else if (issue_free) begin
      run_valid    <= 1'b0;
    end else begin
      run_position <= run_position - 6'd1;
    end
  end

  // PAIR UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_open    <= '0;
      read_length <= '0;
      ref_length  <= '0;
      read_offset <= '0;
      ref_offset  <= '0;
      need_masks  <= '0;
      masks_ready <= '0;
      waiting     <= '0;
      window      <= '0;
      tail_from   <= '0;
      init_from   <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (load_done && (loading_pair == x[0])) begin
          need_masks[x]  <= 1'b0;
          masks_ready[x] <= 1'b1;
        end

        if (start && (start_pair == x[0])) begin
          waiting[x]   <= 1'b1;
          window[x]    <= {plan_ref[x], plan_last[x], plan_target[x]};
          tail_from[x] <= plan_length[x];
          init_from[x] <= plan_init[x];
        end

        // The masks are read for the last time one cycle after the last issue, and the first load
        // step can only write them a cycle later, so the next window's load may start at once.
        if (run_end && (run_pair == x[0])) begin
          masks_ready[x] <= 1'b0;
          if (!window[x][6]) begin
            read_offset[x] <= read_offset[x] + 10'(COMMIT);
            need_masks[x]  <= 1'b1;
          end
        end

        if (result[x] && !tb_end && waiting[x]) begin
          ref_offset[x] <= ref_offset[x] + 10'(tb_ref_adv);
          waiting[x]    <= 1'b0;
        end

        if (flush[x]) begin
          job_open[x]    <= 1'b0;
          need_masks[x]  <= 1'b0;
          masks_ready[x] <= 1'b0;
          waiting[x]     <= 1'b0;
        end

        if (header[x]) begin
          job_open[x]    <= 1'b1;
          read_length[x] <= beat_data[25:16];
          ref_length[x]  <= beat_data[41:32];
          read_offset[x] <= 10'd0;
          ref_offset[x]  <= 10'd0;
          need_masks[x]  <= 1'b1;
          masks_ready[x] <= 1'b0;
          waiting[x]     <= 1'b0;
        end
      end
    end
  end

  // BEAT BUFFERS
  logic [1:0][2:0][127:0] read_slots;
  logic [1:0][2:0][127:0] ref_slots;
  logic [1:0][3:0]        read_keep;
  logic [1:0][3:0]        ref_keep;
  logic                   holding;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      read_keep[x] = read_offset[x][9:6];
      ref_keep[x]  = ref_offset[x][9:6];
    end
  end

  asm_seq_store u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_pair    (beat_pair),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data),
    .job_open     (job_open),
    .flush        (flush),
    .read_keep    (read_keep),
    .ref_keep     (ref_keep),
    .read_slots   (read_slots),
    .ref_slots    (ref_slots),
    .read_received(read_received),
    .ref_received (ref_received),
    .credit_valid (credit_valid),
    .credit_pair  (credit_pair),
    .credit_kind  (credit_kind),
    .holding      (holding)
  );

  // WINDOW LOAD
  logic           shift_valid;
  logic           shift_pair;
  logic [3:0][1:0] shift_bits;
  logic [1:0]     reference_base;

  asm_window_load #(
    .WINDOW(WINDOW)
  ) u_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_slots    (read_slots),
    .ref_slots     (ref_slots),
    .load_start    (load_start),
    .load_pair     (load_pair),
    .load_offset   (read_offset[load_pair]),
    .load_length   (plan_length[load_pair]),
    .load_abort    (flush),
    .load_busy     (load_busy),
    .load_done     (load_done),
    .shift_valid   (shift_valid),
    .shift_pair    (shift_pair),
    .shift_bits    (shift_bits),
    .run_start     (start),
    .run_pair      (start_pair),
    .run_ref_offset(ref_offset[start_pair]),
    .issue_valid   (run_valid),
    .issue_position(run_position),
    .reference_base(reference_base)
  );

  assign loading_pair = shift_pair;

  // STEP PIPELINE
  // Stage 1 selects the mask, stage 2 is the level update, stage 3 cuts the band. The stage 2
  // flags are copied per level, because each one selects across every bit of its level at the
  // start of the single-cycle chain.
  logic       exhausted;
  logic       s1_valid;
  logic       s1_pair;
  logic [5:0] s1_position;
  logic       s1_first;
  logic       s1_exhausted;
  logic       s2_valid;
  logic       s2_pair;
  logic [5:0] s2_position;
  logic [7:0] s2_first;       // one copy per level
  logic [7:0] s2_exhausted;   // one copy per level
  logic       s3_valid;
  logic       s3_pair;
  logic [5:0] s3_position;

  assign exhausted = ({1'b0, run_position} >= window[run_pair][13:7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s1_pair      <= 1'b0;
      s1_position  <= 6'd0;
      s1_first     <= 1'b0;
      s1_exhausted <= 1'b0;
      s2_valid     <= 1'b0;
      s2_pair      <= 1'b0;
      s2_position  <= 6'd0;
      s2_first     <= 8'd0;
      s2_exhausted <= 8'd0;
      s3_valid     <= 1'b0;
      s3_pair      <= 1'b0;
      s3_position  <= 6'd0;
    end else begin
      s1_valid     <= run_valid;
      s1_pair      <= run_pair;
      s1_position  <= run_position;
      s1_first     <= run_valid && (run_position == FIRST_POS);
      s1_exhausted <= exhausted;
      s2_valid     <= s1_valid;
      s2_pair      <= s1_pair;
      s2_position  <= s1_position;
      s2_first     <= {8{s1_first}};
      s2_exhausted <= {8{s1_exhausted}};
      s3_valid     <= s2_valid;
      s3_pair      <= s2_pair;
      s3_position  <= s2_position;
    end
  end

  // MASK SELECT
  logic [WINDOW-1:0] select;
  logic [WINDOW-1:0] tail;
  logic [WINDOW-1:0] init;

  asm_pattern #(
    .WINDOW(WINDOW)
  ) u_pattern (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift_valid (shift_valid),
    .shift_pair  (shift_pair),
    .shift_bits  (shift_bits),
    .select_valid(s1_valid),
    .select_pair (s1_pair),
    .select_base (reference_base),
    .select_first(s1_first),
    .tail_from   (tail_from[s1_pair]),
    .init_from   (init_from[s1_pair]),
    .select      (select),
    .tail        (tail),
    .init        (init)
  );

  // LEVEL UPDATE
  logic [7:0][WINDOW-1:0] levels;

  asm_dc #(
    .WINDOW(WINDOW)
  ) u_dc (
    .clk      (clk),
    .scan_en  (scan_en),
    .step     (s2_valid),
    .first    (s2_first),
    .exhausted(s2_exhausted),
    .select   (select),
    .tail     (tail),
    .init     (init),
    .levels   (levels)
  );

  // BAND WORD
  asm_band #(
    .WINDOW(WINDOW)
  ) u_band (
    .levels  (levels),
    .position(s3_position),
    .word    (band_word)
  );

  assign band_valid = s3_valid;
  assign band_addr  = {s3_pair, s3_position};
  assign win_valid  = s3_valid && (s3_position == 6'd0);
  assign win_info   = {1'b0, s3_pair, window[s3_pair]};

  assign busy = (|job_open) || run_valid || s1_valid || s2_valid || s3_valid || load_busy || holding;

  // CHECKS
`ifndef SYNTHESIS
  logic checks_armed;

  asm_check_arm u_check_arm (
    .clk  (clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (tb_valid && !tb_end) |-> (tb_read_adv == 6'(COMMIT)));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (tb_valid && !tb_end) |-> waiting[tb_pair]);
`endif

endmodule
