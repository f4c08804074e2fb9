// Walks one window's band back from its start, one step per cycle through the lane's two macros.
module asm_traceback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_pair,
  input  logic [2:0]  start_k,
  input  logic [5:0]  start_target,      // n
  input  logic [6:0]  start_ref_bases,   // M
  output logic        busy,

  output logic [6:0]  raddr,
  output logic        ren,
  input  logic [63:0] rdata_lo,          // levels 0..3
  input  logic [63:0] rdata_hi,          // levels 4..7

  output logic        op_valid,
  output logic [1:0]  op,

  output logic        done_valid,
  output logic [5:0]  done_read_adv,
  output logic [6:0]  done_ref_adv,
  output logic [2:0]  done_edits,
  output logic [1:0]  done_status
);

  localparam logic [1:0] OP_MATCH        = 2'd0;
  localparam logic [1:0] OP_SUBSTITUTION = 2'd1;
  localparam logic [1:0] OP_INSERTION    = 2'd2;
  localparam logic [1:0] OP_DELETION     = 2'd3;

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_UNALIGNED = 2'd1;
  localparam logic [1:0] STATUS_REF_END   = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    WALK
  } state_t;

  state_t      state;
  logic        pair;
  logic [2:0]  k;
  logic [5:0]  target;
  logic [6:0]  ref_bases;
  logic [5:0]  r;
  logic [6:0]  p;
  logic [2:0]  edits;
  logic        level_pos;                // d > 0
  logic [7:0]  below;                    // one-hot d - 1
  logic [15:0] offset;                   // one-hot o + 8
  logic        at_target;                // r == n
  logic        exhausted;                // p >= M
  logic [127:0] word_p;

  logic [127:0] word_next;
  assign word_next = {rdata_hi, rdata_lo};

  // SELECTS FROM REGISTERED STATE
  // Every select vector is a product of flop outputs, so it settles during the macro access and only
  // the final AND-OR of the returned word sits in the loop.
  logic [15:0]  offset_ins;
  logic [15:0]  offset_del;
  logic [127:0] select_sub;
  logic [127:0] select_ins;
  logic [127:0] select_del;

  assign offset_ins = {offset[14:0], 1'b0};
  assign offset_del = {1'b0, offset[15:1]};

  // Each edit lowers d by one and moves o by at most one, so |o| <= 7 - d. Level l = d - 1 is
  // therefore read only at offsets -6 + l .. 6 - l, and the selects leave out the bits outside.
  // Word p then keeps 49 of its 128 bits.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int b = 0; b < 16; b++) begin
        select_sub[16 * l + b] = below[l] & offset[b] & (b >= 2 + l) & (b <= 14 - l);
        select_ins[16 * l + b] = below[l] & offset_ins[b] & (b >= 3 + l) & (b <= 15 - l);
        select_del[16 * l + b] = below[l] & offset_del[b] & (b >= 1 + l) & (b <= 13 - l);
      end
    end
  end

  logic sub_bit;
  logic ins_bit;
  logic del_bit;

  assign sub_bit = |(select_sub & word_next);
  assign del_bit = |(select_del & word_next);
  assign ins_bit = |(select_ins & word_p);

  // STEP DECISION
  logic       walking;
  logic       step;
  logic       take_sub;
  logic       take_ins;
  logic       take_del;
  logic       stop;
  logic       advance_r;
  logic       advance_p;
  logic       edit;
  logic [1:0] step_op;

  assign walking = (state == WALK);

  always_comb begin
    take_sub = 1'b0;
    take_ins = 1'b0;
    take_del = 1'b0;
    stop     = 1'b0;
    if (at_target) begin
      stop = 1'b1;
    end else if (exhausted) begin
      if (level_pos && ins_bit) begin
        take_ins = 1'b1;
      end else begin
        stop = 1'b1;
      end
    end else if (level_pos && sub_bit) begin
      take_sub = 1'b1;
    end else if (level_pos && ins_bit) begin
      take_ins = 1'b1;
    end else if (level_pos && del_bit) begin
      take_del = 1'b1;
    end
  end

  assign step      = walking && !stop;
  assign advance_r = !take_del;
  assign advance_p = !take_ins;
  assign edit      = take_sub || take_ins || take_del;

  always_comb begin
    if (take_sub) begin
      step_op = OP_SUBSTITUTION;
    end else if (take_ins) begin
      step_op = OP_INSERTION;
    end else if (take_del) begin
      step_op = OP_DELETION;
    end else begin
      step_op = OP_MATCH;
    end
  end

  // NEXT READ ADDRESS
  // The address of word p + 2 comes from flops alone. Only the read enable waits for the decision,
  // because an insertion keeps p and the macro then holds word p + 1 on its outputs.
  logic [6:0] p_plus1;
  logic [5:0] p_plus2;
  logic [5:0] r_plus1;

  assign p_plus1 = p + 7'd1;
  assign p_plus2 = p[5:0] + 6'd2;
  assign r_plus1 = r + 6'd1;

  always_comb begin
    raddr = {pair, p_plus2};
    ren   = 1'b0;
    case (state)
      IDLE: begin
        raddr = {start_pair, 6'd0};
        ren   = start;
      end
      FIRST: begin
        raddr = {pair, 6'd1};
        ren   = 1'b1;
      end
      default: begin
        ren = !at_target && !exhausted && !take_ins;
      end
    endcase
  end

  // START LEVEL
  // Lowest level within k that reaches cell (0, 0), from word 0 on the macro outputs.
  logic       start_found;
  logic [2:0] start_level;
  logic [7:0] start_below;

  always_comb begin
    start_found = 1'b0;
    start_level = 3'd0;
    for (int d = 7; d >= 0; d--) begin
      if (word_next[16 * d + 8] && (3'(d) <= k)) begin
        start_found = 1'b1;
        start_level = 3'(d);
      end
    end
    start_below = 8'd0;
    for (int d = 1; d < 8; d++) begin
      if (start_level == 3'(d)) begin
        start_below[d - 1] = 1'b1;
      end
    end
  end

  // WALK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      pair       <= 1'b0;
      k          <= 3'd0;
      target     <= 6'd0;
      ref_bases  <= 7'd0;
      r          <= 6'd0;
      p          <= 7'd0;
      edits      <= 3'd0;
      level_pos  <= 1'b0;
      below      <= 8'd0;
      offset     <= 16'd0;
      at_target  <= 1'b0;
      exhausted  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= FIRST;
            pair      <= start_pair;
            k         <= start_k;
            target    <= start_target;
            ref_bases <= start_ref_bases;
            r         <= 6'd0;
            p         <= 7'd0;
            edits     <= 3'd0;
            offset    <= 16'h0100;
            at_target <= (start_target == 6'd0);
            exhausted <= (start_ref_bases == 7'd0);
          end
        end

        FIRST: begin
          level_pos <= (start_level != 3'd0);
          below     <= start_below;
          if (start_found) begin
            state <= WALK;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          if (stop) begin
            state <= IDLE;
          end else begin
            if (advance_r) begin
              r         <= r_plus1;
              at_target <= (r_plus1 == target);
            end
            if (advance_p) begin
              p         <= p_plus1;
              exhausted <= (p_plus1 >= ref_bases);
            end
            if (edit) begin
              edits     <= edits + 3'd1;
              below     <= {1'b0, below[7:1]};
              level_pos <= !below[0];
            end
            if (take_ins) begin
              offset <= offset_ins;
            end
            if (take_del) begin
              offset <= offset_del;
            end
          end
        end
      endcase
    end
  end

  // WORD P
  // Word p is the previous cycle's word p + 1 whenever p moved on, and word 0 after the first read.
  // The reset clears a word that a rail loss left half loaded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_p <= '0;
    end else if ((state == FIRST) || (step && advance_p)) begin
      word_p <= word_next;
    end
  end

  // OPERATION AND RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid      <= 1'b0;
      op            <= OP_MATCH;
      done_valid    <= 1'b0;
      done_read_adv <= 6'd0;
      done_ref_adv  <= 7'd0;
      done_edits    <= 3'd0;
      done_status   <= STATUS_OK;
    end else begin
      op_valid   <= step;
      op         <= step_op;
      done_valid <= 1'b0;
      if ((state == FIRST) && !start_found) begin
        done_valid    <= 1'b1;
        done_read_adv <= 6'd0;
        done_ref_adv  <= 7'd0;
        done_edits    <= 3'd0;
        done_status   <= STATUS_UNALIGNED;
      end
      if (walking && stop) begin
        done_valid    <= 1'b1;
        done_read_adv <= r;
        done_ref_adv  <= p;
        done_edits    <= edits;
        done_status   <= at_target ? STATUS_OK : STATUS_REF_END;
      end
    end
  end

  assign busy = (state != IDLE);

  // WALK CHECKS
`ifndef SYNTHESIS
  logic        checks_armed;
  logic [15:0] reach;

  asm_check_arm u_check_arm (
    .clk  (clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always_comb begin
    reach = '0;
    for (int l = 0; l < 8; l++) begin
      for (int b = 2 + l; b <= 14 - l; b++) begin
        if (below[l]) begin
          reach[b] = 1'b1;
        end
      end
    end
  end

  // The selects leave out the offsets outside |o| <= 7 - d, so the walk must never reach one.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(walking && level_pos && ((offset & ~reach) != '0)));
`endif

endmodule
