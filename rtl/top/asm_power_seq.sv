// Array rail sequencer with the four-phase rail handshake, clamp, tile reset and tile clock control.
module asm_power_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        array_on,        // CTRL.ARRAY_ON
  input  logic [7:0]  power_cycles,
  input  logic [15:0] rail_holdoff,
  input  logic        error_clear,     // STATUS_CLEAR[4] written 1
  input  logic        job_idle,        // no job in the table, no beat held in a lane
  input  logic        array_idle,      // no lane, traceback or record busy

  input  logic        rail_ack,        // asynchronous pin
  output logic        rail_req,
  input  logic        scan_mode,

  output logic        clamp_en,
  output logic        force_en,
  output logic        tile_rst_n,
  output logic        tile_clk_en,
  output logic        link_open,
  output logic        array_rst_n,
  output logic        rail_lost,

  output logic [2:0]  state_code,
  output logic        ack_synced,
  output logic        rail_error
);

  typedef enum logic [2:0] {
    OFF      = 3'd0,
    REQ      = 3'd1,
    TILE_RST = 3'd2,
    ON       = 3'd3,
    DRAIN    = 3'd4,
    DOWN     = 3'd5,
    ERROR    = 3'd6
  } state_t;

  // DRAIN checks two cycles after the link closes. DOWN steps count from the clamps closing.
  localparam logic [8:0] STEP_CHECK = 9'd2;
  localparam logic [8:0] STEP_RESET = 9'd1;
  localparam logic [8:0] STEP_STOP  = 9'd3;
  // The slices register the tile reset and clock enable, so each acts a cycle after it is set here;
  // the request falls a cycle after the tile clock has stopped.
  localparam logic [8:0] STEP_DROP  = 9'd5;

  state_t      state;
  logic [8:0]  step;            // wide enough to count past POWER_CYCLES = 255
  logic        retry;           // a first close found the array busy
  logic        rail_req_q;
  logic        clamp_q;
  logic        force_q;
  logic        tile_rst_q;
  logic        clk_en_q;
  logic        link_q;
  logic        ack_expected;    // rail_req high and the acknowledge seen
  logic        rail_lost_q;
  logic [1:0]  array_rst_q;
  logic        array_rst_late;
  logic        error_q;
  logic [15:0] holdoff_count;
  logic        ack_sync;
  logic        holdoff_done;
  logic        ack_lost;
  logic [8:0]  reset_cycles;
  logic        idle;

  // ACKNOWLEDGE SYNCHRONISER
  asm_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (rail_ack),
    .out  (ack_sync)
  );

  // An acknowledge that falls while the rail is in use closes the clamps and forces the tile inputs
  // straight from the synchroniser, so that they act on the second clock edge after the pin.
  assign ack_lost = ack_expected && !ack_sync;

  // HOLDOFF
  // Counts from the fall of rail_req, so a slow power manager that still answers a withdrawn request
  // is not taken for power-good.
  always_ff @(posedge clk) begin
    if (!rst_n || rail_req_q) begin
      holdoff_count <= '0;
    end else if (holdoff_count != '1) begin
      holdoff_count <= holdoff_count + 16'd1;
    end
  end

  assign holdoff_done = holdoff_count >= rail_holdoff;
  assign reset_cycles = (power_cycles < 8'd4) ? 9'd4 : {1'b0, power_cycles};
  assign idle         = job_idle && array_idle;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= OFF;
      step         <= '0;
      retry        <= 1'b0;
      rail_req_q   <= 1'b0;
      clamp_q      <= 1'b1;
      force_q      <= 1'b1;
      tile_rst_q   <= 1'b0;
      clk_en_q     <= 1'b0;
      link_q       <= 1'b0;
      ack_expected <= 1'b0;
      rail_lost_q  <= 1'b0;
      error_q      <= 1'b0;
    end else if (ack_lost) begin
      state        <= ERROR;
      step         <= '0;
      retry        <= 1'b0;
      rail_req_q   <= 1'b0;
      clamp_q      <= 1'b1;
      force_q      <= 1'b1;
      tile_rst_q   <= 1'b0;
      clk_en_q     <= 1'b0;
      link_q       <= 1'b0;
      ack_expected <= 1'b0;
      rail_lost_q  <= 1'b1;
      error_q      <= 1'b1;
    end else begin
      rail_lost_q <= 1'b0;
      if (error_clear) begin
        error_q <= 1'b0;
      end

      case (state)
        OFF: begin
          if (array_on && !error_q && holdoff_done && !ack_sync) begin
            state      <= REQ;
            rail_req_q <= 1'b1;
          end
        end

        REQ: begin
          if (!array_on) begin
            state      <= OFF;
            rail_req_q <= 1'b0;
          end else if (ack_sync) begin
            state        <= TILE_RST;
            step         <= '0;
            clk_en_q     <= 1'b1;
            ack_expected <= 1'b1;
          end
        end

        // clock runs with the tile in reset, then clamps open, then reset releases
        TILE_RST: begin
          step <= step + 9'd1;
          if (!array_on) begin
            state   <= DOWN;
            step    <= '0;
            clamp_q <= 1'b1;
            force_q <= 1'b1;
          end else if (step == reset_cycles) begin
            clamp_q <= 1'b0;
            force_q <= 1'b0;
          end else if (step > reset_cycles) begin
            state      <= ON;
            tile_rst_q <= 1'b1;
            retry      <= 1'b0;
          end
        end

        ON: begin
          if (array_on) begin
            link_q <= 1'b1;
            retry  <= 1'b0;
          end else if (!retry || idle) begin
            state  <= DRAIN;
            step   <= '0;
            link_q <= 1'b0;
          end else begin
            link_q <= 1'b1;
          end
        end

        // link closed; after two cycles every accepted beat has reached the job table
        DRAIN: begin
          step <= step + 9'd1;
          if (step == STEP_CHECK) begin
            if (array_on || !idle) begin
              state <= ON;
              retry <= !array_on;
            end else begin
              state   <= DOWN;
              step    <= '0;
              clamp_q <= 1'b1;
              force_q <= 1'b1;
            end
          end
        end

        // Clamps first, then tile reset with the clock running, clock off, request down. Until the request
        // falls, a falling acknowledge is still a rail loss.
        DOWN: begin
          if (step != STEP_DROP + 9'd1) begin
            step <= step + 9'd1;
          end
          if (step == STEP_RESET) begin
            tile_rst_q <= 1'b0;
          end else if (step == STEP_STOP) begin
            clk_en_q <= 1'b0;
          end else if (step == STEP_DROP) begin
            rail_req_q   <= 1'b0;
            ack_expected <= 1'b0;
          end else if ((step > STEP_DROP) && !ack_sync) begin
            state <= OFF;
          end
        end

        // the aborted jobs are marked in the receiver while the array reset is held
        ERROR: begin
          if (array_rst_n) begin
            state <= OFF;
          end
        end

        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  // ARRAY RESET
  // Held low for three cycles after a rail loss, so that the registers that captured tile outputs
  // before the clamps closed are cleared too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_rst_q <= 2'b00;
    end else if (ack_lost) begin
      array_rst_q <= 2'b00;
    end else begin
      array_rst_q <= {array_rst_q[0], 1'b1};
    end
  end

  // A copy a cycle late holds the reset for a third cycle, a cycle of margin behind the last one in which
  // the slices' status stages can still carry a value caught as the clamps closed.
  always_ff @(posedge clk) begin
    array_rst_late <= array_rst_q[1];
  end

  // OUTPUTS
  // In test mode the rail stays up and the tile boundary stays open for the scan chains. The clamps also
  // close straight from the pin when an expected acknowledge falls, so that they shut as the tile outputs
  // are lost rather than after the synchroniser.
  assign rail_req    = rail_req_q || scan_mode;
  assign clamp_en    = (clamp_q || ack_lost || (ack_expected && !rail_ack)) && !scan_mode;
  assign force_en    = (force_q || ack_lost) && !scan_mode;
  assign tile_rst_n  = tile_rst_q;
  assign tile_clk_en = clk_en_q;
  assign link_open   = link_q && !ack_lost;
  assign array_rst_n = array_rst_q[1] && array_rst_late;
  assign rail_lost   = rail_lost_q;
  assign state_code  = state;
  assign ack_synced  = ack_sync;
  assign rail_error  = error_q;

endmodule
