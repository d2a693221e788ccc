// Lane: butterfly, complex multiply-accumulate, branch metrics and add-compare-select.
module bcp_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        m1_fft,
  input  logic        m1_cmac,
  input  logic        m1_bm,
  input  logic        m1_half,
  input  logic        m1_tw_odd,
  input  logic        m1_tw_rot,
  input  logic [2:0]  rd_acs_cycle,
  input  logic        inverse,
  input  logic        rate_third,
  input  logic [22:0] generators,
  input  logic        acc_clear,
  input  logic [31:0] opnd_a,
  input  logic [31:0] opnd_b,
  input  logic [63:0] tw_rdata,
  input  logic [63:0] acs_metrics,
  input  logic [23:0] pm_low,
  input  logic [23:0] pm_high,
  output logic [47:0] pm_new,
  output logic [3:0]  acs_dec,
  output logic [63:0] result,
  output logic [63:0] partial0,
  output logic [63:0] partial1
);

  localparam logic [31:0] BOOTH_BIAS = 32'hAAAB0000;  // minus the sum of the sign-extension weights

  // Radix-4 Booth partial products of x * y, reduced to two sum and two carry rows in two carry-save levels.
  function automatic logic [127:0] booth_rows(input logic [15:0] x, input logic [15:0] y);
    logic [31:0] rows [9];
    logic [31:0] negs;
    logic [16:0] y_ext;
    logic [16:0] x_ext;
    logic [16:0] mag;
    logic [16:0] pp;
    logic        neg;
    logic        one;
    logic        two;
    logic [31:0] s1 [3];
    logic [31:0] c1 [3];
    logic [31:0] s2 [2];
    logic [31:0] c2 [2];
    y_ext = {y, 1'b0};
    x_ext = {x[15], x};
    negs  = '0;
    for (int i = 0; i < 8; i++) begin
      neg  = y_ext[2*i+2];
      one  = y_ext[2*i+1] ^ y_ext[2*i];
      two  = (y_ext[2*i+2] ^ y_ext[2*i+1]) & ~(y_ext[2*i+1] ^ y_ext[2*i]);
      mag  = one ? x_ext : (two ? {x, 1'b0} : 17'd0);
      pp   = neg ? ~mag : mag;
      rows[i] = {15'd0, ~pp[16], pp[15:0]} << (2 * i);
      negs[2*i] = neg;
    end
    rows[8] = negs | BOOTH_BIAS;
    for (int k = 0; k < 3; k++) begin
      s1[k] = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
      c1[k] = ((rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2]) | (rows[3*k+1] & rows[3*k+2])) << 1;
    end
    s2[0] = s1[0] ^ c1[0] ^ s1[1];
    c2[0] = ((s1[0] & c1[0]) | (s1[0] & s1[1]) | (c1[0] & s1[1])) << 1;
    s2[1] = c1[1] ^ s1[2] ^ c1[2];
    c2[1] = ((c1[1] & s1[2]) | (c1[1] & c1[2]) | (s1[2] & c1[2])) << 1;
    return {c2[1], s2[1], c2[0], s2[0]};
  endfunction

  // Sum of the four rows: two more carry-save levels and the carry-propagate add.
  function automatic logic [31:0] rows_sum(input logic [31:0] sum_low, input logic [31:0] carry_low,
                                           input logic [31:0] sum_high, input logic [31:0] carry_high);
    logic [31:0] s3;
    logic [31:0] c3;
    logic [31:0] s4;
    logic [31:0] c4;
    s3 = sum_low ^ carry_low ^ sum_high;
    c3 = ((sum_low & carry_low) | (sum_low & sum_high) | (carry_low & sum_high)) << 1;
    s4 = s3 ^ c3 ^ carry_high;
    c4 = ((s3 & c3) | (s3 & carry_high) | (c3 & carry_high)) << 1;
    return s4 + c4;
  endfunction

  // Division by 2^16 with round-half-to-even and saturation to Q1.15, from bits 33:15 and a sticky bit.
  function automatic logic [15:0] round_half(input logic [18:0] t, input logic sticky);
    logic [17:0] q;
    logic [17:0] q_round;
    logic        up;
    q       = t[18:1];
    up      = t[0] & (sticky | q[0]);
    q_round = q + {17'd0, up};
    if (!q_round[17] && (q_round[16:15] != 2'b00)) begin
      return 16'h7fff;
    end else if (q_round[17] && (q_round[16:15] != 2'b11)) begin
      return 16'h8000;
    end else begin
      return q_round[15:0];
    end
  endfunction

  function automatic logic [31:0] sat32(input logic [33:0] t);
    if (!t[33] && (t[32:31] != 2'b00)) begin
      return 32'h7fffffff;
    end else if (t[33] && (t[32:31] != 2'b11)) begin
      return 32'h80000000;
    end else begin
      return t[31:0];
    end
  endfunction

  // M1 STAGE
  logic [15:0]  w_re;
  logic [15:0]  w_im;
  logic [31:0]  w_sel;
  logic [127:0] product_rows [4];

  assign w_sel = m1_fft ? (m1_tw_odd ? tw_rdata[63:32] : tw_rdata[31:0]) : opnd_a;
  assign w_re  = w_sel[15:0];
  assign w_im  = w_sel[31:16];

  assign product_rows[0] = booth_rows(w_re, opnd_b[15:0]);
  assign product_rows[1] = booth_rows(w_im, opnd_b[31:16]);
  assign product_rows[2] = booth_rows(w_re, opnd_b[31:16]);
  assign product_rows[3] = booth_rows(w_im, opnd_b[15:0]);

  // The low pair compresses rows 0 to 2 and the sum of rows 3 to 5, the high pair their carry and rows 6 to 8.
  logic [31:0] m1_sum_low [4];
  logic [31:0] m1_carry_low [4];
  logic [31:0] m1_sum_high [4];
  logic [31:0] m1_carry_high [4];
  logic [31:0] m1_a;
  logic        m1_rot_q;
  logic        m1_cmac_q;
  logic        m1_bm_q;
  logic        m1_half_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      m1_sum_low[p]    <= product_rows[p][31:0];
      m1_carry_low[p]  <= product_rows[p][63:32];
      m1_sum_high[p]   <= product_rows[p][95:64];
      m1_carry_high[p] <= product_rows[p][127:96];
    end
    m1_a      <= opnd_a;
    m1_rot_q  <= m1_tw_rot;
    m1_half_q <= m1_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_cmac_q <= 1'b0;
      m1_bm_q   <= 1'b0;
    end else begin
      m1_cmac_q <= m1_cmac;
      m1_bm_q   <= m1_bm;
    end
  end

  // M2 STAGE
  logic [31:0] m2_prod [4];
  logic [31:0] m2_a;
  logic        m2_rot_q;
  logic        m2_cmac_q;
  logic        m2_half_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      m2_prod[p] <= rows_sum(m1_sum_low[p], m1_carry_low[p], m1_sum_high[p], m1_carry_high[p]);
    end
    m2_a      <= m1_a;
    m2_rot_q  <= m1_rot_q;
    m2_half_q <= m1_half_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_cmac_q <= 1'b0;
    end else begin
      m2_cmac_q <= m1_cmac_q;
    end
  end

  // CP STAGE
  logic [33:0] prod_rr;
  logic [33:0] prod_ii;
  logic [33:0] prod_ri;
  logic [33:0] prod_ir;
  logic [33:0] cp_re;
  logic [33:0] cp_im;
  logic [31:0] cp_a;
  logic        cp_rot_q;
  logic        cp_cmac_q;
  logic        cp_half_q;

  assign prod_rr = {{2{m2_prod[0][31]}}, m2_prod[0]};
  assign prod_ii = {{2{m2_prod[1][31]}}, m2_prod[1]};
  assign prod_ri = {{2{m2_prod[2][31]}}, m2_prod[2]};
  assign prod_ir = {{2{m2_prod[3][31]}}, m2_prod[3]};

  // the inverse transform and the conjugated cmac use the conjugate of the W operand
  always_ff @(posedge clk) begin
    cp_re     <= inverse ? prod_rr + prod_ii : prod_rr - prod_ii;
    cp_im     <= inverse ? prod_ri - prod_ir : prod_ri + prod_ir;
    cp_a      <= m2_a;
    cp_rot_q  <= m2_rot_q;
    cp_half_q <= m2_half_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_cmac_q <= 1'b0;
    end else begin
      cp_cmac_q <= m2_cmac_q;
    end
  end

  // BF STAGE
  // W^k = -j W^(k-512): rotated products swap parts here, and the sign falls to RS as a swap of u and v.
  // Bits 14:0 of a * 2^15 are zero, so only bits 33:15 of u and v are added and the rest is a sticky bit.
  logic [33:0] bf_x_re;
  logic [33:0] bf_x_im;
  logic [18:0] a_re;
  logic [18:0] a_im;
  logic        low_re;
  logic        low_im;
  logic [18:0] bf_ur;
  logic [18:0] bf_vr;
  logic [18:0] bf_ui;
  logic [18:0] bf_vi;
  logic        bf_sticky_re;
  logic        bf_sticky_im;
  logic        bf_swap_re;
  logic        bf_swap_im;

  assign bf_x_re = cp_rot_q ? cp_im : cp_re;
  assign bf_x_im = cp_rot_q ? cp_re : cp_im;
  assign a_re    = {{3{cp_a[15]}}, cp_a[15:0]};
  assign a_im    = {{3{cp_a[31]}}, cp_a[31:16]};
  assign low_re  = |bf_x_re[14:0];
  assign low_im  = |bf_x_im[14:0];

  always_ff @(posedge clk) begin
    bf_ur        <= a_re + bf_x_re[33:15];
    bf_vr        <= a_re + ~bf_x_re[33:15] + {18'd0, ~low_re};
    bf_ui        <= a_im + bf_x_im[33:15];
    bf_vi        <= a_im + ~bf_x_im[33:15] + {18'd0, ~low_im};
    bf_sticky_re <= low_re;
    bf_sticky_im <= low_im;
    bf_swap_re   <= cp_rot_q & inverse;
    bf_swap_im   <= cp_rot_q & ~inverse;
  end

  // cmac partial sums
  logic [31:0] acc_re [2];
  logic [31:0] acc_im [2];
  logic [31:0] acc_re_sel;
  logic [31:0] acc_im_sel;
  logic        acc_slot;

  assign acc_slot   = (LANES == 2) ? cp_half_q : 1'b0;
  assign acc_re_sel = acc_slot ? acc_re[1] : acc_re[0];
  assign acc_im_sel = acc_slot ? acc_im[1] : acc_im[0];

  always_ff @(posedge clk) begin
    if (acc_clear) begin
      acc_re[0] <= '0;
      acc_im[0] <= '0;
      acc_re[1] <= '0;
      acc_im[1] <= '0;
    end else if (cp_cmac_q) begin
      if (!acc_slot) begin
        acc_re[0] <= sat32({{2{acc_re_sel[31]}}, acc_re_sel} + cp_re);
        acc_im[0] <= sat32({{2{acc_im_sel[31]}}, acc_im_sel} + cp_im);
      end else begin
        acc_re[1] <= sat32({{2{acc_re_sel[31]}}, acc_re_sel} + cp_re);
        acc_im[1] <= sat32({{2{acc_im_sel[31]}}, acc_im_sel} + cp_im);
      end
    end
  end

  assign partial0 = {acc_im[0], acc_re[0]};
  assign partial1 = (LANES == 2) ? {acc_im[1], acc_re[1]} : 64'd0;

  // BRANCH METRICS
  // every metric is 2C plus or minus the clipped soft values, and 2C = 3C' = 84 at both rates
  logic signed [7:0] soft_value [3];
  logic signed [7:0] clip_limit;
  logic signed [6:0] bm_soft_q [3];
  logic [63:0]       bm_metrics;

  assign clip_limit = rate_third ? 8'sd28 : 8'sd42;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      soft_value[i] = opnd_a[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (soft_value[i] > clip_limit) begin
        bm_soft_q[i] <= clip_limit[6:0];
      end else if (soft_value[i] < -clip_limit) begin
        bm_soft_q[i] <= -clip_limit[6:0];
      end else begin
        bm_soft_q[i] <= soft_value[i][6:0];
      end
    end
  end

  always_comb begin
    logic signed [8:0] term [3];
    logic signed [8:0] total;
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < 3; i++) begin
        term[i] = c[i] ? -9'(bm_soft_q[i]) : 9'(bm_soft_q[i]);
      end
      total = 9'sd84 + term[0] + term[1] + (rate_third ? term[2] : 9'sd0);
      bm_metrics[8*c +: 8] = (rate_third || c < 4) ? total[7:0] : 8'd0;
    end
  end

  // RS STAGE
  logic [15:0] round_ur;
  logic [15:0] round_vr;
  logic [15:0] round_ui;
  logic [15:0] round_vi;
  logic [63:0] rs_result;

  assign round_ur = round_half(bf_ur, bf_sticky_re);
  assign round_vr = round_half(bf_vr, bf_sticky_re);
  assign round_ui = round_half(bf_ui, bf_sticky_im);
  assign round_vi = round_half(bf_vi, bf_sticky_im);

  // branch metrics take the result register three stages early
  always_ff @(posedge clk) begin
    if (m1_bm_q) begin
      rs_result <= bm_metrics;
    end else begin
      rs_result[15:0]  <= bf_swap_re ? round_vr : round_ur;
      rs_result[31:16] <= bf_swap_im ? round_vi : round_ui;
      rs_result[47:32] <= bf_swap_re ? round_ur : round_vr;
      rs_result[63:48] <= bf_swap_im ? round_ui : round_vi;
    end
  end

  assign result = rs_result;

  // ACS PREPARATION
  logic [7:0] acs_bmx_q [4];
  logic [7:0] acs_bmy_q [4];
  logic [9:0] acs_ndx_q [4];

  function automatic logic [2:0] codeword(input logic [6:0] window, input logic [22:0] gens, input logic third);
    codeword[0] = ^(window & gens[6:0]);
    codeword[1] = ^(window & gens[14:8]);
    codeword[2] = third & ^(window & gens[22:16]);
  endfunction

  // codewords depend only on the cycle of the step, so they are registered a stage ahead of the metrics
  logic [2:0] rd_code_low_q [4];
  logic [2:0] rd_code_high_q [4];

  always_ff @(posedge clk) begin
    logic [4:0] j;
    for (int b = 0; b < 2; b++) begin
      for (int bit_in = 0; bit_in < 2; bit_in++) begin
        if (LANES == 4) begin
          j = {rd_acs_cycle[1:0], 3'(2 * LANE + b)};
        end else begin
          j = {rd_acs_cycle[2:0], 2'(2 * LANE + b)};
        end
        rd_code_low_q[2*b+bit_in]  <= codeword({1'b0, j, 1'(bit_in)}, generators, rate_third);
        rd_code_high_q[2*b+bit_in] <= codeword({1'b1, j, 1'(bit_in)}, generators, rate_third);
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] bm_low;
    logic [7:0] bm_high;
    for (int k = 0; k < 4; k++) begin
      bm_low       = acs_metrics[8*rd_code_low_q[k] +: 8];
      bm_high      = acs_metrics[8*rd_code_high_q[k] +: 8];
      acs_bmx_q[k] <= bm_low;
      acs_bmy_q[k] <= bm_high;
      acs_ndx_q[k] <= {2'b00, bm_high} - {2'b00, bm_low} + 10'd1;
    end
  end

  // ACS LOOP
  // the decision is the sign of c1 - c0, formed as a carry-save sum beside the two candidate adds
  always_comb begin
    logic [11:0] pm_a;
    logic [11:0] pm_b;
    logic [11:0] cand0;
    logic [11:0] cand1;
    logic [11:0] csa_sum;
    logic [11:0] csa_carry;
    logic [11:0] diff;
    logic [11:0] ndx;
    for (int b = 0; b < 2; b++) begin
      for (int bit_in = 0; bit_in < 2; bit_in++) begin
        pm_a      = pm_low[12*b +: 12];
        pm_b      = pm_high[12*b +: 12];
        ndx       = {{2{acs_ndx_q[2*b+bit_in][9]}}, acs_ndx_q[2*b+bit_in]};
        cand0     = pm_a + {4'd0, acs_bmx_q[2*b+bit_in]};
        cand1     = pm_b + {4'd0, acs_bmy_q[2*b+bit_in]};
        csa_sum   = pm_b ^ ~pm_a ^ ndx;
        csa_carry = ((pm_b & ~pm_a) | (pm_b & ndx) | (~pm_a & ndx)) << 1;
        diff      = csa_sum + csa_carry;
        acs_dec[2*b+bit_in]           = diff[11];
        pm_new[12*(2*b+bit_in) +: 12] = diff[11] ? cand1 : cand0;
      end
    end
  end

endmodule
