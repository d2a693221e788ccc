`timescale 1ns/1ps

module bcp_reset_tb;

  // RUN SETTINGS
  real    core_period;
  real    hclk_period;
  real    hclk_phase;
  integer reset_cycles;
  integer settle_cycles;
  integer hold_cycles;

  initial begin
    if (!$value$plusargs("core_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("hclk_ns=%f", hclk_period)) hclk_period = 2.5;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase)) hclk_phase = 0.3;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 20;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 100;
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = 200;
  end

  // PORTS
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] s_in_data = '0;
  logic        s_in_valid = 1'b0;
  logic        s_in_ready;
  logic [63:0] r_out_data;
  logic        r_out_valid;
  logic        r_out_last;
  logic        r_out_ready = 1'b0;
  logic        hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  bcp dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .s_in_data   (s_in_data),
    .s_in_valid  (s_in_valid),
    .s_in_ready  (s_in_ready),
    .r_out_data  (r_out_data),
    .r_out_valid (r_out_valid),
    .r_out_last  (r_out_last),
    .r_out_ready (r_out_ready),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // hclk starts off the core_clk grid so that no edges of the two clocks coincide in a zero-delay netlist.
  initial begin
    wait (core_period > 0.0);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    wait (hclk_period > 0.0);
    #(hclk_phase);
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 23;

  wire [CONTROLS-1:0] control = {scan_out, irq, hresp, hreadyout, r_out_last, r_out_valid, s_in_ready};

  function automatic string control_name(input int index);
    case (index)
      0: return "s_in_ready";
      1: return "r_out_valid";
      2: return "r_out_last";
      3: return "hreadyout";
      4: return "hresp";
      5: return "irq";
      default: return $sformatf("scan_out[%0d]", index - 6);
    endcase
  endfunction

  real                window_start = 1.0e9;
  real                window_end = 1.0e9;
  real                known_from [CONTROLS];
  reg  [CONTROLS-1:0] known;
  integer             misses [CONTROLS];
  real                first_miss [CONTROLS];
  reg                 start_probe = 1'b0;

  // A value settled before the watchers started raises no event, so each output is looked at once more 1 ps in.
  initial #0.001 start_probe = 1'b1;

  genvar index;
  generate
    for (index = 0; index < CONTROLS; index++) begin : watch
      initial misses[index] = 0;

      always @(control[index] or start_probe) begin
        if (control[index] === 1'bx || control[index] === 1'bz) begin
          known[index] = 1'b0;
          if ($realtime >= window_start && $realtime <= window_end) begin
            if (misses[index] == 0) first_miss[index] = $realtime;
            misses[index] = misses[index] + 1;
          end
        end else if (known[index] !== 1'b1) begin
          known[index] = 1'b1;
          known_from[index] = $realtime <= 0.001 ? 0.0 : $realtime;
        end
      end
    end
  endgenerate

  // RESET SEQUENCE
  real    core_release;
  real    hclk_release;
  integer unknown_outputs;
  integer unknown_data;

  initial begin
    wait (core_period > 0.0 && hclk_period > 0.0);
    // Each pin is released midway between two edges of its own clock.
    core_release = reset_cycles * core_period + core_period / 4;
    hclk_release = hclk_phase + ($ceil((core_release - hclk_phase) / (hclk_period / 2)) + 0.5) * hclk_period / 2;
    window_start = hclk_release + settle_cycles * core_period;
    window_end = window_start + hold_cycles * core_period;
    $display("reset_tb: core_clk %0.4f ns, hclk %0.4f ns, core_rst_n released at %0.3f ns, hresetn at %0.3f ns",
             core_period, hclk_period, core_release, hclk_release);

    #(core_release - $realtime) core_rst_n = 1'b1;
    #(hclk_release - $realtime) hresetn = 1'b1;

    // Outputs still unknown when the window opens
    #(window_start - $realtime);
    for (int i = 0; i < CONTROLS; i++) begin
      if (known[i] !== 1'b1 && misses[i] == 0) begin
        first_miss[i] = $realtime;
        misses[i] = 1;
      end
    end
    #(window_end - $realtime);

    // REPORT
    unknown_outputs = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (misses[i] != 0) begin
        unknown_outputs = unknown_outputs + 1;
        $display("%-13s %b  unknown in the window, first at %0.3f ns", control_name(i), control[i],
                 first_miss[i]);
      end else begin
        $display("%-13s %b  known from %0.3f ns", control_name(i), control[i], known_from[i]);
      end
    end
    unknown_data = 0;
    for (int i = 0; i < 64; i++) unknown_data += (r_out_data[i] !== 1'b0 && r_out_data[i] !== 1'b1);
    $display("r_out_data    %0d of 64 bits unknown (not judged)", unknown_data);
    unknown_data = 0;
    for (int i = 0; i < 32; i++) unknown_data += (hrdata[i] !== 1'b0 && hrdata[i] !== 1'b1);
    $display("hrdata        %0d of 32 bits unknown (not judged)", unknown_data);
    $display("reset_tb: %0d control outputs, %0d unknown in the window %0.3f to %0.3f ns", CONTROLS, unknown_outputs,
             window_start, window_end);
    $finish;
  end

endmodule
