// Sample input port: gathers pairs of beats into bank words for a load kernel.
module bcp_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n_raw,
  input  logic [63:0]  s_in_data,
  input  logic         s_in_valid,
  output logic         s_in_ready,
  input  logic         load_start,
  input  logic [9:0]   load_words,
  output logic         word_valid,
  output logic [127:0] word_data
);

  logic        ready_q;
  logic [10:0] beats_left;
  logic [63:0] low_half;
  logic        beat;
  logic        high_beat;

  // An odd count of beats left marks the high half of a word.
  assign beat      = s_in_valid & ready_q;
  assign high_beat = beat & beats_left[0];

  // BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      beats_left <= 11'd0;
      word_valid <= 1'b0;
    end else begin
      if (load_start) begin
        ready_q    <= 1'b1;
        beats_left <= {load_words, 1'b0};
      end else if (beat) begin
        ready_q    <= beats_left != 11'd1;
        beats_left <= beats_left - 11'd1;
      end
      word_valid <= high_beat;
    end
  end

  // WORD GATHER
  always_ff @(posedge clk) begin
    if (beat && !beats_left[0]) begin
      low_half <= s_in_data;
    end
    if (high_beat) begin
      word_data <= {s_in_data, low_half};
    end
  end

  // The pin gates ready so that it falls before the first edge of a reset.
  assign s_in_ready = ready_q & core_rst_n_raw;

endmodule
