// Write crossbar: lane results and engine words to the bank input registers, merged with reads.
module bcp_xbar_wr #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic [LANES*64-1:0]   lane_result,
  input  logic [127:0]          load_word,
  input  logic [127:0]          bmu_word,
  input  logic [127:0]          row_word,
  input  logic [63:0]           cmac_word,
  input  logic [1:0]            aux_select,
  input  logic [3:0]            rd_ce,
  input  logic [31:0]           rd_row,
  input  logic                  wr_a,
  input  logic                  wr_b,
  input  logic                  wr_aux,
  input  logic [1:0]            wr_bank_a,
  input  logic [7:0]            wr_row_a,
  input  logic [7:0]            wr_row_b,
  input  logic [1:0]            wr_mode,
  output logic [3:0]            bank_ce,
  output logic [3:0]            bank_we,
  output logic [31:0]           bank_addr,
  output logic [511:0]          bank_wdata
);

  localparam logic [1:0] MODE_WIDE  = 2'd0;
  localparam logic [1:0] MODE_SPAN2 = 2'd1;
  localparam logic [1:0] AUX_LOAD   = 2'd0;
  localparam logic [1:0] AUX_BMU    = 2'd1;
  localparam logic [1:0] AUX_ROW    = 2'd2;

  // ENGINE WORD
  logic [127:0] aux_q;

  always_ff @(posedge clk) begin
    case (aux_select)
      AUX_LOAD: aux_q <= load_word;
      AUX_BMU:  aux_q <= bmu_word;
      AUX_ROW:  aux_q <= row_word;
      default:  aux_q <= {64'd0, cmac_word};
    endcase
  end

  // HALF-WORD GATHER
  // at two lanes the first half of each pair of words waits one cycle here
  logic [63:0] virtual_result [4];

  generate
    if (LANES == 2) begin : gen_gather
      logic [127:0] gather_q;

      always_ff @(posedge clk) begin
        gather_q <= lane_result;
      end

      assign virtual_result[0] = gather_q[63:0];
      assign virtual_result[1] = gather_q[127:64];
      assign virtual_result[2] = lane_result[63:0];
      assign virtual_result[3] = lane_result[127:64];
    end else begin : gen_direct
      for (genvar v = 0; v < 4; v++) begin : gen_virtual
        assign virtual_result[v] = lane_result[64*v +: 64];
      end
    end
  endgenerate

  // WORD ASSEMBLY
  logic [127:0] word_a;
  logic [127:0] word_b;

  always_comb begin
    if (wr_aux) begin
      word_a = aux_q;
      word_b = aux_q;
    end else if (wr_mode == MODE_WIDE) begin
      for (int p = 0; p < 4; p++) begin
        word_a[32*p +: 32] = virtual_result[p][31:0];
        word_b[32*p +: 32] = virtual_result[p][63:32];
      end
    end else if (wr_mode == MODE_SPAN2) begin
      word_a = {virtual_result[1][63:32], virtual_result[0][63:32], virtual_result[1][31:0], virtual_result[0][31:0]};
      word_b = {virtual_result[3][63:32], virtual_result[2][63:32], virtual_result[3][31:0], virtual_result[2][31:0]};
    end else begin
      word_a = {virtual_result[1], virtual_result[0]};
      word_b = {virtual_result[3], virtual_result[2]};
    end
  end

  // BANK PORTS
  // word B always goes to the other bank of word A's set
  logic [127:0] parity_data [2];
  logic [7:0]   parity_row [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      parity_data[p] = (wr_bank_a[0] == 1'(p)) ? word_a : word_b;
      parity_row[p]  = (wr_bank_a[0] == 1'(p)) ? wr_row_a : wr_row_b;
    end
    for (int k = 0; k < 4; k++) begin
      bank_we[k] = (wr_a && wr_bank_a == 2'(k)) || (wr_b && (wr_bank_a ^ 2'd1) == 2'(k));
      bank_ce[k] = bank_we[k] || rd_ce[k];
      bank_addr[8*k +: 8]     = bank_we[k] ? parity_row[k % 2] : rd_row[8*k +: 8];
      bank_wdata[128*k +: 128] = parity_data[k % 2];
    end
  end

endmodule
