// Simulation model of the fakeram_256x128 macro: a write replaces the row, a read returns it on the next edge.
`ifdef BCP_TB_MACRO_WATCH
`include "bcp_macro_watch.svh"
`endif

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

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
  bcp_tb_enable_watch #(.MACRO("fakeram_256x128")) u_enable_watch (.clk(clk), .enable(ce_in));
`endif

endmodule
