// Always-on side of one tile: clamps, broadcast stage, band memories, traceback engines and result records.
module asm_slice #(
  parameter int TILE           = 0,
  parameter int WINDOW         = 48,
  parameter bit BCAST_INVERTED = 1'b0  // bc_data is the complement of the link's data
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                array_rst_n,

  input  logic                clamp_en,
  input  logic                force_en,
  input  logic [2:0]          k,
  input  logic                seq_tile_rst_n,
  input  logic                seq_tile_clk_en,

  input  logic                bc_valid,
  input  logic [4:0]          bc_ctx,
  input  logic [1:0]          bc_kind,
  input  logic [127:0]        bc_data,
  output logic                bc_next_valid,
  output logic [4:0]          bc_next_ctx,
  output logic [1:0]          bc_next_kind,
  output logic [127:0]        bc_next_data,

  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,

  // TILE INPUTS
  output logic                tile_rst_n,
  output logic                tile_clk_en,
  output logic                tile_bcast_valid,
  output logic [1:0]          tile_bcast_ctx,
  output logic [1:0]          tile_bcast_kind,
  output logic [127:0]        tile_bcast_data,
  output logic [2:0]          tile_k,
  output logic [1:0]          tile_tb_valid,
  output logic [1:0]          tile_tb_pair,
  output logic [1:0]          tile_tb_end,
  output logic [1:0][5:0]     tile_tb_read_adv,
  output logic [1:0][6:0]     tile_tb_ref_adv,
  output logic                tile_scan_en,
  output logic [1:0]          tile_scan_in,

  // TILE OUTPUTS
  input  logic [1:0]          tile_band_valid,
  input  logic [1:0][6:0]     tile_band_addr,
  input  logic [1:0][127:0]   tile_band_data,
  input  logic [1:0]          tile_win_valid,
  input  logic [1:0][15:0]    tile_win_info,
  input  logic [1:0]          tile_credit_valid,
  input  logic [1:0]          tile_credit_pair,
  input  logic [1:0][1:0]     tile_credit_kind,
  input  logic [1:0]          tile_lane_busy,
  input  logic [1:0]          tile_scan_out,

  // RECORDS AND EVENTS
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [63:0]         rec_data,
  output logic                rec_last,

  output logic [1:0]          credit_valid,
  output logic [1:0][4:0]     credit_ctx,
  output logic [1:0][1:0]     credit_kind,

  output logic [1:0]          end_valid,
  output logic [1:0][4:0]     end_ctx,

  output logic                busy,
  output logic                win_inc,
  output logic [6:0]          bases_inc
);

  localparam logic [2:0] TILE_INDEX = 3'(TILE);

  // RECORD SIZES
  // The largest window is a last one of WINDOW - 17 read bases with 7 deletions. The longest read
  // (1023 bases) takes its ordinary windows of WINDOW - 24 bases and then a last one.
  localparam int OPS         = WINDOW - 10;
  localparam int JOB_WINDOWS = (1023 - (WINDOW - 17) + (WINDOW - 24) - 1) / (WINDOW - 24) + 1;
  localparam int WINDOW_BITS = $clog2(JOB_WINDOWS + 1);
  localparam int EDIT_BITS   = $clog2(7 * JOB_WINDOWS + 1);
  localparam int SPAN_BITS   = 10;

  localparam logic [1:0] KIND_HEADER = 2'd0;

  localparam logic [1:0] TB_OK        = 2'd0;
  localparam logic [1:0] TB_UNALIGNED = 2'd1;

  localparam logic [2:0] JOB_ALIGNED   = 3'd0;
  localparam logic [2:0] JOB_UNALIGNED = 3'd1;
  localparam logic [2:0] JOB_REF_END   = 3'd2;

  // A rail loss resets the array side through array_rst_n, and the core reset is folded in here so
  // that the slice never depends on how the top combines the two.
  logic reset_n;

  assign reset_n = rst_n & array_rst_n;

  // OUTPUT CLAMPS
  logic [1:0]        band_valid_c;
  logic [1:0][6:0]   band_addr_c;
  logic [1:0][127:0] band_data_c;
  logic [1:0]        win_valid_c;
  logic [1:0][15:0]  win_info_c;
  logic [1:0]        credit_valid_c;
  logic [1:0]        credit_pair_c;
  logic [1:0][1:0]   credit_kind_c;
  logic [1:0]        lane_busy_c;

  asm_clamp #(.WIDTH(272)) u_clamp_band (
    .clamp(clamp_en),
    .in   ({tile_band_valid, tile_band_addr, tile_band_data}),
    .out  ({band_valid_c, band_addr_c, band_data_c})
  );

  asm_clamp #(.WIDTH(34)) u_clamp_window (
    .clamp(clamp_en),
    .in   ({tile_win_valid, tile_win_info}),
    .out  ({win_valid_c, win_info_c})
  );

  asm_clamp #(.WIDTH(12)) u_clamp_status (
    .clamp(clamp_en),
    .in   ({tile_credit_valid, tile_credit_pair, tile_credit_kind, tile_lane_busy, tile_scan_out}),
    .out  ({credit_valid_c, credit_pair_c, credit_kind_c, lane_busy_c, scan_out})
  );

  // STATUS STAGES
  // A tile's credits and busy flags pass three plain stages before the slice's registers, so that a value
  // caught in transit as a rail loss closes the clamps reaches the job table only in the cycles in which it
  // ignores lane credits (doc/interface.rst, Tile outputs across a rail loss).
  logic [2:0][1:0]      credit_valid_stage;
  logic [2:0][1:0]      credit_pair_stage;
  logic [2:0][1:0][1:0] credit_kind_stage;
  logic [2:0][1:0]      lane_busy_stage;

  always_ff @(posedge clk) begin
    credit_valid_stage <= {credit_valid_stage[1:0], credit_valid_c};
    credit_pair_stage  <= {credit_pair_stage[1:0], credit_pair_c};
    credit_kind_stage  <= {credit_kind_stage[1:0], credit_kind_c};
    lane_busy_stage    <= {lane_busy_stage[1:0], lane_busy_c};
  end

  // Bit 15 of the window information is reserved and always 0.
  logic [1:0] reserved_info_unused;

  assign reserved_info_unused = {win_info_c[1][15], win_info_c[0][15]};

  // BROADCAST STAGE
  // This register is both the slice's stage of the broadcast path and the source of the tile's
  // inputs, through the tile filter and the input forcing alone. The fields are read only with
  // the valid bit, so they load every cycle. Each stage stores the complement of the data word it
  // receives: the kit's scan flops have only an inverted output, so the chain of stages then needs
  // no inverter, and only every other slice needs one for its tile.
  logic         beat_here;
  logic [127:0] bcast_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_next_valid <= 1'b0;
    end else begin
      bc_next_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_next_ctx  <= bc_ctx;
    bc_next_kind <= bc_kind;
    bc_next_data <= ~bc_data;
  end

  assign bcast_data = BCAST_INVERTED ? bc_next_data : ~bc_next_data;

  assign beat_here = bc_next_valid && (bc_next_ctx[4:2] == TILE_INDEX);

  // TILE CONTROLS
  // The sequencer's tile reset and clock enable, and the match limit, are registered here once for
  // each tile, so that the paths across the array end beside the slice and only short ones reach
  // the tile and its clock gate. The reset and the enable move one cycle later together, in the
  // order that the sequencer gives them.
  logic       tile_rst_q;
  logic       tile_clk_en_q;
  logic [2:0] k_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rst_q    <= 1'b0;
      tile_clk_en_q <= 1'b0;
    end else begin
      tile_rst_q    <= seq_tile_rst_n;
      tile_clk_en_q <= seq_tile_clk_en;
    end
  end

  // The limit is read by the tile only at a job's start, several cycles after any write.
  always_ff @(posedge clk) begin
    k_q <= k;
  end

  assign tile_rst_n  = tile_rst_q;
  assign tile_clk_en = tile_clk_en_q;

  // RESULTS BACK TO THE TILE
  logic [1:0]      result_valid;
  logic [1:0]      result_pair;
  logic [1:0]      result_end;
  logic [1:0][5:0] result_read_adv;
  logic [1:0][6:0] result_ref_adv;

  // INPUT FORCING
  asm_clamp #(.WIDTH(133)) u_force_bcast (
    .clamp(force_en),
    .in   ({beat_here, bc_next_ctx[1:0], bc_next_kind, bcast_data}),
    .out  ({tile_bcast_valid, tile_bcast_ctx, tile_bcast_kind, tile_bcast_data})
  );

  asm_clamp #(.WIDTH(35)) u_force_result (
    .clamp(force_en),
    .in   ({k_q, result_valid, result_pair, result_end, result_read_adv, result_ref_adv}),
    .out  ({tile_k, tile_tb_valid, tile_tb_pair, tile_tb_end, tile_tb_read_adv, tile_tb_ref_adv})
  );

  asm_clamp #(.WIDTH(3)) u_force_scan (
    .clamp(force_en),
    .in   ({scan_en, scan_in}),
    .out  ({tile_scan_en, tile_scan_in})
  );

  // JOB STARTS
  logic [1:0][1:0] header_seen;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int q = 0; q < 2; q++) begin
        header_seen[j][q] = beat_here && (bc_next_kind == KIND_HEADER) && (bc_next_ctx[1:0] == {1'(j), 1'(q)});
      end
    end
  end

  // LANES
  logic [1:0]       lane_valid;
  logic [1:0][63:0] lane_data;
  logic [1:0]       lane_last;
  logic [1:0]       lane_summary;
  logic [1:0][6:0]  lane_bases;
  logic [1:0]       lane_pair;
  logic [1:0]       lane_pop;
  logic [1:0]       lane_idle;

  for (genvar j = 0; j < 2; j++) begin : g_lane

    // BAND PIPELINE
    logic         band_valid_q;
    logic [6:0]   band_addr_q;
    logic [127:0] band_data_q;
    logic         win_valid_q;
    logic         win_pair_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        band_valid_q <= 1'b0;
        win_valid_q  <= 1'b0;
        win_pair_q   <= 1'b0;
      end else begin
        band_valid_q <= band_valid_c[j];
        win_valid_q  <= win_valid_c[j];
        if (win_valid_c[j]) begin
          win_pair_q <= win_info_c[j][14];
        end
      end
    end

    // The word and its address reach nothing but the macro's write port, which band_valid_q guards,
    // so they load every cycle and carry no reset.
    always_ff @(posedge clk) begin
      band_addr_q <= band_addr_c[j];
      band_data_q <= band_data_c[j];
    end

    // BAND MEMORIES
    logic [6:0]   tb_raddr;
    logic         tb_ren;
    logic [63:0]  tb_rdata_lo;
    logic [63:0]  tb_rdata_hi;

    asm_ram u_ram_lo (
      .clk  (clk),
      .waddr(band_addr_q),
      .wen  (band_valid_q),
      .wdata(band_data_q[63:0]),
      .raddr(tb_raddr),
      .ren  (tb_ren),
      .rdata(tb_rdata_lo)
    );

    asm_ram u_ram_hi (
      .clk  (clk),
      .waddr(band_addr_q),
      .wen  (band_valid_q),
      .wdata(band_data_q[127:64]),
      .raddr(tb_raddr),
      .ren  (tb_ren),
      .rdata(tb_rdata_hi)
    );

    // PENDING WINDOWS
    // A complete window waits here until the engine and the record buffer are free. Each pair has at
    // most one window outstanding, because the lane needs the result before its next window of that pair.
    // The information is stored a cycle ahead of the valid bit. Its slot is free by then, because
    // the pair's previous window was taken before its result went back to the lane.
    logic [1:0]       pend_valid;
    logic [1:0][14:0] pend_info;
    logic             pend_newest;
    logic             take_pair;
    logic             take;

    assign take_pair = (pend_valid == 2'b11) ? !pend_newest : pend_valid[1];

    // RECORD BUFFER
    // Each lane holds one window record, filled by the engine and sent from the same registers. The
    // next window is taken only after the last beat of the record and of its summary have left.
    // The engine's result registers hold until its next window ends, which is after that, so the
    // record reads status, advances and edits from them.
    logic             window_open;
    logic             window_done;
    logic             window_empty;
    logic             window_pair;
    logic             window_last;
    logic [2*OPS-1:0] window_ops;
    logic [5:0]       window_count;

    assign take = (pend_valid != 2'b00) && !window_open;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pend_valid  <= 2'b00;
        pend_info   <= '0;
        pend_newest <= 1'b0;
      end else begin
        if (take) begin
          pend_valid[take_pair] <= 1'b0;
        end
        if (win_valid_c[j]) begin
          pend_info[win_info_c[j][14]] <= win_info_c[j][14:0];
        end
        if (win_valid_q) begin
          pend_valid[win_pair_q] <= 1'b1;
          pend_newest            <= win_pair_q;
        end
      end
    end

    // TRACEBACK ENGINE
    logic [14:0] take_info;
    logic        take_empty;
    logic        tb_start;
    logic        tb_busy;
    logic        tb_op_valid;
    logic [1:0]  tb_op;
    logic        tb_done_valid;
    logic [5:0]  tb_done_read_adv;
    logic [6:0]  tb_done_ref_adv;
    logic [2:0]  tb_done_edits;
    logic [1:0]  tb_done_status;
    logic        tb_clock;

    assign take_info  = pend_info[take_pair];
    assign take_empty = (take_info[13:7] == 7'd0);
    assign tb_start   = take && !take_empty;

    // The engine clock runs while it walks and for one edge after, so that its event flops return
    // to 0, and throughout reset.
    asm_clock_gate u_tb_clock_gate (
      .clk        (clk),
      .enable     (tb_start || tb_busy || tb_op_valid || tb_done_valid || !reset_n),
      .test_enable(scan_en),
      .gclk       (tb_clock)
    );

    asm_traceback u_traceback (
      .clk            (tb_clock),
      .rst_n          (reset_n),
      .start          (tb_start),
      .start_pair     (take_info[14]),
      .start_k        (k),
      .start_target   (take_info[5:0]),
      .start_ref_bases(take_info[13:7]),
      .busy           (tb_busy),
      .raddr          (tb_raddr),
      .ren            (tb_ren),
      .rdata_lo       (tb_rdata_lo),
      .rdata_hi       (tb_rdata_hi),
      .op_valid       (tb_op_valid),
      .op             (tb_op),
      .done_valid     (tb_done_valid),
      .done_read_adv  (tb_done_read_adv),
      .done_ref_adv   (tb_done_ref_adv),
      .done_edits     (tb_done_edits),
      .done_status    (tb_done_status)
    );

    // OPERATION CAPTURE
    logic out_window;
    logic out_second;
    logic out_summary;
    logic move;
    logic release_window;

    assign move           = window_open && window_done && !out_window && !out_summary;
    assign release_window = lane_pop[j] && (out_window ? (out_second && !out_summary) : out_summary);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        window_open     <= 1'b0;
        window_done     <= 1'b0;
        window_empty    <= 1'b0;
        window_pair     <= 1'b0;
        window_last     <= 1'b0;
        window_ops      <= '0;
        window_count    <= 6'd0;
      end else begin
        if (take) begin
          window_open     <= 1'b1;
          window_done     <= take_empty;
          window_empty    <= take_empty;
          window_pair     <= take_info[14];
          window_last     <= take_info[6];
          window_ops      <= '0;
          window_count    <= 6'd0;
        end
        // Each slot decodes its own write. A part-select written at a variable base comes out of
        // the mutation flow's netlist writer as a shift that the simulator reads wrongly.
        for (int slot = 0; slot < OPS; slot++) begin
          if (tb_op_valid && (window_count == 6'(slot))) begin
            window_ops[2 * slot +: 2] <= tb_op;
          end
        end
        if (tb_op_valid && (window_count < 6'(OPS))) begin
          window_count <= window_count + 6'd1;
        end
        if (tb_done_valid) begin
          window_done <= 1'b1;
        end
        if (release_window) begin
          window_open <= 1'b0;
          window_done <= 1'b0;
        end
      end
    end

    // RESULT TO THE LANE
    // A window with no reference left ends its job at once, without a traceback.
    logic       lane_result_valid;
    logic       lane_result_pair;
    logic       lane_result_end;
    logic [5:0] lane_result_read_adv;
    logic [6:0] lane_result_ref_adv;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_result_valid    <= 1'b0;
        lane_result_pair     <= 1'b0;
        lane_result_end      <= 1'b0;
        lane_result_read_adv <= 6'd0;
        lane_result_ref_adv  <= 7'd0;
      end else begin
        lane_result_valid <= 1'b0;
        if (take && take_empty) begin
          lane_result_valid    <= 1'b1;
          lane_result_pair     <= take_info[14];
          lane_result_end      <= 1'b1;
          lane_result_read_adv <= 6'd0;
          lane_result_ref_adv  <= 7'd0;
        end
        if (tb_done_valid) begin
          lane_result_valid    <= 1'b1;
          lane_result_pair     <= window_pair;
          lane_result_end      <= (tb_done_status != TB_OK) || window_last;
          lane_result_read_adv <= tb_done_read_adv;
          lane_result_ref_adv  <= tb_done_ref_adv;
        end
      end
    end

    assign result_valid[j]    = lane_result_valid;
    assign result_pair[j]     = lane_result_pair;
    assign result_end[j]      = lane_result_end;
    assign result_read_adv[j] = lane_result_read_adv;
    assign result_ref_adv[j]  = lane_result_ref_adv;

    // JOB TOTALS
    logic [1:0][EDIT_BITS-1:0]   total_edits;
    logic [1:0][SPAN_BITS-1:0]   total_span;
    logic [1:0][WINDOW_BITS-1:0] total_windows;
    logic                        has_window;
    logic                        job_end;
    logic [2:0]                  job_status;
    logic [4:0]                  ctx;

    assign ctx        = {TILE_INDEX, 1'(j), window_pair};
    assign has_window = !window_empty && (tb_done_status != TB_UNALIGNED);
    assign job_end    = window_empty || (tb_done_status != TB_OK) || window_last;

    always_comb begin
      if (window_empty) begin
        job_status = JOB_REF_END;
      end else if (tb_done_status == TB_UNALIGNED) begin
        job_status = JOB_UNALIGNED;
      end else if (tb_done_status != TB_OK) begin
        job_status = JOB_REF_END;
      end else begin
        job_status = JOB_ALIGNED;
      end
    end

    // The totals of a finished job stay in place until its summary has left, which is before the
    // next header of that context can arrive, so the summary is read straight from them.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        total_edits   <= '0;
        total_span    <= '0;
        total_windows <= '0;
      end else begin
        if (move && has_window) begin
          total_edits[window_pair]   <= total_edits[window_pair] + EDIT_BITS'(tb_done_edits);
          total_span[window_pair]    <= total_span[window_pair] + SPAN_BITS'(tb_done_ref_adv);
          total_windows[window_pair] <= total_windows[window_pair] + WINDOW_BITS'(1);
        end
        for (int q = 0; q < 2; q++) begin
          if (header_seen[j][q]) begin
            total_edits[q]   <= '0;
            total_span[q]    <= '0;
            total_windows[q] <= '0;
          end
        end
      end
    end

    // OUTPUT RECORDS
    logic [113:0] ops_field;
    logic [63:0]  out_beat0;
    logic [63:0]  out_beat1;
    logic [63:0]  out_sum;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        out_window  <= 1'b0;
        out_second  <= 1'b0;
        out_summary <= 1'b0;
      end else if (move) begin
        out_window  <= has_window;
        out_second  <= 1'b0;
        out_summary <= job_end;
      end else if (lane_pop[j]) begin
        if (out_window) begin
          out_second <= !out_second;
          if (out_second) begin
            out_window <= 1'b0;
          end
        end else begin
          out_summary <= 1'b0;
        end
      end
    end

    assign ops_field = 114'(window_ops);
    assign out_beat0 = {2'b01, ctx, window_count, window_last, ops_field[49:0]};
    assign out_beat1 = ops_field[113:50];
    // The tag field is left 0 here and filled from the job table as the record is buffered.
    assign out_sum   = {2'b10, ctx, job_status, 16'd0, 11'(total_edits[window_pair]),
                        11'(total_span[window_pair]), 16'(total_windows[window_pair])};

    assign lane_valid[j]   = out_window || out_summary;
    assign lane_data[j]    = !out_window ? out_sum : (out_second ? out_beat1 : out_beat0);
    assign lane_last[j]    = !out_window || out_second;
    assign lane_summary[j] = !out_window;
    assign lane_bases[j]   = {1'b0, tb_done_read_adv};
    assign lane_pair[j]    = window_pair;
    assign lane_idle[j]    = !band_valid_q && !win_valid_q && (pend_valid == 2'b00) && !window_open;

    // RECORD CHECKS
`ifndef SYNTHESIS
    logic checks_armed;

    asm_check_arm u_check_arm (
      .clk  (clk),
      .rst_n(reset_n),
      .armed(checks_armed)
    );

    // While the engine walks one pair's half, the lane must write only into the other half.
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
      !(tb_busy && band_valid_q && (band_addr_q[6] == window_pair)));

    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
      !(tb_op_valid && (window_count >= 6'(OPS))));
`endif

  end

  // RECORD ARBITER
  // The owner changes only after the last beat of a record or while it has nothing to send, so a
  // record's beats leave back to back and a presented beat never changes before it is taken.
  logic owner;
  logic accept;          // a beat enters the record slice
  logic queue_ready;

  assign accept   = lane_valid[owner] && queue_ready;
  assign lane_pop = {accept && owner, accept && !owner};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owner <= 1'b0;
    end else if ((!lane_valid[owner] || (accept && lane_last[owner])) && lane_valid[!owner]) begin
      owner <= !owner;
    end
  end

  // RECORD SLICE
  // A register slice between the lanes and the result link arbiter, which sits across the array,
  // so that its ready and the records' data each cross in a cycle of their own. Each beat carries
  // what its events need, and the events are raised as the arbiter takes the beat: a summary ends
  // its job only once it has left the slice. A rail loss empties the slice with the lanes.
  logic       queue_valid;
  logic       queue_summary;
  logic       queue_lane;
  logic       queue_pair;
  logic [6:0] queue_bases;
  logic       sent;

  asm_skid #(.WIDTH(75)) u_record_slice (
    .clk      (clk),
    .rst_n    (reset_n),
    .in_valid (lane_valid[owner]),
    .in_ready (queue_ready),
    .in_data  ({lane_last[owner], lane_summary[owner], owner, lane_pair[owner], lane_bases[owner],
                lane_data[owner]}),
    .out_valid(queue_valid),
    .out_ready(rec_ready),
    .out_data ({rec_last, queue_summary, queue_lane, queue_pair, queue_bases, rec_data})
  );

  assign rec_valid = queue_valid;
  assign sent      = queue_valid && rec_ready;

  // EVENTS
  // Only the pair bit of each context is registered, because the tile and lane bits are constants.
  logic [1:0] credit_pair_q;
  logic [1:0] end_pair_q;
  logic [5:0] bases_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_valid  <= 2'b00;
      credit_pair_q <= 2'b00;
      credit_kind   <= '0;
      end_valid     <= 2'b00;
      end_pair_q    <= 2'b00;
      win_inc       <= 1'b0;
      bases_q       <= 6'd0;
      busy          <= 1'b0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        credit_valid[j]  <= credit_valid_stage[2][j];
        credit_pair_q[j] <= credit_pair_stage[2][j];
        credit_kind[j]   <= credit_kind_stage[2][j];
        end_valid[j]     <= sent && queue_summary && (queue_lane == 1'(j));
        end_pair_q[j]    <= queue_pair;
      end
      win_inc <= sent && rec_last && !queue_summary;
      bases_q <= (sent && rec_last && !queue_summary) ? queue_bases[5:0] : 6'd0;
      busy    <= beat_here || (lane_busy_stage[2] != 2'b00) || (lane_idle != 2'b11);
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      credit_ctx[j] = {TILE_INDEX, 1'(j), credit_pair_q[j]};
      end_ctx[j]    = {TILE_INDEX, 1'(j), end_pair_q[j]};
    end
  end

  assign bases_inc = {1'b0, bases_q};

endmodule
