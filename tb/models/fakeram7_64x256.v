// Simulation model of the fakeram7_64x256 macro: a write replaces the row, a read returns it on the next edge.
`ifdef BCP_TB_MACRO_WATCH
`include "bcp_macro_watch.svh"
`endif

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0] addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

`ifdef BCP_TB_MACRO_WATCH
  // TESTBENCH ENABLE WATCH
  bcp_tb_enable_watch #(.MACRO("fakeram7_64x256")) u_enable_watch (.clk(clk), .enable(ce_in));
`endif

endmodule
