`timescale 1ns/1ps

module host_cfg_tb;

  localparam logic [12:0] A_START      = 13'h008;
  localparam logic [12:0] A_STATUS     = 13'h00C;
  localparam logic [12:0] A_IRQ_ENABLE = 13'h010;
  localparam logic [12:0] A_CYCLES     = 13'h014;
  localparam logic [12:0] A_LAST_INDEX = 13'h018;
  localparam logic [12:0] A_BMU_BITS   = 13'h01C;
  localparam logic [12:0] A_CMAC_RE    = 13'h020;
  localparam logic [12:0] A_CMAC_IM    = 13'h024;
  localparam logic [12:0] A_TWIDDLE    = 13'h800;
  localparam logic [12:0] A_CONFIG     = 13'h1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         host_req = 1'b0;
  logic         host_write = 1'b0;
  logic [12:0]  host_addr = '0;
  logic [31:0]  host_wdata = '0;
  logic         host_fresh = 1'b0;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic         host_error;
  logic         core_irq;
  logic         kernel_start;
  logic [255:0] kernel_desc;
  logic         kernel_busy = 1'b0;
  logic         kernel_done = 1'b0;
  logic [31:0]  cmac_re = 32'h0102_0304;
  logic [31:0]  cmac_im = 32'h0506_0708;
  logic [16:0]  bmu_bits = 17'h1_2345;
  logic         tw_host_req;
  logic         tw_host_write;
  logic [7:0]   tw_host_row;
  logic [63:0]  tw_host_wdata;
  logic [63:0]  tw_host_rdata;

  bcp_cfg u_cfg (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_fresh    (host_fresh),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata),
    .host_error    (host_error),
    .core_irq      (core_irq),
    .kernel_start  (kernel_start),
    .kernel_desc   (kernel_desc),
    .kernel_busy   (kernel_busy),
    .kernel_done   (kernel_done),
    .cmac_re       (cmac_re),
    .cmac_im       (cmac_im),
    .bmu_bits      (bmu_bits),
    .tw_host_req   (tw_host_req),
    .tw_host_write (tw_host_write),
    .tw_host_row   (tw_host_row),
    .tw_host_wdata (tw_host_wdata),
    .tw_host_rdata (tw_host_rdata)
  );

  bcp_sram_twiddle u_twiddle (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (tw_host_req),
    .we    (tw_host_write),
    .addr  (tw_host_row),
    .wdata (tw_host_wdata),
    .rdata (tw_host_rdata)
  );

  // CYCLE COUNT AND MONITORS
  int     errors = 0;
  longint cycle = 0;
  longint last_fetch = 0;
  longint accept_at = 0;
  longint end_at = 0;
  int     starts = 0;
  logic   request_open = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      request_open <= 1'b0;
    end else begin
      monitor();
    end
  end

  task automatic monitor();
    if (u_cfg.fetch_req) begin
      last_fetch <= cycle;
    end
    if (u_cfg.start_accept) begin
      accept_at <= cycle;
    end
    if (u_cfg.chain_end) begin
      end_at <= cycle;
      if (u_cfg.desc_arrive && cycle - last_fetch != 3) begin
        $display("BENCH FAIL end code %0d cycles after its fetch", cycle - last_fetch);
        errors++;
      end
    end
    if (kernel_start) begin
      starts <= starts + 1;
      if (cycle - last_fetch != 4) begin
        $display("BENCH FAIL kernel start %0d cycles after its fetch", cycle - last_fetch);
        errors++;
      end
    end
    if (host_req) begin
      request_open <= 1'b1;
    end else if (host_ack) begin
      request_open <= 1'b0;
    end
    if (host_ack && !request_open) begin
      $display("BENCH FAIL answer without a request at cycle %0d", cycle);
      errors++;
    end
    if (tw_host_req && (kernel_busy || u_cfg.chain_active)) begin
      $display("BENCH FAIL twiddle request while busy");
      errors++;
    end
  endtask

  // HOST PORT
  // Inputs change just after a rising edge; the answer time counts edges from the request cycle.
  logic [31:0] last_rdata;
  logic        last_error;
  int          last_latency;

  task automatic access(input logic write, input logic [12:0] addr, input logic [31:0] wdata,
                        input logic done_with_request = 1'b0);
    @(posedge clk);
    #0.1;
    host_req    = 1'b1;
    host_write  = write;
    host_addr   = addr;
    host_wdata  = wdata;
    kernel_done = done_with_request;
    @(posedge clk);
    #0.1;
    host_req     = 1'b0;
    kernel_done  = 1'b0;
    last_latency = 1;
    while (!host_ack && last_latency < 50) begin
      @(posedge clk);
      #0.1;
      last_latency++;
    end
    last_rdata = host_rdata;
    last_error = host_error;
  endtask

  task automatic expect_access(input logic write, input logic [12:0] addr, input logic [31:0] wdata,
                               input logic error, input int latency, input logic [31:0] rdata,
                               input string what, input logic done_with_request = 1'b0);
    access(write, addr, wdata, done_with_request);
    if (last_error !== error || last_latency != latency) begin
      $display("BENCH FAIL %s: error %0d after %0d cycles, expected %0d after %0d",
               what, last_error, last_latency, error, latency);
      errors++;
    end else if (!write && !error && last_rdata !== rdata) begin
      $display("BENCH FAIL %s: read %h, expected %h", what, last_rdata, rdata);
      errors++;
    end
  endtask

  task automatic write_desc(input int index, input logic [31:0] word0, input logic [31:0] word1);
    for (int w = 0; w < 8; w++) begin
      expect_access(1'b1, A_CONFIG + 13'(index * 32 + w * 4),
                    (w == 0) ? word0 : (w == 1) ? word1 : 32'h2000_0000 + index * 16 + w, 1'b0,
                    (w == 7) ? 2 : 1, '0, "descriptor word");
    end
  endtask

  task automatic run_kernel(input int cycles);
    kernel_busy = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    kernel_done = 1'b1;
    kernel_busy = 1'b0;
    @(posedge clk);
    #0.1;
    kernel_done = 1'b0;
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("BENCH FAIL %s", what);
      errors++;
    end
  endtask

  // TESTS

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // answer times
    expect_access(1'b1, A_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0, 1, '0, "register write");
    expect_access(1'b0, A_IRQ_ENABLE, '0, 1'b0, 1, 32'h6, "register read");
    expect_access(1'b0, 13'h7FC, '0, 1'b0, 1, 32'h0, "undefined offset");
    expect_access(1'b1, A_STATUS, 32'hF, 1'b0, 1, '0, "STATUS write of zeros");
    expect_access(1'b0, A_STATUS, '0, 1'b0, 1, 32'h0, "STATUS idle");
    expect_access(1'b0, A_START, '0, 1'b0, 1, 32'h0, "START reads zero");
    write_desc(0, 32'h0000_0063, 32'd7);
    write_desc(1, 32'h0000_00B6, 32'd7);
    write_desc(2, 32'h0000_0007, 32'd0);
    write_desc(3, 32'h0000_0012, 32'd0);
    expect_access(1'b0, A_CONFIG + 13'(1 * 32 + 12), '0, 1'b0, 3, 32'h2000_0013, "config read");
    expect_access(1'b1, A_TWIDDLE + 13'(5 * 8), 32'hAAAA_0005, 1'b0, 1, '0, "twiddle word 0");
    expect_access(1'b1, A_TWIDDLE + 13'(5 * 8 + 4), 32'hBBBB_0005, 1'b0, 3, '0, "twiddle word 1");
    check(u_twiddle.u_macro.mem[5] === 64'hBBBB_0005_AAAA_0005, "twiddle row written");
    expect_access(1'b0, A_TWIDDLE + 13'(5 * 8 + 4), '0, 1'b0, 4, 32'hBBBB_0005, "twiddle read");
    expect_access(1'b1, A_CONFIG + 13'(4 * 32), 32'h1, 1'b0, 1, '0, "config word 0");
    expect_access(1'b1, A_TWIDDLE + 13'(5 * 8 + 4), 32'h1, 1'b1, 1, '0, "window switch mid-row");
    expect_access(1'b1, A_CONFIG + 13'(4 * 32 + 4), 32'h1, 1'b1, 1, '0, "row after window switch");

    // chain 0 -> 1 with end code at 2: fetch and start times, CYCLES
    expect_access(1'b1, A_START, 32'd0, 1'b0, 1, '0, "START");
    wait (kernel_start);
    @(posedge clk);
    check(kernel_desc[31:0] == 32'h63 && kernel_desc[63:32] == 32'd7, "descriptor 0 registered");
    expect_access(1'b0, A_STATUS, '0, 1'b0, 1, 32'h1, "busy during kernel");
    run_kernel(9);
    wait (kernel_start);
    @(posedge clk);
    check(kernel_desc[31:0] == 32'hB6, "descriptor 1 registered");
    run_kernel(9);
    repeat (6) @(posedge clk);
    expect_access(1'b0, A_STATUS, '0, 1'b0, 1, 32'h2, "done after end code");
    expect_access(1'b0, A_LAST_INDEX, '0, 1'b0, 1, 32'd1, "LAST_INDEX is the last kernel");
    expect_access(1'b0, A_CMAC_RE, '0, 1'b0, 1, 32'h0102_0304, "CMAC_RE from the cmac kernel");
    expect_access(1'b0, A_CMAC_IM, '0, 1'b0, 1, 32'h0506_0708, "CMAC_IM from the cmac kernel");
    expect_access(1'b0, A_BMU_BITS, '0, 1'b0, 1, 32'h1_2345, "BMU_BITS from the bmu kernel");
    check(core_irq === 1'b1, "irq with done enabled");
    check(starts == 2, "two kernels started");

    // CYCLES from the accepted start to the end code
    expect_access(1'b0, A_CYCLES, '0, 1'b0, 1, 32'(end_at - accept_at), "CYCLES of the chain");
    check(end_at - accept_at == 4 + 11 + 4 + 11 + 3, "chain length");

    // results only from their kernels, W1C against a set in the same cycle
    cmac_re  = 32'hDEAD_BEEF;
    bmu_bits = 17'h0_0001;
    expect_access(1'b1, A_START, 32'd3, 1'b0, 1, '0, "START fft");
    wait (kernel_start);
    @(posedge clk);
    #0.1;
    kernel_busy = 1'b1;
    expect_access(1'b1, A_STATUS, 32'h2, 1'b0, 1, '0, "clear done against a set", 1'b1);
    kernel_busy = 1'b0;
    expect_access(1'b0, A_STATUS, '0, 1'b0, 1, 32'h2, "set wins over clear");
    expect_access(1'b0, A_CMAC_RE, '0, 1'b0, 1, 32'h0102_0304, "CMAC_RE kept");
    expect_access(1'b0, A_BMU_BITS, '0, 1'b0, 1, 32'h1_2345, "BMU_BITS kept");
    expect_access(1'b0, A_LAST_INDEX, '0, 1'b0, 1, 32'd3, "LAST_INDEX of the fft");
    expect_access(1'b1, A_STATUS, 32'h6, 1'b0, 1, '0, "clear status");
    repeat (2) @(posedge clk);
    check(core_irq === 1'b0, "irq low after clear");

    // end code at the start: done at once, no kernel, LAST_INDEX kept
    expect_access(1'b1, A_START, 32'd2, 1'b0, 1, '0, "START end code");
    repeat (6) @(posedge clk);
    expect_access(1'b0, A_STATUS, '0, 1'b0, 1, 32'h2, "done from end code alone");
    expect_access(1'b0, A_CYCLES, '0, 1'b0, 1, 32'd3, "CYCLES of end code alone");
    check(end_at - accept_at == 3, "end code alone takes three cycles");
    expect_access(1'b0, A_LAST_INDEX, '0, 1'b0, 1, 32'd3, "LAST_INDEX kept by end code");
    check(starts == 3, "no kernel for an end code");

    // refused start and twiddle access in the fetch cycles
    expect_access(1'b1, A_IRQ_ENABLE, 32'h4, 1'b0, 1, '0, "enable refused irq");
    expect_access(1'b1, A_TWIDDLE + 13'(6 * 8), 32'h1, 1'b0, 1, '0, "twiddle word 0 before start");
    expect_access(1'b1, A_START, 32'd0, 1'b0, 1, '0, "START");
    expect_access(1'b0, A_TWIDDLE, '0, 1'b1, 1, '0, "twiddle read in fetch");
    expect_access(1'b1, A_START, 32'd1, 1'b0, 1, '0, "START in fetch");
    expect_access(1'b0, A_STATUS, '0, 1'b0, 1, 32'h7, "refused in fetch");
    repeat (3) @(posedge clk);
    check(core_irq === 1'b1, "irq with refused enabled");

    // host accesses that meet a fetch wait one cycle
    wait (starts == 4);
    #0.1;
    kernel_busy = 1'b1;
    repeat (3) @(posedge clk);
    expect_access(1'b0, A_CONFIG + 13'(3 * 32 + 8), '0, 1'b0, 4, 32'h2000_0032, "config read meeting a fetch", 1'b1);
    kernel_busy = 1'b0;
    wait (starts == 5);
    check(kernel_desc[31:0] == 32'hB6, "fetched descriptor after a meeting read");
    #0.1;
    kernel_busy = 1'b1;
    for (int w = 0; w < 7; w++) begin
      expect_access(1'b1, A_CONFIG + 13'(5 * 32 + w * 4), 32'h3000_0050 + w, 1'b0, 1, '0, "staged word");
    end
    expect_access(1'b1, A_CONFIG + 13'(5 * 32 + 28), 32'h3000_0057, 1'b0, 3, '0, "row write meeting a fetch", 1'b1);
    kernel_busy = 1'b0;
    repeat (5) @(posedge clk);
    check(u_cfg.u_config.u_macro.mem[5] === {32'h3000_0057, 32'h3000_0056, 32'h3000_0055, 32'h3000_0054,
                                             32'h3000_0053, 32'h3000_0052, 32'h3000_0051, 32'h3000_0050},
          "row written after the fetch");
    check(u_cfg.u_config.u_macro.mem[2][3:0] == 4'd7, "descriptor 2 untouched");
    expect_access(1'b0, A_STATUS, '0, 1'b0, 1, 32'h6, "chain over after end code");
    expect_access(1'b0, A_TWIDDLE + 13'(5 * 8 + 4), '0, 1'b0, 4, 32'hBBBB_0005, "twiddle read after chain");
    expect_access(1'b1, A_TWIDDLE + 13'(6 * 8 + 4), 32'h1, 1'b1, 1, '0, "twiddle word 1 after discard");

    // reset returns every register to its reset value and keeps the memories
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    expect_access(1'b0, A_STATUS, '0, 1'b0, 1, 32'h0, "STATUS reset");
    expect_access(1'b0, A_IRQ_ENABLE, '0, 1'b0, 1, 32'h0, "IRQ_ENABLE reset");
    expect_access(1'b0, A_CYCLES, '0, 1'b0, 1, 32'h0, "CYCLES reset");
    expect_access(1'b0, A_LAST_INDEX, '0, 1'b0, 1, 32'h0, "LAST_INDEX reset");
    expect_access(1'b0, A_CMAC_RE, '0, 1'b0, 1, 32'h0, "CMAC_RE reset");
    expect_access(1'b0, A_CMAC_IM, '0, 1'b0, 1, 32'h0, "CMAC_IM reset");
    expect_access(1'b0, A_BMU_BITS, '0, 1'b0, 1, 32'h0, "BMU_BITS reset");
    expect_access(1'b0, A_CONFIG + 13'(5 * 32 + 28), '0, 1'b0, 3, 32'h3000_0057, "memory kept");
    expect_access(1'b0, A_TWIDDLE + 13'(5 * 8), '0, 1'b0, 4, 32'hAAAA_0005, "twiddle kept");

    repeat (5) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
