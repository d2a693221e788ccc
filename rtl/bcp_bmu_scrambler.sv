// Scrambler that makes 32 sequence bits a cycle from the state and the impulse response.
module bcp_bmu_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        bypass,
  input  logic [15:0] taps,
  input  logic [15:0] seed,
  input  logic        al_valid,
  input  logic [31:0] al_data,
  input  logic [31:0] al_mask,
  input  logic [5:0]  al_bits,
  output logic        ready,
  output logic        sc_valid,
  output logic [31:0] sc_data,
  output logic [5:0]  sc_bits
);

  // With state s (s[i] = x[n-1-i]) the sequence from n on is x[n+m] = XOR of g[m-d] & h[d],
  // where h[d] = parity(s & taps >> d) and g is the impulse response of the recurrence.
  logic [4:0]  step_q;     // one-hot setup step, M = 1, 2, 4, 8, 16
  logic [31:1] impulse_q;  // g[1..31], g[0] = 1
  logic [15:0] state_q;
  logic [31:0] impulse;
  logic [15:0] window;
  logic [15:0] forcing;
  logic [31:0] sequence_bits;

  assign impulse = {impulse_q, 1'b1};
  assign ready   = step_q == 5'd0;

  // STATE SOURCE
  // setup step M runs the state g[M-1..0], whose first M outputs are g[M..2M-1]
  always_comb begin
    window = '0;
    for (int i = 0; i < 16; i++) begin
      if (ready) begin
        window[i] = state_q[i];
      end else begin
        for (int k = 0; k < 5; k++) begin
          if (i < (1 << k)) begin
            window[i] = window[i] | (step_q[k] & impulse[(1 << k) - 1 - i]);
          end
        end
      end
    end
  end

  // FORCING TERMS
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      forcing[d] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        if (j + d < 16) begin
          forcing[d] = forcing[d] ^ (window[j] & taps[j + d]);
        end
      end
    end
  end

  // CONVOLUTION
  always_comb begin
    for (int m = 0; m < 32; m++) begin
      sequence_bits[m] = 1'b0;
      for (int d = 0; d < 16; d++) begin
        if (d <= m) begin
          sequence_bits[m] = sequence_bits[m] ^ (impulse[m - d] & forcing[d]);
        end
      end
    end
  end

  // SETUP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else if (start) begin
      step_q <= 5'd1;
    end else begin
      step_q <= {step_q[3:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      for (int m = 0; m < 16; m++) begin
        if (m < (1 << k) && step_q[k]) begin
          impulse_q[(1 << k) + m] <= sequence_bits[m];
        end
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (start) begin
      state_q <= seed;
    end else if (al_valid && ready) begin
      for (int i = 0; i < 16; i++) begin
        state_q[i] <= sequence_bits[31 - i];
      end
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
    end else begin
      sc_valid <= al_valid && ready;
    end
  end

  // a stage without data passes zeros, so that the packer input needs no select
  always_ff @(posedge clk) begin
    sc_data <= (al_data ^ (sequence_bits & {32{!bypass}})) & al_mask & {32{al_valid && ready}};
    sc_bits <= al_bits & {6{al_valid && ready}};
  end

endmodule
