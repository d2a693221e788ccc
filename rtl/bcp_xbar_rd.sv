// Read crossbar: bank read registers to lane operands, metrics, stream beats and source words.
module bcp_xbar_rd #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic [511:0]          bank_rdata,
  input  logic [1:0]            rd_bank_a,
  input  logic [1:0]            rd_bank_b,
  input  logic [1:0]            rd_mode,
  input  logic                  rd_half,
  input  logic                  m1_word_half,
  input  logic                  m1_bitrev,
  input  logic [1:0]            m1_position,
  output logic [LANES*32-1:0]   opnd_a,
  output logic [LANES*32-1:0]   opnd_b,
  output logic [63:0]           acs_metrics,
  output logic [127:0]          read_word
);

  localparam logic [1:0] MODE_WIDE  = 2'd0;
  localparam logic [1:0] MODE_SPAN2 = 2'd1;

  // SELECT COPIES
  // Each 32-bit slice of the selected words and each lane has its own copy of the select registers, kept apart in
  // synthesis. One shared copy fanned out over the whole 512-bit crossbar and missed timing by 220 ps at global route.
  logic [3:0] slice_sel_a [4];
  logic [3:0] slice_sel_b [4];
  logic [1:0] lane_mode [LANES];
  logic       lane_half [LANES];

  for (genvar s = 0; s < 4; s++) begin : g_slice
    (* keep *) logic [3:0] sel_a;
    (* keep *) logic [3:0] sel_b;

    always_ff @(posedge clk) begin
      sel_a <= 4'b0001 << rd_bank_a;
      sel_b <= 4'b0001 << rd_bank_b;
    end

    assign slice_sel_a[s] = sel_a;
    assign slice_sel_b[s] = sel_b;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    (* keep *) logic [1:0] mode;
    (* keep *) logic       half;

    always_ff @(posedge clk) begin
      mode <= rd_mode;
      half <= rd_half;
    end

    assign lane_mode[l] = mode;
    assign lane_half[l] = half;
  end

  // WORD SELECT
  logic [127:0] word_a;
  logic [127:0] word_b;

  always_comb begin
    word_a = '0;
    word_b = '0;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        word_a[32*s +: 32] = word_a[32*s +: 32] | ({32{slice_sel_a[s][k]}} & bank_rdata[128*k+32*s +: 32]);
        word_b[32*s +: 32] = word_b[32*s +: 32] | ({32{slice_sel_b[s][k]}} & bank_rdata[128*k+32*s +: 32]);
      end
    end
  end

  // LANE OPERANDS
  // virtual lane v takes the butterfly that lane v has at four lanes; two lanes cover it in two halves
  always_comb begin
    int           v;
    int           u;
    logic [127:0] pair_word;
    for (int l = 0; l < LANES; l++) begin
      v = (LANES == 4) ? l : 2 * int'(lane_half[l]) + l;
      u = v % 2;
      pair_word = (v < 2) ? word_a : word_b;
      if (lane_mode[l] == MODE_WIDE) begin
        opnd_a[32*l +: 32] = word_a[32*v +: 32];
        opnd_b[32*l +: 32] = word_b[32*v +: 32];
      end else if (lane_mode[l] == MODE_SPAN2) begin
        opnd_a[32*l +: 32] = pair_word[32*u +: 32];
        opnd_b[32*l +: 32] = pair_word[32*(u+2) +: 32];
      end else begin
        opnd_a[32*l +: 32] = pair_word[64*u +: 32];
        opnd_b[32*l +: 32] = pair_word[64*u+32 +: 32];
      end
    end
  end

  assign acs_metrics = m1_word_half ? word_a[127:64] : word_a[63:0];

  // STREAM AND SOURCE WORDS
  logic [63:0] beat;

  assign beat = m1_bitrev ? {word_b[32*m1_position +: 32], word_a[32*m1_position +: 32]} : acs_metrics;

  always_ff @(posedge clk) begin
    read_word <= {word_a[127:64], beat};
  end

endmodule
