// Path-metric file: metric shift chains that present each cycle's butterfly inputs at fixed places.
module bcp_pm_file #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init,
  input  logic                  known_start,
  input  logic                  acs_valid,
  input  logic                  acs_warm,
  input  logic [2:0]            acs_cycle,
  output logic [LANES*24-1:0]   pm_low,
  output logic [LANES*24-1:0]   pm_high,
  input  logic [LANES*48-1:0]   pm_new,
  input  logic [LANES*4-1:0]    acs_dec,
  output logic                  sv_write_en,
  output logic [6:0]            sv_write_addr,
  output logic [63:0]           sv_write_data,
  output logic [63:0]           sv_write_mask,
  output logic                  step_done
);

  localparam int CYCLES = 16 / LANES;      // cycles of a trellis step
  localparam int HALF = 2 * LANES;         // metrics in half a group
  localparam int WIDTH = 12 * HALF;
  localparam int LOW_DEPTH = CYCLES + CYCLES / 2;
  localparam int HIGH_DEPTH = CYCLES;

  // LOOP CYCLE CONTROL
  logic       loop_valid_q;
  logic       loop_warm_q;
  logic [2:0] loop_cycle_q;
  logic [6:0] step_q;
  logic       loop_last;

  assign loop_last = loop_valid_q && !loop_warm_q && (loop_cycle_q == 3'(CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid_q <= 1'b0;
      loop_warm_q  <= 1'b0;
      loop_cycle_q <= '0;
      step_q       <= '0;
    end else begin
      loop_valid_q <= acs_valid;
      loop_warm_q  <= acs_warm;
      loop_cycle_q <= acs_cycle;
      if (init) begin
        step_q <= '0;
      end else if (loop_last) begin
        step_q <= step_q + 7'd1;
      end
    end
  end

  // NEW METRICS
  // the warm-up step writes the start metrics through the same chain inputs as a trellis step
  logic [WIDTH-1:0] new_a;
  logic [WIDTH-1:0] new_b;

  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      if (loop_warm_q) begin
        new_a[12*i +: 12] = (known_start && !(loop_cycle_q == 3'd0 && i == 0)) ? 12'd1024 : 12'd0;
        new_b[12*i +: 12] = known_start ? 12'd1024 : 12'd0;
      end else begin
        new_a[12*i +: 12] = pm_new[12*i +: 12];
        new_b[12*i +: 12] = pm_new[12*(HALF+i) +: 12];
      end
    end
  end

  // METRIC CHAINS
  // Old state j of group c sits at the head of the low chain (j < 32) or the high chain in cycle c.
  // Cycle c writes new states 2*HALF*c onwards, the low or high halves of groups 2c and 2c + 1
  // of the next step, at the chain place that reaches the head when that group is read.
  // Both chains shift in every cycle of an acs, so the warm-up and the steps must run back to back.
  logic [WIDTH-1:0] pm_low_q [LOW_DEPTH];
  logic [WIDTH-1:0] pm_high_q [HIGH_DEPTH];

  always_ff @(posedge clk) begin
    for (int q = 0; q < LOW_DEPTH; q++) begin
      if (q >= CYCLES - 1 && q < LOW_DEPTH - 1 && loop_cycle_q == 3'(q - CYCLES + 1)) begin
        pm_low_q[q] <= new_a;
      end else if (q >= CYCLES && loop_cycle_q == 3'(q - CYCLES)) begin
        pm_low_q[q] <= new_b;
      end else if (q == LOW_DEPTH - 1) begin
        pm_low_q[q] <= new_b;
      end else begin
        pm_low_q[q] <= pm_low_q[q + 1];
      end
    end
    for (int q = 0; q < HIGH_DEPTH; q++) begin
      if (q >= CYCLES / 2 - 1 && q < HIGH_DEPTH - 1 && loop_cycle_q == 3'(q + 1)) begin
        pm_high_q[q] <= new_a;
      end else if (q >= CYCLES / 2 && loop_cycle_q == 3'(q)) begin
        pm_high_q[q] <= new_b;
      end else if (q == HIGH_DEPTH - 1) begin
        pm_high_q[q] <= new_b;
      end else begin
        pm_high_q[q] <= pm_high_q[q + 1];
      end
    end
  end

  assign pm_low  = pm_low_q[0];
  assign pm_high = pm_high_q[0];

  // SURVIVOR WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_write_en <= 1'b0;
      step_done   <= 1'b0;
    end else begin
      sv_write_en <= loop_valid_q && !loop_warm_q;
      step_done   <= loop_last;
    end
  end

  always_ff @(posedge clk) begin
    sv_write_addr <= step_q;
    for (int c = 0; c < CYCLES; c++) begin
      sv_write_data[4*LANES*c +: 4*LANES] <= acs_dec;
      sv_write_mask[4*LANES*c +: 4*LANES] <= {4*LANES{loop_cycle_q == 3'(c)}};
    end
  end

endmodule
