// Result link arbiter that buffers each source's record whole and sends whole records in turn.
module asm_edit_out (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          array_rst_n,

  // sources 0 to 7 are the slices, source 8 the read link receiver
  input  logic [8:0]    rec_valid,
  output logic [8:0]    rec_ready,
  input  logic [575:0]  rec_data,      // source s at [64s+63:64s]
  input  logic [8:0]    rec_last,
  output logic          link_sent,     // a record of source 8 has gone onto the link

  output logic          edit_valid,
  input  logic          edit_ready,
  output logic [63:0]   edit_data,
  output logic          edit_last
);

  localparam int SOURCES = 9;
  localparam int LINK    = 8;

  logic [SOURCES-1:0][63:0] first_beat;
  logic [SOURCES-1:0][63:0] second_beat;
  logic [SOURCES-1:0]       partial;     // first beat of a two-beat record held
  logic [SOURCES-1:0]       whole;
  logic [SOURCES-1:0]       two_beats;
  logic [SOURCES-1:0]       capture;
  logic [SOURCES-1:0]       freed;
  logic [7:0]               older;       // slice records that must leave before the link's record

  logic                     sending;     // second beat of a record still to load
  logic [3:0]               current;
  logic [3:0]               pointer;
  logic                     load;
  logic [SOURCES-1:0]       eligible;
  logic                     grant_valid;
  logic [3:0]               grant;

  // CAPTURE
  // A rail loss clears a half-captured record, never a whole one, so a record that has started on
  // the link is always finished.
  assign rec_ready = ~whole & {SOURCES{array_rst_n}};
  assign capture   = rec_valid & rec_ready;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    always_ff @(posedge clk) begin
      if (capture[s] && !partial[s]) begin
        first_beat[s] <= rec_data[64 * s +: 64];
      end
      if (capture[s] && partial[s]) begin
        second_beat[s] <= rec_data[64 * s +: 64];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        partial[s]   <= 1'b0;
        whole[s]     <= 1'b0;
        two_beats[s] <= 1'b0;
      end else if (freed[s]) begin
        whole[s] <= 1'b0;
      end else if (capture[s]) begin
        partial[s]   <= !partial[s] && !rec_last[s];
        whole[s]     <= partial[s] || rec_last[s];
        two_beats[s] <= partial[s];
      end else if (!array_rst_n) begin
        partial[s] <= 1'b0;
      end
    end
  end

  // ORDER BEHIND SLICE RECORDS
  // A summary of the receiver can follow a slice's summary of the same context by a few cycles,
  // so it waits for every slice record that was whole when it arrived.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else if (capture[LINK]) begin
      older <= whole[7:0] & ~freed[7:0];
    end else begin
      older <= older & ~freed[7:0];
    end
  end

  // ARBITRATION
  assign load = !edit_valid || edit_ready;

  always_comb begin
    eligible = whole;
    if (sending) begin
      eligible[current] = 1'b0;
    end
    if (older != '0) begin
      eligible[LINK] = 1'b0;
    end
  end

  always_comb begin
    int index;
    grant_valid = 1'b0;
    grant       = '0;
    for (int i = 0; i < SOURCES; i++) begin
      index = int'(pointer) + i;
      if (index >= SOURCES) begin
        index = index - SOURCES;
      end
      if (!grant_valid && eligible[index]) begin
        grant_valid = 1'b1;
        grant       = 4'(index);
      end
    end
  end

  always_comb begin
    freed = '0;
    if (load && sending) begin
      freed[current] = 1'b1;
    end else if (load && grant_valid && !two_beats[grant]) begin
      freed[grant] = 1'b1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edit_valid <= 1'b0;
      edit_data  <= '0;
      edit_last  <= 1'b0;
      sending    <= 1'b0;
      current    <= '0;
      pointer    <= '0;
      link_sent  <= 1'b0;
    end else begin
      link_sent <= 1'b0;
      if (load) begin
        if (sending) begin
          edit_valid <= 1'b1;
          edit_data  <= second_beat[current];
          edit_last  <= 1'b1;
          sending    <= 1'b0;
          link_sent  <= current == 4'(LINK);
        end else if (grant_valid) begin
          edit_valid <= 1'b1;
          edit_data  <= first_beat[grant];
          edit_last  <= !two_beats[grant];
          sending    <= two_beats[grant];
          current    <= grant;
          pointer    <= (grant == 4'(SOURCES - 1)) ? '0 : grant + 4'd1;
          link_sent  <= (grant == 4'(LINK)) && !two_beats[grant];
        end else begin
          edit_valid <= 1'b0;
        end
      end
    end
  end

endmodule
