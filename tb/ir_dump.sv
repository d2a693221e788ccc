// Runs the sign-off bench, dumps the design over a window of the workload (plusargs in ns) and stops there.
module ir_dump;

  bcp_tb tb ();

  real   start_ns;
  real   length_ns;
  string file_name;

  // DUMP WINDOW
  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns)) start_ns = 15000.0;
    if (!$value$plusargs("dump_length_ns=%f", length_ns)) length_ns = 5000.0;
    if (!$value$plusargs("dump_file=%s", file_name)) file_name = "workload.vcd";
    #(start_ns);
    $dumpfile(file_name);
    $dumpvars(0, tb.dut);
    $display("DUMP START %0.3f ns", $realtime);
    #(length_ns);
    $display("DUMP STOP %0.3f ns", $realtime);
    $finish;
  end

  // PHASE ENDS
  always @(posedge tb.irq) $display("IRQ RISE %0.3f ns", $realtime);

endmodule
