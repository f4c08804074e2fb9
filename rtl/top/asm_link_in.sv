// Read link receiver with header decode, job table, beat broadcast and credit return.
module asm_link_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         array_rst_n,
  input  logic         link_open,
  input  logic         rail_lost,      // close every open job

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [127:0] fetch_data,
  input  logic [4:0]   fetch_ctx,
  input  logic [1:0]   fetch_kind,
  output logic         fetch_credit_valid,
  output logic [4:0]   fetch_credit_ctx,
  output logic [1:0]   fetch_credit_kind,

  output logic         bc_valid,
  output logic [4:0]   bc_ctx,
  output logic [1:0]   bc_kind,
  output logic [127:0] bc_data,

  // per lane, lane l = 2 * tile + lane in tile
  input  logic [15:0]  lane_credit_valid,
  input  logic [79:0]  lane_credit_ctx,   // lane l at [5l+4:5l]
  input  logic [31:0]  lane_credit_kind,  // lane l at [2l+1:2l]
  input  logic [15:0]  end_valid,
  input  logic [79:0]  end_ctx,           // lane l at [5l+4:5l]

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic         rec_last,
  input  logic         rec_sent,

  input  logic [4:0]   tag_ctx,
  output logic [15:0]  tag_value,

  output logic         job_idle,
  output logic         job_end,           // a summary of this unit was taken
  output logic         dropped_inc
);

  localparam int CONTEXTS = 32;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_READ   = 2'd1;
  localparam logic [1:0] KIND_REF    = 2'd2;

  localparam logic [2:0] STATUS_BAD_HEADER = 3'd3;
  localparam logic [2:0] STATUS_ABORTED    = 3'd4;

  // RECEIVE REGISTERS
  logic         ready_q;
  logic         rx_valid;
  logic [127:0] rx_data;
  logic [4:0]   rx_ctx;
  logic [1:0]   rx_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      ready_q  <= link_open;
      rx_valid <= fetch_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && ready_q) begin
      rx_data <= fetch_data;
      rx_ctx  <= fetch_ctx;
      rx_kind <= fetch_kind;
    end
  end

  assign fetch_ready = ready_q;

  // HEADER DECODE
  logic [15:0] rx_tag;
  logic [9:0]  rx_read_len;
  logic [9:0]  rx_ref_len;
  logic [4:0]  rx_read_beats;
  logic [4:0]  rx_ref_beats;
  logic        rx_bad;
  logic        kill;

  assign rx_tag        = rx_data[15:0];
  assign rx_read_len   = rx_data[25:16];
  assign rx_ref_len    = rx_data[41:32];
  assign rx_read_beats = 5'((11'(rx_read_len) + 11'd63) >> 6);
  assign rx_ref_beats  = 5'((11'(rx_ref_len) + 11'd63) >> 6);
  assign rx_bad        = (rx_read_len == '0) || (rx_ref_len == '0);

  // Beats that arrive while the array side is being reset after a rail loss are never broadcast,
  // and a job whose header arrives then is closed as aborted at once. A bad header still owns the
  // beats that its lengths imply, which are drained before its header credit goes back.
  assign kill = rail_lost || !array_rst_n;

  // JOB TABLE
  logic [CONTEXTS-1:0]       active;        // header taken, header credit not yet returned
  logic [CONTEXTS-1:0]       ended;         // job over, remaining beats are drained
  logic [CONTEXTS-1:0][15:0] tag;
  logic [CONTEXTS-1:0]       want;          // summary to send
  logic [CONTEXTS-1:0]       want_abort;    // its status is ABORTED, else BAD_HEADER
  logic [CONTEXTS-1:0]       forward;
  logic [CONTEXTS-1:0]       drop_counted;
  logic [CONTEXTS-1:0]       held_zero;
  logic [CONTEXTS-1:0]       credit_wanted;
  logic [CONTEXTS-1:0]       want_clear;
  logic [CONTEXTS-1:0]       header_taken;  // credit sent this cycle, by kind
  logic [CONTEXTS-1:0]       read_taken;
  logic [CONTEXTS-1:0]       ref_taken;
  logic [CONTEXTS-1:0]       header_pending;
  logic [CONTEXTS-1:0][1:0]  read_pending;
  logic [CONTEXTS-1:0][1:0]  ref_pending;

  logic                      inflight;      // summary taken, not yet on the link
  logic [4:0]                rec_ctx;
  logic                      rec_abort;
  logic [15:0]               rec_tag;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    localparam int LANE = c / 2;

    logic [4:0] read_left;
    logic [4:0] ref_left;
    logic [1:0] read_held;
    logic [1:0] ref_held;
    logic       hit;
    logic       lane_credit;
    logic       lane_read;
    logic       lane_ref;
    logic       end_event;
    logic       open_now;
    logic       lost_now;
    logic       header_done;
    logic       read_beat;
    logic       ref_beat;
    logic       read_in_job;
    logic       ref_in_job;
    logic       read_forward;
    logic       ref_forward;
    logic       read_drop;
    logic       ref_drop;

    assign hit         = rx_valid && (rx_ctx == 5'(c));
    assign lane_credit = lane_credit_valid[LANE] && (lane_credit_ctx[5 * LANE +: 5] == 5'(c)) && !kill;
    assign lane_read   = lane_credit && (lane_credit_kind[2 * LANE +: 2] == KIND_READ);
    assign lane_ref    = lane_credit && (lane_credit_kind[2 * LANE +: 2] == KIND_REF);
    assign end_event   = end_valid[LANE] && (end_ctx[5 * LANE +: 5] == 5'(c));

    assign open_now    = active[c] && !ended[c] && !end_event && !kill;
    assign lost_now    = active[c] && !ended[c] && !end_event && kill;

    // header credit once the job is over, every beat has arrived and its summary is out
    assign header_done = active[c] && ended[c] && (read_left == '0) && (ref_left == '0) && !want[c] &&
                         !(inflight && (rec_ctx == 5'(c)));

    assign read_beat    = hit && (rx_kind == KIND_READ);
    assign ref_beat     = hit && (rx_kind == KIND_REF);
    assign read_in_job  = active[c] && (read_left != '0);
    assign ref_in_job   = active[c] && (ref_left != '0);
    assign read_forward = read_beat && read_in_job && open_now;
    assign ref_forward  = ref_beat && ref_in_job && open_now;
    assign read_drop    = read_beat && !read_forward;
    assign ref_drop     = ref_beat && !ref_forward;

    assign forward[c]      = read_forward || ref_forward ||
                             (hit && (rx_kind == KIND_HEADER) && !active[c] && !rx_bad && !kill);
    assign drop_counted[c] = (hit && (rx_kind == 2'd3)) ||
                             (hit && (rx_kind == KIND_HEADER) && active[c]) ||
                             (read_beat && !read_in_job) ||
                             (ref_beat && !ref_in_job);
    assign held_zero[c]    = (read_held == '0) && (ref_held == '0);
    assign credit_wanted[c] = header_pending[c] || (read_pending[c] != '0) || (ref_pending[c] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[c]     <= 1'b0;
        ended[c]      <= 1'b0;
        tag[c]        <= '0;
        read_left     <= '0;
        ref_left      <= '0;
        want[c]       <= 1'b0;
        want_abort[c] <= 1'b0;
      end else begin
        if (hit && (rx_kind == KIND_HEADER) && !active[c]) begin
          active[c]     <= 1'b1;
          tag[c]        <= rx_tag;
          ended[c]      <= rx_bad || kill;
          want[c]       <= rx_bad || kill;
          want_abort[c] <= !rx_bad;
          read_left     <= rx_read_beats;
          ref_left      <= rx_ref_beats;
        end else if (header_done) begin
          active[c] <= 1'b0;
          ended[c]  <= 1'b0;
        end else begin
          if (end_event && active[c]) begin
            ended[c] <= 1'b1;
          end
          if (lost_now) begin
            ended[c]      <= 1'b1;
            want[c]       <= 1'b1;
            want_abort[c] <= 1'b1;
          end else if (want_clear[c]) begin
            want[c] <= 1'b0;
          end
          if (read_beat && read_in_job) begin
            read_left <= read_left - 5'd1;
          end
          if (ref_beat && ref_in_job) begin
            ref_left <= ref_left - 5'd1;
          end
        end
      end
    end

    // beats held in the lane, and credits waiting to leave
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_held         <= '0;
        ref_held          <= '0;
        header_pending[c] <= 1'b0;
        read_pending[c]   <= '0;
        ref_pending[c]    <= '0;
      end else begin
        if (kill) begin
          read_held <= '0;
          ref_held  <= '0;
        end else begin
          read_held <= read_held + 2'(read_forward) - 2'(lane_read);
          ref_held  <= ref_held + 2'(ref_forward) - 2'(lane_ref);
        end

        header_pending[c] <= (header_pending[c] && !header_taken[c]) || header_done;
        read_pending[c]   <= read_pending[c] + (kill ? read_held : 2'(lane_read)) + 2'(read_drop) -
                             2'(read_taken[c]);
        ref_pending[c]    <= ref_pending[c] + (kill ? ref_held : 2'(lane_ref)) + 2'(ref_drop) -
                             2'(ref_taken[c]);
      end
    end
  end

  // BROADCAST DRIVER
  // The first slice on the broadcast path registers the bus, so it leaves here straight from the
  // receive registers and the job table decision.
  assign bc_valid = |forward;
  assign bc_ctx   = rx_ctx;
  assign bc_kind  = rx_kind;
  assign bc_data  = rx_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_inc <= 1'b0;
    end else begin
      dropped_inc <= |drop_counted;
    end
  end

  // CREDIT QUEUE
  // Contexts take turns from a rotating pointer. Within a context the header credit goes first.
  // The turn is the lowest wanted context at or above the pointer, else the lowest wanted one,
  // found as one-hot vectors so that no index is decoded on the way to the pending counts.
  logic [4:0]          credit_pointer;
  logic                credit_found;
  logic [4:0]          credit_ctx_next;
  logic [1:0]          credit_kind_next;
  logic [CONTEXTS-1:0] wanted_above;
  logic [CONTEXTS-1:0] first_above;
  logic [CONTEXTS-1:0] first_any;
  logic [CONTEXTS-1:0] credit_turn;
  logic [CONTEXTS-1:0] read_nonzero;

  assign wanted_above = credit_wanted & ({CONTEXTS{1'b1}} << credit_pointer);
  assign first_above  = wanted_above & (~wanted_above + CONTEXTS'(1));
  assign first_any    = credit_wanted & (~credit_wanted + CONTEXTS'(1));
  assign credit_turn  = (wanted_above != '0) ? first_above : first_any;
  assign credit_found = credit_wanted != '0;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      read_nonzero[c] = read_pending[c] != '0;
    end
  end

  assign header_taken = credit_turn & header_pending;
  assign read_taken   = credit_turn & ~header_pending & read_nonzero;
  assign ref_taken    = credit_turn & ~header_pending & ~read_nonzero;

  always_comb begin
    credit_ctx_next = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (credit_turn[c]) begin
        credit_ctx_next = credit_ctx_next | 5'(c);
      end
    end
    if (header_taken != '0) begin
      credit_kind_next = KIND_HEADER;
    end else if (read_taken != '0) begin
      credit_kind_next = KIND_READ;
    end else begin
      credit_kind_next = KIND_REF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pointer     <= '0;
      fetch_credit_valid <= 1'b0;
      fetch_credit_ctx   <= '0;
      fetch_credit_kind  <= '0;
    end else begin
      fetch_credit_valid <= credit_found;
      if (credit_found) begin
        credit_pointer    <= credit_ctx_next + 5'd1;
        fetch_credit_ctx  <= credit_ctx_next;
        fetch_credit_kind <= credit_kind_next;
      end
    end
  end

  // SUMMARY RECORDS
  // One summary at a time, and the next only once it has gone onto the link, so that no record of
  // the context's next job can overtake it.
  logic       want_found;
  logic [4:0] want_ctx;

  always_comb begin
    want_found = 1'b0;
    want_ctx   = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!want_found && want[c]) begin
        want_found = 1'b1;
        want_ctx   = 5'(c);
      end
    end
  end

  always_comb begin
    want_clear = '0;
    if (want_found && !rec_valid && !inflight) begin
      want_clear[want_ctx] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_ctx   <= '0;
      rec_abort <= 1'b0;
      rec_tag   <= '0;
      inflight  <= 1'b0;
      job_end   <= 1'b0;
    end else begin
      job_end <= rec_valid && rec_ready;
      if (want_found && !rec_valid && !inflight) begin
        rec_valid <= 1'b1;
        rec_ctx   <= want_ctx;
        rec_abort <= want_abort[want_ctx];
        rec_tag   <= tag[want_ctx];
        inflight  <= 1'b1;
      end else if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (rec_sent) begin
        inflight <= 1'b0;
      end
    end
  end

  assign rec_data = {2'b10, rec_ctx, rec_abort ? STATUS_ABORTED : STATUS_BAD_HEADER, rec_tag, 38'd0};
  assign rec_last = 1'b1;

  // TAG LOOKUP
  // Slice summaries carry no tag. The output buffer takes it from here.
  assign tag_value = tag[tag_ctx];

  // IDLE
  always_comb begin
    job_idle = !rx_valid && !rec_valid && !inflight && (active == '0) && (want == '0) &&
               (held_zero == '1);
  end

endmodule
