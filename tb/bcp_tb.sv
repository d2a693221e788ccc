module bcp_tb;

  import bcp_tb_pkg::*;
  import bcp_macro_watch_pkg::*;

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         core_period;
  real         hclk_period;
  real         hclk_phase;
  real         watchdog_ns;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic [63:0] s_in_data;
  logic        s_in_valid;
  logic        s_in_ready;
  logic [63:0] r_out_data;
  logic        r_out_valid;
  logic        r_out_last;
  logic        r_out_ready;
  logic        hsel;
  logic [12:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [16:0] scan_in;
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

  // Only the run script's --lanes build defines this. The sign-off bench keeps the design's own value.
`ifdef BCP_TB_LANES
  defparam dut.LANES = `BCP_TB_LANES;
`endif

  // A single target, so the bus ready is the target's own
  assign hready = hreadyout;

  // VERDICT
  int  error_count;
  bit  bench_started;
  int  lanes;

  int  host_reset_edges;
  real host_reset_edge_time;

  always @(hresetn) begin
    host_reset_edges++;
    host_reset_edge_time = $realtime;
  end

  // At once when the core reset falls, both stream handshakes must be low
  always @(negedge core_rst_n) begin
    if (bench_started) begin
      #0.001;
      if (s_in_ready !== 1'b0 || r_out_valid !== 1'b0) begin
        procedures.report_error($sformatf("core_rst_n fell: s_in_ready %b and r_out_valid %b must fall with it", s_in_ready, r_out_valid));
      end
    end
  end

  // SAMPLE STREAM DRIVER
  logic [63:0] send_queue[$];
  int          send_valid_percent;
  int          send_long_gap_percent;
  bit          send_poison;
  bit          send_flush;
  bit          send_holding;
  int          send_gap;
  longint      sent_beats;

  localparam logic [63:0] POISON_BEAT = 64'hDEAD_BEEF_0BAD_F00D;

  // RESULT STREAM RECEIVER
  typedef struct packed {
    logic [63:0] data;
    logic        last;
  } beat_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
    real         time_ns;
  } record_t;

  beat_t       expect_queue[$];
  record_t     record_queue[$];
  int          receive_ready_percent;
  int          receive_long_stall_percent;
  int          receive_pattern;
  bit          receive_record;
  int          receive_stall;
  longint      received_beats;
  string       receive_context;

  // AHB-LITE MASTER
  bit          ahb_busy;
  int          ahb_idle_max;
  real         ahb_address_time;
  real         ahb_done_time;
  event        ahb_address_accepted;

  localparam int AHB_LIMIT = 4000;

  // Transfer handed to the bus process
  logic [12:0] request_address;
  bit          request_write;
  logic [2:0]  request_size;
  logic [31:0] request_data;
  bit          request_select;
  bit          request_pending;
  bit          response_error;
  logic [31:0] response_data;
  int          response_waits;

  // STREAM CONTENTS
  logic [127:0] shadow_set [2][512];

  // CASES FROM THE REFERENCE MODEL
  logic [31:0] case_config  [0:511];
  logic [63:0] case_twiddle [0:255];
  logic [63:0] case_in      [0:65535];
  logic [63:0] case_out     [0:65535];
  logic [31:0] case_meta    [0:1023];
  int          unload_lengths[$];
  longint      trellis_cycles_256;
  longint      trellis_cycles_512;

  // HOST WRITES AGAINST DESCRIPTOR FETCHES
  typedef struct {
    int  index;
    int  variant;
    real commit_time;
    real done_time;
  } ring_write_t;

  ring_write_t ring_writes[$];
  int          ring_open_fetches;

  localparam int RING = 8;

  // MACRO ENABLE RULES
  longint      core_edges;
  longint      reset_judged_from;
  longint      reset_judged_until;
  bit          chain_open;
  bit          chain_opening;
  int          chain_start;
  logic [3:0]  chain_banks;
  bit          host_window_open[2];
  logic [31:0] config_shadow[512];
  bit          config_known[512];

  always @(posedge core_clk) core_edges++;

  // The pin asserts the reset at once, so the wrappers' enable registers clear on the next edge. At power-on the pin
  // may start low with no falling edge, and the synchronizer then takes one edge more. A START still waiting for its
  // response may be taken after the reset, so its chain stays possible until the response comes.
  always @(negedge core_rst_n) begin
    if (bench_started) reset_judged_from = core_edges + 2;
    chain_open = chain_opening;
  end

  // The synchronizer holds the wrappers in reset for two edges after the pin rises
  always @(posedge core_rst_n) reset_judged_until = core_edges + 3;

  always @(negedge core_clk) begin
    longint next_edge;
    next_edge = core_edges + 1;
    enable_in_reset = next_edge >= reset_judged_from && (core_rst_n !== 1'b1 || next_edge <= reset_judged_until);
    enable_judged = enable_in_reset || bench_started;
    enable_due[MEMORY_SAMPLE] = chain_open;
    enable_due[MEMORY_SURVIVOR] = chain_open;
    enable_due[MEMORY_TWIDDLE] = chain_open || host_window_open[0];
    enable_due[MEMORY_CONFIG] = chain_open || host_window_open[1];
    enable_banks = chain_banks;
  end

  // The procedures form a class because Verilator compiles a method once but inlines a module task at every call,
  // which made the bench take many minutes to compile.
  class procedures_t;

    // VERDICT
    task automatic finish_bench();
      error_count += enable_errors;
      enable_errors = 0;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d mismatches in test %s", error_count, test_name);
      end
      $finish;
    endtask

    task automatic report_error(input string text);
      error_count++;
      $display("MISMATCH at %0.3f ns in %s: %s", $realtime, test_name, text);
      if (error_count >= 25) begin
        $display("too many mismatches, stopping");
        finish_bench();
      end
    endtask

    task automatic fatal_error(input string text);
      error_count++;
      $display("MISMATCH at %0.3f ns in %s: %s", $realtime, test_name, text);
      finish_bench();
    endtask

    task automatic check_equal(input string what, input logic [63:0] got, input logic [63:0] expected);
      if (got !== expected) begin
        report_error($sformatf("%s: expected %h, got %h", what, expected, got));
      end
    endtask

    function automatic bit chance(input int percent);
      return $urandom_range(99) < percent;
    endfunction

    // CLOCKS
    task automatic run_core_clock();
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
    endtask

    task automatic run_hclk();
      #(hclk_phase);
      forever begin
        hclk = ~hclk;
        #(hclk_period / 2.0);
      end
    endtask

    task automatic core_cycles(input int count);
      repeat (count) @(negedge core_clk);
    endtask

    task automatic hclk_cycles(input int count);
      repeat (count) @(negedge hclk);
    endtask

    // Resets change a little after a falling core edge, ahead of the stream sample point, so that the bench never
    // counts a beat that the reset stops.
    task automatic set_core_reset(input logic level);
      @(negedge core_clk);
      #(core_period / 10.0);
      core_rst_n = level;
    endtask

    // STREAMS
    task automatic run_stream_driver();
      forever begin
        @(negedge core_clk);
        if (send_flush) begin
          send_queue.delete();
          send_holding = 0;
          send_flush = 0;
        end
        if (!send_holding) begin
          if (send_gap > 0) begin
            send_gap--;
          end else if (send_queue.size() > 0 && chance(send_long_gap_percent)) begin
            send_gap = $urandom_range(30, 4);
          end
          if (send_queue.size() > 0 && send_gap == 0 && chance(send_valid_percent)) begin
            s_in_valid = 1'b1;
            s_in_data = send_queue[0];
            send_holding = 1;
          end else if (send_queue.size() == 0 && send_poison) begin
            s_in_valid = 1'b1;
            s_in_data = POISON_BEAT;
          end else begin
            s_in_valid = 1'b0;
            s_in_data = {$urandom, $urandom};
          end
        end
        #(core_period / 4.0);
        if (bench_started && core_rst_n === 1'b1 && s_in_ready !== 1'b0 && s_in_ready !== 1'b1) begin
          report_error("s_in_ready is unknown");
        end
        if (core_rst_n !== 1'b1 && s_in_ready !== 1'b0 && bench_started) begin
          report_error($sformatf("s_in_ready is %b while core_rst_n is low", s_in_ready));
        end
        if (s_in_valid && s_in_ready === 1'b1 && core_rst_n === 1'b1) begin
          if (send_holding) begin
            void'(send_queue.pop_front());
            send_holding = 0;
            sent_beats++;
          end else begin
            report_error($sformatf("s_in took a beat (%h) after the last one that the kernels need", s_in_data));
          end
        end
      end
    endtask

    task automatic stream_flush();
      send_flush = 1;
      wait (send_flush == 0);
    endtask

    task automatic run_result_receiver();
      bit          pending;
      logic [63:0] held_data;
      logic        held_last;
      int          cycle;
      pending = 0;
      cycle = 0;
      forever begin
        @(negedge core_clk);
        cycle++;
        if (receive_stall > 0) begin
          receive_stall--;
          r_out_ready = 1'b0;
        end else if (chance(receive_long_stall_percent)) begin
          receive_stall = $urandom_range(40, 4);
          r_out_ready = 1'b0;
        end else if (receive_pattern == 1) begin
          r_out_ready = cycle[0];
        end else begin
          r_out_ready = chance(receive_ready_percent);
        end
        #(core_period / 4.0);
        if (core_rst_n !== 1'b1) begin
          if (bench_started && r_out_valid !== 1'b0) begin
            report_error($sformatf("r_out_valid is %b while core_rst_n is low", r_out_valid));
          end
          pending = 0;
          continue;
        end
        if (bench_started && r_out_valid !== 1'b0 && r_out_valid !== 1'b1) begin
          report_error("r_out_valid is unknown");
        end
        if (pending) begin
          if (r_out_valid !== 1'b1) begin
            report_error($sformatf("r_out_valid fell before the beat %h was taken", held_data));
          end else if (r_out_data !== held_data || r_out_last !== held_last) begin
            report_error($sformatf("r_out beat changed while stalled: held %h last %b, now %h last %b",
                                   held_data, held_last, r_out_data, r_out_last));
          end
        end
        if (r_out_valid === 1'b1 && r_out_ready) begin
          pending = 0;
          received_beats++;
          if (receive_record) begin
            record_queue.push_back('{r_out_data, r_out_last, $realtime});
          end else if (expect_queue.size() == 0) begin
            report_error($sformatf("%s: r_out gave a beat %h (last %b) that no unload owes", receive_context, r_out_data, r_out_last));
          end else begin
            beat_t expected;
            expected = expect_queue.pop_front();
            if (r_out_data !== expected.data || r_out_last !== expected.last) begin
              report_error($sformatf("%s: r_out beat %0d: expected %h last %b, got %h last %b", receive_context,
                                     received_beats - 1, expected.data, expected.last, r_out_data, r_out_last));
            end
          end
        end else if (r_out_valid === 1'b1) begin
          pending = 1;
          held_data = r_out_data;
          held_last = r_out_last;
        end else begin
          pending = 0;
        end
      end
    endtask

    task automatic set_stream_pace(input int valid_percent, input int long_gap_percent, input int ready_percent, input int long_stall_percent);
      send_valid_percent = valid_percent;
      send_long_gap_percent = long_gap_percent;
      receive_ready_percent = ready_percent;
      receive_long_stall_percent = long_stall_percent;
      receive_pattern = 0;
    endtask

    // MACRO ENABLE RULES
    function automatic int memory_window(input logic [12:0] address);
      if (address >= TWIDDLE_BASE && address < CONFIG_BASE) return 0;
      if (address >= CONFIG_BASE && address < RESERVED_BASE) return 1;
      return -1;
    endfunction

    function automatic logic [3:0] word_banks(input int set, input int first, input int count);
      logic [3:0] banks;
      banks = '0;
      for (int m = 0; m < count && m < 512; m++) begin
        logic [8:0] word;
        word = 9'((first + m) % 512);
        banks[2 * set + int'(^word)] = 1'b1;
      end
      return banks;
    endfunction

    // Banks that a chain reads or writes, from the descriptors as the host wrote them
    function automatic logic [3:0] banks_of_chain(input int start);
      logic [3:0] banks;
      int         index;
      banks = '0;
      index = start;
      for (int step = 0; step < 64; step++) begin
        logic [31:0] words[8];
        for (int word = 0; word < 8; word++) begin
          if (!config_known[8 * index + word]) return 4'hF;
          words[word] = config_shadow[8 * index + word];
        end
        case (int'(words[0][3:0]))
          OP_LOAD:   banks |= word_banks(int'(words[0][13]), int'(words[2][24:16]), int'(words[1][16:0]));
          OP_UNLOAD: begin
            if (words[0][16]) banks |= word_banks(int'(words[0][12]), 0, (1 << words[3][3:0]) / 4);
            else banks |= word_banks(int'(words[0][12]), int'(words[2][8:0]), int'(words[1][16:0]));
          end
          OP_FFT, OP_CMAC, OP_BM, OP_ACS, OP_BMU: banks = 4'hF;
          default: ;
        endcase
        if (words[0][3:0] >= 4'(OP_END) || !words[0][5]) break;
        index = int'(words[0][11:6]);
      end
      return banks;
    endfunction

    function automatic void note_address_phase();
      int window;
      if (!request_select) return;
      window = memory_window(request_address);
      if (window >= 0) host_window_open[window] = 1;
      chain_opening = request_write && request_address == REG_START && request_size == HSIZE_WORD && !chain_open;
      if (chain_opening) begin
        chain_start = int'(request_data[5:0]);
        chain_banks = banks_of_chain(chain_start);
        chain_open = 1;
      end
    endfunction

    // A chain stays open until a read of STATUS shows it no longer busy
    function automatic void note_response();
      int window;
      int row_word;
      if (!request_select) return;
      window = memory_window(request_address);
      if (window >= 0) host_window_open[window] = 0;
      if (chain_opening && response_error) chain_open = 0;
      chain_opening = 0;
      if (!request_write && request_address == REG_STATUS && !response_error && response_data[0] === 1'b0) chain_open = 0;
      if (window == 1 && request_write && !response_error) begin
        row_word = int'(request_address - CONFIG_BASE) / 4;
        config_shadow[row_word] = request_data;
        config_known[row_word] = 1;
        if (chain_open) chain_banks |= banks_of_chain(chain_start);
      end
    endfunction

    // AHB-LITE MASTER
    function automatic bit host_reset_quiet();
      return hresetn === 1'b1 && ($realtime - host_reset_edge_time) > 4.0 * hclk_period;
    endfunction

    task automatic run_ahb_master();
      int waits;
      int edges_at_start;
      bit first_error_cycle;
      bit strict;
      forever begin
        wait (request_pending);
        repeat ($urandom_range(ahb_idle_max)) @(negedge hclk);
        edges_at_start = host_reset_edges;

        // Address phase
        @(negedge hclk);
        hsel = request_select;
        haddr = request_address;
        htrans = HTRANS_NONSEQ;
        hwrite = request_write;
        hsize = request_size;
        hwdata = $urandom;
        note_address_phase();
        #(hclk_period / 4.0);
        waits = 0;
        while (hreadyout !== 1'b1) begin
          if (host_reset_quiet() && host_reset_edges == edges_at_start) begin
            report_error($sformatf("hreadyout is %b with no transfer in its data phase (before address %h)", hreadyout, request_address));
          end
          waits++;
          if (waits > AHB_LIMIT) fatal_error($sformatf("time-out: hreadyout stays low before address %h", request_address));
          @(negedge hclk);
          #(hclk_period / 4.0);
        end
        @(posedge hclk);
        ahb_address_time = $realtime;
        -> ahb_address_accepted;

        // Data phase with noise on the idle address lines
        @(negedge hclk);
        hsel = chance(50);
        htrans = HTRANS_IDLE;
        haddr = 13'($urandom);
        hwrite = chance(50);
        hsize = 3'($urandom);
        hwdata = request_data;
        #(hclk_period / 4.0);
        first_error_cycle = 0;
        waits = 0;
        response_waits = 0;
        forever begin
          strict = host_reset_edges == edges_at_start;
          if (hreadyout === 1'b1 && hresp === 1'b0) begin
            if (first_error_cycle && strict) begin
              report_error($sformatf("address %h: OKAY after the first ERROR cycle", request_address));
            end
            response_error = 0;
            break;
          end else if (hreadyout === 1'b1 && hresp === 1'b1) begin
            if (!first_error_cycle && strict) begin
              report_error($sformatf("address %h: ERROR response of one cycle", request_address));
            end
            response_error = 1;
            break;
          end else if (hreadyout === 1'b0 && hresp === 1'b1) begin
            if (first_error_cycle && strict) begin
              report_error($sformatf("address %h: ERROR response longer than two cycles", request_address));
            end
            first_error_cycle = 1;
          end else if (hreadyout === 1'b0 && hresp === 1'b0) begin
            if (first_error_cycle && strict) begin
              report_error($sformatf("address %h: wait state after the first ERROR cycle", request_address));
            end
            response_waits++;
          end else if (strict) begin
            report_error($sformatf("address %h: response is unknown (hreadyout %b, hresp %b)", request_address, hreadyout, hresp));
          end
          waits++;
          if (waits > AHB_LIMIT) fatal_error($sformatf("time-out: no response for address %h", request_address));
          @(negedge hclk);
          #(hclk_period / 4.0);
        end
        response_data = hrdata;
        note_response();
        @(posedge hclk);
        ahb_done_time = $realtime;
        request_pending = 0;
      end
    endtask

    task automatic ahb_transfer(
      input  logic [12:0] address,
      input  bit          write,
      input  logic [2:0]  size,
      input  logic [31:0] write_data,
      output bit          error,
      output logic [31:0] read_data,
      input  bit          select = 1'b1
    );
      while (ahb_busy) @(negedge hclk);
      ahb_busy = 1;
      request_address = address;
      request_write = write;
      request_size = size;
      request_data = write_data;
      request_select = select;
      request_pending = 1;
      wait (!request_pending);
      error = response_error;
      read_data = response_data;
      ahb_busy = 0;
    endtask

    task automatic ahb_try_write(input logic [12:0] address, input logic [31:0] data, output bit error);
      logic [31:0] unused;
      ahb_transfer(address, 1'b1, HSIZE_WORD, data, error, unused);
    endtask

    task automatic ahb_try_read(input logic [12:0] address, output logic [31:0] data, output bit error);
      ahb_transfer(address, 1'b0, HSIZE_WORD, 32'h0, error, data);
    endtask

    task automatic ahb_write(input logic [12:0] address, input logic [31:0] data);
      bit error;
      ahb_try_write(address, data, error);
      if (error) report_error($sformatf("write of %h to %h: ERROR, expected OKAY", data, address));
    endtask

    task automatic ahb_read(input logic [12:0] address, output logic [31:0] data);
      bit error;
      ahb_try_read(address, data, error);
      if (error) report_error($sformatf("read of %h: ERROR, expected OKAY", address));
    endtask

    task automatic ahb_read_expect(input logic [12:0] address, input logic [31:0] expected, input string what = "",
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      bit          error;
      ahb_try_read(address, data, error);
      if (error) begin
        report_error($sformatf("read of %s at %h: ERROR, expected OKAY with %h", what, address, expected));
      end else if ((data & mask) !== (expected & mask)) begin
        report_error($sformatf("read of %s at %h: expected %h, got %h (mask %h)", what, address, expected, data, mask));
      end
    endtask

    task automatic ahb_expect_error(input logic [12:0] address, input bit write, input logic [2:0] size = HSIZE_WORD,
                                    input string what = "", input logic [31:0] data = 32'h0);
      logic [31:0] unused;
      bit          error;
      if (data == 32'h0) data = $urandom;
      ahb_transfer(address, write, size, data, error, unused);
      if (!error) begin
        report_error($sformatf("%s %s at %h size %0d: OKAY, expected ERROR", write ? "write" : "read", what, address, size));
      end
    endtask

    task automatic check_wait_states(input string what, input int expected);
      if (response_waits != expected) begin
        report_error($sformatf("%s: response after %0d wait states, expected %0d", what, response_waits, expected));
      end
    endtask

    // Only for an access whose address phase comes well after core_rst_n fell, so that the hclk side has seen the
    // reset and refuses the access without raising a request
    task automatic ahb_expect_core_reset_error(input logic [12:0] address, input bit write, input string what,
                                               input logic [31:0] data = 32'h0);
      string access;
      if (write) access = "write";
      else access = "read";
      ahb_expect_error(address, write, HSIZE_WORD, what, data);
      check_wait_states($sformatf("%s of %s at %h", access, what, address), CORE_RESET_WAIT_STATES);
    endtask

    // MEMORY WINDOWS
    task automatic write_descriptor(input int index, input descriptor_t descriptor);
      for (int word = 0; word < 8; word++) begin
        ahb_write(config_address(index, word), descriptor[32*word +: 32]);
      end
    endtask

    task automatic read_descriptor(input int index, output descriptor_t descriptor);
      for (int word = 0; word < 8; word++) begin
        ahb_read(config_address(index, word), descriptor[32*word +: 32]);
      end
    endtask

    task automatic read_descriptor_expect(input int index, input descriptor_t expected, input string what);
      for (int word = 0; word < 8; word++) begin
        ahb_read_expect(config_address(index, word), expected[32*word +: 32], $sformatf("%s, descriptor %0d word %0d", what, index, word));
      end
    endtask

    task automatic write_twiddle_row(input int row, input logic [63:0] value);
      ahb_write(twiddle_address(row, 0), value[31:0]);
      ahb_write(twiddle_address(row, 1), value[63:32]);
    endtask

    task automatic read_twiddle_expect(input int row, input logic [63:0] expected, input string what);
      ahb_read_expect(twiddle_address(row, 0), expected[31:0], $sformatf("%s, twiddle row %0d word 0", what, row));
      ahb_read_expect(twiddle_address(row, 1), expected[63:32], $sformatf("%s, twiddle row %0d word 1", what, row));
    endtask

    // KERNEL CONTROL
    task automatic start_chain(input int index);
      ahb_write(REG_START, 32'(index));
    endtask

    task automatic wait_irq(input real limit_ns, output bit seen);
      real deadline;
      deadline = $realtime + limit_ns;
      seen = 0;
      while ($realtime < deadline) begin
        @(negedge hclk);
        #(hclk_period / 4.0);
        if (irq === 1'b1) begin
          seen = 1;
          break;
        end
      end
    endtask

    // Waits for STATUS.done by the interrupt or by polling, and returns the STATUS that showed it
    task automatic wait_done(input bit use_irq, input real limit_ns, input string what, output logic [31:0] status);
      real deadline;
      bit  seen;
      deadline = $realtime + limit_ns;
      status = 32'h0;
      if (use_irq) begin
        wait_irq(limit_ns, seen);
        if (!seen) begin
          report_error($sformatf("%s: irq did not rise within %0.0f ns", what, limit_ns));
        end
      end
      forever begin
        ahb_read(REG_STATUS, status);
        if (status[1] === 1'b1) break;
        if ($realtime > deadline) begin
          report_error($sformatf("%s: STATUS.done not set within %0.0f ns (STATUS %h)", what, limit_ns, status));
          break;
        end
        hclk_cycles($urandom_range(12));
      end
    endtask

    // After done, the kernels have moved every beat of the chain and the streams are quiet
    task automatic check_streams_finished(input string what);
      if (send_queue.size() > 0 || send_holding) begin
        report_error($sformatf("%s: done with %0d input beats still to take", what, send_queue.size()));
      end
      if (expect_queue.size() > 0) begin
        report_error($sformatf("%s: done with %0d result beats still owed", what, expect_queue.size()));
      end
      @(negedge core_clk);
      #(core_period / 4.0);
      if (r_out_valid !== 1'b0) report_error($sformatf("%s: r_out_valid is %b after done", what, r_out_valid));
      if (s_in_ready !== 1'b0) report_error($sformatf("%s: s_in_ready is %b after done", what, s_in_ready));
    endtask

    task automatic clear_done(input string what);
      ahb_write(REG_STATUS, STATUS_DONE);
      ahb_read_expect(REG_STATUS, 32'h0, $sformatf("STATUS after clearing done (%s)", what), STATUS_BITS);
    endtask

    // Starts a chain, waits for it, checks the streams and STATUS, and clears done
    task automatic run_chain(input int index, input int last_index, input string what, input bit use_irq = 1'b1,
                             input real limit_ns = 200000.0);
      logic [31:0] status;
      receive_context = what;
      send_poison = 0;
      if (use_irq) ahb_write(REG_IRQ_ENABLE, STATUS_DONE);
      start_chain(index);
      send_poison = 1;
      wait_done(use_irq, limit_ns, what, status);
      check_streams_finished(what);
      send_poison = 0;
      check_equal($sformatf("STATUS at done (%s)", what), 64'(status & STATUS_BITS), 64'(STATUS_DONE));
      if (last_index >= 0) ahb_read_expect(REG_LAST_INDEX, 32'(last_index), $sformatf("LAST_INDEX (%s)", what), 32'h3F);
      clear_done(what);
      if (use_irq) begin
        hclk_cycles(8);
        if (irq !== 1'b0) report_error($sformatf("%s: irq is %b after done was cleared", what, irq));
      end
    endtask

    // STREAM CONTENTS
    task automatic queue_load(input int set, input int offset, input int count, input bit tag_words = 1'b0);
      for (int m = 0; m < count; m++) begin
        logic [127:0] word;
        word = tag_words ? tagged_word((offset + m) % 512) : {$urandom, $urandom, $urandom, $urandom};
        shadow_set[set][(offset + m) % 512] = word;
        send_queue.push_back(word[63:0]);
        send_queue.push_back(word[127:64]);
      end
    endtask

    task automatic expect_unload(input int set, input int offset, input int count);
      for (int m = 0; m < count; m++) begin
        logic [127:0] word;
        word = shadow_set[set][(offset + m) % 512];
        expect_queue.push_back('{word[63:0], 1'b0});
        expect_queue.push_back('{word[127:64], m == count - 1});
      end
    endtask

    function automatic logic [31:0] shadow_sample(input int set, input int position);
      return shadow_set[set][position / 4][32 * (position % 4) +: 32];
    endfunction

    task automatic expect_unload_bit_reversed(input int set, input int log2_size);
      int points;
      points = 1 << log2_size;
      for (int k = 0; k < points; k += 2) begin
        expect_queue.push_back('{{shadow_sample(set, bit_reverse(k + 1, log2_size)), shadow_sample(set, bit_reverse(k, log2_size))},
                                 k + 2 == points});
      end
    endtask

    function automatic descriptor_t load_descriptor(input int set, input int offset, input int count, input bit irq,
                                                    input bit chain = 1'b0, input int successor = 0);
      return make_descriptor(OP_LOAD, irq, chain, successor, 1'b0, 1'(set), 0, count, 0, offset);
    endfunction

    function automatic descriptor_t unload_descriptor(input int set, input int offset, input int count, input bit irq,
                                                      input bit chain = 1'b0, input int successor = 0);
      return make_descriptor(OP_UNLOAD, irq, chain, successor, 1'(set), 1'b0, 0, count, offset, 0);
    endfunction

    function automatic descriptor_t bit_reversed_descriptor(input int set, input int log2_size, input bit irq,
                                                            input bit chain = 1'b0, input int successor = 0);
      return make_descriptor(OP_UNLOAD, irq, chain, successor, 1'(set), 1'b0, 1, 5, 77, 0, 32'(log2_size));
    endfunction

    // Fills a whole set with tagged words through descriptor 63
    task automatic load_tagged_set(input int set);
      write_descriptor(63, load_descriptor(set, 0, 512, 1'b1));
      queue_load(set, 0, 512, 1'b1);
      run_chain(63, 63, $sformatf("tagged load of set %0d", set));
    endtask

    // BRING-UP
    task automatic power_on();
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      #(20.0 + hclk_phase + 0.6);
      hresetn = 1'b1;
      #(3.3);
      core_rst_n = 1'b1;
      bench_started = 1;
      $display("macro enables watched on %0d of %0d macros", enable_watches, MACRO_COUNT);
      if (enable_watches != MACRO_COUNT) report_error($sformatf("enable watches bound to %0d macros, expected %0d", enable_watches, MACRO_COUNT));
      #(60.0);
      ahb_read_expect(REG_ID, ID_VALUE, "ID");
      ahb_read(REG_LANES, lanes);
      if (lanes != 2 && lanes != 4) report_error($sformatf("LANES reads %0d, expected 2 or 4", lanes));
      ahb_read_expect(REG_STATUS, 32'h0, "STATUS after power-on");
    endtask

    // Retries an access until the target serves it, as a host does after a reset
    task automatic write_when_served(input logic [12:0] address, input logic [31:0] data, input string what);
      bit error;
      int tries;
      tries = 0;
      do begin
        ahb_try_write(address, data, error);
        tries++;
      end while (error && tries < 400);
      if (error) report_error($sformatf("%s: write to %h still ERROR after %0d tries", what, address, tries));
    endtask

    task automatic read_when_served(input logic [12:0] address, output logic [31:0] data, input string what);
      bit error;
      int tries;
      tries = 0;
      do begin
        ahb_try_read(address, data, error);
        tries++;
      end while (error && tries < 400);
      if (error) report_error($sformatf("%s: read of %h still ERROR after %0d tries", what, address, tries));
    endtask

    // CASES FROM THE REFERENCE MODEL
    function automatic bit file_exists(input string path);
      int descriptor;
      descriptor = $fopen(path, "r");
      if (descriptor == 0) return 0;
      $fclose(descriptor);
      return 1;
    endfunction

    // Follows the chain in the case's configuration image for the beats it moves and where each unload ends
    task automatic walk_chain(input int start, output int load_beats);
      int index;
      index = start;
      load_beats = 0;
      unload_lengths.delete();
      for (int step = 0; step < 64; step++) begin
        logic [31:0] word0;
        logic [31:0] word1;
        logic [31:0] word3;
        word0 = case_config[8 * index];
        word1 = case_config[8 * index + 1];
        word3 = case_config[8 * index + 3];
        if (word0[3:0] == 4'(OP_LOAD)) begin
          load_beats += 2 * int'(word1[16:0]);
        end else if (word0[3:0] == 4'(OP_UNLOAD)) begin
          unload_lengths.push_back(word0[16] ? (1 << word3[3:0]) / 2 : 2 * int'(word1[16:0]));
        end
        if (word0[3:0] >= 4'(OP_END) || !word0[5]) break;
        index = int'(word0[11:6]);
      end
    endtask

    task automatic run_case_phase(input string name, input int phase, inout int in_position, inout int out_position);
      int          base;
      int          start;
      int          in_beats;
      int          out_beats;
      logic [31:0] flags;
      int          load_beats;
      int          unload_beats;
      int          boundary;
      int          segment;
      bit          timed;
      logic [31:0] status;
      logic [31:0] cycles;
      string       what;
      base = 3 + 8 * phase;
      start = int'(case_meta[base]);
      in_beats = int'(case_meta[base + 1]);
      out_beats = int'(case_meta[base + 2]);
      flags = case_meta[base + 3];
      what = $sformatf("case %s phase %0d", name, phase);
      timed = flags[4:2] != 3'b000;

      walk_chain(start, load_beats);
      unload_beats = 0;
      foreach (unload_lengths[i]) unload_beats += unload_lengths[i];
      if (load_beats != in_beats || unload_beats != out_beats) begin
        report_error($sformatf("%s: the chain from descriptor %0d moves %0d in and %0d out, meta says %0d and %0d",
                               what, start, load_beats, unload_beats, in_beats, out_beats));
        unload_lengths.delete();
        unload_lengths.push_back(out_beats);
      end

      // Timed phases run at full stream rate so that CYCLES holds only the kernel
      if (timed) begin
        set_stream_pace(100, 0, 100, 0);
      end else begin
        set_stream_pace(85, 1, 80, 1);
      end
      for (int i = 0; i < in_beats; i++) begin
        send_queue.push_back(case_in[in_position + i]);
      end
      boundary = 0;
      segment = 0;
      for (int i = 0; i < out_beats; i++) begin
        bit last;
        last = 0;
        if (segment < unload_lengths.size() && i == boundary + unload_lengths[segment] - 1) begin
          last = 1;
          boundary += unload_lengths[segment];
          segment++;
        end
        expect_queue.push_back('{case_out[out_position + i], last});
      end
      in_position += in_beats;
      out_position += out_beats;

      receive_context = what;
      start_chain(start);
      send_poison = 1;
      wait_done(timed || phase % 2 == 0, 100000.0, what, status);
      check_streams_finished(what);
      send_poison = 0;
      check_equal($sformatf("STATUS at done (%s)", what), 64'(status & STATUS_BITS), 64'(STATUS_DONE));
      ahb_read_expect(REG_LAST_INDEX, case_meta[base + 7], $sformatf("LAST_INDEX (%s)", what), 32'h3F);
      if (flags[0]) begin
        ahb_read_expect(REG_CMAC_RE, case_meta[base + 4], $sformatf("CMAC_RE (%s)", what));
        ahb_read_expect(REG_CMAC_IM, case_meta[base + 5], $sformatf("CMAC_IM (%s)", what));
      end
      if (flags[1]) begin
        ahb_read_expect(REG_BMU_BITS, case_meta[base + 6], $sformatf("BMU_BITS (%s)", what), 32'h1FFFF);
      end

      // The kernels of a chain run one after another, each beat taking a cycle at least
      ahb_read(REG_CYCLES, cycles);
      if (cycles == 0 || cycles < 32'(in_beats + out_beats)) begin
        report_error($sformatf("%s: CYCLES %0d is less than the %0d beats moved", what, cycles, in_beats + out_beats));
      end
      if (flags[2]) $display("FIGURE fft2048_cycles %0d", cycles);
      if (flags[3]) trellis_cycles_256 = cycles;
      if (flags[4]) trellis_cycles_512 = cycles;
      $display("%s: %0d beats in, %0d out, %0d cycles", what, in_beats, out_beats, cycles);

      clear_done(what);
      hclk_cycles(8);
      if (irq !== 1'b0) report_error($sformatf("%s: irq is %b after done was cleared", what, irq));
    endtask

    task automatic run_case(input string name);
      string folder;
      string files[5];
      int    phases;
      int    descriptors;
      int    in_position;
      int    out_position;
      folder = {"tests/cases/", name, "/"};
      files = '{"config.memh", "twiddle.memh", "in.memh", "out.memh", "meta.memh"};
      foreach (files[i]) begin
        if (!file_exists({folder, files[i]})) begin
          report_error($sformatf("case %s: %s%s is missing", name, folder, files[i]));
          return;
        end
      end
      $readmemh({folder, "config.memh"}, case_config);
      $readmemh({folder, "twiddle.memh"}, case_twiddle);
      $readmemh({folder, "in.memh"}, case_in);
      $readmemh({folder, "out.memh"}, case_out);
      $readmemh({folder, "meta.memh"}, case_meta);
      phases = int'(case_meta[0]);
      descriptors = int'(case_meta[1]);
      if (phases < 1 || phases > 127 || descriptors < 1 || descriptors > 64) begin
        report_error($sformatf("case %s: meta gives %0d phases and %0d descriptors", name, phases, descriptors));
        return;
      end

      for (int index = 0; index < descriptors; index++) begin
        for (int word = 0; word < 8; word++) begin
          ahb_write(config_address(index, word), case_config[8 * index + word]);
        end
      end
      if (case_meta[2][0]) begin
        for (int row = 0; row < 256; row++) begin
          write_twiddle_row(row, case_twiddle[row]);
        end
        read_twiddle_expect(0, case_twiddle[0], name);
        read_twiddle_expect(255, case_twiddle[255], name);
      end
      read_descriptor_expect(0, {case_config[7], case_config[6], case_config[5], case_config[4],
                                 case_config[3], case_config[2], case_config[1], case_config[0]}, name);
      ahb_write(REG_IRQ_ENABLE, STATUS_DONE);

      in_position = 0;
      out_position = 0;
      trellis_cycles_256 = -1;
      trellis_cycles_512 = -1;
      for (int phase = 0; phase < phases; phase++) begin
        run_case_phase(name, phase, in_position, out_position);
      end
      if (trellis_cycles_256 >= 0 && trellis_cycles_512 >= 0) begin
        $display("FIGURE trellis_step_cycles %0.4f", real'(trellis_cycles_512 - trellis_cycles_256) / 256.0);
      end
      ahb_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    task automatic run_workload();
      $display("FIGURE lanes %0d", lanes);
      run_case("workload");
    endtask

    // STREAMS: GAPS, BACK-PRESSURE, WRAP AND BIT-REVERSED ORDER
    task automatic test_stream();
      logic [31:0] cycles;

      set_stream_pace(60, 2, 100, 0);
      write_descriptor(0, load_descriptor(0, 0, 512, 1'b1));
      queue_load(0, 0, 512);
      run_chain(0, 0, "load of set 0 with gaps");
      ahb_read(REG_CYCLES, cycles);
      if (cycles < 1024) report_error($sformatf("CYCLES %0d for a load of 1024 beats", cycles));

      set_stream_pace(100, 0, 50, 2);
      write_descriptor(1, unload_descriptor(0, 0, 512, 1'b1));
      expect_unload(0, 0, 512);
      run_chain(1, 1, "unload of set 0 with back-pressure", 1'b0);

      set_stream_pace(100, 0, 100, 0);
      write_descriptor(2, load_descriptor(1, 0, 512, 1'b0, 1'b1, 3));
      write_descriptor(3, unload_descriptor(1, 0, 512, 1'b1));
      queue_load(1, 0, 512);
      expect_unload(1, 0, 512);
      run_chain(2, 3, "load and unload at full rate");
      ahb_read(REG_CYCLES, cycles);
      if (cycles < 2048 || cycles > 2048 + 256) begin
        report_error($sformatf("CYCLES %0d for 2048 beats at full rate, expected 2048 to 2304", cycles));
      end

      // Wrap at the end of the set, chained unloads, a bit-reversed unload whose count is ignored, single words
      set_stream_pace(70, 1, 60, 1);
      write_descriptor(4, load_descriptor(1, 500, 37, 1'b0, 1'b1, 5));
      write_descriptor(5, unload_descriptor(1, 500, 37, 1'b0, 1'b1, 6));
      write_descriptor(6, unload_descriptor(1, 0, 25, 1'b0, 1'b1, 7));
      write_descriptor(7, bit_reversed_descriptor(0, 6, 1'b0, 1'b1, 8));
      write_descriptor(8, load_descriptor(0, 511, 1, 1'b0, 1'b1, 9));
      write_descriptor(9, unload_descriptor(0, 511, 1, 1'b1));
      queue_load(1, 500, 37);
      queue_load(0, 511, 1);
      expect_unload(1, 500, 37);
      expect_unload(1, 0, 25);
      expect_unload_bit_reversed(0, 6);
      expect_unload(0, 511, 1);
      core_cycles(300);
      run_chain(4, 9, "wrapped load, chained unloads, bit-reversed unload");

      set_stream_pace(100, 0, 70, 1);
      for (int log2_size = 7; log2_size <= 11; log2_size++) begin
        write_descriptor(3 + log2_size, bit_reversed_descriptor(0, log2_size, log2_size == 11, log2_size < 11, 4 + log2_size));
        expect_unload_bit_reversed(0, log2_size);
      end
      run_chain(10, 14, "bit-reversed unloads of 128 to 2048 points", 1'b0);

      write_descriptor(15, unload_descriptor(1, 100, 64, 1'b1));
      receive_pattern = 1;
      expect_unload(1, 100, 64);
      run_chain(15, 15, "ready toggling every cycle");
      set_stream_pace(100, 0, 100, 0);
      receive_stall = 200;
      expect_unload(1, 100, 64);
      run_chain(15, 15, "ready held low at the start");

      set_stream_pace(30, 0, 100, 0);
      write_descriptor(16, load_descriptor(0, 200, 3, 1'b0, 1'b1, 17));
      write_descriptor(17, unload_descriptor(0, 199, 5, 1'b1));
      queue_load(0, 200, 3);
      expect_unload(0, 199, 5);
      run_chain(16, 17, "sparse input");
    endtask

    // RESULT STREAM AT FULL RATE
    // Samples at the receiver's point in each cycle and counts the cycles from the first beat to the one with r_out_last
    task automatic watch_unload_rate(input string what, output int cycles);
      int    empty;
      int    waited;
      string pattern;

      cycles = 0;
      empty = 0;
      waited = 0;
      pattern = "";
      do begin
        @(negedge core_clk);
        #(core_period / 4.0);
        waited++;
        if (waited > 20000) begin
          report_error($sformatf("%s: no result beat within %0d cycles", what, waited));
          return;
        end
      end while (r_out_valid !== 1'b1);

      forever begin
        cycles++;
        if (cycles <= 32) pattern = {pattern, r_out_valid === 1'b1 ? "1" : "."};
        if (r_out_ready !== 1'b1) report_error($sformatf("%s: r_out_ready is %b, the receiver must hold it high", what, r_out_ready));
        if (r_out_valid !== 1'b1) begin
          empty++;
        end else if (r_out_last === 1'b1) begin
          break;
        end
        if (cycles > 20000) begin
          report_error($sformatf("%s: no r_out_last within %0d cycles of the first beat", what, cycles));
          break;
        end
        @(negedge core_clk);
        #(core_period / 4.0);
      end
      if (empty > 0) begin
        report_error($sformatf("%s: r_out_valid low on %0d of the %0d cycles from the first beat to the last (first cycles %s)",
                               what, empty, cycles, pattern));
      end
    endtask

    task automatic test_unload_rate();
      int cycles;

      set_stream_pace(100, 0, 100, 0);
      write_descriptor(18, unload_descriptor(1, 200, 64, 1'b1));
      write_descriptor(19, unload_descriptor(0, 0, 512, 1'b1));
      write_descriptor(20, bit_reversed_descriptor(0, 8, 1'b1));

      expect_unload(1, 200, 64);
      fork
        run_chain(18, 18, "unload of 64 words at full rate");
        watch_unload_rate("unload of 64 words at full rate", cycles);
      join
      $display("FIGURE unload64_cycles %0d", cycles);

      expect_unload(0, 0, 512);
      fork
        run_chain(19, 19, "unload of 512 words at full rate");
        watch_unload_rate("unload of 512 words at full rate", cycles);
      join
      $display("FIGURE unload512_cycles %0d", cycles);

      expect_unload_bit_reversed(0, 8);
      fork
        run_chain(20, 20, "bit-reversed unload of 256 points at full rate");
        watch_unload_rate("bit-reversed unload of 256 points at full rate", cycles);
      join
      $display("FIGURE unload_bitrev256_cycles %0d", cycles);
    endtask

    // HOST INTERFACE: MAP, RESPONSES, STAGING, REQUESTS AGAINST A RUNNING KERNEL
    task automatic test_ahb_errors();
      logic [31:0]  data;
      logic [31:0]  value;
      logic [31:0]  status;
      logic [12:0]  targets[5];
      logic [12:0]  undefined[4];
      logic [12:0]  read_only[5];
      descriptor_t  old_descriptor;
      descriptor_t  new_descriptor;
      descriptor_t  neighbour;
      logic [63:0]  old_row;
      logic [63:0]  new_row;
      logic [63:0]  neighbour_row;
      bit           error;
      bit           seen;

      ahb_idle_max = 2;

      // Register map
      ahb_write(REG_ID, 32'h0);
      ahb_read_expect(REG_ID, ID_VALUE, "ID after a write");
      ahb_write(REG_LANES, 32'h7);
      ahb_read_expect(REG_LANES, 32'(lanes), "LANES after a write");
      undefined = '{13'h028, REG_UNDEFINED, 13'h100, 13'h7FC};
      foreach (undefined[i]) begin
        ahb_read_expect(undefined[i], 32'h0, "undefined register");
        ahb_write(undefined[i], $urandom);
        ahb_read_expect(undefined[i], 32'h0, "undefined register after a write");
      end
      ahb_write(REG_IRQ_ENABLE, STATUS_DONE | STATUS_REFUSED);
      ahb_read_expect(REG_IRQ_ENABLE, STATUS_DONE | STATUS_REFUSED, "IRQ_ENABLE", IRQ_BITS);
      ahb_write(REG_IRQ_ENABLE, STATUS_REFUSED);
      ahb_read_expect(REG_IRQ_ENABLE, STATUS_REFUSED, "IRQ_ENABLE", IRQ_BITS);
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      ahb_read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE", IRQ_BITS);

      // Writes to read-only registers and zeros written to STATUS change nothing
      set_stream_pace(100, 0, 100, 0);
      write_descriptor(5, load_descriptor(0, 0, 4, 1'b0, 1'b1, 6));
      write_descriptor(6, make_descriptor(OP_CMAC, 1'b1, 1'b0, 0, 1'b0, 1'b0, 0, 2, 0, 0, 32'h0000_1000 | 32'd40));
      queue_load(0, 0, 4);
      receive_context = "load and cmac";
      start_chain(5);
      wait_done(1'b0, 20000.0, "load and cmac", status);
      check_equal("STATUS after load and cmac", 64'(status & STATUS_BITS), 64'(STATUS_DONE));
      read_only = '{REG_CYCLES, REG_LAST_INDEX, REG_BMU_BITS, REG_CMAC_RE, REG_CMAC_IM};
      foreach (read_only[i]) begin
        ahb_read(read_only[i], value);
        ahb_write(read_only[i], ~value);
        ahb_read_expect(read_only[i], value, "read-only register after a write");
      end
      ahb_read_expect(REG_LAST_INDEX, 32'd6, "LAST_INDEX after load and cmac", 32'h3F);
      ahb_write(REG_STATUS, 32'h0);
      ahb_read_expect(REG_STATUS, STATUS_DONE, "STATUS after writing 0", STATUS_BITS);
      ahb_write(REG_STATUS, STATUS_BUSY | STATUS_REFUSED);
      ahb_read_expect(REG_STATUS, STATUS_DONE, "STATUS after writing 1 to bits 0 and 2", STATUS_BITS);
      hclk_cycles(6);
      if (irq !== 1'b0) report_error($sformatf("irq is %b with done set and IRQ_ENABLE 0", irq));
      ahb_write(REG_IRQ_ENABLE, STATUS_DONE);
      hclk_cycles(8);
      if (irq !== 1'b1) report_error($sformatf("irq is %b with done set and enabled", irq));
      ahb_write(REG_IRQ_ENABLE, STATUS_REFUSED);
      hclk_cycles(8);
      if (irq !== 1'b0) report_error($sformatf("irq is %b with done set and only bit 2 enabled", irq));
      ahb_write(REG_IRQ_ENABLE, STATUS_DONE);
      clear_done("load and cmac");
      hclk_cycles(8);
      if (irq !== 1'b0) report_error($sformatf("irq is %b after done was cleared", irq));

      // Narrow, wide and misaligned accesses, the reserved range, and an unselected transfer
      targets = '{REG_ID, REG_STATUS, REG_IRQ_ENABLE, twiddle_address(3, 0), config_address(3, 0)};
      foreach (targets[i]) begin
        ahb_expect_error(targets[i], 1'b0, HSIZE_BYTE, "byte");
        ahb_expect_error(targets[i] + 13'd1, 1'b0, HSIZE_BYTE, "byte");
        ahb_expect_error(targets[i], 1'b0, HSIZE_HALF, "halfword");
        ahb_expect_error(targets[i] + 13'd2, 1'b1, HSIZE_HALF, "halfword");
        ahb_expect_error(targets[i], 1'b1, HSIZE_BYTE, "byte");
        ahb_expect_error(targets[i], 1'b0, HSIZE_DOUBLE, "doubleword");
        ahb_expect_error(targets[i] + 13'd1, 1'b0, HSIZE_WORD, "misaligned");
        ahb_expect_error(targets[i] + 13'd2, 1'b1, HSIZE_WORD, "misaligned");
        ahb_expect_error(targets[i] + 13'd3, 1'b1, HSIZE_WORD, "misaligned");
      end
      ahb_read_expect(REG_IRQ_ENABLE, STATUS_DONE, "IRQ_ENABLE after refused writes", IRQ_BITS);
      ahb_expect_error(REG_START, 1'b1, HSIZE_BYTE, "byte START", 32'd5);
      ahb_expect_error(REG_START + 13'd2, 1'b1, HSIZE_WORD, "misaligned START", 32'd5);
      ahb_expect_error(REG_START, 1'b1, HSIZE_HALF, "halfword START", 32'd5);
      for (int address = RESERVED_BASE; address < 14'h2000; address += 13'h1FC) begin
        ahb_expect_error(13'(address), 1'b0, HSIZE_WORD, "reserved");
        ahb_expect_error(13'(address), 1'b1, HSIZE_WORD, "reserved");
      end
      ahb_expect_error(13'h1FFC, 1'b0, HSIZE_WORD, "reserved");
      begin
        logic [31:0] unused;
        ahb_transfer(REG_IRQ_ENABLE, 1'b1, HSIZE_WORD, 32'h0, error, unused, 1'b0);
        if (error) report_error("a transfer with hsel low got ERROR");
        ahb_transfer(REG_START, 1'b1, HSIZE_WORD, 32'd5, error, unused, 1'b0);
        if (error) report_error("a transfer with hsel low got ERROR");
      end
      core_cycles(100);
      ahb_read_expect(REG_STATUS, 32'h0, "STATUS after refused and unselected START writes", STATUS_BITS);
      ahb_read_expect(REG_IRQ_ENABLE, STATUS_DONE, "IRQ_ENABLE after an unselected write", IRQ_BITS);

      // Configuration staging
      for (int word = 0; word < 8; word++) old_descriptor[32*word +: 32] = $urandom;
      neighbour = old_descriptor ^ {8{32'h5A5A_0F0F}};
      write_descriptor(4, old_descriptor);
      write_descriptor(5, neighbour);
      read_descriptor_expect(4, old_descriptor, "written in order");
      for (int word = 0; word < 8; word++) new_descriptor[32*word +: 32] = $urandom;
      ahb_expect_error(config_address(4, 1), 1'b1, HSIZE_WORD, "word 1 with nothing staged");
      for (int word = 0; word < 3; word++) ahb_write(config_address(4, word), new_descriptor[32*word +: 32]);
      ahb_expect_error(config_address(4, 4), 1'b1, HSIZE_WORD, "word 4 after words 0 to 2");
      ahb_expect_error(config_address(4, 3), 1'b1, HSIZE_WORD, "word 3 after a discard");
      read_descriptor_expect(4, old_descriptor, "after out-of-order words");
      for (int word = 0; word < 4; word++) ahb_write(config_address(4, word), new_descriptor[32*word +: 32]);
      ahb_expect_error(config_address(5, 4), 1'b1, HSIZE_WORD, "word 4 of another row");
      ahb_expect_error(config_address(4, 4), 1'b1, HSIZE_WORD, "word 4 after a discard");
      read_descriptor_expect(4, old_descriptor, "after a word of another row");
      read_descriptor_expect(5, neighbour, "row beside a discarded one");
      for (int word = 0; word < 4; word++) ahb_write(config_address(4, word), new_descriptor[32*word +: 32]);
      ahb_read_expect(config_address(4, 0), old_descriptor[31:0], "descriptor 4 word 0 while staged");
      ahb_read_expect(config_address(5, 6), neighbour[223:192], "descriptor 5 word 6 while 4 is staged");
      ahb_read_expect(twiddle_address(3, 1), 32'h0, "twiddle while a descriptor is staged", 32'h0);
      for (int word = 4; word < 8; word++) ahb_write(config_address(4, word), new_descriptor[32*word +: 32]);
      read_descriptor_expect(4, new_descriptor, "staged around reads");
      ahb_expect_error(config_address(4, 7), 1'b1, HSIZE_WORD, "word 7 with nothing staged");
      read_descriptor_expect(4, new_descriptor, "after a lone word 7");
      write_descriptor(4, old_descriptor);
      read_descriptor_expect(4, old_descriptor, "rewritten");

      // Twiddle staging
      old_row = {$urandom, $urandom};
      new_row = {$urandom, $urandom};
      neighbour_row = {$urandom, $urandom};
      write_twiddle_row(9, old_row);
      write_twiddle_row(10, neighbour_row);
      read_twiddle_expect(9, old_row, "written in order");
      ahb_expect_error(twiddle_address(9, 1), 1'b1, HSIZE_WORD, "twiddle word 1 with nothing staged");
      ahb_write(twiddle_address(9, 0), new_row[31:0]);
      ahb_expect_error(twiddle_address(10, 0), 1'b1, HSIZE_WORD, "twiddle word of another row");
      ahb_expect_error(twiddle_address(9, 1), 1'b1, HSIZE_WORD, "twiddle word 1 after a discard");
      read_twiddle_expect(9, old_row, "after out-of-order words");
      read_twiddle_expect(10, neighbour_row, "row beside a discarded one");
      ahb_write(twiddle_address(9, 0), new_row[31:0]);
      ahb_read_expect(twiddle_address(9, 0), old_row[31:0], "twiddle row 9 word 0 while staged");
      ahb_write(twiddle_address(9, 1), new_row[63:32]);
      read_twiddle_expect(9, new_row, "staged around a read");

      // A load with no beats offered keeps the block busy
      write_descriptor(7, load_descriptor(1, 0, 8, 1'b1));
      write_descriptor(8, unload_descriptor(1, 0, 8, 1'b1));
      ahb_write(twiddle_address(20, 0), 32'h1234_5678);
      start_chain(7);
      ahb_read_expect(REG_STATUS, STATUS_BUSY, "STATUS with a load waiting", STATUS_BITS);
      ahb_expect_error(twiddle_address(21, 0), 1'b1, HSIZE_WORD, "twiddle write while busy");
      ahb_expect_error(twiddle_address(20, 0), 1'b0, HSIZE_WORD, "twiddle read while busy");
      ahb_write(REG_IRQ_ENABLE, STATUS_REFUSED);
      start_chain(8);
      ahb_read_expect(REG_STATUS, STATUS_BUSY | STATUS_REFUSED, "STATUS after START while busy", STATUS_BITS);
      wait_irq(200.0, seen);
      if (!seen) report_error("irq did not rise for a refused start");
      ahb_write(REG_STATUS, STATUS_REFUSED);
      ahb_read_expect(REG_STATUS, STATUS_BUSY, "STATUS after clearing refused", STATUS_BITS);
      hclk_cycles(8);
      if (irq !== 1'b0) report_error($sformatf("irq is %b after refused was cleared", irq));
      write_descriptor(9, new_descriptor);
      read_descriptor_expect(9, new_descriptor, "written while busy");
      ahb_write(REG_IRQ_ENABLE, STATUS_DONE);
      queue_load(1, 0, 8);
      receive_context = "load after a refused start";
      wait_done(1'b1, 20000.0, "load after a refused start", status);
      check_streams_finished("load after a refused start");
      check_equal("STATUS after the waiting load", 64'(status & STATUS_BITS), 64'(STATUS_DONE));
      ahb_read_expect(REG_LAST_INDEX, 32'd7, "LAST_INDEX after a refused start", 32'h3F);
      clear_done("load after a refused start");
      ahb_expect_error(twiddle_address(20, 1), 1'b1, HSIZE_WORD, "twiddle word 1 after a discard while busy");
      expect_unload(1, 0, 8);
      run_chain(8, 8, "unload after a refused start");

      // Staged twiddle words survive a kernel that the host leaves alone
      old_row = {$urandom, $urandom};
      ahb_write(twiddle_address(22, 0), old_row[31:0]);
      expect_unload(1, 0, 8);
      run_chain(8, 8, "unload with a twiddle word staged");
      ahb_write(twiddle_address(22, 1), old_row[63:32]);
      read_twiddle_expect(22, old_row, "completed after a kernel");

      // Done from an irq flag inside a chain, and from an opcode that ends the chain
      write_descriptor(11, load_descriptor(0, 40, 2, 1'b1, 1'b1, 12));
      write_descriptor(12, unload_descriptor(0, 40, 2, 1'b0));
      queue_load(0, 40, 2);
      expect_unload(0, 40, 2);
      receive_context = "done inside a chain";
      receive_stall = 100000;
      start_chain(11);
      wait_done(1'b1, 20000.0, "done inside a chain", status);
      check_equal("STATUS with done inside a chain", 64'(status & STATUS_BITS), 64'(STATUS_BUSY | STATUS_DONE));
      ahb_write(REG_STATUS, STATUS_DONE);
      ahb_read_expect(REG_STATUS, STATUS_BUSY, "STATUS after clearing done inside a chain", STATUS_BITS);
      receive_stall = 0;
      wait_done(1'b1, 20000.0, "end of a chain", status);
      check_streams_finished("end of a chain");
      check_equal("STATUS at the end of a chain", 64'(status & STATUS_BITS), 64'(STATUS_DONE));
      ahb_read_expect(REG_LAST_INDEX, 32'd12, "LAST_INDEX at the end of a chain", 32'h3F);
      clear_done("end of a chain");

      write_descriptor(13, make_descriptor(OP_END, 1'b0, 1'b1, 14, 1'b0, 1'b0, 0, 1, 0, 0));
      run_chain(13, 12, "opcode 7");
      write_descriptor(14, make_descriptor(15, 1'b0, 1'b0, 0, 1'b0, 1'b0, 0, 1, 0, 0));
      write_descriptor(15, load_descriptor(0, 60, 2, 1'b0, 1'b1, 14));
      queue_load(0, 60, 2);
      run_chain(15, 15, "load chained to opcode 15");
      ahb_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    // CORE RESET IN MID-TRAFFIC
    task automatic check_core_reset_responses(input string what);
      ahb_read_expect(REG_ID, ID_VALUE, $sformatf("ID during core reset (%s)", what));
      check_wait_states($sformatf("ID during core reset (%s)", what), LOCAL_WAIT_STATES);
      ahb_read_expect(REG_LANES, 32'(lanes), $sformatf("LANES during core reset (%s)", what));
      check_wait_states($sformatf("LANES during core reset (%s)", what), LOCAL_WAIT_STATES);
      ahb_expect_core_reset_error(REG_STATUS, 1'b0, "STATUS during core reset");
      ahb_expect_core_reset_error(REG_CYCLES, 1'b0, "CYCLES during core reset");
      ahb_expect_core_reset_error(REG_START, 1'b1, "START during core reset", 32'd1);
      ahb_expect_core_reset_error(REG_IRQ_ENABLE, 1'b1, "IRQ_ENABLE during core reset", IRQ_BITS);
      ahb_expect_core_reset_error(REG_UNDEFINED, 1'b0, "undefined register during core reset");
      ahb_expect_core_reset_error(config_address(2, 0), 1'b0, "configuration during core reset");
      ahb_expect_core_reset_error(config_address(20, 0), 1'b1, "configuration during core reset");
      ahb_expect_core_reset_error(twiddle_address(4, 0), 1'b0, "twiddle during core reset");
      ahb_expect_core_reset_error(twiddle_address(4, 0), 1'b1, "twiddle during core reset");
    endtask

    task automatic test_core_reset();
      logic [31:0]  data;
      logic [31:0]  status;
      logic [127:0] loaded[512];
      bit           error;
      longint       beats_at_reset;
      int           kept;
      logic [12:0]  cleared[6];

      // Registers away from their reset values, done left set with its interrupt
      set_stream_pace(100, 0, 100, 0);
      write_descriptor(3, load_descriptor(0, 0, 8, 1'b0, 1'b1, 4));
      write_descriptor(4, make_descriptor(OP_CMAC, 1'b0, 1'b1, 5, 1'b0, 1'b0, 0, 2, 0, 4, 32'h0000_1000 | 32'd300));
      write_descriptor(5, make_descriptor(OP_BMU, 1'b1, 1'b0, 0, 1'b0, 1'b1, 0, 32, 0, 400, 32'h0048, 32'h005D));
      queue_load(0, 0, 8);
      receive_context = "registers before reset";
      ahb_write(REG_IRQ_ENABLE, STATUS_DONE);
      start_chain(3);
      wait_done(1'b1, 20000.0, "registers before reset", status);
      check_equal("STATUS before reset", 64'(status & STATUS_BITS), 64'(STATUS_DONE));
      ahb_read_expect(REG_BMU_BITS, 32'd32, "BMU_BITS of a 32-bit scramble", 32'h1FFFF);
      ahb_read_expect(REG_LAST_INDEX, 32'd5, "LAST_INDEX before reset", 32'h3F);

      // Reset during a load, with a read of STATUS in flight
      set_stream_pace(80, 0, 100, 0);
      write_descriptor(0, load_descriptor(0, 0, 512, 1'b1));
      queue_load(0, 0, 512);
      for (int word = 0; word < 512; word++) loaded[word] = shadow_set[0][word];
      receive_context = "load cut by reset";
      start_chain(0);
      wait (sent_beats >= 300);
      fork
        ahb_try_read(REG_STATUS, data, error);
        begin
          @(ahb_address_accepted);
          set_core_reset(1'b0);
        end
      join
      if (!error) report_error($sformatf("read of STATUS in flight at core reset: OKAY with %h, expected ERROR", data));
      beats_at_reset = sent_beats;
      $display("core reset during a load, %0d beats taken", beats_at_reset);
      hclk_cycles(10);
      if (irq !== 1'b0) report_error($sformatf("irq is %b during core reset", irq));
      check_core_reset_responses("during a load");
      if (sent_beats != beats_at_reset) begin
        report_error($sformatf("s_in took %0d beats during core reset", sent_beats - beats_at_reset));
      end
      stream_flush();
      send_poison = 1;
      #(0.37);
      core_rst_n = 1'b1;
      read_when_served(REG_STATUS, data, "STATUS after core reset");
      check_equal("STATUS, first access after core reset", 64'(data & STATUS_BITS), 64'h0);
      cleared = '{REG_CYCLES, REG_LAST_INDEX, REG_BMU_BITS, REG_CMAC_RE, REG_CMAC_IM, REG_STATUS};
      foreach (cleared[i]) ahb_read_expect(cleared[i], 32'h0, "register after core reset");
      core_cycles(60);
      send_poison = 0;

      // Memories keep their contents. Words still on their way to the bank when the reset fell may be lost.
      kept = int'(beats_at_reset / 2) - 16;
      set_stream_pace(100, 0, 70, 0);
      write_descriptor(1, unload_descriptor(0, 0, kept, 1'b1));
      for (int word = 0; word < kept; word++) shadow_set[0][word] = loaded[word];
      expect_unload(0, 0, kept);
      run_chain(1, 1, "unload of words loaded before core reset", 1'b0);

      // Reset during an unload, with a write in flight
      expect_unload(0, 0, kept);
      receive_context = "unload cut by reset";
      start_chain(1);
      wait (expect_queue.size() <= kept);
      fork
        ahb_try_write(REG_IRQ_ENABLE, IRQ_BITS, error);
        begin
          @(ahb_address_accepted);
          set_core_reset(1'b0);
        end
      join
      if (!error) report_error("write of IRQ_ENABLE in flight at core reset: OKAY, expected ERROR");
      beats_at_reset = received_beats;
      $display("core reset during an unload, %0d beats given in all", beats_at_reset);
      expect_queue.delete();
      core_cycles(40);
      check_core_reset_responses("during an unload");
      if (received_beats != beats_at_reset) begin
        report_error($sformatf("r_out gave %0d beats during core reset", received_beats - beats_at_reset));
      end

      // The first START that the host gets through after the reset runs the whole unload
      expect_unload(0, 0, kept);
      receive_context = "unload started after core reset";
      #(0.61);
      core_rst_n = 1'b1;
      write_when_served(REG_START, 32'd1, "START after core reset");
      wait_done(1'b0, 40000.0, "unload started after core reset", status);
      check_streams_finished("unload started after core reset");
      check_equal("STATUS after the unload", 64'(status & STATUS_BITS), 64'(STATUS_DONE));
      ahb_read_expect(REG_LAST_INDEX, 32'd1, "LAST_INDEX after the unload", 32'h3F);
      ahb_read(REG_IRQ_ENABLE, data);
      if ((data & IRQ_BITS) != 32'h0 && (data & IRQ_BITS) != STATUS_DONE) begin
        report_error($sformatf("IRQ_ENABLE reads %h after a write refused during core reset", data));
      end
      clear_done("unload started after core reset");
    endtask

    // ACCESSES MET BY A SHORT CORE RESET
    // The core reset falls lead ns ahead of the hclk edge that takes the address phase and rises pulse ns later, so
    // that the access crosses while the core leaves its reset. Descriptor 40 holds an end code, so a START that runs
    // sets done and CYCLES at once.
    task automatic short_core_reset_trial(input bit start, input real lead, input real pulse, input string what,
                                          inout int refused);
      logic [31:0] status;
      logic [31:0] cycles;
      logic [31:0] enable;
      real         fall_time;
      bit          error;

      ahb_idle_max = 0;
      @(posedge hclk);
      fork
        begin
          if (start) ahb_try_write(REG_START, 32'd40, error);
          else ahb_try_write(REG_IRQ_ENABLE, IRQ_BITS, error);
        end
        begin
          #(hclk_period - lead);
          core_rst_n = 1'b0;
          fall_time = $realtime;
          #(pulse);
          core_rst_n = 1'b1;
        end
      join
      ahb_idle_max = 1;
      if (ahb_address_time - fall_time < 0.05 || ahb_address_time - fall_time > hclk_period) begin
        report_error($sformatf("%s: the address phase came %0.3f ns after the reset fell", what, ahb_address_time - fall_time));
      end
      refused += error;

      core_cycles(20);
      hclk_cycles(8);
      ahb_read(REG_STATUS, status);
      ahb_read(REG_CYCLES, cycles);
      ahb_read(REG_IRQ_ENABLE, enable);
      if (status[0] !== 1'b0) report_error($sformatf("%s: STATUS %h still busy", what, status));
      if (start) begin
        if (error && (status[1] !== 1'b0 || cycles != 32'h0)) begin
          report_error($sformatf("%s: START got ERROR and its chain ran (STATUS %h, CYCLES %0d)", what, status, cycles));
        end
        if (!error && (status[1] !== 1'b1 || cycles == 32'h0)) begin
          report_error($sformatf("%s: START got OKAY and no chain ran (STATUS %h, CYCLES %0d)", what, status, cycles));
        end
      end else begin
        if (error && (enable & IRQ_BITS) != 32'h0) begin
          report_error($sformatf("%s: the write got ERROR and IRQ_ENABLE reads %h", what, enable));
        end
        if (!error && (enable & IRQ_BITS) != IRQ_BITS) begin
          report_error($sformatf("%s: the write got OKAY and IRQ_ENABLE reads %h", what, enable));
        end
        if ((status & STATUS_BITS) != 32'h0) report_error($sformatf("%s: STATUS %h with no START written", what, status));
      end

      // Leave done and IRQ_ENABLE clear for the next trial
      if (status[1] === 1'b1) clear_done(what);
      if ((enable & IRQ_BITS) != 32'h0) ahb_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    // The run fixes the clock periods, so the sweep sets its own and puts the run's back at the end. Each pair keeps
    // core_clk at 1.0 ns or slower, hclk at 2.5 ns or slower, and neither period above four times the other.
    task automatic test_short_core_reset();
      real         core_periods[6];
      real         hclk_periods[6];
      int          leads[6];
      int          pulses[6];
      real         run_core_period;
      real         run_hclk_period;
      real         lead;
      real         pulse;
      int          trials;
      int          refused[2];
      descriptor_t end_code;
      string       what;

      run_core_period = core_period;
      run_hclk_period = hclk_period;
      core_periods = '{run_core_period, 1.0, 2.5, 5.0, 10.0, 2.5};
      hclk_periods = '{run_hclk_period, 4.0, 2.5, 2.5, 2.5, 10.0};
      leads = '{12, 8, 6, 6, 6, 8};
      pulses = '{4, 3, 2, 2, 2, 3};
      end_code = make_descriptor(9, 1'b0, 1'b0, 0, 1'b0, 1'b0, 0, 0, 0, 0);
      write_descriptor(40, end_code);
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      ahb_read_expect(REG_STATUS, 32'h0, "STATUS before the short core resets", STATUS_BITS);

      for (int ratio = 0; ratio < 6; ratio++) begin
        core_period = core_periods[ratio];
        hclk_period = hclk_periods[ratio];
        core_cycles(4);
        hclk_cycles(4);
        trials = leads[ratio] * pulses[ratio];
        refused = '{0, 0};
        for (int kind = 0; kind < 2; kind++) begin
          for (int trial = 0; trial < trials; trial++) begin
            lead = 0.1 + (hclk_period - 0.15) * real'(trial % leads[ratio]) / real'(leads[ratio] - 1);
            pulse = core_period * (2.0 + 2.0 * real'(trial / leads[ratio]) / real'(pulses[ratio] - 1));
            what = $sformatf("%s, core_clk %0.1f ns, hclk %0.1f ns, core reset %0.3f ns ahead of the address phase for %0.3f ns",
                             kind == 0 ? "START of descriptor 40" : "IRQ_ENABLE write", core_period, hclk_period, lead, pulse);
            short_core_reset_trial(kind == 0, lead, pulse, what, refused[kind]);
          end
        end
        $display("short core resets at core_clk %0.1f ns, hclk %0.1f ns: ERROR on %0d of %0d STARTs and %0d of %0d IRQ_ENABLE writes",
                 core_period, hclk_period, refused[0], trials, refused[1], trials);
      end

      core_period = run_core_period;
      hclk_period = run_hclk_period;
      core_cycles(4);
      hclk_cycles(4);
      read_descriptor_expect(40, end_code, "end code after the short core resets");
    endtask

    // CORE RESET DURING AN FFT
    // Each trial cuts a 2,048-point FFT at its own cycle while its stages read the twiddle tables, and the macro
    // watch then flags any table enabled from the second core_clk edge after the pin fell. The offsets come in pairs
    // of adjacent cycles, because at LANES = 2 a table serves its lane only in one cycle of each word pair.
    task automatic test_fft_core_reset();
      int          offsets[10];
      logic [31:0] data;
      string       what;

      offsets = '{64, 65, 66, 67, 700, 701, 1502, 1503, 2304, 2305};
      write_descriptor(41, make_descriptor(OP_FFT, 1'b1, 1'b0, 0, 1'b0, 1'b0, 0, 0, 0, 0, 32'd11));
      set_stream_pace(100, 0, 100, 0);

      foreach (offsets[trial]) begin
        what = $sformatf("FFT cut by core reset %0d cycles after busy was read", offsets[trial]);
        ahb_write(REG_IRQ_ENABLE, STATUS_DONE);
        start_chain(41);
        ahb_read_expect(REG_STATUS, STATUS_BUSY, $sformatf("STATUS with the FFT running (%s)", what), STATUS_BITS);
        core_cycles(offsets[trial]);
        set_core_reset(1'b0);
        if (irq !== 1'b0) report_error($sformatf("%s: irq is %b, so the FFT had finished before the reset", what, irq));

        hclk_cycles(10);
        ahb_expect_core_reset_error(REG_STATUS, 1'b0, $sformatf("STATUS during core reset (%s)", what));
        core_cycles(20);
        #(0.43);
        core_rst_n = 1'b1;

        read_when_served(REG_STATUS, data, what);
        check_equal($sformatf("STATUS, first access after %s", what), 64'(data & STATUS_BITS), 64'h0);
        ahb_read_expect(REG_IRQ_ENABLE, 32'h0, $sformatf("IRQ_ENABLE after %s", what), IRQ_BITS);
        core_cycles(20);
      end
      $display("core resets during an FFT: %0d cuts, %0d to %0d cycles after busy was read", $size(offsets), offsets[0],
               offsets[$size(offsets) - 1]);

      run_chain(41, 41, "whole FFT after the cut ones");
    endtask

    // HOST RESET WHILE THE CORE RUNS
    task automatic test_hclk_reset();
      descriptor_t guard;
      descriptor_t refused;
      logic [31:0] data;
      logic [31:0] status;
      bit          error;
      longint      moved;

      for (int word = 0; word < 8; word++) guard[32*word +: 32] = $urandom;
      for (int word = 0; word < 8; word++) refused[32*word +: 32] = $urandom;
      write_descriptor(9, guard);
      write_descriptor(0, load_descriptor(1, 0, 256, 1'b0, 1'b1, 1));
      write_descriptor(1, unload_descriptor(1, 0, 256, 1'b0, 1'b1, 2));
      write_descriptor(2, load_descriptor(0, 256, 128, 1'b0, 1'b1, 3));
      write_descriptor(3, unload_descriptor(0, 256, 128, 1'b1));
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      set_stream_pace(50, 1, 50, 1);
      queue_load(1, 0, 256);
      queue_load(0, 256, 128);
      expect_unload(1, 0, 256);
      expect_unload(0, 256, 128);
      receive_context = "chain across host resets";
      start_chain(0);
      ahb_read_expect(REG_STATUS, STATUS_BUSY, "STATUS with the chain running", STATUS_BITS);
      hclk_cycles(100);

      // First reset during a configuration read, then a transfer at the first edge after release
      fork
        ahb_try_read(config_address(9, 2), data, error);
        begin
          @(ahb_address_accepted);
          #(1.7);
          hresetn = 1'b0;
        end
      join
      moved = sent_beats + received_beats;
      hclk_cycles(3);
      ahb_expect_error(REG_ID, 1'b0, HSIZE_WORD, "ID during host reset");
      ahb_expect_error(REG_STATUS, 1'b0, HSIZE_WORD, "STATUS during host reset");
      ahb_expect_error(REG_START, 1'b1, HSIZE_WORD, "START during host reset", 32'd9);
      ahb_expect_error(REG_IRQ_ENABLE, 1'b1, HSIZE_WORD, "IRQ_ENABLE during host reset", IRQ_BITS);
      for (int word = 0; word < 8; word++) begin
        ahb_expect_error(config_address(9, word), 1'b1, HSIZE_WORD, "configuration during host reset", refused[32*word +: 32]);
      end
      ahb_expect_error(twiddle_address(0, 0), 1'b0, HSIZE_WORD, "twiddle during host reset");
      if (sent_beats + received_beats == moved) report_error("no beat moved while the host side was in reset");
      ahb_idle_max = 0;
      fork
        ahb_expect_error(REG_ID, 1'b0, HSIZE_WORD, "ID at the first edge after host reset");
        begin
          @(negedge hclk);
          #(0.1);
          hresetn = 1'b1;
        end
      join
      ahb_idle_max = 1;
      hclk_cycles(20);
      ahb_read_expect(REG_STATUS, STATUS_BUSY, "STATUS after host reset", STATUS_BUSY | STATUS_REFUSED);

      // Second reset, then a transfer at the third edge after release
      hclk_cycles(50);
      @(negedge hclk);
      #(0.9);
      hresetn = 1'b0;
      hclk_cycles(5);
      @(negedge hclk);
      #(0.1);
      hresetn = 1'b1;
      @(posedge hclk);
      @(posedge hclk);
      ahb_idle_max = 0;
      ahb_read_expect(config_address(9, 0), guard[31:0], "descriptor 9 word 0, first access after host reset");
      ahb_idle_max = 1;
      read_descriptor_expect(9, guard, "after writes during host reset");
      ahb_read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write during host reset", IRQ_BITS);

      wait_done(1'b0, 100000.0, "chain across host resets", status);
      check_streams_finished("chain across host resets");
      check_equal("STATUS after the chain", 64'(status & STATUS_BITS), 64'(STATUS_DONE));
      ahb_read_expect(REG_LAST_INDEX, 32'd3, "LAST_INDEX after the chain", 32'h3F);
      clear_done("chain across host resets");
    endtask

    // STAGED WINDOW WORDS ACROSS A HOST RESET
    task automatic pulse_host_reset(input int length, input real offset);
      @(negedge hclk);
      #(offset);
      hresetn = 1'b0;
      #(length * hclk_period);
      hresetn = 1'b1;
      hclk_cycles(4);
    endtask

    // Each row gets a word 0 staged, then a host reset, then either a restart at word 0 or the words that would have
    // followed. The reset discards the staged word, so the restart must be served in full and the rest refused.
    task automatic test_host_reset_staging();
      descriptor_t current;
      descriptor_t abandoned;
      descriptor_t written;
      descriptor_t found;
      logic [63:0] row_current;
      logic [63:0] row_abandoned;
      logic [63:0] row_written;
      logic [63:0] row_found;
      logic [7:0]  refused;
      bit          error;
      real         offset;
      string       what;

      for (int word = 0; word < 8; word++) current[32*word +: 32] = $urandom;
      row_current = {$urandom, $urandom};
      write_descriptor(5, current);
      write_twiddle_row(30, row_current);

      for (int length = 1; length <= 8; length++) begin
        offset = 0.15 + 0.25 * length;
        for (int word = 0; word < 8; word++) begin
          abandoned[32*word +: 32] = $urandom;
          written[32*word +: 32] = $urandom;
        end

        // Descriptor restarted at word 0
        what = $sformatf("descriptor 5 restarted at word 0 after a host reset of %0d hclk periods", length);
        ahb_write(config_address(5, 0), abandoned[31:0]);
        pulse_host_reset(length, offset);
        refused = '0;
        for (int word = 0; word < 8; word++) begin
          ahb_try_write(config_address(5, word), written[32*word +: 32], error);
          refused[word] = error;
        end
        if (refused != 8'h00) report_error($sformatf("%s: ERROR on words %b (7 to 0), expected OKAY on each", what, refused));
        read_descriptor(5, found);
        if (found !== written) report_error($sformatf("%s: reads %h, expected %h", what, found, written));
        current = found;

        // Descriptor continued at word 1
        what = $sformatf("descriptor 5 continued at word 1 after a host reset of %0d hclk periods", length);
        ahb_write(config_address(5, 0), abandoned[31:0]);
        pulse_host_reset(length, offset + 0.1);
        refused = '0;
        for (int word = 1; word < 8; word++) begin
          ahb_try_write(config_address(5, word), abandoned[32*word +: 32], error);
          refused[word] = error;
        end
        if (refused != 8'hFE) report_error($sformatf("%s: OKAY on words %b (7 to 1), expected ERROR on each", what, ~refused[7:1]));
        read_descriptor(5, found);
        if (found !== current) report_error($sformatf("%s: reads %h, expected it unchanged at %h", what, found, current));
        current = found;

        // Twiddle row restarted at word 0
        what = $sformatf("twiddle row 30 restarted at word 0 after a host reset of %0d hclk periods", length);
        row_abandoned = {$urandom, $urandom};
        row_written = {$urandom, $urandom};
        ahb_write(twiddle_address(30, 0), row_abandoned[31:0]);
        pulse_host_reset(length, offset + 0.2);
        refused = '0;
        ahb_try_write(twiddle_address(30, 0), row_written[31:0], error);
        refused[0] = error;
        ahb_try_write(twiddle_address(30, 1), row_written[63:32], error);
        refused[1] = error;
        if (refused != 8'h00) report_error($sformatf("%s: ERROR on words %b (1 to 0), expected OKAY on each", what, refused[1:0]));
        ahb_read(twiddle_address(30, 0), row_found[31:0]);
        ahb_read(twiddle_address(30, 1), row_found[63:32]);
        if (row_found !== row_written) report_error($sformatf("%s: reads %h, expected %h", what, row_found, row_written));
        row_current = row_found;

        // Twiddle row continued at word 1
        what = $sformatf("twiddle row 30 continued at word 1 after a host reset of %0d hclk periods", length);
        row_abandoned = {$urandom, $urandom};
        ahb_write(twiddle_address(30, 0), row_abandoned[31:0]);
        pulse_host_reset(length, offset + 0.3);
        ahb_try_write(twiddle_address(30, 1), row_abandoned[63:32], error);
        if (!error) report_error($sformatf("%s: OKAY, expected ERROR", what));
        ahb_read(twiddle_address(30, 0), row_found[31:0]);
        ahb_read(twiddle_address(30, 1), row_found[63:32]);
        if (row_found !== row_current) report_error($sformatf("%s: reads %h, expected it unchanged at %h", what, row_found, row_current));
        row_current = row_found;
      end
    endtask

    // RESET OF EITHER SIDE DURING A CROSSING
    task automatic write_row_words(input int index, input descriptor_t value, input int first, input int last);
      bit error;
      for (int word = first; word <= last; word++) begin
        ahb_try_write(config_address(index, word), value[32*word +: 32], error);
        // A row left staged by a reset makes a new word 0 an out-of-order word, which discards it
        if (error && word == 0) ahb_try_write(config_address(index, word), value[32*word +: 32], error);
        if (error) report_error($sformatf("descriptor %0d word %0d: ERROR, expected OKAY", index, word));
      end
    endtask

    task automatic write_twiddle_word0(input int row, input logic [31:0] value);
      bit error;
      ahb_try_write(twiddle_address(row, 0), value, error);
      if (error) ahb_try_write(twiddle_address(row, 0), value, error);
      if (error) report_error($sformatf("twiddle row %0d word 0: ERROR, expected OKAY", row));
    endtask

    task automatic test_crossing_reset();
      descriptor_t current;
      descriptor_t written;
      descriptor_t guard;
      descriptor_t found;
      logic [63:0] row_current;
      logic [63:0] row_written;
      logic [63:0] row_guard;
      logic [63:0] row_found;
      logic [31:0] data;
      logic [31:0] cut_data;
      bit          error;
      int          side;
      int          kind;
      real         delay;
      real         hold;
      string       what;
      int          cut_errors;
      int          reached_errors;

      // A write that the core side took before a core reset and had not answered gets ERROR, and its row may already
      // be in its memory (Amravati-BCP interface, Resets). reached_errors counts such writes, so that the run shows
      // that the sweep meets the case.
      cut_errors = 0;
      reached_errors = 0;
      for (int word = 0; word < 8; word++) begin
        current[32*word +: 32] = $urandom;
        guard[32*word +: 32] = $urandom;
      end
      row_current = {$urandom, $urandom};
      row_guard = {$urandom, $urandom};
      write_descriptor(0, current);
      write_descriptor(1, guard);
      write_twiddle_row(0, row_current);
      write_twiddle_row(1, row_guard);

      for (int trial = 0; trial < 144; trial++) begin
        side = trial % 3;
        kind = (trial / 3) % 4;
        delay = (trial / 12) * 2.1 + (trial % 12) * 0.061;
        hold = 6.0 + (trial % 5) * 3.3;
        what = $sformatf("trial %0d (%s reset %0.3f ns into a %s)", trial, side == 0 ? "core" : side == 1 ? "host" : "both",
                         delay, kind == 0 ? "configuration write" : kind == 1 ? "twiddle write" :
                         kind == 2 ? "configuration read" : "twiddle read");
        for (int word = 0; word < 8; word++) written[32*word +: 32] = $urandom;
        row_written = {$urandom, $urandom};
        if (kind == 0) write_row_words(0, written, 0, 6);
        if (kind == 1) write_twiddle_word0(0, row_written[31:0]);
        fork
          case (kind)
            0:       ahb_try_write(config_address(0, 7), written[255:224], error);
            1:       ahb_try_write(twiddle_address(0, 1), row_written[63:32], error);
            2:       ahb_try_read(config_address(1, 3), cut_data, error);
            default: ahb_try_read(twiddle_address(1, 1), cut_data, error);
          endcase
          begin
            @(ahb_address_accepted);
            #(delay);
            if (side != 1) core_rst_n = 1'b0;
            if (side != 0) hresetn = 1'b0;
            #(hold);
            if (side != 1) core_rst_n = 1'b1;
            if (side == 2) #((trial % 4) * 1.9);
            if (side != 0) hresetn = 1'b1;
          end
        join

        cut_errors += error;

        // The first access served must carry its own data, not that of the access that the reset cut
        read_when_served(config_address(1, 5), data, what);
        check_equal($sformatf("descriptor 1 word 5, first access after %s", what), 64'(data), 64'(guard[191:160]));
        if (kind == 2 && !error) check_equal($sformatf("%s: cut read served OKAY", what), 64'(cut_data), 64'(guard[127:96]));
        if (kind == 3 && !error) check_equal($sformatf("%s: cut read served OKAY", what), 64'(cut_data), 64'(row_guard[63:32]));

        read_descriptor(0, found);
        if (found === written && kind == 0) begin
          current = written;
          if (error && side == 0) reached_errors++;
        end else if (found !== current) begin
          report_error($sformatf("%s: descriptor 0 is neither the old nor the new row: %h", what, found));
          current = found;
        end else if (kind == 0 && !error && side == 0) begin
          report_error($sformatf("%s: the write of word 7 got OKAY but descriptor 0 kept its old contents", what));
        end
        ahb_read(twiddle_address(0, 0), row_found[31:0]);
        ahb_read(twiddle_address(0, 1), row_found[63:32]);
        if (row_found === row_written && kind == 1) begin
          row_current = row_written;
          if (error && side == 0) reached_errors++;
        end else if (row_found !== row_current) begin
          report_error($sformatf("%s: twiddle row 0 is neither the old nor the new row: %h", what, row_found));
          row_current = row_found;
        end else if (kind == 1 && !error && side == 0) begin
          report_error($sformatf("%s: the write of twiddle word 1 got OKAY but row 0 kept its old contents", what));
        end
        read_descriptor_expect(1, guard, what);
        read_twiddle_expect(1, row_guard, what);
      end

      $display("crossing: %0d of 144 cut accesses ended with ERROR; %0d writes cut by a core reset got ERROR and had reached their memory",
               cut_errors, reached_errors);
      if (reached_errors == 0) begin
        report_error("no write cut by a core reset got ERROR after reaching its memory, so the sweep missed that case");
      end

      // A clean rewrite after all the cut ones
      for (int word = 0; word < 8; word++) written[32*word +: 32] = $urandom;
      write_row_words(0, written, 0, 7);
      read_descriptor_expect(0, written, "rewritten after the resets");
      row_written = {$urandom, $urandom};
      write_twiddle_word0(0, row_written[31:0]);
      ahb_write(twiddle_address(0, 1), row_written[63:32]);
      read_twiddle_expect(0, row_written, "rewritten after the resets");
    endtask

    // HOST WRITES AGAINST DESCRIPTOR FETCHES
    function automatic int ring_offset(input int index, input int variant);
      return variant == 0 ? 16 * index + 3 : variant == 1 ? 300 + 11 * index : 450;
    endfunction

    function automatic int ring_count(input int index, input int variant);
      return variant == 0 ? 1 + index % 3 : variant == 1 ? 2 + (index + 1) % 4 : 1;
    endfunction

    function automatic descriptor_t ring_descriptor(input int index, input int variant);
      if (variant == 2) return unload_descriptor(0, ring_offset(index, variant), ring_count(index, variant), 1'b1);
      return unload_descriptor(0, ring_offset(index, variant), ring_count(index, variant), 1'b0, 1'b1, (index + 1) % RING);
    endfunction

    task automatic write_ring(input int index, input int variant);
      descriptor_t value;
      value = ring_descriptor(index, variant);
      for (int word = 0; word < 7; word++) ahb_write(config_address(index, word), value[32*word +: 32]);
      ahb_write(config_address(index, 7), value[255:224]);
      ring_writes.push_back('{index, variant, ahb_address_time, ahb_done_time});
    endtask

    task automatic check_ring_segment(input int segment, input int first, input int last, input real window_start);
      int  index;
      int  offset;
      int  count;
      int  variant;
      int  allowed;
      int  base;
      real window_end;
      index = segment % RING;
      count = (last - first + 1) / 2;
      offset = tagged_word_index(record_queue[first].data);
      window_end = record_queue[first].time_ns;
      if ((last - first + 1) % 2 != 0) begin
        report_error($sformatf("ring segment %0d: odd number of beats %0d", segment, last - first + 1));
        return;
      end
      for (int beat = first; beat <= last; beat++) begin
        logic [127:0] word;
        word = tagged_word((offset + (beat - first) / 2) % 512);
        if (record_queue[beat].data !== ((beat - first) % 2 == 0 ? word[63:0] : word[127:64])) begin
          report_error($sformatf("ring segment %0d beat %0d: expected %h, got %h", segment, beat - first,
                                 (beat - first) % 2 == 0 ? word[63:0] : word[127:64], record_queue[beat].data));
          return;
        end
      end
      variant = -1;
      for (int candidate = 0; candidate < 3; candidate++) begin
        if (ring_offset(index, candidate) == offset && ring_count(index, candidate) == count && (candidate < 2 || index == 0)) begin
          variant = candidate;
        end
      end
      if (variant < 0) begin
        report_error($sformatf("ring segment %0d (descriptor %0d): offset %0d count %0d is no version of the descriptor",
                               segment, index, offset, count));
        return;
      end

      // The fetch may see the version committed before its window opened or any version committed during it
      base = 0;
      allowed = 0;
      foreach (ring_writes[i]) begin
        if (ring_writes[i].index == index) begin
          if (ring_writes[i].done_time < window_start) begin
            base = ring_writes[i].variant;
            allowed = 0;
          end else if (ring_writes[i].commit_time <= window_end) begin
            allowed |= 1 << ring_writes[i].variant;
          end
        end
      end
      allowed |= 1 << base;
      if (allowed != (1 << base)) ring_open_fetches++;
      if (!allowed[variant]) begin
        report_error($sformatf("ring segment %0d (descriptor %0d) fetched between %0.3f and %0.3f ns ran version %0d, allowed mask %b",
                               segment, index, window_start, window_end, variant, allowed[2:0]));
      end
    endtask

    task automatic test_config_collision();
      descriptor_t shadow[64];
      bit          written[64];
      int          version[RING];
      logic [31:0] status;
      real         start_time;
      real         window_start;
      int          first;
      int          segment;
      int          last_variant;

      load_tagged_set(0);
      for (int index = 0; index < 63; index++) begin
        for (int word = 0; word < 8; word++) shadow[index][32*word +: 32] = $urandom;
        written[index] = index < RING || (index - RING) % 6 == 0;
      end
      for (int index = 0; index < RING; index++) begin
        version[index] = 0;
        write_ring(index, 0);
        shadow[index] = ring_descriptor(index, 0);
      end
      for (int index = RING; index < 63; index += 6) write_descriptor(index, shadow[index]);

      set_stream_pace(100, 0, 85, 0);
      record_queue.delete();
      receive_record = 1;
      ahb_idle_max = 2;
      start_chain(0);
      start_time = ahb_done_time - 20.0;
      for (int step = 0; step < 120; step++) begin
        if (step % 3 == 2) begin
          int index;
          index = RING + $urandom_range(62 - RING);
          for (int word = 0; word < 8; word++) shadow[index][32*word +: 32] = $urandom;
          write_descriptor(index, shadow[index]);
          written[index] = 1;
        end else begin
          int index;
          index = $urandom_range(RING - 1);
          version[index] = 1 - version[index];
          write_ring(index, version[index]);
          shadow[index] = ring_descriptor(index, version[index]);
        end
        if (chance(40)) begin
          int index;
          int word;
          index = $urandom_range(62);
          word = $urandom_range(7);
          if (written[index]) ahb_read_expect(config_address(index, word), shadow[index][32*word +: 32],
                          $sformatf("descriptor %0d word %0d during the ring", index, word));
        end
      end
      write_ring(0, 2);
      shadow[0] = ring_descriptor(0, 2);
      wait_done(1'b0, 50000.0, "ring", status);
      core_cycles(20);
      receive_record = 0;
      check_equal("STATUS after the ring", 64'(status & STATUS_BITS), 64'(STATUS_DONE));
      ahb_read_expect(REG_LAST_INDEX, 32'd0, "LAST_INDEX after the ring", 32'h3F);
      clear_done("ring");

      // Split the recorded beats at r_out_last and check each unload against the versions of its descriptor
      segment = 0;
      first = 0;
      window_start = start_time;
      last_variant = -1;
      foreach (record_queue[beat]) begin
        if (record_queue[beat].last) begin
          check_ring_segment(segment, first, beat, window_start);
          window_start = record_queue[beat].time_ns - 3.0 * core_period;
          last_variant = (segment % RING == 0 && tagged_word_index(record_queue[first].data) == ring_offset(0, 2)) ? 2 : 0;
          segment++;
          first = beat + 1;
        end
      end
      if (first != record_queue.size()) report_error($sformatf("ring: %0d beats after the last r_out_last", record_queue.size() - first));
      if (last_variant != 2) report_error("ring: the last unload is not the final version of descriptor 0");
      $display("ring: %0d unloads, %0d descriptor writes, %0d fetches while their descriptor was being written",
               segment, ring_writes.size(), ring_open_fetches);
      if (ring_open_fetches < 10) report_error($sformatf("ring: only %0d fetches met a descriptor write", ring_open_fetches));
      if (segment < 200) report_error($sformatf("ring: only %0d unloads ran", segment));

      for (int index = 0; index < 63; index++) begin
        if (written[index]) read_descriptor_expect(index, shadow[index], "after the ring");
      end
      ahb_idle_max = 1;
    endtask

    // KERNEL STARTED IN THE FIRST CYCLE AFTER A RESET
    task automatic test_first_cycle();
      logic [31:0] status;
      int          kind;
      string       what;

      write_descriptor(10, load_descriptor(0, 100, 8, 1'b0, 1'b1, 11));
      write_descriptor(11, unload_descriptor(0, 100, 8, 1'b1));
      set_stream_pace(100, 0, 100, 0);
      for (int trial = 0; trial < 9; trial++) begin
        kind = trial % 3;
        what = $sformatf("start after %s reset, trial %0d", kind == 0 ? "core" : kind == 1 ? "host" : "both", trial);
        queue_load(0, 100, 8);
        expect_unload(0, 100, 8);
        receive_context = what;
        case (kind)
          0: begin
            set_core_reset(1'b0);
            core_cycles(6 + trial);
            #(0.29 * trial);
            core_rst_n = 1'b1;
            write_when_served(REG_START, 32'd10, what);
          end
          1: begin
            @(negedge hclk);
            #(0.2);
            hresetn = 1'b0;
            hclk_cycles(3);
            @(negedge hclk);
            #(0.1 + 0.1 * trial);
            hresetn = 1'b1;
            @(posedge hclk);
            @(posedge hclk);
            ahb_idle_max = 0;
            start_chain(10);
            ahb_idle_max = 1;
          end
          default: begin
            set_core_reset(1'b0);
            hresetn = 1'b0;
            core_cycles(8);
            #(0.17 * trial);
            if (trial % 2 == 0) begin
              core_rst_n = 1'b1;
              #(0.9 * trial);
              hresetn = 1'b1;
            end else begin
              hresetn = 1'b1;
              #(0.9 * trial);
              core_rst_n = 1'b1;
            end
            write_when_served(REG_START, 32'd10, what);
          end
        endcase
        send_poison = 1;
        wait_done(1'b0, 20000.0, what, status);
        check_streams_finished(what);
        send_poison = 0;
        check_equal($sformatf("STATUS (%s)", what), 64'(status & STATUS_BITS), 64'(STATUS_DONE));
        ahb_read_expect(REG_LAST_INDEX, 32'd11, $sformatf("LAST_INDEX (%s)", what), 32'h3F);
        clear_done(what);
      end
    endtask

  endclass

  procedures_t procedures = new;

  // MAIN
  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    s_in_valid = 1'b0;
    s_in_data = '0;
    r_out_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    error_count = 0;
    ring_open_fetches = 0;
    bench_started = 0;
    lanes = 0;
    host_reset_edges = 0;
    host_reset_edge_time = 0.0;
    core_edges = 0;
    reset_judged_from = 3;
    reset_judged_until = 0;
    chain_open = 0;
    chain_opening = 0;
    chain_start = 0;
    chain_banks = '0;
    host_window_open = '{0, 0};
    foreach (config_known[i]) config_known[i] = 0;
    send_valid_percent = 100;
    send_long_gap_percent = 0;
    send_poison = 0;
    send_flush = 0;
    send_holding = 0;
    send_gap = 0;
    sent_beats = 0;
    receive_ready_percent = 100;
    receive_long_stall_percent = 0;
    receive_pattern = 0;
    receive_record = 0;
    receive_stall = 0;
    received_beats = 0;
    receive_context = "";
    ahb_busy = 0;
    request_pending = 0;
    ahb_idle_max = 1;
    ahb_address_time = 0.0;
    ahb_done_time = 0.0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("hclk_ns=%f", hclk_period)) hclk_period = 2.5;
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns)) watchdog_ns = 500.0;
    watchdog_ns = watchdog_ns * 1000.0;
    hclk_phase = 0.713;
    void'($urandom(seed));
    $display("test %s, seed %0d, core_clk %0.3f ns, hclk %0.3f ns", test_name, seed, core_period, hclk_period);

    fork
      procedures.run_core_clock();
      procedures.run_hclk();
      procedures.run_stream_driver();
      procedures.run_result_receiver();
      procedures.run_ahb_master();
      begin
        #(watchdog_ns);
        procedures.fatal_error($sformatf("watchdog: test %s did not end within %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    procedures.power_on();
    case (test_name)
      "workload":       procedures.run_workload();
      "fft_small":      procedures.run_case("fft_small");
      "fullscale":      procedures.run_case("fullscale");
      "bmu":            begin procedures.run_case("bmu"); procedures.run_case("acs_rate3"); procedures.run_case("acs_ties"); end
      "stream":         begin procedures.test_stream(); procedures.test_unload_rate(); end
      "ahb_errors":     procedures.test_ahb_errors();
      "core_reset":     begin
        procedures.test_core_reset();
        procedures.test_first_cycle();
        procedures.test_short_core_reset();
        procedures.test_fft_core_reset();
      end
      "hclk_reset":     begin procedures.test_hclk_reset(); procedures.test_host_reset_staging(); end
      "crossing_reset": procedures.test_crossing_reset();
      "config_collision": procedures.test_config_collision();
      default:          procedures.report_error($sformatf("unknown test %s", test_name));
    endcase
    procedures.core_cycles(20);
    procedures.finish_bench();
  end

endmodule

