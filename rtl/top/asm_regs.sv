// Configuration, status and counter registers in the core domain, reached from the AXI engine by toggles.
module asm_regs (
  input  logic        clk,
  input  logic        rst_n,           // synchronised core reset
  input  logic        axi_rst_n,       // synchronised AXI reset, clk_axi domain

  // crossing from asm_axi_lite, timed paths
  input  logic        axi_hold,
  output logic        core_hold,
  input  logic        wr_toggle,
  input  logic [11:2] wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strb,
  output logic        wr_done_toggle,
  output logic        wr_error,
  input  logic        rd_toggle,
  input  logic [11:2] rd_addr,
  output logic        rd_done_toggle,
  output logic [31:0] rd_data,
  output logic        rd_error,

  // control
  output logic        array_on,
  output logic [2:0]  k,
  output logic [7:0]  power_cycles,
  output logic [15:0] rail_holdoff,
  output logic        error_clear,

  // status
  input  logic [2:0]  power_state,
  input  logic        ack_synced,
  input  logic        rail_error,
  input  logic        link_open,
  input  logic        array_busy,

  // counter events
  input  logic [15:0] job_end,         // per lane: summary taken by the result arbiter
  input  logic        link_job_end,    // summary of the read link receiver taken
  input  logic [7:0]  window_inc,      // per slice: window record taken
  input  logic [55:0] bases_inc,       // per slice: read bases of that record, slice s at [7s+6:7s]
  input  logic        dropped_inc
);

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_JOBS         = 12'h010;
  localparam logic [11:0] ADDR_WINDOWS      = 12'h014;
  localparam logic [11:0] ADDR_BASES        = 12'h018;
  localparam logic [11:0] ADDR_DROPPED      = 12'h01C;
  localparam logic [11:0] ADDR_POWER_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_RAIL_HOLDOFF = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h41534D01;

  logic        axi_seen_rst_n;
  logic        hold_acked;
  logic        axi_hold_last;
  logic        live;
  logic        wr_seen;
  logic        rd_seen;
  logic [11:0] write_offset;
  logic [11:0] read_offset;
  logic        do_write;
  logic        do_read;
  logic [31:0] wr_mask;
  logic        wr_known;
  logic        rd_known;
  logic [31:0] rd_value;

  logic        array_on_q;
  logic [2:0]  k_q;
  logic [7:0]  cycles_q;
  logic [15:0] holdoff_q;
  logic [31:0] write_value;

  logic [4:0]  jobs_step;
  logic [3:0]  windows_step;
  logic [9:0]  bases_step;
  logic [31:0] jobs;
  logic [31:0] windows;
  logic [31:0] bases;
  logic [31:0] dropped;

  // AXI RESET SEEN HERE
  asm_sync #(
    .WIDTH(1)
  ) u_axi_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (axi_rst_n),
    .out  (axi_seen_rst_n)
  );

  // CROSSING HOLD
  // Mirror of the hold in the AXI engine. Each side keeps its hold until it has seen the other's,
  // so both toggle ends are back at 0 before either side acts again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_hold     <= 1'b1;
      hold_acked    <= 1'b0;
      axi_hold_last <= 1'b0;
    end else begin
      core_hold     <= !axi_seen_rst_n || (axi_hold && !axi_hold_last) || (core_hold && !hold_acked);
      hold_acked    <= core_hold && (hold_acked || axi_hold);
      axi_hold_last <= axi_hold;
    end
  end

  assign live = !core_hold && !axi_hold;

  // ACCESS
  // A write and a read that arrive together are done in that order, the read one cycle later.
  assign do_write = live && (wr_toggle != wr_seen);
  assign do_read  = live && (rd_toggle != rd_seen) && !do_write;

  always_ff @(posedge clk) begin
    if (!rst_n || core_hold) begin
      wr_seen        <= 1'b0;
      wr_done_toggle <= 1'b0;
      rd_seen        <= 1'b0;
      rd_done_toggle <= 1'b0;
    end else begin
      if (do_write) begin
        wr_seen        <= wr_toggle;
        wr_done_toggle <= !wr_done_toggle;
      end
      if (do_read) begin
        rd_seen        <= rd_toggle;
        rd_done_toggle <= !rd_done_toggle;
      end
    end
  end

  assign write_offset = {wr_addr, 2'b00};
  assign read_offset  = {rd_addr, 2'b00};

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign wr_mask[8 * i +: 8] = {8{wr_strb[i]}};
  end

  always_comb begin
    case (write_offset)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_STATUS_CLEAR, ADDR_JOBS, ADDR_WINDOWS, ADDR_BASES,
      ADDR_DROPPED, ADDR_POWER_CYCLES, ADDR_RAIL_HOLDOFF: wr_known = 1'b1;
      default: wr_known = 1'b0;
    endcase
  end

  // WRITABLE REGISTERS
  // ARRAY_ON cannot be set while RAIL_ERROR is, and a rail error clears it, so the array comes up
  // again only after the error is cleared and ARRAY_ON is written once more.
  always_comb begin
    case (write_offset)
      ADDR_CTRL:         write_value = {25'd0, k_q, 3'd0, array_on_q};
      ADDR_POWER_CYCLES: write_value = {24'd0, cycles_q};
      default:           write_value = {16'd0, holdoff_q};
    endcase
    write_value = (write_value & ~wr_mask) | (wr_data & wr_mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_on_q  <= 1'b0;
      k_q         <= 3'd7;
      cycles_q    <= 8'd16;
      holdoff_q   <= 16'd1024;
      error_clear <= 1'b0;
      wr_error    <= 1'b0;
    end else begin
      error_clear <= do_write && (write_offset == ADDR_STATUS_CLEAR) && wr_strb[0] && wr_data[4];
      if (do_write) begin
        wr_error <= !wr_known;
      end

      if (do_write && (write_offset == ADDR_CTRL)) begin
        array_on_q <= write_value[0] && !rail_error;
        k_q        <= write_value[6:4];
      end else if (rail_error) begin
        array_on_q <= 1'b0;
      end
      if (do_write && (write_offset == ADDR_POWER_CYCLES)) begin
        cycles_q <= write_value[7:0];
      end
      if (do_write && (write_offset == ADDR_RAIL_HOLDOFF)) begin
        holdoff_q <= write_value[15:0];
      end
    end
  end

  assign array_on     = array_on_q;
  assign k            = k_q;
  assign power_cycles = cycles_q;
  assign rail_holdoff = holdoff_q;

  // COUNTERS
  // The slices' events are registered as they arrive from across the array, summed in the next
  // cycle and added in the one after.
  logic [15:0] job_end_q;
  logic        link_job_end_q;
  logic [7:0]  window_inc_q;
  logic [55:0] bases_inc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_end_q      <= '0;
      link_job_end_q <= 1'b0;
      window_inc_q   <= '0;
      bases_inc_q    <= '0;
    end else begin
      job_end_q      <= job_end;
      link_job_end_q <= link_job_end;
      window_inc_q   <= window_inc;
      bases_inc_q    <= bases_inc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_step    <= '0;
      windows_step <= '0;
      bases_step   <= '0;
      jobs         <= '0;
      windows      <= '0;
      bases        <= '0;
      dropped      <= '0;
    end else begin
      jobs_step    <= 5'(ones(job_end_q)) + 5'(link_job_end_q);
      windows_step <= 4'(ones(16'(window_inc_q)));
      bases_step   <= bases_sum(bases_inc_q);
      jobs         <= jobs + 32'(jobs_step);
      windows      <= windows + 32'(windows_step);
      bases        <= bases + 32'(bases_step);
      if (dropped_inc) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++) begin
      count = count + 5'(bits[i]);
    end
    return count;
  endfunction

  function automatic logic [9:0] bases_sum(input logic [55:0] counts);
    logic [9:0] sum;
    sum = '0;
    for (int s = 0; s < 8; s++) begin
      sum = sum + 10'(counts[7 * s +: 7]);
    end
    return sum;
  endfunction

  // READ MUX
  always_comb begin
    rd_known = 1'b1;
    case (read_offset)
      ADDR_ID:           rd_value = ID_VALUE;
      ADDR_CTRL:         rd_value = {25'd0, k_q, 3'd0, array_on_q};
      ADDR_STATUS:       rd_value = {25'd0, array_busy, link_open, rail_error, ack_synced, power_state};
      ADDR_STATUS_CLEAR: rd_value = '0;
      ADDR_JOBS:         rd_value = jobs;
      ADDR_WINDOWS:      rd_value = windows;
      ADDR_BASES:        rd_value = bases;
      ADDR_DROPPED:      rd_value = dropped;
      ADDR_POWER_CYCLES: rd_value = {24'd0, cycles_q};
      ADDR_RAIL_HOLDOFF: rd_value = {16'd0, holdoff_q};
      default: begin
        rd_value = '0;
        rd_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data  <= '0;
      rd_error <= 1'b0;
    end else if (do_read) begin
      rd_data  <= rd_value;
      rd_error <= !rd_known;
    end
  end

endmodule
