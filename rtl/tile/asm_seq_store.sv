// Read and reference beat buffers of a lane's two pairs, with credit return for every beat freed.
module asm_seq_store (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic                    beat_pair,
  input  logic [1:0]              beat_kind,
  input  logic [127:0]            beat_data,

  input  logic [1:0]              job_open,
  input  logic [1:0]              flush,       // job ended: credit every held beat
  input  logic [1:0][3:0]         read_keep,   // oldest read beat still needed
  input  logic [1:0][3:0]         ref_keep,    // oldest reference beat still needed

  output logic [1:0][2:0][127:0]  read_slots,
  output logic [1:0][2:0][127:0]  ref_slots,
  output logic [1:0][4:0]         read_received,
  output logic [1:0][4:0]         ref_received,

  output logic                    credit_valid,
  output logic                    credit_pair,
  output logic [1:0]              credit_kind,
  output logic                    holding
);

  localparam logic [1:0] KIND_READ      = 2'd1;
  localparam logic [1:0] KIND_REFERENCE = 2'd2;

  // Beat e of a job always sits in slot e mod 3, because the counters restart at every job.
  function automatic logic [1:0] slot_of(input logic [4:0] beat);
    slot_of = 2'(beat % 5'd3);
  endfunction

  // STREAM COUNTERS
  // Index [pair][stream], stream 0 is the read and 1 the reference.
  logic [1:0][1:0][4:0] received;
  logic [1:0][1:0][4:0] freed;
  logic [1:0][1:0][2:0] pending;
  logic [1:0][1:0][3:0] keep;
  logic [1:0][1:0]      arrive;
  logic [1:0][1:0]      store;
  logic [1:0][1:0]      release_beat;
  logic [1:0][1:0][2:0] credit_add;
  logic [1:0][1:0]      credit_take;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      keep[x][0] = read_keep[x];
      keep[x][1] = ref_keep[x];
      arrive[x][0] = beat_valid && (beat_pair == x[0]) && (beat_kind == KIND_READ);
      arrive[x][1] = beat_valid && (beat_pair == x[0]) && (beat_kind == KIND_REFERENCE);
      for (int s = 0; s < 2; s++) begin
        store[x][s] = arrive[x][s] && job_open[x] && !flush[x];
        release_beat[x][s] = !flush[x] && ({1'b0, keep[x][s]} > freed[x][s]) && (received[x][s] > freed[x][s]);
        if (flush[x]) begin
          credit_add[x][s] = 3'(received[x][s] - freed[x][s]) + 3'(arrive[x][s]);
        end else begin
          credit_add[x][s] = 3'(release_beat[x][s]) + 3'(arrive[x][s] && !job_open[x]);
        end
      end
    end
  end

  // CREDIT RETURN
  // One credit leaves per cycle, lowest pair and read stream first.
  always_comb begin
    credit_take  = '0;
    credit_valid = 1'b0;
    credit_pair  = 1'b0;
    credit_kind  = KIND_READ;
    for (int i = 3; i >= 0; i--) begin
      if (pending[i / 2][i % 2] != 3'd0) begin
        credit_take  = '0;
        credit_valid = 1'b1;
        credit_pair  = 1'(i / 2);
        credit_kind  = (i % 2 == 0) ? KIND_READ : KIND_REFERENCE;
        credit_take[i / 2][i % 2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= '0;
      freed    <= '0;
      pending  <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        for (int s = 0; s < 2; s++) begin
          pending[x][s] <= pending[x][s] + credit_add[x][s] - 3'(credit_take[x][s]);
          if (flush[x]) begin
            received[x][s] <= 5'd0;
            freed[x][s]    <= 5'd0;
          end else begin
            if (store[x][s]) begin
              received[x][s] <= received[x][s] + 5'd1;
            end
            if (release_beat[x][s]) begin
              freed[x][s] <= freed[x][s] + 5'd1;
            end
          end
        end
      end
    end
  end

  assign holding = |pending;

  // BEAT SLOTS
  // In reset every slot loads the beat data, which the tile clears in reset.
  for (genvar x = 0; x < 2; x++) begin : g_pair
    for (genvar s = 0; s < 2; s++) begin : g_stream
      for (genvar n = 0; n < 3; n++) begin : g_slot
        logic         write;
        logic         slot_clock;
        logic [127:0] bases;

        assign write = !rst_n || (store[x][s] && (slot_of(received[x][s]) == 2'(n)));

        asm_clock_gate u_gate (
          .clk        (clk),
          .enable     (write),
          .test_enable(scan_en),
          .gclk       (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
          bases <= beat_data;
        end

        if (s == 0) begin : g_read
          assign read_slots[x][n] = bases;
        end else begin : g_reference
          assign ref_slots[x][n] = bases;
        end
      end
    end

    assign read_received[x] = received[x][0];
    assign ref_received[x]  = received[x][1];
  end

  // CHECKS
`ifndef SYNTHESIS
  logic checks_armed;

  asm_check_arm u_check_arm (
    .clk  (clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  for (genvar x = 0; x < 2; x++) begin : g_check
    for (genvar s = 0; s < 2; s++) begin : g_stream_check
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        (received[x][s] - freed[x][s]) + 5'(pending[x][s]) <= 5'd3);
    end
  end
`endif

endmodule
