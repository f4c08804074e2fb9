// AXI4-Lite slave in the clk_axi domain that hands each access to the core registers by a toggle.
module asm_axi_lite (
  input  logic        clk_axi,
  input  logic        rst_n,           // synchronised AXI reset
  input  logic        core_rst_n,      // synchronised core reset, clk domain

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // crossing to asm_regs, timed paths
  output logic        axi_hold,        // AXI end of the crossing held in reset
  input  logic        core_hold,       // core end of the crossing held in reset
  output logic        wr_toggle,
  output logic [11:2] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_done_toggle,
  input  logic        wr_error,
  output logic        rd_toggle,
  output logic [11:2] rd_addr,
  input  logic        rd_done_toggle,
  input  logic [31:0] rd_data,
  input  logic        rd_error
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        core_seen_rst_n;
  logic        hold_acked;
  logic        core_hold_last;
  logic        live;
  logic        accept;
  logic        wr_done_seen;
  logic        rd_done_seen;
  logic [3:0]  unused_byte_address;    // registers are word wide, so the low address bits are ignored

  logic        aw_full;
  logic [11:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        wr_pending;
  logic        wr_cut;                 // taken before a core reset, still waiting to issue
  logic        b_valid;
  logic [1:0]  b_resp;

  logic        ar_full;
  logic [11:2] ar_addr;
  logic        rd_pending;
  logic        rd_cut;                 // taken before a core reset, still waiting to issue
  logic        r_valid;
  logic [31:0] r_data;
  logic [1:0]  r_resp;

  assign unused_byte_address = {axi_awaddr[1:0], axi_araddr[1:0]};

  // CORE RESET SEEN HERE
  asm_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk  (clk_axi),
    .rst_n(rst_n),
    .in   (core_rst_n),
    .out  (core_seen_rst_n)
  );

  // CROSSING HOLD
  // The hold stays up until the core end has been seen in hold as well, so that a core reset too
  // short for the synchroniser still clears both ends. A rising core hold also raises it.
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      axi_hold       <= 1'b1;
      hold_acked     <= 1'b0;
      core_hold_last <= 1'b0;
    end else begin
      axi_hold       <= !core_seen_rst_n || (core_hold && !core_hold_last) || (axi_hold && !hold_acked);
      hold_acked     <= axi_hold && (hold_acked || core_hold);
      core_hold_last <= core_hold;
    end
  end

  assign live = !axi_hold && !core_hold;

  // Ready follows live one cycle late, so that the ports are driven from registers. An access taken
  // in the first cycle of a hold is answered SLVERR below. The reset term keeps ready low from the
  // first cycle of an AXI reset, before the registers have cleared.
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= live;
    end
  end

  assign axi_awready = accept && !aw_full && rst_n;
  assign axi_wready  = accept && !w_full && rst_n;
  assign axi_arready = accept && !ar_full && rst_n;

  // TOGGLE ENDS
  always_ff @(posedge clk_axi) begin
    if (!rst_n || axi_hold) begin
      wr_toggle    <= 1'b0;
      wr_done_seen <= 1'b0;
      rd_toggle    <= 1'b0;
      rd_done_seen <= 1'b0;
    end else begin
      if (live && !wr_cut && aw_full && w_full && !wr_pending && !b_valid) begin
        wr_toggle <= !wr_toggle;
      end
      if (live && wr_pending && (wr_done_toggle != wr_done_seen)) begin
        wr_done_seen <= wr_done_toggle;
      end
      if (live && !rd_cut && ar_full && !rd_pending && !r_valid) begin
        rd_toggle <= !rd_toggle;
      end
      if (live && rd_pending && (rd_done_toggle != rd_done_seen)) begin
        rd_done_seen <= rd_done_toggle;
      end
    end
  end

  // WRITE CHANNEL
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      aw_full    <= 1'b0;
      aw_addr    <= '0;
      w_full     <= 1'b0;
      w_data     <= '0;
      w_strb     <= '0;
      wr_pending <= 1'b0;
      wr_cut     <= 1'b0;
      wr_addr    <= '0;
      wr_data    <= '0;
      wr_strb    <= '0;
      b_valid    <= 1'b0;
      b_resp     <= OKAY;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_full <= 1'b1;
        aw_addr <= axi_awaddr[11:2];
      end
      if (axi_wvalid && axi_wready) begin
        w_full <= 1'b1;
        w_data <= axi_wdata;
        w_strb <= axi_wstrb;
      end

      // A write taken before a core reset may still wait behind an unanswered response when the
      // hold begins. It is marked here and refused when it issues, so it never reaches the core.
      if (!live && (aw_full || w_full)) begin
        wr_cut <= 1'b1;
      end

      // issue, or refuse what was taken before the hold
      if (aw_full && w_full && !wr_pending && !b_valid) begin
        aw_full <= 1'b0;
        w_full  <= 1'b0;
        wr_cut  <= 1'b0;
        if (live && !wr_cut) begin
          wr_pending <= 1'b1;
          wr_addr    <= aw_addr;
          wr_data    <= w_data;
          wr_strb    <= w_strb;
        end else begin
          b_valid <= 1'b1;
          b_resp  <= SLVERR;
        end
      end

      // response, or SLVERR for an access cut off by a core reset
      if (wr_pending) begin
        if (!live) begin
          wr_pending <= 1'b0;
          b_valid    <= 1'b1;
          b_resp     <= SLVERR;
        end else if (wr_done_toggle != wr_done_seen) begin
          wr_pending <= 1'b0;
          b_valid    <= 1'b1;
          b_resp     <= wr_error ? SLVERR : OKAY;
        end
      end

      if (axi_bvalid && axi_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  assign axi_bvalid = b_valid;
  assign axi_bresp  = b_resp;

  // READ CHANNEL
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      ar_full    <= 1'b0;
      ar_addr    <= '0;
      rd_pending <= 1'b0;
      rd_cut     <= 1'b0;
      rd_addr    <= '0;
      r_valid    <= 1'b0;
      r_data     <= '0;
      r_resp     <= OKAY;
    end else begin
      if (axi_arvalid && axi_arready) begin
        ar_full <= 1'b1;
        ar_addr <= axi_araddr[11:2];
      end

      if (!live && ar_full) begin
        rd_cut <= 1'b1;
      end

      if (ar_full && !rd_pending && !r_valid) begin
        ar_full <= 1'b0;
        rd_cut  <= 1'b0;
        if (live && !rd_cut) begin
          rd_pending <= 1'b1;
          rd_addr    <= ar_addr;
        end else begin
          r_valid <= 1'b1;
          r_data  <= '0;
          r_resp  <= SLVERR;
        end
      end

      if (rd_pending) begin
        if (!live) begin
          rd_pending <= 1'b0;
          r_valid    <= 1'b1;
          r_data     <= '0;
          r_resp     <= SLVERR;
        end else if (rd_done_toggle != rd_done_seen) begin
          rd_pending <= 1'b0;
          r_valid    <= 1'b1;
          r_data     <= rd_data;
          r_resp     <= rd_error ? SLVERR : OKAY;
        end
      end

      if (axi_rvalid && axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  assign axi_rvalid = r_valid;
  assign axi_rdata  = r_data;
  assign axi_rresp  = r_resp;

endmodule
