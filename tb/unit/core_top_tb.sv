// Core smoke test: runs kernel programs on the top with the configuration outputs forced.
module core_top_tb #(
  parameter int LANES = 4
);

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] s_in_data = '0;
  logic        s_in_valid = 1'b0;
  logic        s_in_ready;
  logic [63:0] r_out_data;
  logic        r_out_valid;
  logic        r_out_last;
  logic        r_out_ready = 1'b0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [16:0] scan_out;

  bcp #(
    .LANES (LANES)
  ) dut (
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
    .hsel        (1'b0),
    .haddr       (13'd0),
    .htrans      (2'd0),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  always #0.5 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  logic [63:0]  twiddle [256];
  logic [255:0] descriptors [64];
  logic [63:0]  in_beats [16384];
  logic [63:0]  out_beats [16384];
  logic [95:0]  results [64];
  int           kernels;
  int           in_count;
  int           out_count;
  int           sent = 0;
  int           received = 0;
  int           errors = 0;
  int           pace;
  string        folder;

  // STREAMS
  always @(posedge core_clk) begin
    if (s_in_valid && s_in_ready) begin
      sent <= sent + 1;
    end
    if (r_out_valid && r_out_ready) begin
      if (received >= out_count || r_out_data !== out_beats[received]) begin
        errors++;
        if (errors < 20) $display("beat %0d got %h expected %h", received, r_out_data, out_beats[received]);
      end
      if (r_out_last !== (received == out_count - 1 || last_of_unload(received))) begin
        errors++;
        if (errors < 20) $display("beat %0d last flag %b", received, r_out_last);
      end
      received <= received + 1;
    end
  end

  int unload_end [$];

  function automatic bit last_of_unload(input int beat);
    foreach (unload_end[i]) begin
      if (unload_end[i] == beat) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge core_clk) begin
    int next;
    next = sent;
    s_in_valid  <= (next < in_count) && ($urandom_range(0, 99) < pace);
    s_in_data   <= in_beats[next];
    r_out_ready <= $urandom_range(0, 99) < pace;
  end

  // KERNELS
  initial begin
    int cycles;
    int beats_total;
    int counts_file;
    force dut.kernel_start = 1'b0;
    force dut.kernel_desc = '0;
    force dut.tw_host_req = 1'b0;
    force dut.tw_host_write = 1'b0;
    force dut.tw_host_row = '0;
    force dut.tw_host_wdata = '0;
    if (!$value$plusargs("case=%s", folder)) folder = "case";
    if (!$value$plusargs("pace=%d", pace)) pace = 100;
    $readmemh({folder, "/twiddle.hex"}, twiddle);
    $readmemh({folder, "/descriptors.hex"}, descriptors);
    $readmemh({folder, "/in_beats.hex"}, in_beats);
    $readmemh({folder, "/out_beats.hex"}, out_beats);
    $readmemh({folder, "/results.hex"}, results);
    counts_file = $fopen({folder, "/counts.txt"}, "r");
    if (counts_file == 0 || $fscanf(counts_file, "%d %d %d", kernels, in_count, out_count) != 3) begin
      $display("CORE FAIL no case in %s", folder);
      $finish;
    end
    $fclose(counts_file);
    beats_total = 0;
    for (int k = 0; k < kernels; k++) begin
      if (descriptors[k][3:0] == 4'd1) begin
        beats_total += descriptors[k][16] ? (1 << descriptors[k][99:96]) / 2 : 2 * descriptors[k][41:32];
        unload_end.push_back(beats_total - 1);
      end
    end
    $display("%0d kernels, %0d beats in, %0d beats out", kernels, in_count, out_count);

    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (5) @(posedge core_clk);

    for (int r = 0; r < 256; r++) begin
      @(negedge core_clk);
      force dut.tw_host_req = 1'b1;
      force dut.tw_host_write = 1'b1;
      force dut.tw_host_row = 8'(r);
      force dut.tw_host_wdata = twiddle[r];
    end
    @(negedge core_clk);
    force dut.tw_host_req = 1'b0;
    force dut.tw_host_write = 1'b0;
    repeat (4) @(negedge core_clk);

    for (int k = 0; k < kernels; k++) begin
      force dut.kernel_desc = descriptors[k];
      force dut.kernel_start = 1'b1;
      @(negedge core_clk);
      force dut.kernel_start = 1'b0;
      cycles = 1;
      while (dut.kernel_done !== 1'b1) begin
        @(negedge core_clk);
        cycles++;
        if (cycles > 200000) begin
          $display("kernel %0d timed out", k);
          $finish;
        end
      end
      if (descriptors[k][3:0] == 4'd3 && {dut.cmac_re, dut.cmac_im} !== results[k][95:32]) begin
        errors++;
        $display("kernel %0d cmac got %h %h expected %h", k, dut.cmac_im, dut.cmac_re, results[k][95:32]);
      end
      if (descriptors[k][3:0] == 4'd6 && dut.bmu_bits !== results[k][16:0]) begin
        errors++;
        $display("kernel %0d bmu bits got %0d expected %0d", k, dut.bmu_bits, results[k][16:0]);
      end
      $display("kernel %0d opcode %0d cycles %0d", k, descriptors[k][3:0], cycles);
      @(negedge core_clk);
      @(negedge core_clk);
    end
    repeat (20) @(negedge core_clk);
    if (received != out_count) begin
      errors++;
      $display("received %0d of %0d beats", received, out_count);
    end
    if (errors == 0) $display("CORE PASS");
    else $display("CORE FAIL %0d", errors);
    $finish;
  end

endmodule
