// Tile of two lanes with beat steering from the broadcast and registered outputs on its bus edge.
module asm_tile (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bcast_valid,
  input  logic [1:0]   bcast_ctx,      // {lane, pair}
  input  logic [1:0]   bcast_kind,
  input  logic [127:0] bcast_data,
  input  logic [2:0]   k,

  input  logic [1:0]   tb_valid,
  input  logic [1:0]   tb_pair,
  input  logic [1:0]   tb_end,
  input  logic [11:0]  tb_read_adv,    // lane j at [6j+5:6j]
  input  logic [13:0]  tb_ref_adv,     // lane j at [7j+6:7j]

  output logic [1:0]   band_valid,
  output logic [13:0]  band_addr,      // lane j at [7j+6:7j], {pair, p}
  output logic [255:0] band_data,      // lane j at [128j+127:128j]
  output logic [1:0]   win_valid,
  output logic [31:0]  win_info,       // lane j at [16j+15:16j]

  output logic [1:0]   credit_valid,
  output logic [1:0]   credit_pair,
  output logic [3:0]   credit_kind,    // lane j at [2j+1:2j]
  output logic [1:0]   lane_busy,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Window width of the build (rtl/common/asm_config_pkg.sv).
  localparam int WINDOW = asm_config_pkg::WINDOW;

  // SCAN
  // Chains are stitched after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 2'b00;

  // INPUT REGISTERS
  // Every input is registered at the edge, because the top takes most of the period on its side.
  logic         beat_valid;
  logic [1:0]   beat_ctx;
  logic [1:0]   beat_kind;
  logic [127:0] beat_data;
  logic [2:0]   errors_allowed;
  logic [1:0]   result_valid;
  logic [1:0]   result_pair;
  logic [1:0]   result_end;
  logic [11:0]  result_read_adv;
  logic [13:0]  result_ref_adv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid      <= 1'b0;
      beat_ctx        <= 2'd0;
      beat_kind       <= 2'd0;
      errors_allowed  <= 3'd0;
      result_valid    <= 2'd0;
      result_pair     <= 2'd0;
      result_end      <= 2'd0;
      result_read_adv <= 12'd0;
      result_ref_adv  <= 14'd0;
    end else begin
      beat_valid      <= bcast_valid;
      beat_ctx        <= bcast_ctx;
      beat_kind       <= bcast_kind;
      errors_allowed  <= k;
      result_valid    <= tb_valid;
      result_pair     <= tb_pair;
      result_end      <= tb_end;
      result_read_adv <= tb_read_adv;
      result_ref_adv  <= tb_ref_adv;
    end
  end

  // The beat data register is gated on bcast_valid and cleared through its data in reset. The beat
  // slots clear from it on the second reset cycle.
  logic beat_clock;

  asm_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (bcast_valid || !rst_n),
    .test_enable(scan_en),
    .gclk       (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= bcast_data & {128{rst_n}};
  end

  for (genvar j = 0; j < 2; j++) begin : g_lane

    // LANE
    logic         lane_beat;
    logic         band_valid_next;
    logic [6:0]   band_addr_next;
    logic [127:0] band_word_next;
    logic         win_valid_next;
    logic [15:0]  win_info_next;
    logic         credit_valid_next;
    logic         credit_pair_next;
    logic [1:0]   credit_kind_next;
    logic         busy_next;

    assign lane_beat = beat_valid && (beat_ctx[1] == j[0]);

    asm_lane #(
      .WINDOW(WINDOW)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .beat_valid  (lane_beat),
      .beat_pair   (beat_ctx[0]),
      .beat_kind   (beat_kind),
      .beat_data   (beat_data),
      .k           (errors_allowed),
      .tb_valid    (result_valid[j]),
      .tb_pair     (result_pair[j]),
      .tb_end      (result_end[j]),
      .tb_read_adv (result_read_adv[6 * j +: 6]),
      .tb_ref_adv  (result_ref_adv[7 * j +: 7]),
      .band_valid  (band_valid_next),
      .band_addr   (band_addr_next),
      .band_word   (band_word_next),
      .win_valid   (win_valid_next),
      .win_info    (win_info_next),
      .credit_valid(credit_valid_next),
      .credit_pair (credit_pair_next),
      .credit_kind (credit_kind_next),
      .busy        (busy_next)
    );

    // OUTPUT REGISTERS
    // Fields are 0 whenever their valid is low, so a clamped output equals an idle one.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        band_valid[j]           <= 1'b0;
        band_addr[7 * j +: 7]   <= 7'd0;
        win_valid[j]            <= 1'b0;
        win_info[16 * j +: 16]  <= 16'd0;
        credit_valid[j]         <= 1'b0;
        credit_pair[j]          <= 1'b0;
        credit_kind[2 * j +: 2] <= 2'd0;
        lane_busy[j]            <= 1'b0;
      end else begin
        band_valid[j]           <= band_valid_next;
        band_addr[7 * j +: 7]   <= band_valid_next ? band_addr_next : 7'd0;
        win_valid[j]            <= win_valid_next;
        win_info[16 * j +: 16]  <= win_valid_next ? win_info_next : 16'd0;
        credit_valid[j]         <= credit_valid_next;
        credit_pair[j]          <= credit_valid_next && credit_pair_next;
        credit_kind[2 * j +: 2] <= credit_valid_next ? credit_kind_next : 2'd0;
        lane_busy[j]            <= busy_next;
      end
    end

    logic         band_clock;
    logic         band_load;
    logic [127:0] band_word;

    assign band_load = band_valid_next && rst_n;

    asm_clock_gate u_band_gate (
      .clk        (clk),
      .enable     (band_valid_next || band_valid[j] || !rst_n),
      .test_enable(scan_en),
      .gclk       (band_clock)
    );

    always_ff @(posedge band_clock) begin
      band_word <= band_word_next & {128{band_load}};
    end

    assign band_data[128 * j +: 128] = band_word;
  end

endmodule
