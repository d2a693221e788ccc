// Each macro model includes this file and instantiates the watch when BCP_TB_MACRO_WATCH is defined, because the
// testbench itself may not reach inside the design. The package is read and set by the testbench.
`ifndef BCP_MACRO_WATCH_SVH
`define BCP_MACRO_WATCH_SVH

package bcp_macro_watch_pkg;

  // The bench sets, ahead of each core_clk edge, the memories in which an access may be due. The watch in each macro
  // model compares its enable pin with them on that edge.
  localparam int MEMORY_SAMPLE   = 0;
  localparam int MEMORY_TWIDDLE  = 1;
  localparam int MEMORY_CONFIG   = 2;
  localparam int MEMORY_SURVIVOR = 3;
  localparam int MACRO_COUNT     = 10;

  bit         enable_judged;
  bit         enable_in_reset;
  bit         enable_due[4];
  logic [3:0] enable_banks;
  int         enable_watches;
  int         enable_errors;

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  function automatic void enable_fault(input string place, input string text);
    enable_errors++;
    if (enable_errors <= 10) $display("MISMATCH at %0.3f ns: %s enabled %s", $realtime, place, text);
    if (enable_errors == 10) $display("further enable mismatches are counted, not printed");
  endfunction

endpackage

module bcp_tb_enable_watch
  import bcp_macro_watch_pkg::*;
#(
  parameter string MACRO = ""
) (
  input logic clk,
  input logic enable
);

  string place;
  int    memory;
  int    bank;

  // A sample bank takes its number from the instance name, which a flattened netlist keeps in the macro's name
  initial begin
    place = $sformatf("%m");
    memory = -1;
    bank = -1;
    case (MACRO)
      "fakeram_256x128":    memory = MEMORY_SAMPLE;
      "fakeram_256x64":     memory = MEMORY_TWIDDLE;
      "fakeram7_64x256":    memory = MEMORY_CONFIG;
      "fakeregfile_128x64": memory = MEMORY_SURVIVOR;
      default:              enable_fault(place, $sformatf("as an unknown macro %s", MACRO));
    endcase
    if (memory == MEMORY_SAMPLE) begin
      for (int k = 0; k < 4; k++) begin
        if (has_text(place, $sformatf("u_bank%0d", k))) bank = k;
      end
      if (bank < 0) $display("no bank number in %s, so its bank rule is not run", place);
    end
    enable_watches++;
  end

  always @(posedge clk) begin
    if (enable_judged && enable === 1'b1) begin
      if (enable_in_reset) begin
        enable_fault(place, "during core reset");
      end else if (memory < 0 || !enable_due[memory]) begin
        enable_fault(place, "with no access due");
      end else if (bank >= 0 && !enable_banks[bank]) begin
        enable_fault(place, "by a chain that neither reads nor writes that bank");
      end
    end
  end

endmodule

`endif
