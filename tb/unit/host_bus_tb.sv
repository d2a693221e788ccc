`timescale 1ns/1ps

module host_bus_tb;

  localparam int LANES = 2;

  localparam logic [12:0] A_ID         = 13'h000;
  localparam logic [12:0] A_LANES      = 13'h004;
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

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;
  logic test_mode  = 1'b0;
  logic core_rst_sync_n;
  logic hresetn_sync;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  bcp_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  bcp_reset_sync u_hclk_rst_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hresetn_sync)
  );

  // DUT
  logic         hsel = 1'b0;
  logic [12:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         host_req;
  logic         host_write;
  logic [12:0]  host_addr;
  logic [31:0]  host_wdata;
  logic         host_fresh;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic         host_error;
  logic         core_irq;
  logic         kernel_start;
  logic [255:0] kernel_desc;
  logic         kernel_busy = 1'b0;
  logic         kernel_done;
  logic [31:0]  cmac_re;
  logic [31:0]  cmac_im;
  logic [16:0]  bmu_bits;
  logic         tw_host_req;
  logic         tw_host_write;
  logic [7:0]   tw_host_row;
  logic [63:0]  tw_host_wdata;
  logic [63:0]  tw_host_rdata;

  bcp_ahb #(.LANES(LANES)) u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hresetn_sync    (hresetn_sync),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_fresh      (host_fresh),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .host_error      (host_error),
    .core_irq        (core_irq)
  );

  bcp_cfg u_cfg (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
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
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .ce    (tw_host_req),
    .we    (tw_host_write),
    .addr  (tw_host_row),
    .wdata (tw_host_wdata),
    .rdata (tw_host_rdata)
  );

  int   errors = 0;
  logic monitor_on = 1'b0;

  // KERNEL ENGINE MODEL
  // A kernel runs word 1 [7:0] + 2 cycles from its start pulse to its done pulse. In
  // collide mode it finishes in the cycle of the next host request instead.
  logic [8:0]   remaining = '0;
  logic         done_q = 1'b0;
  logic         collide = 1'b0;
  logic [255:0] desc_at_start;
  int           kernel_starts = 0;
  int           twiddle_during_kernel = 0;

  assign kernel_done = collide ? (kernel_busy & host_req) : done_q;
  assign cmac_re     = kernel_desc[96 +: 32] ^ 32'h5A5A_0000;
  assign cmac_im     = kernel_desc[128 +: 32];
  assign bmu_bits    = kernel_desc[128 +: 17] ^ 17'h1_0001;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      kernel_busy <= 1'b0;
      done_q      <= 1'b0;
      remaining   <= '0;
    end else begin
      done_q <= 1'b0;
      if (kernel_start) begin
        kernel_busy   <= 1'b1;
        remaining     <= {1'b0, kernel_desc[39:32]} + 9'd1;
        desc_at_start <= kernel_desc;
        kernel_starts <= kernel_starts + monitor_on;
      end else if (kernel_busy) begin
        if (kernel_desc !== desc_at_start) begin
          $display("BENCH FAIL kernel_desc changed while the kernel ran");
          errors++;
        end
        if (kernel_done) begin
          kernel_busy <= 1'b0;
        end else if (!collide && remaining == 9'd1) begin
          done_q      <= 1'b1;
          kernel_busy <= 1'b0;
        end
        remaining <= remaining - 9'd1;
      end
      if (monitor_on && tw_host_req && (kernel_busy || u_cfg.chain_active)) begin
        twiddle_during_kernel++;
      end
    end
  end

  // CORE CYCLE COUNT
  longint core_cycle = 0;
  longint start_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (host_req && host_write && host_addr == A_START && !u_cfg.busy) begin
      start_cycle <= core_cycle;
    end
  end

  // EVENT COUNTS
  // Each case below must have happened at least once for the run to count.
  int fetch_meetings = 0;
  int dropped_answers = 0;
  int reset_errors = 0;
  int core_down_errors = 0;

  always @(posedge core_clk) begin
    if (u_cfg.config_want && u_cfg.fetch_req) begin
      fetch_meetings++;
    end
    if (host_ack && !u_ahb.answer) begin
      dropped_answers++;
    end
    if (monitor_on && host_ack && !u_ahb.core_busy) begin
      $display("BENCH FAIL answer without a request at %t", $time);
      errors++;
    end
    if (monitor_on && kernel_start && kernel_desc !== u_cfg.u_config.u_macro.mem[u_cfg.desc_index]) begin
      $display("BENCH FAIL descriptor %0d fetched wrongly", u_cfg.desc_index);
      errors++;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn_sync && !hreadyout && hresp) begin
      reset_errors++;
    end
    if (hresetn_sync && u_ahb.access_open && u_ahb.core_down) begin
      core_down_errors++;
    end
  end

  // AHB PROTOCOL MONITOR
  logic prev_ready = 1'b1;
  logic prev_resp = 1'b0;

  always @(posedge hclk) begin
    if (monitor_on) begin
      if (hreadyout === 1'bx || hresp === 1'bx) begin
        $display("BENCH FAIL unknown response at %t", $time);
        errors++;
      end
      if (!prev_ready && prev_resp && !(hreadyout && hresp)) begin
        $display("BENCH FAIL ERROR first cycle not followed by the second at %t", $time);
        errors++;
      end
      if (hreadyout && hresp && !(!prev_ready && prev_resp)) begin
        $display("BENCH FAIL ERROR second cycle without the first at %t", $time);
        errors++;
      end
    end
    prev_ready <= hreadyout;
    prev_resp  <= hresp;
  end

  // AHB MASTER
  // Drives at falling edges. At a falling edge with hreadyout high, the next rising edge ends
  // the data phase in progress and samples the address phase driven now.
  localparam int MAX_OPS = 16;

  logic        op_write [MAX_OPS];
  logic [12:0] op_addr  [MAX_OPS];
  logic [2:0]  op_size  [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  logic        op_error [MAX_OPS];
  int          op_count = 0;

  task automatic run_ops();
    int issued = 0;
    int in_data = -1;
    int finished = 0;
    int waited = 0;
    @(negedge hclk);
    while (finished < op_count) begin
      if (in_data >= 0) begin
        hwdata = op_wdata[in_data];
      end
      if (hreadyout === 1'b1) begin
        waited = 0;
        if (in_data >= 0) begin
          op_error[in_data] = hresp;
          op_rdata[in_data] = hrdata;
          finished++;
        end
        if (issued < op_count) begin
          hsel    = 1'b1;
          htrans  = 2'b10;
          haddr   = op_addr[issued];
          hwrite  = op_write[issued];
          hsize   = op_size[issued];
          in_data = issued;
          issued++;
        end else begin
          hsel    = 1'b0;
          htrans  = 2'b00;
          in_data = -1;
        end
      end else begin
        waited++;
        if (waited > 2000) begin
          $display("BENCH FAIL bus hung at %t", $time);
          $finish;
        end
      end
      @(negedge hclk);
    end
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic add_op(input logic write, input logic [12:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size = 3'd2);
    op_write[op_count] = write;
    op_addr[op_count]  = addr;
    op_size[op_count]  = size;
    op_wdata[op_count] = wdata;
    op_count++;
  endtask

  task automatic expect_op(input int index, input logic error, input logic [31:0] rdata,
                           input logic check_data, input string what);
    if (op_error[index] !== error) begin
      $display("BENCH FAIL %s: response %0d, expected %0d", what, op_error[index], error);
      errors++;
    end else if (check_data && !error && op_rdata[index] !== rdata) begin
      $display("BENCH FAIL %s: read %h, expected %h", what, op_rdata[index], rdata);
      errors++;
    end
  endtask

  task automatic write32(input logic [12:0] addr, input logic [31:0] data, input logic error,
                         input string what, input logic [2:0] size = 3'd2);
    op_count = 0;
    add_op(1'b1, addr, data, size);
    run_ops();
    expect_op(0, error, '0, 1'b0, what);
  endtask

  task automatic read32(input logic [12:0] addr, input logic [31:0] data, input logic error,
                        input string what, input logic check_data = 1'b1, input logic [2:0] size = 3'd2);
    op_count = 0;
    add_op(1'b0, addr, '0, size);
    run_ops();
    expect_op(0, error, data, check_data, what);
  endtask

  task automatic read_value(input logic [12:0] addr, output logic [31:0] data);
    op_count = 0;
    add_op(1'b0, addr, '0);
    run_ops();
    data = op_rdata[0];
    if (op_error[0]) begin
      $display("BENCH FAIL read of %h answered ERROR", addr);
      errors++;
    end
  endtask

  function automatic logic [31:0] desc_word(input int index, input int word);
    return 32'h1000_0000 + index * 32'h100 + word;
  endfunction

  task automatic write_desc(input int index, input logic [31:0] word0, input logic [31:0] word1,
                            input logic [31:0] word3, input logic [31:0] word4);
    for (int w = 0; w < 8; w++) begin
      logic [31:0] value;
      value = (w == 0) ? word0 : (w == 1) ? word1 : (w == 3) ? word3 : (w == 4) ? word4 : desc_word(index, w);
      write32(A_CONFIG + 13'(index * 32 + w * 4), value, 1'b0, "descriptor write");
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_value(A_STATUS, status);
      polls++;
    end while (status[0] && polls < 500);
    if (status[0]) begin
      $display("BENCH FAIL chain never finished");
      errors++;
    end
  endtask

  task automatic reset_hclk_domain(input real low_ns);
    hresetn = 1'b0;
    #(low_ns);
    hresetn = 1'b1;
  endtask

  task automatic wait_flags_clear();
    repeat (20) @(negedge hclk);
  endtask

  // The synchronizer releases on the second edge after the pin.
  task automatic wait_host_release();
    repeat (3) @(posedge hclk);
  endtask

  // TESTS
  logic [31:0] value;
  logic [31:0] expect_word;

  initial begin
    #20;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    monitor_on = 1'b1;
    wait_flags_clear();

    // local registers
    read32(A_ID, 32'h4243_5001, 1'b0, "ID");
    read32(A_LANES, LANES, 1'b0, "LANES");
    write32(A_ID, 32'hFFFF_FFFF, 1'b0, "write to ID");
    read32(A_ID, 32'h4243_5001, 1'b0, "ID after write");
    read32(13'h040, 32'd0, 1'b0, "undefined offset");
    read32(A_STATUS, 32'd0, 1'b0, "STATUS after reset");

    // size, alignment and reserved range
    write32(A_IRQ_ENABLE, 32'h6, 1'b0, "IRQ_ENABLE write");
    write32(A_IRQ_ENABLE, 32'h0, 1'b1, "byte write", 3'd0);
    write32(A_IRQ_ENABLE, 32'h0, 1'b1, "halfword write", 3'd1);
    write32(A_IRQ_ENABLE, 32'h0, 1'b1, "doubleword write", 3'd3);
    write32(A_IRQ_ENABLE + 13'd2, 32'h0, 1'b1, "misaligned write");
    read32(A_IRQ_ENABLE + 13'd1, 32'h0, 1'b1, "misaligned read");
    read32(A_IRQ_ENABLE, 32'h6, 1'b0, "IRQ_ENABLE kept");
    write32(A_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE clear");
    read32(13'h1800, 32'h0, 1'b1, "reserved read");
    write32(13'h1FFC, 32'h0, 1'b1, "reserved write");
    read32(A_ID, 32'h4243_5001, 1'b1, "narrow ID read", 1'b0, 3'd1);

    // back-to-back transfers with an ERROR in the middle
    op_count = 0;
    add_op(1'b0, A_ID, '0);
    add_op(1'b0, A_LANES, '0);
    add_op(1'b1, 13'h1804, '0);
    add_op(1'b1, A_IRQ_ENABLE, 32'h2);
    add_op(1'b0, A_IRQ_ENABLE, '0);
    add_op(1'b0, A_ID, '0, 3'd1);
    add_op(1'b0, A_ID, '0);
    run_ops();
    expect_op(0, 1'b0, 32'h4243_5001, 1'b1, "pipelined ID");
    expect_op(1, 1'b0, LANES, 1'b1, "pipelined LANES");
    expect_op(2, 1'b1, '0, 1'b0, "pipelined reserved");
    expect_op(3, 1'b0, '0, 1'b0, "pipelined write");
    expect_op(4, 1'b0, 32'h2, 1'b1, "pipelined read back");
    expect_op(5, 1'b1, '0, 1'b0, "pipelined narrow");
    expect_op(6, 1'b0, 32'h4243_5001, 1'b1, "pipelined ID again");
    write32(A_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE clear");

    // descriptor staging in order
    for (int w = 0; w < 8; w++) begin
      write32(A_CONFIG + 13'(7 * 32 + w * 4), desc_word(7, w), 1'b0, "staged word");
    end
    for (int w = 0; w < 8; w++) begin
      read32(A_CONFIG + 13'(7 * 32 + w * 4), desc_word(7, w), 1'b0, "descriptor read back");
    end

    // out of order: skipped word, restart, other row, no staged words
    write32(A_CONFIG + 13'(7 * 32 + 0), 32'hDEAD_0000, 1'b0, "new row word 0");
    write32(A_CONFIG + 13'(7 * 32 + 4), 32'hDEAD_0001, 1'b0, "new row word 1");
    write32(A_CONFIG + 13'(7 * 32 + 12), 32'hDEAD_0003, 1'b1, "skipped word");
    write32(A_CONFIG + 13'(7 * 32 + 8), 32'hDEAD_0002, 1'b1, "word after discard");
    write32(A_CONFIG + 13'(7 * 32 + 0), 32'hDEAD_0000, 1'b0, "word 0 again");
    write32(A_CONFIG + 13'(7 * 32 + 0), 32'hDEAD_0000, 1'b1, "word 0 repeated");
    write32(A_CONFIG + 13'(7 * 32 + 0), 32'hDEAD_0000, 1'b0, "word 0 once more");
    write32(A_CONFIG + 13'(8 * 32 + 4), 32'hDEAD_0001, 1'b1, "word of another row");
    write32(A_CONFIG + 13'(7 * 32 + 4), 32'hDEAD_0001, 1'b1, "word after other row");
    write32(A_CONFIG + 13'(7 * 32 + 28), 32'hDEAD_0007, 1'b1, "last word alone");
    for (int w = 0; w < 8; w++) begin
      read32(A_CONFIG + 13'(7 * 32 + w * 4), desc_word(7, w), 1'b0, "row unchanged after errors");
    end

    // a narrow or misaligned write mid-row has no effect on the staging
    for (int w = 0; w < 8; w++) begin
      if (w == 3) begin
        write32(A_CONFIG + 13'(9 * 32 + w * 4), 32'h0, 1'b1, "narrow mid-row", 3'd1);
        write32(A_CONFIG + 13'(9 * 32 + w * 4 + 2), 32'h0, 1'b1, "misaligned mid-row");
        read32(A_CONFIG + 13'(9 * 32), 32'h0, 1'b0, "read mid-row", 1'b0);
        read32(A_STATUS, 32'h0, 1'b0, "register read mid-row");
      end
      write32(A_CONFIG + 13'(9 * 32 + w * 4), desc_word(9, w), 1'b0, "staged word");
    end
    for (int w = 0; w < 8; w++) begin
      read32(A_CONFIG + 13'(9 * 32 + w * 4), desc_word(9, w), 1'b0, "row after mid-row errors");
    end

    // twiddle rows
    write32(A_TWIDDLE + 13'(17 * 8), 32'h1111_0017, 1'b0, "twiddle word 0");
    write32(A_TWIDDLE + 13'(17 * 8 + 4), 32'h2222_0017, 1'b0, "twiddle word 1");
    write32(A_TWIDDLE + 13'(255 * 8), 32'h1111_00FF, 1'b0, "twiddle word 0");
    write32(A_TWIDDLE + 13'(255 * 8 + 4), 32'h2222_00FF, 1'b0, "twiddle word 1");
    read32(A_TWIDDLE + 13'(17 * 8), 32'h1111_0017, 1'b0, "twiddle read word 0");
    read32(A_TWIDDLE + 13'(17 * 8 + 4), 32'h2222_0017, 1'b0, "twiddle read word 1");
    read32(A_TWIDDLE + 13'(255 * 8 + 4), 32'h2222_00FF, 1'b0, "twiddle read row 255");
    write32(A_TWIDDLE + 13'(18 * 8 + 4), 32'h0, 1'b1, "twiddle word 1 alone");
    write32(A_TWIDDLE + 13'(18 * 8), 32'h3333_0018, 1'b0, "twiddle word 0");
    write32(A_TWIDDLE + 13'(19 * 8 + 4), 32'h0, 1'b1, "twiddle word of another row");
    write32(A_TWIDDLE + 13'(18 * 8 + 4), 32'h0, 1'b1, "twiddle word after discard");
    read32(A_TWIDDLE + 13'(18 * 8), 32'h0, 1'b0, "twiddle row 18 unknown", 1'b0);

    // a chain: cmac at 0, bmu at 5 with irq, end code at 9
    write_desc(0, 32'h0000_0163, 32'd10, 32'hAAAA_1234, 32'h0);
    write_desc(5, 32'h0000_0276, 32'd5, 32'h0, 32'h0001_BEEF);
    write_desc(9, 32'h0000_0007, 32'd0, 32'h0, 32'h0);
    write32(A_IRQ_ENABLE, 32'h2, 1'b0, "enable done irq");
    write32(A_START, 32'd0, 1'b0, "START");
    wait_idle();
    read32(A_STATUS, 32'h2, 1'b0, "STATUS done");
    read32(A_LAST_INDEX, 32'd5, 1'b0, "LAST_INDEX");
    read32(A_CMAC_RE, 32'hAAAA_1234 ^ 32'h5A5A_0000, 1'b0, "CMAC_RE");
    read32(A_CMAC_IM, 32'h0, 1'b0, "CMAC_IM");
    read32(A_BMU_BITS, 32'h0001_BEEF ^ 32'h1_0001, 1'b0, "BMU_BITS");
    read32(A_CYCLES, 32'd30, 1'b0, "CYCLES");
    if (kernel_starts != 2) begin
      $display("BENCH FAIL %0d kernels started, expected 2", kernel_starts);
      errors++;
    end
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1) begin
      $display("BENCH FAIL irq low with done enabled");
      errors++;
    end
    write32(A_STATUS, 32'h2, 1'b0, "clear done");
    read32(A_STATUS, 32'h0, 1'b0, "STATUS cleared");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0) begin
      $display("BENCH FAIL irq high after clear");
      errors++;
    end

    // start while busy, twiddle while busy, staged twiddle word discarded
    write_desc(1, 32'h0000_0002, 32'd200, 32'h0, 32'h0);
    write32(A_IRQ_ENABLE, 32'h4, 1'b0, "enable refused irq");
    write32(A_TWIDDLE + 13'(20 * 8), 32'h4444_0020, 1'b0, "twiddle word 0 before start");
    write32(A_START, 32'd1, 1'b0, "START long kernel");
    write32(A_START, 32'd0, 1'b0, "START while busy");
    read32(A_STATUS, 32'h5, 1'b0, "STATUS busy and refused");
    read32(A_TWIDDLE + 13'(17 * 8), 32'h0, 1'b1, "twiddle read while busy");
    write32(A_TWIDDLE + 13'(21 * 8), 32'h0, 1'b1, "twiddle write while busy");
    write32(A_CONFIG + 13'(12 * 32), 32'h0000_0003, 1'b0, "config write while busy");
    read32(A_CONFIG + 13'(9 * 32 + 8), desc_word(9, 2), 1'b0, "config read while busy");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1) begin
      $display("BENCH FAIL irq low with refused enabled");
      errors++;
    end
    wait_idle();
    read32(A_STATUS, 32'h6, 1'b0, "STATUS after long kernel");
    read32(A_LAST_INDEX, 32'd1, 1'b0, "LAST_INDEX after refused start");
    read32(A_CYCLES, 32'd206, 1'b0, "CYCLES of the long kernel");
    write32(A_TWIDDLE + 13'(20 * 8 + 4), 32'h0, 1'b1, "twiddle word 1 after discard");
    write32(A_CONFIG + 13'(12 * 32 + 4), 32'h0, 1'b1, "config word 1 after discard");
    write32(A_STATUS, 32'h6, 1'b0, "clear status");
    write32(A_IRQ_ENABLE, 32'h0, 1'b0, "disable irq");
    if (twiddle_during_kernel != 0) begin
      $display("BENCH FAIL twiddle request while a chain ran");
      errors++;
    end

    // host accesses that meet a fetch: done of a chained kernel in the request cycle
    write_desc(2, 32'h0000_00E3, 32'd0, 32'h0000_0042, 32'h0);
    write_desc(3, 32'h0000_0125, 32'd3, 32'h0, 32'h0);
    write_desc(4, 32'h0000_0007, 32'd0, 32'h0, 32'h0);
    collide = 1'b1;
    write32(A_START, 32'd2, 1'b0, "START collide chain");
    read32(A_CONFIG + 13'(9 * 32 + 20), desc_word(9, 5), 1'b0, "config read meeting a fetch");
    collide = 1'b0;
    wait_idle();
    read32(A_LAST_INDEX, 32'd3, 1'b0, "LAST_INDEX after collide chain");
    read32(A_CMAC_RE, 32'h0000_0042 ^ 32'h5A5A_0000, 1'b0, "CMAC_RE after collide chain");
    for (int w = 0; w < 7; w++) begin
      write32(A_CONFIG + 13'(10 * 32 + w * 4), desc_word(10, w), 1'b0, "staged word");
    end
    collide = 1'b1;
    write32(A_START, 32'd2, 1'b0, "START collide chain again");
    write32(A_CONFIG + 13'(10 * 32 + 28), desc_word(10, 7), 1'b0, "row write meeting a fetch");
    collide = 1'b0;
    wait_idle();
    for (int w = 0; w < 8; w++) begin
      read32(A_CONFIG + 13'(10 * 32 + w * 4), desc_word(10, w), 1'b0, "row written against a fetch");
    end
    read32(A_LAST_INDEX, 32'd3, 1'b0, "LAST_INDEX after second collide chain");
    read32(A_CONFIG + 13'(3 * 32), 32'h0000_0125, 1'b0, "descriptor 3 kept");
    read32(A_CONFIG + 13'(3 * 32 + 28), desc_word(3, 7), 1'b0, "descriptor 3 kept");
    write32(A_STATUS, 32'h6, 1'b0, "clear status");

    // core reset in the middle of a config read
    fork
      read32(A_CONFIG + 13'(9 * 32), 32'h0, 1'b1, "config read across core reset", 1'b0);
      begin
        @(posedge host_req);
        #1.2;
        core_rst_n = 1'b0;
      end
    join
    read32(A_ID, 32'h4243_5001, 1'b0, "ID in core reset");
    read32(A_LANES, LANES, 1'b0, "LANES in core reset");
    read32(A_STATUS, 32'h0, 1'b1, "STATUS in core reset", 1'b0);
    write32(A_CONFIG, 32'h0, 1'b1, "config write in core reset");
    #7;
    core_rst_n = 1'b1;
    wait_flags_clear();
    read32(A_CONFIG + 13'(9 * 32 + 24), desc_word(9, 6), 1'b0, "first access after core reset");
    read32(A_LAST_INDEX, 32'd0, 1'b0, "LAST_INDEX reset");
    read32(A_CYCLES, 32'd0, 1'b0, "CYCLES reset");

    // core reset in the middle of a register write, short pulse
    fork
      write32(A_IRQ_ENABLE, 32'h2, 1'b1, "write across short core reset");
      begin
        @(posedge host_req);
        core_rst_n = 1'b0;
        #0.3;
        core_rst_n = 1'b1;
      end
    join
    read32(A_IRQ_ENABLE, 32'h0, 1'b0, "first access after short core reset");

    // core reset while a chain runs: the chain is dropped
    write32(A_START, 32'd1, 1'b0, "START before core reset");
    read32(A_STATUS, 32'h1, 1'b0, "busy before core reset");
    core_rst_n = 1'b0;
    #3;
    core_rst_n = 1'b1;
    wait_flags_clear();
    read32(A_STATUS, 32'h0, 1'b0, "chain dropped by core reset");
    read32(A_CONFIG + 13'(1 * 32 + 4), 32'd200, 1'b0, "memory kept through core reset");

    // host reset in the middle of a register write taken by the core
    fork
      write32(A_IRQ_ENABLE, 32'h4, 1'b1, "write across host reset");
      begin
        @(posedge host_req);
        reset_hclk_domain(4.0);
      end
    join
    wait_host_release();
    read32(A_ID, 32'h4243_5001, 1'b0, "first access after host reset");
    read32(A_IRQ_ENABLE, 32'h4, 1'b0, "write completed on the core side");

    // host reset as the request rises, and transfers while in reset
    fork
      write32(A_IRQ_ENABLE, 32'h2, 1'b1, "write across early host reset");
      begin
        @(posedge u_ahb.cross_req);
        reset_hclk_domain(12.0);
      end
    join
    wait_host_release();
    hresetn = 1'b0;
    read32(A_ID, 32'h0, 1'b1, "ID in host reset", 1'b0);
    write32(A_IRQ_ENABLE, 32'h0, 1'b1, "write in host reset");
    hresetn = 1'b1;
    wait_host_release();
    read32(A_STATUS, 32'h0, 1'b0, "first core access after host reset");
    read_value(A_IRQ_ENABLE, value);
    if (value !== 32'h2 && value !== 32'h4) begin
      $display("BENCH FAIL IRQ_ENABLE %h after early host reset", value);
      errors++;
    end

    // short host reset during a slow read, with a new access right after
    fork
      read32(A_CONFIG + 13'(9 * 32 + 8), 32'h0, 1'b1, "read across short host reset", 1'b0);
      begin
        @(posedge host_req);
        reset_hclk_domain(0.4);
      end
    join
    wait_host_release();
    read32(A_CYCLES, 32'd0, 1'b0, "first access after short host reset");
    read32(A_CONFIG + 13'(9 * 32 + 28), desc_word(9, 7), 1'b0, "config read after short host reset");

    // both resets together
    fork
      read32(A_CONFIG + 13'(9 * 32 + 16), 32'h0, 1'b1, "read across both resets", 1'b0);
      begin
        @(posedge host_req);
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        #5;
        hresetn    = 1'b1;
        #3;
        core_rst_n = 1'b1;
      end
    join
    wait_flags_clear();
    read32(A_CONFIG + 13'(9 * 32 + 20), desc_word(9, 5), 1'b0, "first access after both resets");
    read32(A_LANES, LANES, 1'b0, "LANES after both resets");

    repeat (10) @(negedge hclk);
    $display("fetch meetings %0d, dropped answers %0d, reset errors %0d, core down errors %0d",
             fetch_meetings, dropped_answers, reset_errors, core_down_errors);
    if (fetch_meetings < 2 || dropped_answers < 1 || reset_errors < 4 || core_down_errors < 2) begin
      $display("BENCH FAIL a reset or meeting case was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
