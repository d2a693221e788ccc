// Unit check of the lane arithmetic against a direct evaluation of the specification.
module core_lane_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        m1_fft;
  logic        m1_cmac;
  logic        m1_bm;
  logic        m1_half;
  logic        m1_tw_odd;
  logic        m1_tw_rot;
  logic [2:0]  rd_acs_cycle;
  logic        inverse;
  logic        rate_third;
  logic [22:0] generators;
  logic        acc_clear;
  logic [31:0] opnd_a;
  logic [31:0] opnd_b;
  logic [63:0] tw_rdata;
  logic [63:0] acs_metrics;
  logic [23:0] pm_low;
  logic [23:0] pm_high;
  logic [47:0] pm_new;
  logic [3:0]  acs_dec;
  logic [63:0] result;
  logic [63:0] partial0;
  logic [63:0] partial1;
  int          errors = 0;

  bcp_lane #(.LANES(4), .LANE(1)) dut (.*);

  always #1 clk = ~clk;

  function automatic logic [15:0] round_ref(input longint t);
    longint q;
    longint r;
    q = t >>> 16;
    r = t - (q << 16);
    if (r > 32768 || (r == 32768 && (q & 1) != 0)) q = q + 1;
    if (q > 32767) q = 32767;
    if (q < -32768) q = -32768;
    return q[15:0];
  endfunction

  function automatic longint sat_ref(input longint t);
    if (t > 64'sd2147483647) return 64'sd2147483647;
    if (t < -64'sd2147483648) return -64'sd2147483648;
    return t;
  endfunction

  function automatic logic [63:0] fft_ref(input logic [31:0] a, input logic [31:0] b, input logic [31:0] w,
                                          input logic rot, input logic inv);
    longint wr;
    longint wi;
    longint tmp;
    longint pr;
    longint pi;
    longint ar;
    longint ai;
    wr = longint'($signed(w[15:0]));
    wi = longint'($signed(w[31:16]));
    if (rot) begin
      tmp = wr;
      wr  = wi;
      wi  = -tmp;
    end
    if (inv) wi = -wi;
    pr = wr * longint'($signed(b[15:0])) - wi * longint'($signed(b[31:16]));
    pi = wr * longint'($signed(b[31:16])) + wi * longint'($signed(b[15:0]));
    ar = longint'($signed(a[15:0])) <<< 15;
    ai = longint'($signed(a[31:16])) <<< 15;
    return {round_ref(ai - pi), round_ref(ar - pr), round_ref(ai + pi), round_ref(ar + pr)};
  endfunction

  function automatic logic [31:0] rand_sample(input int kind);
    logic [31:0] v;
    v = $urandom;
    if (kind == 1) v = {16'h8000, 16'h8000};
    if (kind == 2) v = {16'h7fff, 16'h8001};
    if (kind == 3) v = {16'h8000, 16'h7fff};
    return v;
  endfunction

  logic [63:0] expect_q [$];

  initial begin
    logic [31:0] w;
    logic [63:0] got;
    m1_fft = 0; m1_cmac = 0; m1_bm = 0; m1_half = 0; m1_tw_odd = 0; m1_tw_rot = 0;
    rd_acs_cycle = 0; inverse = 0; rate_third = 0; generators = 0; acc_clear = 0;
    opnd_a = 0; opnd_b = 0; tw_rdata = 0; acs_metrics = 0; pm_low = 0; pm_high = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // butterflies, with the inverse flag held per batch
    for (int batch = 0; batch < 2; batch++) begin
      inverse = batch[0];
      for (int n = 0; n < 3000; n++) begin
        @(negedge clk);
        m1_fft    = 1'b1;
        m1_tw_odd = $urandom;
        m1_tw_rot = $urandom;
        opnd_a    = rand_sample(n % 17 == 0 ? 1 : n % 19 == 0 ? 2 : 0);
        opnd_b    = rand_sample(n % 13 == 0 ? 1 : n % 23 == 0 ? 3 : 0);
        tw_rdata  = {rand_sample(n % 11 == 0 ? 2 : 0), rand_sample(n % 7 == 0 ? 1 : 0)};
        w = m1_tw_odd ? tw_rdata[63:32] : tw_rdata[31:0];
        expect_q.push_back(fft_ref(opnd_a, opnd_b, w, m1_tw_rot, inverse));
        if (n >= 5) begin
          got = result;
          if (got !== expect_q[0]) begin
            errors++;
            if (errors < 10) $display("fft mismatch n=%0d got %h expected %h", n, got, expect_q[0]);
          end
          void'(expect_q.pop_front());
        end
      end
      repeat (8) @(negedge clk);
      expect_q.delete();
    end

    // cmac with saturating partial sums
    for (int conj = 0; conj < 2; conj++) begin
      longint acc_r;
      longint acc_i;
      longint pr;
      longint pi;
      @(negedge clk);
      m1_fft = 0;
      inverse = conj[0];
      acc_clear = 1;
      @(negedge clk);
      acc_clear = 0;
      acc_r = 0;
      acc_i = 0;
      for (int n = 0; n < 400; n++) begin
        @(negedge clk);
        m1_cmac = 1;
        opnd_a  = rand_sample(n < 200 ? 1 : 0);
        opnd_b  = rand_sample(n < 200 ? 1 : 0);
        if (conj == 0) begin
          pr = longint'($signed(opnd_a[15:0])) * longint'($signed(opnd_b[15:0])) - longint'($signed(opnd_a[31:16])) * longint'($signed(opnd_b[31:16]));
          pi = longint'($signed(opnd_a[15:0])) * longint'($signed(opnd_b[31:16])) + longint'($signed(opnd_a[31:16])) * longint'($signed(opnd_b[15:0]));
        end else begin
          pr = longint'($signed(opnd_a[15:0])) * longint'($signed(opnd_b[15:0])) + longint'($signed(opnd_a[31:16])) * longint'($signed(opnd_b[31:16]));
          pi = longint'($signed(opnd_a[15:0])) * longint'($signed(opnd_b[31:16])) - longint'($signed(opnd_a[31:16])) * longint'($signed(opnd_b[15:0]));
        end
        acc_r = sat_ref(acc_r + pr);
        acc_i = sat_ref(acc_i + pi);
      end
      @(negedge clk);
      m1_cmac = 0;
      repeat (6) @(negedge clk);
      if (partial0 !== {acc_i[31:0], acc_r[31:0]}) begin
        errors++;
        $display("cmac mismatch got %h expected %h", partial0, {acc_i[31:0], acc_r[31:0]});
      end
    end

    // branch metrics
    for (int n = 0; n < 2000; n++) begin
      logic [63:0] want;
      int          limit;
      int          s [3];
      int          m;
      @(negedge clk);
      rate_third = n[0];
      m1_bm = 1;
      opnd_a = $urandom;
      limit = rate_third ? 28 : 42;
      for (int i = 0; i < 3; i++) begin
        s[i] = int'($signed(opnd_a[8*i +: 8]));
        if (s[i] > limit) s[i] = limit;
        if (s[i] < -limit) s[i] = -limit;
      end
      want = 0;
      for (int c = 0; c < 8; c++) begin
        m = 0;
        for (int i = 0; i < (rate_third ? 3 : 2); i++) m += c[i] ? limit - s[i] : limit + s[i];
        if (rate_third || c < 4) want[8*c +: 8] = m[7:0];
      end
      @(negedge clk);
      m1_bm = 0;
      @(negedge clk);
      if (result !== want) begin
        errors++;
        if (errors < 20) $display("bm mismatch got %h expected %h", result, want);
      end
    end

    // add-compare-select against the candidate rule
    for (int n = 0; n < 4000; n++) begin
      int          j;
      logic [6:0]  win;
      logic [2:0]  c0;
      logic [2:0]  c1;
      logic [11:0] pa;
      logic [11:0] pb;
      logic [11:0] cand0;
      logic [11:0] cand1;
      logic [11:0] delta;
      logic        dec;
      @(negedge clk);
      rate_third   = $urandom;
      generators   = {7'h57, 1'b0, 7'h4f, 1'b0, 7'h6d};
      if (n % 3 == 0) generators = $urandom;
      rd_acs_cycle = $urandom;
      @(negedge clk);
      for (int c = 0; c < 8; c++) acs_metrics[8*c +: 8] = $urandom_range(0, 168);
      @(negedge clk);
      pm_low  = $urandom;
      pm_high = {pm_low[23:12] + 12'($urandom_range(0, 2000)) - 12'd1000, pm_low[11:0] + 12'($urandom_range(0, 2000)) - 12'd1000};
      #0.1;
      for (int b = 0; b < 2; b++) begin
        for (int bit_in = 0; bit_in < 2; bit_in++) begin
          j = 8 * (rd_acs_cycle % 4) + 2 + b;
          win = 7'((j << 1) | bit_in);
          c0 = {rate_third & ^(win & generators[22:16]), ^(win & generators[14:8]), ^(win & generators[6:0])};
          win = win | 7'h40;
          c1 = {rate_third & ^(win & generators[22:16]), ^(win & generators[14:8]), ^(win & generators[6:0])};
          pa = pm_low[12*b +: 12];
          pb = pm_high[12*b +: 12];
          cand0 = pa + 12'(acs_metrics[8*c0 +: 8]);
          cand1 = pb + 12'(acs_metrics[8*c1 +: 8]);
          delta = cand0 - cand1;
          dec = ($signed(delta) > 0);
          if (acs_dec[2*b+bit_in] !== dec || pm_new[12*(2*b+bit_in) +: 12] !== (dec ? cand1 : cand0)) begin
            errors++;
            if (errors < 30) $display("acs mismatch n=%0d b=%0d bit=%0d", n, b, bit_in);
          end
        end
      end
    end

    if (errors == 0) $display("LANE PASS");
    else $display("LANE FAIL %0d", errors);
    $finish;
  end

endmodule
