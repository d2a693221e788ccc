// Path-metric file: two banks of 64 metrics that swap between read and write every trellis step.
module bcp_pm_file #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  free_clk,
  input  logic                  run,
  input  logic                  test_enable,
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
  localparam int READS = 2 * LANES;        // butterflies a cycle
  localparam int WRITES = 4 * LANES;       // new states a cycle

  // LOOP CYCLE CONTROL
  logic       loop_valid_q;
  logic       loop_warm_q;
  logic [2:0] loop_cycle_q;
  logic [6:0] step_q;
  logic       bank_q;                      // bank read in this step
  logic       step_end;
  logic       loop_last;
  logic       next_bank;

  assign step_end  = loop_valid_q && (loop_cycle_q == 3'(CYCLES - 1));
  assign loop_last = step_end && !loop_warm_q;
  assign next_bank = bank_q ^ step_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid_q <= 1'b0;
      loop_warm_q  <= 1'b0;
      loop_cycle_q <= '0;
      step_q       <= '0;
      bank_q       <= 1'b0;
    end else begin
      loop_valid_q <= acs_valid;
      loop_warm_q  <= acs_warm;
      loop_cycle_q <= acs_cycle;
      bank_q       <= next_bank;
      if (init) begin
        step_q <= '0;
      end else if (loop_last) begin
        step_q <= step_q + 7'd1;
      end
    end
  end

  // SELECT LINES
  // Bank and cycle selects are decoded a cycle early and registered one-hot, so that the loop from a metric register
  // back to the file passes only an AND-OR select and no decoder.
  logic [2*CYCLES-1:0] read_select_q;
  logic [2*CYCLES-1:0] write_select_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < CYCLES; c++) begin
        read_select_q[CYCLES*k + c] <= (acs_cycle == 3'(c)) && (next_bank == 1'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < CYCLES; c++) begin
          write_select_q[CYCLES*k + c] <= acs_valid && (acs_cycle == 3'(c)) && (next_bank != 1'(k));
        end
      end
    end
  end

  // METRIC BANKS
  logic [63:0][11:0] pm_bank0_q;
  logic [63:0][11:0] pm_bank1_q;

  // READ SELECT
  // In cycle c butterfly i (lane i / 2, butterfly i mod 2) reads old states READS*c + i and READS*c + i + 32.
  always_comb begin
    for (int i = 0; i < READS; i++) begin
      pm_low[12*i +: 12]  = '0;
      pm_high[12*i +: 12] = '0;
      for (int c = 0; c < CYCLES; c++) begin
        pm_low[12*i +: 12]  |= ({12{read_select_q[c]}} & pm_bank0_q[READS*c + i])
                             | ({12{read_select_q[CYCLES + c]}} & pm_bank1_q[READS*c + i]);
        pm_high[12*i +: 12] |= ({12{read_select_q[c]}} & pm_bank0_q[READS*c + i + 32])
                             | ({12{read_select_q[CYCLES + c]}} & pm_bank1_q[READS*c + i + 32]);
      end
    end
  end

  // NEW METRICS
  // The warm-up step writes the start metrics through the same write pattern as a trellis step.
  logic [11:0] new_metric [WRITES];

  always_comb begin
    for (int i = 0; i < WRITES; i++) begin
      if (loop_warm_q) begin
        new_metric[i] = (known_start && !(loop_cycle_q == 3'd0 && i == 0)) ? 12'd1024 : 12'd0;
      end else begin
        new_metric[i] = pm_new[12*i +: 12];
      end
    end
  end

  // SHUFFLE WRITE
  // In cycle c output i of the lanes (lane i / 4, butterfly i / 2 mod 2, input bit i mod 2) is new state WRITES*c + i.
  // Each group of WRITES metrics, one bank and one cycle, has a clock gate of its own, fed from the ungated clock
  // beside the file's gate, so that the metric registers need no enable multiplexer and no gate sits under
  // another. The gate opens in the cycle after write_select_q is set, on the same edge at which the enable
  // multiplexers of the earlier file loaded the group, and only while the file's own gate would be open.
  logic [2*CYCLES-1:0] write_clk;

  for (genvar g = 0; g < 2 * CYCLES; g++) begin : gen_write_gate
    bcp_clock_gate u_write_gate (
      .clk         (free_clk),
      .enable      (run & write_select_q[g]),
      .test_enable (test_enable),
      .gated_clk   (write_clk[g])
    );
  end

  for (genvar c = 0; c < CYCLES; c++) begin : gen_write
    always_ff @(posedge write_clk[c]) begin
      for (int i = 0; i < WRITES; i++) begin
        pm_bank0_q[WRITES*c + i] <= new_metric[i];
      end
    end
    always_ff @(posedge write_clk[CYCLES + c]) begin
      for (int i = 0; i < WRITES; i++) begin
        pm_bank1_q[WRITES*c + i] <= new_metric[i];
      end
    end
  end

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
