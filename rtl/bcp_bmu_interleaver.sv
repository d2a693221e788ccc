// Interleaver block store, filled by rows and drained by columns.
module bcp_bmu_interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill,
  input  logic        drain,
  input  logic [23:0] row_in,
  input  logic [4:0]  rows,
  output logic        il_valid,
  output logic [15:0] il_data,
  output logic [4:0]  il_bits
);

  // The store shifts every cycle and has no hold path. A block is filled only once all of it
  // is in the input FIFO, so neither the fill nor the drain that follows can stall.
  logic [23:0] cell_q [16];
  logic [15:0] column;
  logic [15:0] aligned;
  logic [3:0]  empty_rows;

  // STORE
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      if (fill) begin
        cell_q[r] <= (r == 15) ? row_in : cell_q[(r + 1) % 16];
      end else begin
        cell_q[r] <= {1'b0, cell_q[r][23:1]};
      end
    end
  end

  // COLUMN OUT
  // input row r of R sits in store row 16 - R + r
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      column[r] = cell_q[r][0];
    end
  end

  assign empty_rows = 4'(5'd16 - rows);
  assign aligned    = column >> empty_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      il_valid <= 1'b0;
    end else begin
      il_valid <= drain;
    end
  end

  always_ff @(posedge clk) begin
    il_data <= aligned & {16{drain}};
    il_bits <= rows & {5{drain}};
  end

endmodule
