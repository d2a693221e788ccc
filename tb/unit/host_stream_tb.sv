`timescale 1ns/1ps

module host_stream_tb;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  bcp_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // DUT
  logic [63:0]  s_in_data = '0;
  logic         s_in_valid = 1'b0;
  logic         s_in_ready;
  logic         load_start = 1'b0;
  logic [9:0]   load_words = '0;
  logic         word_valid;
  logic [127:0] word_data;
  logic         push = 1'b0;
  logic [63:0]  push_data = '0;
  logic         push_last = 1'b0;
  logic [3:0]   free_slots;
  logic [63:0]  r_out_data;
  logic         r_out_valid;
  logic         r_out_last;
  logic         r_out_ready = 1'b0;

  bcp_stream_in u_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n_raw (core_rst_n),
    .s_in_data      (s_in_data),
    .s_in_valid     (s_in_valid),
    .s_in_ready     (s_in_ready),
    .load_start     (load_start),
    .load_words     (load_words),
    .word_valid     (word_valid),
    .word_data      (word_data)
  );

  bcp_stream_out u_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n_raw (core_rst_n),
    .push           (push),
    .push_data      (push_data),
    .push_last      (push_last),
    .free_slots     (free_slots),
    .r_out_data     (r_out_data),
    .r_out_valid    (r_out_valid),
    .r_out_last     (r_out_last),
    .r_out_ready    (r_out_ready)
  );

  int   errors = 0;
  logic checking = 1'b0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("BENCH FAIL %s at %t", what, $time);
      errors++;
    end
  endtask

  function automatic logic [63:0] beat_value(input int load, input int beat);
    return {32'(load) ^ 32'hC0DE_0000, 32'(beat)};
  endfunction

  // INPUT SIDE
  // Beats go out whenever valid and ready meet at a rising edge; words are checked as they appear.
  int beats_sent = 0;
  int words_seen = 0;
  int load_id = 0;
  int valid_percent = 60;
  logic [127:0] held_word;
  logic         check_hold = 1'b0;

  always @(posedge clk) begin
    if (s_in_valid && s_in_ready) begin
      beats_sent <= beats_sent + 1;
    end
    if (checking && word_valid) begin
      check(word_data === {beat_value(load_id, 2 * words_seen + 1), beat_value(load_id, 2 * words_seen)},
            "word data");
      words_seen <= words_seen + 1;
    end
  end

  // The word must still be there in the cycle after its pulse, when the engine writes it.
  always @(posedge clk) begin
    if (checking && check_hold) begin
      check(word_data === held_word, "word data held after its pulse");
    end
    check_hold <= word_valid;
    held_word  <= word_data;
  end

  task automatic run_load(input int words);
    load_id++;
    beats_sent = 0;
    words_seen = 0;
    @(posedge clk);
    #0.1;
    load_start = 1'b1;
    load_words = 10'(words);
    @(posedge clk);
    #0.1;
    load_start = 1'b0;
    check(s_in_ready === 1'b1, "ready after load start");
    while (beats_sent < 2 * words) begin
      s_in_valid = ($urandom_range(99) < valid_percent);
      s_in_data  = beat_value(load_id, beats_sent);
      @(posedge clk);
      #0.1;
      check(beats_sent <= 2 * words, "no beat past the load");
    end
    s_in_valid = 1'b1;
    repeat (3) begin
      check(s_in_ready === 1'b0, "ready low after the last beat");
      @(posedge clk);
      #0.1;
    end
    s_in_valid = 1'b0;
    check(words_seen == words, "word count");
  endtask

  // OUTPUT SIDE
  // The engine pushes only into free slots; the receiver drops ready at random.
  int pushed = 0;
  int received = 0;
  int unload_length = 0;
  int ready_percent = 50;
  logic        was_stalled = 1'b0;
  logic [63:0] stalled_data;
  logic        stalled_last;

  always @(posedge clk) begin
    if (checking) begin
      check(free_slots <= 4'd8, "free slots within the FIFO");
    end
    if (checking && r_out_valid && r_out_ready) begin
      check(r_out_data === beat_value(99, received), "result data in order");
      check(r_out_last === ((received % unload_length) == unload_length - 1), "last flag");
      received <= received + 1;
    end
    if (checking && was_stalled && core_rst_n) begin
      check(r_out_valid === 1'b1, "valid held while not taken");
      check(r_out_data === stalled_data && r_out_last === stalled_last, "beat held while not taken");
    end
    was_stalled  <= r_out_valid && !r_out_ready;
    stalled_data <= r_out_data;
    stalled_last <= r_out_last;
  end

  task automatic run_unload(input int beats, input int length);
    int left;
    unload_length = length;
    left = beats;
    while (left > 0 || received < pushed) begin
      r_out_ready = ($urandom_range(99) < ready_percent);
      if (left > 0 && free_slots != 4'd0 && $urandom_range(99) < 80) begin
        push      = 1'b1;
        push_data = beat_value(99, pushed);
        push_last = (pushed % length) == length - 1;
        pushed++;
        left--;
      end else begin
        push = 1'b0;
      end
      @(posedge clk);
      #0.1;
    end
    push        = 1'b0;
    r_out_ready = 1'b0;
    @(posedge clk);
    #0.1;
    check(free_slots == 4'd8, "FIFO empty after the unload");
    check(r_out_valid === 1'b0, "no beat after the unload");
  endtask

  // TESTS
  int taken;

  initial begin
    #5.2;
    core_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    checking = 1'b1;
    check(s_in_ready === 1'b0 && r_out_valid === 1'b0 && free_slots == 4'd8, "idle after reset");

    // loads of one, three and 512 words, with full and sparse valid
    run_load(1);
    run_load(3);
    valid_percent = 100;
    run_load(512);
    valid_percent = 30;
    run_load(5);

    // unloads with back-pressure, then full rate
    run_unload(40, 20);
    ready_percent = 10;
    run_unload(30, 7);
    ready_percent = 100;
    pushed   = 0;
    received = 0;
    taken    = 0;
    unload_length = 64;
    for (int i = 0; i < 64; i++) begin
      r_out_ready = 1'b1;
      push        = 1'b1;
      push_data   = beat_value(99, i);
      push_last   = i == 63;
      check(free_slots != 4'd0, "room at full rate");
      pushed++;
      @(posedge clk);
      #0.1;
    end
    push = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    check(received == 64, "one beat a cycle at full rate");

    // the reset pin drops ready and valid before any edge
    load_id++;
    beats_sent = 0;
    words_seen = 0;
    @(posedge clk);
    #0.1;
    load_start = 1'b1;
    load_words = 10'd4;
    r_out_ready = 1'b0;
    push = 1'b1;
    push_data = beat_value(99, 0);
    push_last = 1'b0;
    @(posedge clk);
    #0.1;
    load_start = 1'b0;
    push = 1'b0;
    repeat (3) @(posedge clk);
    #0.2;
    check(s_in_ready === 1'b1 && r_out_valid === 1'b1, "ready and valid before reset");
    core_rst_n = 1'b0;
    #0.05;
    check(s_in_ready === 1'b0 && r_out_valid === 1'b0, "ready and valid fall with the pin");
    repeat (3) @(posedge clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    check(s_in_ready === 1'b0 && r_out_valid === 1'b0 && free_slots == 4'd8, "idle after second reset");
    pushed   = 0;
    received = 0;
    ready_percent = 70;
    run_unload(12, 12);
    run_load(2);

    repeat (5) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
