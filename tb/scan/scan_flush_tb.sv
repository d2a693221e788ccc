// Scan flush bench for the gate-level netlist: shifts a pattern through every chain and records what leaves it.
`timescale 1ns/1ps
module scan_flush_tb;

  parameter int CHAINS = 17;
  parameter int CYCLES = 1000;

  logic              core_clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               s_in_ready;
  wire  [63:0]       r_out_data;
  wire               r_out_valid;
  wire               r_out_last;
  wire  [31:0]       hrdata;
  wire               hreadyout;
  wire               hresp;
  wire               irq;

  // Shift mode: resets released, every functional input low.
  bcp dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .hclk        (hclk),
    .hresetn     (1'b1),
    .s_in_data   (64'd0),
    .s_in_valid  (1'b0),
    .s_in_ready  (s_in_ready),
    .r_out_data  (r_out_data),
    .r_out_valid (r_out_valid),
    .r_out_last  (r_out_last),
    .r_out_ready (1'b0),
    .hsel        (1'b0),
    .haddr       (13'd0),
    .htrans      (2'd0),
    .hwrite      (1'b0),
    .hsize       (3'd0),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Both at the 10 ns shift period, hclk a quarter period behind core_clk. scan_in changes at 1 ns into a cycle and
  // scan_out is read at 4 ns, clear of both edges.
  always #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  // SHIFT
  logic [CHAINS-1:0] patterns [0:CYCLES-1];
  string pattern_file;
  string record_file;
  integer record;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("record=%s", record_file)) begin
      $fatal(1, "+patterns= and +record= are required");
    end
    $readmemb(pattern_file, patterns);
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $fatal(1, "cannot write %s", record_file);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1 scan_in = patterns[cycle];
      #3 $fdisplay(record, "O %b", scan_out);
      #6;
    end

    // FLOP STATES
`include "scan_peek.svh"
    $fdisplay(record, "END");
    $fclose(record);
    $finish;
  end

endmodule
