module bmu_tb;

  localparam int MAX_WORDS = 2048;
  localparam int ISSUE_TO_DATA = 5;  // engine read issue to in_valid
  localparam int CREDIT_CYCLES = 6;  // engine holds a credit this long after the issue

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [255:0] desc = '0;
  logic         in_valid = 1'b0;
  logic [127:0] in_word = '0;
  logic [2:0]   in_space;
  logic         out_valid;
  logic [127:0] out_word;
  logic         done;
  logic [16:0]  out_bits;

  bcp_bmu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .desc      (desc),
    .in_valid  (in_valid),
    .in_word   (in_word),
    .in_space  (in_space),
    .out_valid (out_valid),
    .out_word  (out_word),
    .done      (done),
    .out_bits  (out_bits)
  );

  always #0.5 clk = !clk;

  // CASE DATA
  logic [127:0] in_mem [MAX_WORDS];
  logic [127:0] exp_mem [MAX_WORDS];
  int           in_count;
  int           exp_count;
  int           exp_bits;
  int           errors = 0;
  int           throttle = 0;

  // ENGINE
  // issues a source read when in_space exceeds the reads it has in flight, as the engine does
  int           issued;
  int           received;
  int           outputs;
  bit           running = 1'b0;
  bit           done_seen;
  bit [CREDIT_CYCLES-1:0] credit;
  bit [ISSUE_TO_DATA-1:0] pending;
  int           cycle = 0;
  int           last_out_cycle;
  int           done_cycle;

  function automatic int credits_used();
    int used = 0;
    for (int i = 0; i < CREDIT_CYCLES; i++) begin
      used += int'(credit[i]);
    end
    return used;
  endfunction

  always @(posedge clk) begin
    bit issue;
    cycle <= cycle + 1;
    issue = running && issued < in_count && int'(in_space) > credits_used() &&
            ($urandom_range(99) >= throttle);
    credit  <= {credit[CREDIT_CYCLES-2:0], issue};
    pending <= {pending[ISSUE_TO_DATA-2:0], issue};
    if (issue) begin
      issued <= issued + 1;
    end
    in_valid <= pending[ISSUE_TO_DATA-2];
    if (pending[ISSUE_TO_DATA-2]) begin
      in_word  <= in_mem[received];
      received <= received + 1;
    end else begin
      in_word <= {4{$urandom()}};
    end

    // OUTPUT CHECKS
    if (running && out_valid) begin
      if (done_seen) begin
        $display("ERROR: output word after done");
        errors <= errors + 1;
      end else if (outputs >= exp_count) begin
        $display("ERROR: extra output word %0d", outputs);
        errors <= errors + 1;
      end else if (out_word !== exp_mem[outputs]) begin
        $display("ERROR: word %0d is %h, expected %h", outputs, out_word, exp_mem[outputs]);
        errors <= errors + 1;
      end
      outputs        <= outputs + 1;
      last_out_cycle <= cycle;
    end
    if (running && done) begin
      if (done_seen) begin
        $display("ERROR: second done");
        errors <= errors + 1;
      end
      done_seen  <= 1'b1;
      done_cycle <= cycle;
    end
  end

  // SEQUENCE
  initial begin
    int fd;
    int cases;
    int status;
    int start_cycle;
    int seed;
    longint total_in;
    longint total_cycles;
    logic [255:0] case_desc;
    string        path;

    if (!$value$plusargs("throttle=%d", throttle)) begin
      throttle = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("cases=%s", path)) begin
      path = "build/rtl_bmu/cases.txt";
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no vector file %0s", path);
      $finish;
    end
    status = $fscanf(fd, "%d", cases);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int index = 0; index < cases; index++) begin
      status = $fscanf(fd, "%h %d %d %d", case_desc, in_count, exp_count, exp_bits);
      for (int i = 0; i < in_count; i++) begin
        status = $fscanf(fd, "%h", in_mem[i]);
      end
      for (int i = 0; i < exp_count; i++) begin
        status = $fscanf(fd, "%h", exp_mem[i]);
      end

      issued    = 0;
      received  = 0;
      outputs   = 0;
      done_seen = 1'b0;
      desc      <= case_desc;
      start     <= 1'b1;
      running   = 1'b1;
      start_cycle = cycle;
      @(posedge clk);
      start <= 1'b0;

      while (!done_seen && cycle - start_cycle < 200000) begin
        @(posedge clk);
      end
      @(posedge clk);
      if (!done_seen) begin
        $display("ERROR: case %0d timed out", index);
        errors++;
      end else begin
        if (outputs != exp_count) begin
          $display("ERROR: case %0d gave %0d words, expected %0d", index, outputs, exp_count);
          errors++;
        end
        if (exp_count > 0 && done_cycle <= last_out_cycle) begin
          $display("ERROR: case %0d done before the last word", index);
          errors++;
        end
        if (int'(out_bits) != exp_bits % (1 << 17)) begin
          $display("ERROR: case %0d out_bits %0d, expected %0d", index, out_bits, exp_bits);
          errors++;
        end
        if (received != in_count) begin
          $display("ERROR: case %0d took %0d source words of %0d", index, received, in_count);
          errors++;
        end
      end
      $display("case %0d: %0d bits in, %0d bits out, %0d cycles from start to done",
               index, case_desc[48:32], exp_bits, done_cycle - start_cycle);
      running = 1'b0;
      repeat ($urandom_range(3)) @(posedge clk);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog for a hang outside the case loop
  initial begin
    #20000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
