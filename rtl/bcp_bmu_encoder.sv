// Convolutional encoder that punctures and packs the coded bits of 32 input bits a cycle.
module bcp_bmu_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  g0,
  input  logic [6:0]  g1,
  input  logic [6:0]  g2,
  input  logic        third,
  input  logic [11:0] keep,
  input  logic [3:0]  period,
  input  logic        al_valid,
  input  logic [31:0] al_data,
  input  logic [31:0] al_mask,
  output logic        busy,
  output logic [95:0] e3_data,
  output logic [6:0]  e3_bits
);

  logic [5:0]  history_q;  // input bits 31:26 of the previous chunk
  logic [11:0] keep_q;     // keep mask turned to the phase of the current chunk
  logic        period2;
  logic        period3;
  logic        period4;

  assign period2 = period == 4'd2;
  assign period3 = period == 4'd3;
  assign period4 = period == 4'd4;

  // CODED BITS
  logic [37:0] stream;
  logic [2:0]  coded [32];

  assign stream = {al_data, history_q};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      coded[j] = '0;
      for (int t = 0; t < 7; t++) begin
        coded[j][0] = coded[j][0] ^ (g0[t] & stream[6 + j - t]);
        coded[j][1] = coded[j][1] ^ (g1[t] & stream[6 + j - t]);
        coded[j][2] = coded[j][2] ^ (g2[t] & stream[6 + j - t] & third);
      end
    end
  end

  // KEEP PATTERN
  // The mask bits of input bit j depend only on j mod 12, as every period divides 12. Field v
  // of keep_q holds the mask bits of phase v of the current chunk.
  logic [2:0] field [4];
  logic [2:0] residue_keep [12];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      field[v] = third ? keep_q[3*v +: 3] : {1'b0, keep_q[2*v +: 2]};
    end
    for (int x = 0; x < 12; x++) begin
      if (period4) begin
        residue_keep[x] = field[x % 4];
      end else if (period3) begin
        residue_keep[x] = field[x % 3];
      end else if (period2) begin
        residue_keep[x] = field[x % 2];
      end else begin
        residue_keep[x] = field[0];
      end
    end
  end

  // a period of three moves the phase by two for each chunk of 32 input bits
  always_ff @(posedge clk) begin
    if (start) begin
      keep_q    <= keep;
      history_q <= '0;
    end else if (al_valid) begin
      history_q <= al_data[31:26];
      if (period3 && third) begin
        keep_q[8:0] <= {keep_q[5:0], keep_q[8:6]};
      end else if (period3) begin
        keep_q[5:0] <= {keep_q[3:0], keep_q[5:4]};
      end
    end
  end

  // QUAD CONTROLS
  // Quads of four input bits start at residues 0, 4 and 8, so three sets of selects and
  // shifts serve all eight quads of a chunk.
  logic [5:0] pick [3][4];           // which coded bit lands in each bit of a group
  logic [1:0] group_length [3][4];
  logic [3:0] pair_shift [3][2];     // one-hot length of the left group of each pair
  logic [6:0] quad_shift [3];        // one-hot length of the left pair
  logic [3:0] prefix_length [3][4];  // length of the first a + 1 groups

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int a = 0; a < 4; a++) begin
        logic [2:0] k;
        k = residue_keep[4*r + a];
        pick[r][a][0] = k[0];
        pick[r][a][1] = !k[0] & k[1];
        pick[r][a][2] = !k[0] & !k[1] & k[2];
        pick[r][a][3] = k[0] & k[1];
        pick[r][a][4] = (k[0] ^ k[1]) & k[2];
        pick[r][a][5] = k[0] & k[1] & k[2];
        group_length[r][a] = {1'b0, k[0]} + {1'b0, k[1]} + {1'b0, k[2]};
      end
      for (int h = 0; h < 2; h++) begin
        for (int n = 0; n < 4; n++) begin
          pair_shift[r][h][n] = group_length[r][2*h] == 2'(n);
        end
      end
      prefix_length[r][0] = {2'd0, group_length[r][0]};
      for (int a = 1; a < 4; a++) begin
        prefix_length[r][a] = prefix_length[r][a-1] + {2'd0, group_length[r][a]};
      end
      for (int n = 0; n < 7; n++) begin
        quad_shift[r][n] = prefix_length[r][1] == 4'(n);
      end
    end
  end

  // QUADS
  // coded bits past count are cleared, so that a short last chunk leaves zeros above its length
  logic [2:0]  group [32];
  logic [5:0]  pair [16];
  logic [11:0] quad [8];
  logic [3:0]  quad_length [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [1:0] r;
      r = 2'(b % 3);
      for (int a = 0; a < 4; a++) begin
        logic [2:0] c;
        c = coded[4*b + a] & {3{al_mask[4*b + a]}};
        group[4*b + a][0] = (pick[r][a][0] & c[0]) | (pick[r][a][1] & c[1]) | (pick[r][a][2] & c[2]);
        group[4*b + a][1] = (pick[r][a][3] & c[1]) | (pick[r][a][4] & c[2]);
        group[4*b + a][2] = pick[r][a][5] & c[2];
      end
      for (int h = 0; h < 2; h++) begin
        pair[2*b + h] = {3'd0, group[4*b + 2*h]};
        for (int n = 0; n < 4; n++) begin
          pair[2*b + h] = pair[2*b + h] | ({6{pair_shift[r][h][n]}} & ({3'd0, group[4*b + 2*h + 1]} << n));
        end
      end
      quad[b] = {6'd0, pair[2*b]};
      for (int n = 0; n < 7; n++) begin
        quad[b] = quad[b] | ({12{quad_shift[r][n]}} & ({6'd0, pair[2*b + 1]} << n));
      end
      quad_length[b] = al_mask[4*b + 3] ? prefix_length[r][3] :
                       al_mask[4*b + 2] ? prefix_length[r][2] :
                       al_mask[4*b + 1] ? prefix_length[r][1] :
                       al_mask[4*b]     ? prefix_length[r][0] : 4'd0;
    end
  end

  logic        e1_valid;
  logic [11:0] e1_data [8];
  logic [3:0]  e1_length [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      e1_data[i]   <= quad[i];
      e1_length[i] <= quad_length[i];
    end
  end

  // MERGE LEVELS 2 AND 3
  logic [23:0] octet [4];
  logic [4:0]  octet_length [4];
  logic [47:0] half [2];
  logic [5:0]  half_length [2];

  for (genvar i = 0; i < 4; i++) begin : g_octet
    bcp_bmu_merge #(.WIDTH(12), .LENGTH_BITS(4)) u_merge (
      .left          (e1_data[2*i]),
      .left_length   (e1_length[2*i]),
      .right         (e1_data[2*i+1]),
      .right_length  (e1_length[2*i+1]),
      .merged        (octet[i]),
      .merged_length (octet_length[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    bcp_bmu_merge #(.WIDTH(24), .LENGTH_BITS(5)) u_merge (
      .left          (octet[2*i]),
      .left_length   (octet_length[2*i]),
      .right         (octet[2*i+1]),
      .right_length  (octet_length[2*i+1]),
      .merged        (half[i]),
      .merged_length (half_length[i])
    );
  end

  logic        e2_valid;
  logic        e3_valid;
  logic [47:0] e2_data [2];
  logic [5:0]  e2_length [2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      e2_data[i]   <= half[i];
      e2_length[i] <= half_length[i];
    end
  end

  // MERGE LEVEL 4
  logic [95:0] whole;
  logic [6:0]  whole_length;

  bcp_bmu_merge #(.WIDTH(48), .LENGTH_BITS(6)) u_whole (
    .left          (e2_data[0]),
    .left_length   (e2_length[0]),
    .right         (e2_data[1]),
    .right_length  (e2_length[1]),
    .merged        (whole),
    .merged_length (whole_length)
  );

  // a stage without data passes zeros, so that the packer input needs no select
  always_ff @(posedge clk) begin
    e3_data <= whole & {96{e2_valid}};
    e3_bits <= whole_length & {7{e2_valid}};
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else begin
      e1_valid <= al_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
    end
  end

  assign busy = e1_valid || e2_valid || e3_valid;

endmodule
