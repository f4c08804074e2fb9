// Result link arbiter that captures one whole record at a time into two buffers and sends them in turn.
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

  output logic [4:0]    tag_ctx,       // job table lookup for slice summaries
  input  logic [15:0]   tag_value,

  output logic          edit_valid,
  input  logic          edit_ready,
  output logic [63:0]   edit_data,
  output logic          edit_last
);

  localparam int SOURCES = 9;
  localparam int LINK    = 8;

  // OUTPUT BUFFERS
  logic [1:0][63:0] first_beat;
  logic [1:0][63:0] second_beat;
  logic [1:0]       full;
  logic [1:0]       two_beats;
  logic [1:0]       from_link;
  logic             fill;          // buffer being captured into
  logic             send;          // buffer sent next

  // SOURCE SELECTION
  // The source is chosen one cycle ahead of its first beat, so rec_ready comes from registers alone.
  // The next source is chosen while the last beat of the current record is taken.
  logic             granted;
  logic [3:0]       source;
  logic             partial;       // first beat of a two-beat record taken
  logic [3:0]       pointer;
  logic [SOURCES-1:0] eligible;
  logic             grant_valid;
  logic [3:0]       grant;
  logic             capture;
  logic             capture_last;
  logic [63:0]      source_data;
  logic             source_last;

  assign source_data  = rec_data[64 * source +: 64];
  assign source_last  = rec_last[source];
  assign capture      = granted && rec_valid[source] && rec_ready[source];
  assign capture_last = capture && (source_last || partial);

  always_comb begin
    rec_ready = '0;
    rec_ready[source] = granted && !full[fill] && array_rst_n;
  end

  always_comb begin
    eligible = rec_valid & {SOURCES{array_rst_n}};
    if (granted) begin
      eligible[source] = 1'b0;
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

  // A rail loss drops a record whose first beat alone has arrived, and the source is chosen afresh.
  // Whole records in the buffers are kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      source  <= '0;
      partial <= 1'b0;
      pointer <= '0;
    end else if (!array_rst_n) begin
      granted <= 1'b0;
      partial <= 1'b0;
    end else if (!granted || capture_last || (!partial && !rec_valid[source])) begin
      granted <= grant_valid;
      partial <= 1'b0;
      if (grant_valid) begin
        source  <= grant;
        pointer <= (grant == 4'(SOURCES - 1)) ? '0 : grant + 4'd1;
      end
    end else if (capture) begin
      partial <= 1'b1;
    end
  end

  // CAPTURE
  // A slice summary gets its job's tag from the job table in the cycle after capture, and its buffer
  // counts as full only then. The tag cannot change before, because the job's header credit returns
  // only after the summary has been taken.
  logic       summary_in;
  logic       tag_fill;
  logic       tag_buffer;

  assign summary_in = (source != 4'(LINK)) && (source_data[63:62] == 2'b10);
  assign tag_ctx    = first_beat[tag_buffer][61:57];

  always_ff @(posedge clk) begin
    if (capture && !partial) begin
      first_beat[fill] <= source_data;
    end
    if (capture && partial) begin
      second_beat[fill] <= source_data;
    end
    if (tag_fill) begin
      first_beat[tag_buffer][53:38] <= tag_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_fill   <= 1'b0;
      tag_buffer <= 1'b0;
    end else begin
      tag_fill   <= capture_last && !partial && summary_in;
      tag_buffer <= fill;
    end
  end

  // SEND
  logic load;
  logic second;                    // second beat of the sent buffer is next
  logic send_last;

  assign load      = !edit_valid || edit_ready;
  assign send_last = !two_beats[send] || second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full       <= 2'b00;
      two_beats  <= 2'b00;
      from_link  <= 2'b00;
      fill       <= 1'b0;
      send       <= 1'b0;
      second     <= 1'b0;
      edit_valid <= 1'b0;
      edit_data  <= '0;
      edit_last  <= 1'b0;
      link_sent  <= 1'b0;
    end else begin
      link_sent <= 1'b0;
      if (capture_last) begin
        full[fill]      <= !(!partial && summary_in);
        two_beats[fill] <= partial;
        from_link[fill] <= source == 4'(LINK);
        fill            <= !fill;
      end
      if (tag_fill) begin
        full[tag_buffer] <= 1'b1;
      end
      if (load) begin
        if (full[send]) begin
          edit_valid <= 1'b1;
          edit_data  <= second ? second_beat[send] : first_beat[send];
          edit_last  <= send_last;
          second     <= !send_last;
          if (send_last) begin
            full[send] <= 1'b0;
            send       <= !send;
            link_sent  <= from_link[send];
          end
        end else begin
          edit_valid <= 1'b0;
        end
      end
    end
  end

endmodule
