// Simulation model of the fakeregfile_128x64 macro: one read port and one bit-masked write port.
`ifdef BCP_TB_MACRO_WATCH
`include "bcp_macro_watch.svh"
`endif

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the row written on the same edge returns the old contents
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

`ifdef BCP_TB_MACRO_WATCH
  // TESTBENCH ENABLE WATCH
  bcp_tb_enable_watch #(.MACRO("fakeregfile_128x64")) u_enable_watch (.clk(wclk), .enable(wen_in | ren_in));
`endif

endmodule
