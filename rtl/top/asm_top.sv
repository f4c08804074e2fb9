// Top of the approximate-match array: eight tiles on the switched rail and their always-on slices.
module asm_top (
  input  logic         clk,
  input  logic         clk_axi,
  input  logic         rst_n,
  input  logic         rst_axi_n,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [127:0] fetch_data,
  input  logic [4:0]   fetch_ctx,
  input  logic [1:0]   fetch_kind,
  output logic         fetch_credit_valid,
  output logic [4:0]   fetch_credit_ctx,
  output logic [1:0]   fetch_credit_kind,

  output logic         edit_valid,
  input  logic         edit_ready,
  output logic [63:0]  edit_data,
  output logic         edit_last,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         rail_req,
  input  logic         rail_ack,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Window width of the build (rtl/common/asm_config_pkg.sv).
  localparam int WINDOW = asm_config_pkg::WINDOW;

  // RESET SYNCHRONISERS
  // The core reset's second stage is built once for each group of loads: 0 the configuration port,
  // 1 the registers, 2 the sequencer, 3 the receiver, 4 the arbiter, 5 + t slice t.
  localparam int CORE_RESETS = 13;

  logic [CORE_RESETS-1:0] core_rst_n;
  logic                   axi_rst_n;

  asm_reset_sync #(
    .COPIES(CORE_RESETS)
  ) u_core_reset_sync (
    .clk(clk),
    .in (rst_n),
    .out(core_rst_n)
  );

  asm_sync #(
    .WIDTH(1)
  ) u_axi_reset_sync (
    .clk  (clk_axi),
    .rst_n(1'b1),
    .in   (rst_axi_n),
    .out  (axi_rst_n)
  );

  // CONFIGURATION PORT
  logic        axi_hold;
  logic        core_hold;
  logic        wr_toggle;
  logic [11:2] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        wr_done_toggle;
  logic        wr_error;
  logic        rd_toggle;
  logic [11:2] rd_addr;
  logic        rd_done_toggle;
  logic [31:0] rd_data;
  logic        rd_error;

  asm_axi_lite u_axi (
    .clk_axi       (clk_axi),
    .rst_n         (axi_rst_n),
    .core_rst_n    (core_rst_n[0]),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_hold      (axi_hold),
    .core_hold     (core_hold),
    .wr_toggle     (wr_toggle),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_done_toggle(wr_done_toggle),
    .wr_error      (wr_error),
    .rd_toggle     (rd_toggle),
    .rd_addr       (rd_addr),
    .rd_done_toggle(rd_done_toggle),
    .rd_data       (rd_data),
    .rd_error      (rd_error)
  );

  logic        array_on;
  logic [2:0]  k;
  logic [7:0]  power_cycles;
  logic [15:0] rail_holdoff;
  logic        error_clear;
  logic [2:0]  power_state;
  logic        ack_synced;
  logic        rail_error;
  logic        link_open;
  logic        array_busy;
  logic        link_job_end;
  logic        dropped_inc;

  // per tile, tile t at [t]
  logic [7:0]            slice_busy;
  logic [7:0]            slice_win_inc;
  logic [7:0][6:0]       slice_bases_inc;
  logic [7:0][1:0]       slice_credit_valid;
  logic [7:0][1:0][4:0]  slice_credit_ctx;
  logic [7:0][1:0][1:0]  slice_credit_kind;
  logic [7:0][1:0]       slice_end_valid;
  logic [7:0][1:0][4:0]  slice_end_ctx;

  asm_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n[1]),
    .axi_rst_n     (axi_rst_n),
    .axi_hold      (axi_hold),
    .core_hold     (core_hold),
    .wr_toggle     (wr_toggle),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_done_toggle(wr_done_toggle),
    .wr_error      (wr_error),
    .rd_toggle     (rd_toggle),
    .rd_addr       (rd_addr),
    .rd_done_toggle(rd_done_toggle),
    .rd_data       (rd_data),
    .rd_error      (rd_error),
    .array_on      (array_on),
    .k             (k),
    .power_cycles  (power_cycles),
    .rail_holdoff  (rail_holdoff),
    .error_clear   (error_clear),
    .power_state   (power_state),
    .ack_synced    (ack_synced),
    .rail_error    (rail_error),
    .link_open     (link_open),
    .array_busy    (array_busy),
    .job_end       (slice_end_valid),
    .link_job_end  (link_job_end),
    .window_inc    (slice_win_inc),
    .bases_inc     (slice_bases_inc),
    .dropped_inc   (dropped_inc)
  );

  // POWER SEQUENCER
  logic clamp_en;
  logic force_en;
  logic tile_rst_n;
  logic tile_clk_en;
  logic array_rst_n;
  logic rail_lost;
  logic job_idle;

  assign array_busy = (slice_busy != '0) || !job_idle;

  asm_power_seq u_power_seq (
    .clk         (clk),
    .rst_n       (core_rst_n[2]),
    .array_on    (array_on),
    .power_cycles(power_cycles),
    .rail_holdoff(rail_holdoff),
    .error_clear (error_clear),
    .job_idle    (job_idle),
    .array_idle  (slice_busy == '0),
    .rail_ack    (rail_ack),
    .rail_req    (rail_req),
    .scan_mode   (scan_mode),
    .clamp_en    (clamp_en),
    .force_en    (force_en),
    .tile_rst_n  (tile_rst_n),
    .tile_clk_en (tile_clk_en),
    .link_open   (link_open),
    .array_rst_n (array_rst_n),
    .rail_lost   (rail_lost),
    .state_code  (power_state),
    .ack_synced  (ack_synced),
    .rail_error  (rail_error)
  );

  // READ LINK RECEIVER
  logic         bc_valid;
  logic [4:0]   bc_ctx;
  logic [1:0]   bc_kind;
  logic [127:0] bc_data;

  logic [8:0]        rec_valid;
  logic [8:0]        rec_ready;
  logic [8:0][63:0]  rec_data;
  logic [8:0]        rec_last;
  logic              link_sent;
  logic [4:0]        tag_ctx;
  logic [15:0]       tag_value;

  asm_link_in u_link_in (
    .clk               (clk),
    .rst_n             (core_rst_n[3]),
    .array_rst_n       (array_rst_n),
    .link_open         (link_open),
    .rail_lost         (rail_lost),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_data        (fetch_data),
    .fetch_ctx         (fetch_ctx),
    .fetch_kind        (fetch_kind),
    .fetch_credit_valid(fetch_credit_valid),
    .fetch_credit_ctx  (fetch_credit_ctx),
    .fetch_credit_kind (fetch_credit_kind),
    .bc_valid          (bc_valid),
    .bc_ctx            (bc_ctx),
    .bc_kind           (bc_kind),
    .bc_data           (bc_data),
    .lane_credit_valid (slice_credit_valid),
    .lane_credit_ctx   (slice_credit_ctx),
    .lane_credit_kind  (slice_credit_kind),
    .end_valid         (slice_end_valid),
    .end_ctx           (slice_end_ctx),
    .rec_valid         (rec_valid[8]),
    .rec_ready         (rec_ready[8]),
    .rec_data          (rec_data[8]),
    .rec_last          (rec_last[8]),
    .rec_sent          (link_sent),
    .tag_ctx           (tag_ctx),
    .tag_value         (tag_value),
    .job_idle          (job_idle),
    .job_end           (link_job_end),
    .dropped_inc       (dropped_inc)
  );

  // RESULT LINK ARBITER
  asm_edit_out u_edit_out (
    .clk        (clk),
    .rst_n      (core_rst_n[4]),
    .array_rst_n(array_rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .link_sent  (link_sent),
    .tag_ctx    (tag_ctx),
    .tag_value  (tag_value),
    .edit_valid (edit_valid),
    .edit_ready (edit_ready),
    .edit_data  (edit_data),
    .edit_last  (edit_last)
  );

  // BROADCAST PIPELINE
  // Each slice owns one register of the path and passes it on, in floorplan order from the read
  // link pins: up the left strips (tiles 4, 2, 0), across, and down the right strips (tiles 1, 3,
  // 5, 6, 7). Position s of that order drives stage s.
  logic [7:0]        stage_valid;
  logic [7:0][4:0]   stage_ctx;
  logic [7:0][1:0]   stage_kind;
  logic [7:0][127:0] stage_data;     // complement of the link's data at stages 0, 2, 4 and 6
  logic [135:0]      broadcast_end_unused;

  assign broadcast_end_unused = {stage_valid[7], stage_ctx[7], stage_kind[7], stage_data[7]};

  // TILE CLOCKS
  logic [7:0] tile_clk;
  logic [7:0] tile_clk_en_t;       // the sequencer's enable, registered in slice t
  logic [7:0] tile_rst_n_t;        // the sequencer's tile reset, registered in slice t

  for (genvar t = 0; t < 8; t++) begin : g_tile_clock
    asm_clock_gate u_gate (
      .clk        (clk),
      .enable     (tile_clk_en_t[t]),
      .test_enable(scan_en),
      .gclk       (tile_clk[t])
    );
  end

  // TILE BOUNDARY, tile t at [t]
  logic [7:0]             tile_bcast_valid;
  logic [7:0][1:0]        tile_bcast_ctx;
  logic [7:0][1:0]        tile_bcast_kind;
  logic [7:0][127:0]      tile_bcast_data;
  logic [7:0][2:0]        tile_k;
  logic [7:0][1:0]        tile_tb_valid;
  logic [7:0][1:0]        tile_tb_pair;
  logic [7:0][1:0]        tile_tb_end;
  logic [7:0][1:0][5:0]   tile_tb_read_adv;
  logic [7:0][1:0][6:0]   tile_tb_ref_adv;
  logic [7:0]             tile_scan_en;
  logic [7:0][1:0]        tile_scan_in;
  logic [7:0][1:0]        tile_band_valid;
  logic [7:0][1:0][6:0]   tile_band_addr;
  logic [7:0][1:0][127:0] tile_band_data;
  logic [7:0][1:0]        tile_win_valid;
  logic [7:0][1:0][15:0]  tile_win_info;
  logic [7:0][1:0]        tile_credit_valid;
  logic [7:0][1:0]        tile_credit_pair;
  logic [7:0][1:0][1:0]   tile_credit_kind;
  logic [7:0][1:0]        tile_lane_busy;
  logic [7:0][1:0]        tile_scan_out;

  // TILE 0, broadcast stage 2
  asm_tile u_tile0 (
    .clk         (tile_clk[0]),
    .rst_n       (tile_rst_n_t[0]),
    .bcast_valid (tile_bcast_valid[0]),
    .bcast_ctx   (tile_bcast_ctx[0]),
    .bcast_kind  (tile_bcast_kind[0]),
    .bcast_data  (tile_bcast_data[0]),
    .k           (tile_k[0]),
    .tb_valid    (tile_tb_valid[0]),
    .tb_pair     (tile_tb_pair[0]),
    .tb_end      (tile_tb_end[0]),
    .tb_read_adv (tile_tb_read_adv[0]),
    .tb_ref_adv  (tile_tb_ref_adv[0]),
    .band_valid  (tile_band_valid[0]),
    .band_addr   (tile_band_addr[0]),
    .band_data   (tile_band_data[0]),
    .win_valid   (tile_win_valid[0]),
    .win_info    (tile_win_info[0]),
    .credit_valid(tile_credit_valid[0]),
    .credit_pair (tile_credit_pair[0]),
    .credit_kind (tile_credit_kind[0]),
    .lane_busy   (tile_lane_busy[0]),
    .scan_en     (tile_scan_en[0]),
    .scan_in     (tile_scan_in[0]),
    .scan_out    (tile_scan_out[0])
  );

  asm_slice #(
    .TILE          (0),
    .WINDOW        (WINDOW),
    .BCAST_INVERTED(1'b0)
  ) u_slice0 (
    .clk              (clk),
    .rst_n            (core_rst_n[5]),
    .array_rst_n      (array_rst_n),
    .clamp_en         (clamp_en),
    .force_en         (force_en),
    .k                (k),
    .seq_tile_rst_n   (tile_rst_n),
    .seq_tile_clk_en  (tile_clk_en),
    .bc_valid         (stage_valid[1]),
    .bc_ctx           (stage_ctx[1]),
    .bc_kind          (stage_kind[1]),
    .bc_data          (stage_data[1]),
    .bc_next_valid    (stage_valid[2]),
    .bc_next_ctx      (stage_ctx[2]),
    .bc_next_kind     (stage_kind[2]),
    .bc_next_data     (stage_data[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .tile_rst_n       (tile_rst_n_t[0]),
    .tile_clk_en      (tile_clk_en_t[0]),
    .tile_bcast_valid (tile_bcast_valid[0]),
    .tile_bcast_ctx   (tile_bcast_ctx[0]),
    .tile_bcast_kind  (tile_bcast_kind[0]),
    .tile_bcast_data  (tile_bcast_data[0]),
    .tile_k           (tile_k[0]),
    .tile_tb_valid    (tile_tb_valid[0]),
    .tile_tb_pair     (tile_tb_pair[0]),
    .tile_tb_end      (tile_tb_end[0]),
    .tile_tb_read_adv (tile_tb_read_adv[0]),
    .tile_tb_ref_adv  (tile_tb_ref_adv[0]),
    .tile_scan_en     (tile_scan_en[0]),
    .tile_scan_in     (tile_scan_in[0]),
    .tile_band_valid  (tile_band_valid[0]),
    .tile_band_addr   (tile_band_addr[0]),
    .tile_band_data   (tile_band_data[0]),
    .tile_win_valid   (tile_win_valid[0]),
    .tile_win_info    (tile_win_info[0]),
    .tile_credit_valid(tile_credit_valid[0]),
    .tile_credit_pair (tile_credit_pair[0]),
    .tile_credit_kind (tile_credit_kind[0]),
    .tile_lane_busy   (tile_lane_busy[0]),
    .tile_scan_out    (tile_scan_out[0]),
    .rec_valid        (rec_valid[0]),
    .rec_ready        (rec_ready[0]),
    .rec_data         (rec_data[0]),
    .rec_last         (rec_last[0]),
    .credit_valid     (slice_credit_valid[0]),
    .credit_ctx       (slice_credit_ctx[0]),
    .credit_kind      (slice_credit_kind[0]),
    .end_valid        (slice_end_valid[0]),
    .end_ctx          (slice_end_ctx[0]),
    .busy             (slice_busy[0]),
    .win_inc          (slice_win_inc[0]),
    .bases_inc        (slice_bases_inc[0])
  );

  // TILE 1, broadcast stage 3
  asm_tile u_tile1 (
    .clk         (tile_clk[1]),
    .rst_n       (tile_rst_n_t[1]),
    .bcast_valid (tile_bcast_valid[1]),
    .bcast_ctx   (tile_bcast_ctx[1]),
    .bcast_kind  (tile_bcast_kind[1]),
    .bcast_data  (tile_bcast_data[1]),
    .k           (tile_k[1]),
    .tb_valid    (tile_tb_valid[1]),
    .tb_pair     (tile_tb_pair[1]),
    .tb_end      (tile_tb_end[1]),
    .tb_read_adv (tile_tb_read_adv[1]),
    .tb_ref_adv  (tile_tb_ref_adv[1]),
    .band_valid  (tile_band_valid[1]),
    .band_addr   (tile_band_addr[1]),
    .band_data   (tile_band_data[1]),
    .win_valid   (tile_win_valid[1]),
    .win_info    (tile_win_info[1]),
    .credit_valid(tile_credit_valid[1]),
    .credit_pair (tile_credit_pair[1]),
    .credit_kind (tile_credit_kind[1]),
    .lane_busy   (tile_lane_busy[1]),
    .scan_en     (tile_scan_en[1]),
    .scan_in     (tile_scan_in[1]),
    .scan_out    (tile_scan_out[1])
  );

  asm_slice #(
    .TILE          (1),
    .WINDOW        (WINDOW),
    .BCAST_INVERTED(1'b1)
  ) u_slice1 (
    .clk              (clk),
    .rst_n            (core_rst_n[6]),
    .array_rst_n      (array_rst_n),
    .clamp_en         (clamp_en),
    .force_en         (force_en),
    .k                (k),
    .seq_tile_rst_n   (tile_rst_n),
    .seq_tile_clk_en  (tile_clk_en),
    .bc_valid         (stage_valid[2]),
    .bc_ctx           (stage_ctx[2]),
    .bc_kind          (stage_kind[2]),
    .bc_data          (stage_data[2]),
    .bc_next_valid    (stage_valid[3]),
    .bc_next_ctx      (stage_ctx[3]),
    .bc_next_kind     (stage_kind[3]),
    .bc_next_data     (stage_data[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .tile_rst_n       (tile_rst_n_t[1]),
    .tile_clk_en      (tile_clk_en_t[1]),
    .tile_bcast_valid (tile_bcast_valid[1]),
    .tile_bcast_ctx   (tile_bcast_ctx[1]),
    .tile_bcast_kind  (tile_bcast_kind[1]),
    .tile_bcast_data  (tile_bcast_data[1]),
    .tile_k           (tile_k[1]),
    .tile_tb_valid    (tile_tb_valid[1]),
    .tile_tb_pair     (tile_tb_pair[1]),
    .tile_tb_end      (tile_tb_end[1]),
    .tile_tb_read_adv (tile_tb_read_adv[1]),
    .tile_tb_ref_adv  (tile_tb_ref_adv[1]),
    .tile_scan_en     (tile_scan_en[1]),
    .tile_scan_in     (tile_scan_in[1]),
    .tile_band_valid  (tile_band_valid[1]),
    .tile_band_addr   (tile_band_addr[1]),
    .tile_band_data   (tile_band_data[1]),
    .tile_win_valid   (tile_win_valid[1]),
    .tile_win_info    (tile_win_info[1]),
    .tile_credit_valid(tile_credit_valid[1]),
    .tile_credit_pair (tile_credit_pair[1]),
    .tile_credit_kind (tile_credit_kind[1]),
    .tile_lane_busy   (tile_lane_busy[1]),
    .tile_scan_out    (tile_scan_out[1]),
    .rec_valid        (rec_valid[1]),
    .rec_ready        (rec_ready[1]),
    .rec_data         (rec_data[1]),
    .rec_last         (rec_last[1]),
    .credit_valid     (slice_credit_valid[1]),
    .credit_ctx       (slice_credit_ctx[1]),
    .credit_kind      (slice_credit_kind[1]),
    .end_valid        (slice_end_valid[1]),
    .end_ctx          (slice_end_ctx[1]),
    .busy             (slice_busy[1]),
    .win_inc          (slice_win_inc[1]),
    .bases_inc        (slice_bases_inc[1])
  );

  // TILE 2, broadcast stage 1
  asm_tile u_tile2 (
    .clk         (tile_clk[2]),
    .rst_n       (tile_rst_n_t[2]),
    .bcast_valid (tile_bcast_valid[2]),
    .bcast_ctx   (tile_bcast_ctx[2]),
    .bcast_kind  (tile_bcast_kind[2]),
    .bcast_data  (tile_bcast_data[2]),
    .k           (tile_k[2]),
    .tb_valid    (tile_tb_valid[2]),
    .tb_pair     (tile_tb_pair[2]),
    .tb_end      (tile_tb_end[2]),
    .tb_read_adv (tile_tb_read_adv[2]),
    .tb_ref_adv  (tile_tb_ref_adv[2]),
    .band_valid  (tile_band_valid[2]),
    .band_addr   (tile_band_addr[2]),
    .band_data   (tile_band_data[2]),
    .win_valid   (tile_win_valid[2]),
    .win_info    (tile_win_info[2]),
    .credit_valid(tile_credit_valid[2]),
    .credit_pair (tile_credit_pair[2]),
    .credit_kind (tile_credit_kind[2]),
    .lane_busy   (tile_lane_busy[2]),
    .scan_en     (tile_scan_en[2]),
    .scan_in     (tile_scan_in[2]),
    .scan_out    (tile_scan_out[2])
  );

  asm_slice #(
    .TILE          (2),
    .WINDOW        (WINDOW),
    .BCAST_INVERTED(1'b1)
  ) u_slice2 (
    .clk              (clk),
    .rst_n            (core_rst_n[7]),
    .array_rst_n      (array_rst_n),
    .clamp_en         (clamp_en),
    .force_en         (force_en),
    .k                (k),
    .seq_tile_rst_n   (tile_rst_n),
    .seq_tile_clk_en  (tile_clk_en),
    .bc_valid         (stage_valid[0]),
    .bc_ctx           (stage_ctx[0]),
    .bc_kind          (stage_kind[0]),
    .bc_data          (stage_data[0]),
    .bc_next_valid    (stage_valid[1]),
    .bc_next_ctx      (stage_ctx[1]),
    .bc_next_kind     (stage_kind[1]),
    .bc_next_data     (stage_data[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .tile_rst_n       (tile_rst_n_t[2]),
    .tile_clk_en      (tile_clk_en_t[2]),
    .tile_bcast_valid (tile_bcast_valid[2]),
    .tile_bcast_ctx   (tile_bcast_ctx[2]),
    .tile_bcast_kind  (tile_bcast_kind[2]),
    .tile_bcast_data  (tile_bcast_data[2]),
    .tile_k           (tile_k[2]),
    .tile_tb_valid    (tile_tb_valid[2]),
    .tile_tb_pair     (tile_tb_pair[2]),
    .tile_tb_end      (tile_tb_end[2]),
    .tile_tb_read_adv (tile_tb_read_adv[2]),
    .tile_tb_ref_adv  (tile_tb_ref_adv[2]),
    .tile_scan_en     (tile_scan_en[2]),
    .tile_scan_in     (tile_scan_in[2]),
    .tile_band_valid  (tile_band_valid[2]),
    .tile_band_addr   (tile_band_addr[2]),
    .tile_band_data   (tile_band_data[2]),
    .tile_win_valid   (tile_win_valid[2]),
    .tile_win_info    (tile_win_info[2]),
    .tile_credit_valid(tile_credit_valid[2]),
    .tile_credit_pair (tile_credit_pair[2]),
    .tile_credit_kind (tile_credit_kind[2]),
    .tile_lane_busy   (tile_lane_busy[2]),
    .tile_scan_out    (tile_scan_out[2]),
    .rec_valid        (rec_valid[2]),
    .rec_ready        (rec_ready[2]),
    .rec_data         (rec_data[2]),
    .rec_last         (rec_last[2]),
    .credit_valid     (slice_credit_valid[2]),
    .credit_ctx       (slice_credit_ctx[2]),
    .credit_kind      (slice_credit_kind[2]),
    .end_valid        (slice_end_valid[2]),
    .end_ctx          (slice_end_ctx[2]),
    .busy             (slice_busy[2]),
    .win_inc          (slice_win_inc[2]),
    .bases_inc        (slice_bases_inc[2])
  );

  // TILE 3, broadcast stage 4
  asm_tile u_tile3 (
    .clk         (tile_clk[3]),
    .rst_n       (tile_rst_n_t[3]),
    .bcast_valid (tile_bcast_valid[3]),
    .bcast_ctx   (tile_bcast_ctx[3]),
    .bcast_kind  (tile_bcast_kind[3]),
    .bcast_data  (tile_bcast_data[3]),
    .k           (tile_k[3]),
    .tb_valid    (tile_tb_valid[3]),
    .tb_pair     (tile_tb_pair[3]),
    .tb_end      (tile_tb_end[3]),
    .tb_read_adv (tile_tb_read_adv[3]),
    .tb_ref_adv  (tile_tb_ref_adv[3]),
    .band_valid  (tile_band_valid[3]),
    .band_addr   (tile_band_addr[3]),
    .band_data   (tile_band_data[3]),
    .win_valid   (tile_win_valid[3]),
    .win_info    (tile_win_info[3]),
    .credit_valid(tile_credit_valid[3]),
    .credit_pair (tile_credit_pair[3]),
    .credit_kind (tile_credit_kind[3]),
    .lane_busy   (tile_lane_busy[3]),
    .scan_en     (tile_scan_en[3]),
    .scan_in     (tile_scan_in[3]),
    .scan_out    (tile_scan_out[3])
  );

  asm_slice #(
    .TILE          (3),
    .WINDOW        (WINDOW),
    .BCAST_INVERTED(1'b0)
  ) u_slice3 (
    .clk              (clk),
    .rst_n            (core_rst_n[8]),
    .array_rst_n      (array_rst_n),
    .clamp_en         (clamp_en),
    .force_en         (force_en),
    .k                (k),
    .seq_tile_rst_n   (tile_rst_n),
    .seq_tile_clk_en  (tile_clk_en),
    .bc_valid         (stage_valid[3]),
    .bc_ctx           (stage_ctx[3]),
    .bc_kind          (stage_kind[3]),
    .bc_data          (stage_data[3]),
    .bc_next_valid    (stage_valid[4]),
    .bc_next_ctx      (stage_ctx[4]),
    .bc_next_kind     (stage_kind[4]),
    .bc_next_data     (stage_data[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .tile_rst_n       (tile_rst_n_t[3]),
    .tile_clk_en      (tile_clk_en_t[3]),
    .tile_bcast_valid (tile_bcast_valid[3]),
    .tile_bcast_ctx   (tile_bcast_ctx[3]),
    .tile_bcast_kind  (tile_bcast_kind[3]),
    .tile_bcast_data  (tile_bcast_data[3]),
    .tile_k           (tile_k[3]),
    .tile_tb_valid    (tile_tb_valid[3]),
    .tile_tb_pair     (tile_tb_pair[3]),
    .tile_tb_end      (tile_tb_end[3]),
    .tile_tb_read_adv (tile_tb_read_adv[3]),
    .tile_tb_ref_adv  (tile_tb_ref_adv[3]),
    .tile_scan_en     (tile_scan_en[3]),
    .tile_scan_in     (tile_scan_in[3]),
    .tile_band_valid  (tile_band_valid[3]),
    .tile_band_addr   (tile_band_addr[3]),
    .tile_band_data   (tile_band_data[3]),
    .tile_win_valid   (tile_win_valid[3]),
    .tile_win_info    (tile_win_info[3]),
    .tile_credit_valid(tile_credit_valid[3]),
    .tile_credit_pair (tile_credit_pair[3]),
    .tile_credit_kind (tile_credit_kind[3]),
    .tile_lane_busy   (tile_lane_busy[3]),
    .tile_scan_out    (tile_scan_out[3]),
    .rec_valid        (rec_valid[3]),
    .rec_ready        (rec_ready[3]),
    .rec_data         (rec_data[3]),
    .rec_last         (rec_last[3]),
    .credit_valid     (slice_credit_valid[3]),
    .credit_ctx       (slice_credit_ctx[3]),
    .credit_kind      (slice_credit_kind[3]),
    .end_valid        (slice_end_valid[3]),
    .end_ctx          (slice_end_ctx[3]),
    .busy             (slice_busy[3]),
    .win_inc          (slice_win_inc[3]),
    .bases_inc        (slice_bases_inc[3])
  );

  // TILE 4, broadcast stage 0
  asm_tile u_tile4 (
    .clk         (tile_clk[4]),
    .rst_n       (tile_rst_n_t[4]),
    .bcast_valid (tile_bcast_valid[4]),
    .bcast_ctx   (tile_bcast_ctx[4]),
    .bcast_kind  (tile_bcast_kind[4]),
    .bcast_data  (tile_bcast_data[4]),
    .k           (tile_k[4]),
    .tb_valid    (tile_tb_valid[4]),
    .tb_pair     (tile_tb_pair[4]),
    .tb_end      (tile_tb_end[4]),
    .tb_read_adv (tile_tb_read_adv[4]),
    .tb_ref_adv  (tile_tb_ref_adv[4]),
    .band_valid  (tile_band_valid[4]),
    .band_addr   (tile_band_addr[4]),
    .band_data   (tile_band_data[4]),
    .win_valid   (tile_win_valid[4]),
    .win_info    (tile_win_info[4]),
    .credit_valid(tile_credit_valid[4]),
    .credit_pair (tile_credit_pair[4]),
    .credit_kind (tile_credit_kind[4]),
    .lane_busy   (tile_lane_busy[4]),
    .scan_en     (tile_scan_en[4]),
    .scan_in     (tile_scan_in[4]),
    .scan_out    (tile_scan_out[4])
  );

  asm_slice #(
    .TILE          (4),
    .WINDOW        (WINDOW),
    .BCAST_INVERTED(1'b0)
  ) u_slice4 (
    .clk              (clk),
    .rst_n            (core_rst_n[9]),
    .array_rst_n      (array_rst_n),
    .clamp_en         (clamp_en),
    .force_en         (force_en),
    .k                (k),
    .seq_tile_rst_n   (tile_rst_n),
    .seq_tile_clk_en  (tile_clk_en),
    .bc_valid         (bc_valid),
    .bc_ctx           (bc_ctx),
    .bc_kind          (bc_kind),
    .bc_data          (bc_data),
    .bc_next_valid    (stage_valid[0]),
    .bc_next_ctx      (stage_ctx[0]),
    .bc_next_kind     (stage_kind[0]),
    .bc_next_data     (stage_data[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .tile_rst_n       (tile_rst_n_t[4]),
    .tile_clk_en      (tile_clk_en_t[4]),
    .tile_bcast_valid (tile_bcast_valid[4]),
    .tile_bcast_ctx   (tile_bcast_ctx[4]),
    .tile_bcast_kind  (tile_bcast_kind[4]),
    .tile_bcast_data  (tile_bcast_data[4]),
    .tile_k           (tile_k[4]),
    .tile_tb_valid    (tile_tb_valid[4]),
    .tile_tb_pair     (tile_tb_pair[4]),
    .tile_tb_end      (tile_tb_end[4]),
    .tile_tb_read_adv (tile_tb_read_adv[4]),
    .tile_tb_ref_adv  (tile_tb_ref_adv[4]),
    .tile_scan_en     (tile_scan_en[4]),
    .tile_scan_in     (tile_scan_in[4]),
    .tile_band_valid  (tile_band_valid[4]),
    .tile_band_addr   (tile_band_addr[4]),
    .tile_band_data   (tile_band_data[4]),
    .tile_win_valid   (tile_win_valid[4]),
    .tile_win_info    (tile_win_info[4]),
    .tile_credit_valid(tile_credit_valid[4]),
    .tile_credit_pair (tile_credit_pair[4]),
    .tile_credit_kind (tile_credit_kind[4]),
    .tile_lane_busy   (tile_lane_busy[4]),
    .tile_scan_out    (tile_scan_out[4]),
    .rec_valid        (rec_valid[4]),
    .rec_ready        (rec_ready[4]),
    .rec_data         (rec_data[4]),
    .rec_last         (rec_last[4]),
    .credit_valid     (slice_credit_valid[4]),
    .credit_ctx       (slice_credit_ctx[4]),
    .credit_kind      (slice_credit_kind[4]),
    .end_valid        (slice_end_valid[4]),
    .end_ctx          (slice_end_ctx[4]),
    .busy             (slice_busy[4]),
    .win_inc          (slice_win_inc[4]),
    .bases_inc        (slice_bases_inc[4])
  );

  // TILE 5, broadcast stage 5
  asm_tile u_tile5 (
    .clk         (tile_clk[5]),
    .rst_n       (tile_rst_n_t[5]),
    .bcast_valid (tile_bcast_valid[5]),
    .bcast_ctx   (tile_bcast_ctx[5]),
    .bcast_kind  (tile_bcast_kind[5]),
    .bcast_data  (tile_bcast_data[5]),
    .k           (tile_k[5]),
    .tb_valid    (tile_tb_valid[5]),
    .tb_pair     (tile_tb_pair[5]),
    .tb_end      (tile_tb_end[5]),
    .tb_read_adv (tile_tb_read_adv[5]),
    .tb_ref_adv  (tile_tb_ref_adv[5]),
    .band_valid  (tile_band_valid[5]),
    .band_addr   (tile_band_addr[5]),
    .band_data   (tile_band_data[5]),
    .win_valid   (tile_win_valid[5]),
    .win_info    (tile_win_info[5]),
    .credit_valid(tile_credit_valid[5]),
    .credit_pair (tile_credit_pair[5]),
    .credit_kind (tile_credit_kind[5]),
    .lane_busy   (tile_lane_busy[5]),
    .scan_en     (tile_scan_en[5]),
    .scan_in     (tile_scan_in[5]),
    .scan_out    (tile_scan_out[5])
  );

  asm_slice #(
    .TILE          (5),
    .WINDOW        (WINDOW),
    .BCAST_INVERTED(1'b1)
  ) u_slice5 (
    .clk              (clk),
    .rst_n            (core_rst_n[10]),
    .array_rst_n      (array_rst_n),
    .clamp_en         (clamp_en),
    .force_en         (force_en),
    .k                (k),
    .seq_tile_rst_n   (tile_rst_n),
    .seq_tile_clk_en  (tile_clk_en),
    .bc_valid         (stage_valid[4]),
    .bc_ctx           (stage_ctx[4]),
    .bc_kind          (stage_kind[4]),
    .bc_data          (stage_data[4]),
    .bc_next_valid    (stage_valid[5]),
    .bc_next_ctx      (stage_ctx[5]),
    .bc_next_kind     (stage_kind[5]),
    .bc_next_data     (stage_data[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .tile_rst_n       (tile_rst_n_t[5]),
    .tile_clk_en      (tile_clk_en_t[5]),
    .tile_bcast_valid (tile_bcast_valid[5]),
    .tile_bcast_ctx   (tile_bcast_ctx[5]),
    .tile_bcast_kind  (tile_bcast_kind[5]),
    .tile_bcast_data  (tile_bcast_data[5]),
    .tile_k           (tile_k[5]),
    .tile_tb_valid    (tile_tb_valid[5]),
    .tile_tb_pair     (tile_tb_pair[5]),
    .tile_tb_end      (tile_tb_end[5]),
    .tile_tb_read_adv (tile_tb_read_adv[5]),
    .tile_tb_ref_adv  (tile_tb_ref_adv[5]),
    .tile_scan_en     (tile_scan_en[5]),
    .tile_scan_in     (tile_scan_in[5]),
    .tile_band_valid  (tile_band_valid[5]),
    .tile_band_addr   (tile_band_addr[5]),
    .tile_band_data   (tile_band_data[5]),
    .tile_win_valid   (tile_win_valid[5]),
    .tile_win_info    (tile_win_info[5]),
    .tile_credit_valid(tile_credit_valid[5]),
    .tile_credit_pair (tile_credit_pair[5]),
    .tile_credit_kind (tile_credit_kind[5]),
    .tile_lane_busy   (tile_lane_busy[5]),
    .tile_scan_out    (tile_scan_out[5]),
    .rec_valid        (rec_valid[5]),
    .rec_ready        (rec_ready[5]),
    .rec_data         (rec_data[5]),
    .rec_last         (rec_last[5]),
    .credit_valid     (slice_credit_valid[5]),
    .credit_ctx       (slice_credit_ctx[5]),
    .credit_kind      (slice_credit_kind[5]),
    .end_valid        (slice_end_valid[5]),
    .end_ctx          (slice_end_ctx[5]),
    .busy             (slice_busy[5]),
    .win_inc          (slice_win_inc[5]),
    .bases_inc        (slice_bases_inc[5])
  );

  // TILE 6, broadcast stage 6
  asm_tile u_tile6 (
    .clk         (tile_clk[6]),
    .rst_n       (tile_rst_n_t[6]),
    .bcast_valid (tile_bcast_valid[6]),
    .bcast_ctx   (tile_bcast_ctx[6]),
    .bcast_kind  (tile_bcast_kind[6]),
    .bcast_data  (tile_bcast_data[6]),
    .k           (tile_k[6]),
    .tb_valid    (tile_tb_valid[6]),
    .tb_pair     (tile_tb_pair[6]),
    .tb_end      (tile_tb_end[6]),
    .tb_read_adv (tile_tb_read_adv[6]),
    .tb_ref_adv  (tile_tb_ref_adv[6]),
    .band_valid  (tile_band_valid[6]),
    .band_addr   (tile_band_addr[6]),
    .band_data   (tile_band_data[6]),
    .win_valid   (tile_win_valid[6]),
    .win_info    (tile_win_info[6]),
    .credit_valid(tile_credit_valid[6]),
    .credit_pair (tile_credit_pair[6]),
    .credit_kind (tile_credit_kind[6]),
    .lane_busy   (tile_lane_busy[6]),
    .scan_en     (tile_scan_en[6]),
    .scan_in     (tile_scan_in[6]),
    .scan_out    (tile_scan_out[6])
  );

  asm_slice #(
    .TILE          (6),
    .WINDOW        (WINDOW),
    .BCAST_INVERTED(1'b0)
  ) u_slice6 (
    .clk              (clk),
    .rst_n            (core_rst_n[11]),
    .array_rst_n      (array_rst_n),
    .clamp_en         (clamp_en),
    .force_en         (force_en),
    .k                (k),
    .seq_tile_rst_n   (tile_rst_n),
    .seq_tile_clk_en  (tile_clk_en),
    .bc_valid         (stage_valid[5]),
    .bc_ctx           (stage_ctx[5]),
    .bc_kind          (stage_kind[5]),
    .bc_data          (stage_data[5]),
    .bc_next_valid    (stage_valid[6]),
    .bc_next_ctx      (stage_ctx[6]),
    .bc_next_kind     (stage_kind[6]),
    .bc_next_data     (stage_data[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12]),
    .tile_rst_n       (tile_rst_n_t[6]),
    .tile_clk_en      (tile_clk_en_t[6]),
    .tile_bcast_valid (tile_bcast_valid[6]),
    .tile_bcast_ctx   (tile_bcast_ctx[6]),
    .tile_bcast_kind  (tile_bcast_kind[6]),
    .tile_bcast_data  (tile_bcast_data[6]),
    .tile_k           (tile_k[6]),
    .tile_tb_valid    (tile_tb_valid[6]),
    .tile_tb_pair     (tile_tb_pair[6]),
    .tile_tb_end      (tile_tb_end[6]),
    .tile_tb_read_adv (tile_tb_read_adv[6]),
    .tile_tb_ref_adv  (tile_tb_ref_adv[6]),
    .tile_scan_en     (tile_scan_en[6]),
    .tile_scan_in     (tile_scan_in[6]),
    .tile_band_valid  (tile_band_valid[6]),
    .tile_band_addr   (tile_band_addr[6]),
    .tile_band_data   (tile_band_data[6]),
    .tile_win_valid   (tile_win_valid[6]),
    .tile_win_info    (tile_win_info[6]),
    .tile_credit_valid(tile_credit_valid[6]),
    .tile_credit_pair (tile_credit_pair[6]),
    .tile_credit_kind (tile_credit_kind[6]),
    .tile_lane_busy   (tile_lane_busy[6]),
    .tile_scan_out    (tile_scan_out[6]),
    .rec_valid        (rec_valid[6]),
    .rec_ready        (rec_ready[6]),
    .rec_data         (rec_data[6]),
    .rec_last         (rec_last[6]),
    .credit_valid     (slice_credit_valid[6]),
    .credit_ctx       (slice_credit_ctx[6]),
    .credit_kind      (slice_credit_kind[6]),
    .end_valid        (slice_end_valid[6]),
    .end_ctx          (slice_end_ctx[6]),
    .busy             (slice_busy[6]),
    .win_inc          (slice_win_inc[6]),
    .bases_inc        (slice_bases_inc[6])
  );

  // TILE 7, broadcast stage 7
  asm_tile u_tile7 (
    .clk         (tile_clk[7]),
    .rst_n       (tile_rst_n_t[7]),
    .bcast_valid (tile_bcast_valid[7]),
    .bcast_ctx   (tile_bcast_ctx[7]),
    .bcast_kind  (tile_bcast_kind[7]),
    .bcast_data  (tile_bcast_data[7]),
    .k           (tile_k[7]),
    .tb_valid    (tile_tb_valid[7]),
    .tb_pair     (tile_tb_pair[7]),
    .tb_end      (tile_tb_end[7]),
    .tb_read_adv (tile_tb_read_adv[7]),
    .tb_ref_adv  (tile_tb_ref_adv[7]),
    .band_valid  (tile_band_valid[7]),
    .band_addr   (tile_band_addr[7]),
    .band_data   (tile_band_data[7]),
    .win_valid   (tile_win_valid[7]),
    .win_info    (tile_win_info[7]),
    .credit_valid(tile_credit_valid[7]),
    .credit_pair (tile_credit_pair[7]),
    .credit_kind (tile_credit_kind[7]),
    .lane_busy   (tile_lane_busy[7]),
    .scan_en     (tile_scan_en[7]),
    .scan_in     (tile_scan_in[7]),
    .scan_out    (tile_scan_out[7])
  );

  asm_slice #(
    .TILE          (7),
    .WINDOW        (WINDOW),
    .BCAST_INVERTED(1'b1)
  ) u_slice7 (
    .clk              (clk),
    .rst_n            (core_rst_n[12]),
    .array_rst_n      (array_rst_n),
    .clamp_en         (clamp_en),
    .force_en         (force_en),
    .k                (k),
    .seq_tile_rst_n   (tile_rst_n),
    .seq_tile_clk_en  (tile_clk_en),
    .bc_valid         (stage_valid[6]),
    .bc_ctx           (stage_ctx[6]),
    .bc_kind          (stage_kind[6]),
    .bc_data          (stage_data[6]),
    .bc_next_valid    (stage_valid[7]),
    .bc_next_ctx      (stage_ctx[7]),
    .bc_next_kind     (stage_kind[7]),
    .bc_next_data     (stage_data[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14]),
    .tile_rst_n       (tile_rst_n_t[7]),
    .tile_clk_en      (tile_clk_en_t[7]),
    .tile_bcast_valid (tile_bcast_valid[7]),
    .tile_bcast_ctx   (tile_bcast_ctx[7]),
    .tile_bcast_kind  (tile_bcast_kind[7]),
    .tile_bcast_data  (tile_bcast_data[7]),
    .tile_k           (tile_k[7]),
    .tile_tb_valid    (tile_tb_valid[7]),
    .tile_tb_pair     (tile_tb_pair[7]),
    .tile_tb_end      (tile_tb_end[7]),
    .tile_tb_read_adv (tile_tb_read_adv[7]),
    .tile_tb_ref_adv  (tile_tb_ref_adv[7]),
    .tile_scan_en     (tile_scan_en[7]),
    .tile_scan_in     (tile_scan_in[7]),
    .tile_band_valid  (tile_band_valid[7]),
    .tile_band_addr   (tile_band_addr[7]),
    .tile_band_data   (tile_band_data[7]),
    .tile_win_valid   (tile_win_valid[7]),
    .tile_win_info    (tile_win_info[7]),
    .tile_credit_valid(tile_credit_valid[7]),
    .tile_credit_pair (tile_credit_pair[7]),
    .tile_credit_kind (tile_credit_kind[7]),
    .tile_lane_busy   (tile_lane_busy[7]),
    .tile_scan_out    (tile_scan_out[7]),
    .rec_valid        (rec_valid[7]),
    .rec_ready        (rec_ready[7]),
    .rec_data         (rec_data[7]),
    .rec_last         (rec_last[7]),
    .credit_valid     (slice_credit_valid[7]),
    .credit_ctx       (slice_credit_ctx[7]),
    .credit_kind      (slice_credit_kind[7]),
    .end_valid        (slice_end_valid[7]),
    .end_ctx          (slice_end_ctx[7]),
    .busy             (slice_busy[7]),
    .win_inc          (slice_win_inc[7]),
    .bases_inc        (slice_bases_inc[7])
  );

  // SCAN
  // Tile chains leave through the slice clamps. The top chains are stitched after placement.
  logic [3:0] unused_scan_in;

  assign unused_scan_in  = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

endmodule
