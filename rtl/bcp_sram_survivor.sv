// Survivor memory: 128x64 register file with one read and one masked write port.
module bcp_sram_survivor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic        ren_q;
  logic [6:0]  raddr_q;
  logic        read_q;
  logic        write_clk;
  logic        read_clk;
  logic [63:0] macro_rdata;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      wen_q <= write_en;
      ren_q <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    waddr_q <= write_addr;
    wdata_q <= write_data;
    wmask_q <= write_mask;
    raddr_q <= read_addr;
  end

  // MACRO CLOCK GATES
  bcp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen_q),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  bcp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren_q),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  (wmask_q),
    .rclk      (read_clk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .rdata_out (macro_rdata)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ren_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data <= macro_rdata;
    end
  end

endmodule
