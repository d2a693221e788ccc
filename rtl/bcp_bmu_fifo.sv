// Input FIFO of four source words with a bit-aligned 32-bit read window over the two oldest words.
module bcp_bmu_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  input  logic         pop,
  input  logic [6:0]   offset,
  output logic [31:0]  window,
  output logic [2:0]   head_words,
  output logic [2:0]   in_space
);

  // Words enter at entry 3 and move down one entry a cycle while the entry below is free,
  // so the oldest word is always in entry 0 and the reads need no select.
  logic [127:0] entry_q [4];
  logic [3:0]   valid_q;
  logic [3:0]   leave;
  logic [3:0]   valid_next;

  // MOVES
  assign leave[0] = valid_q[0] & pop;

  for (genvar i = 1; i < 4; i++) begin : g_leave
    assign leave[i] = valid_q[i] & (!valid_q[i-1] | leave[i-1]);
  end

  for (genvar i = 0; i < 3; i++) begin : g_valid
    assign valid_next[i] = (valid_q[i] & !leave[i]) | leave[i+1];
  end

  assign valid_next[3] = (valid_q[3] & !leave[3]) | in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= '0;
      in_space <= 3'd4;
    end else if (clear) begin
      valid_q  <= '0;
      in_space <= 3'd4;
    end else begin
      valid_q  <= valid_next;
      in_space <= 3'd4 - 3'(valid_next[0]) - 3'(valid_next[1]) - 3'(valid_next[2]) - 3'(valid_next[3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (leave[i+1]) begin
        entry_q[i] <= entry_q[i+1];
      end
    end
    if (in_valid) begin
      entry_q[3] <= in_word;
    end
  end

  // HEAD
  always_comb begin
    head_words = 3'd0;
    if (valid_q[0]) begin
      head_words = 3'd1;
      if (valid_q[1]) begin
        head_words = 3'd2;
        if (valid_q[2]) begin
          head_words = 3'd3;
          if (valid_q[3]) begin
            head_words = 3'd4;
          end
        end
      end
    end
  end

  // READ WINDOW
  // offset bits from the top down, each stage only as wide as the stages below can still reach
  logic [158:0] span;
  logic [94:0]  reach6;
  logic [62:0]  reach5;
  logic [46:0]  reach4;
  logic [38:0]  reach3;
  logic [34:0]  reach2;
  logic [32:0]  reach1;

  assign span   = {entry_q[1][30:0], entry_q[0]};
  assign reach6 = offset[6] ? span[64 +: 95] : span[0 +: 95];
  assign reach5 = offset[5] ? reach6[32 +: 63] : reach6[0 +: 63];
  assign reach4 = offset[4] ? reach5[16 +: 47] : reach5[0 +: 47];
  assign reach3 = offset[3] ? reach4[8 +: 39] : reach4[0 +: 39];
  assign reach2 = offset[2] ? reach3[4 +: 35] : reach3[0 +: 35];
  assign reach1 = offset[1] ? reach2[2 +: 33] : reach2[0 +: 33];
  assign window = offset[0] ? reach1[1 +: 32] : reach1[0 +: 32];

  // a word may only arrive when entry 3 is free or moving down
  always_ff @(posedge clk) begin
    if (rst_n && !clear && in_valid) begin
      assert (!valid_q[3] || leave[3])
        else $error("bmu input FIFO overflow");
    end
  end

endmodule
