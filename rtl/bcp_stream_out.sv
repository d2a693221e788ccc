// Result output port: an eight-entry FIFO in front of a registered stream beat, which a push may fill directly.
module bcp_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic [3:0]  free_slots,
  output logic [63:0] r_out_data,
  output logic        r_out_valid,
  output logic        r_out_last,
  input  logic        r_out_ready,
  output logic        taken_last
);

  logic [64:0] entry [8];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  free_q;
  logic        out_valid_q;
  logic        last_q;
  logic        load_out;
  logic        bypass;
  logic        fifo_push;

  // A push into an empty FIFO goes straight to the beat register when that is free or being taken. The AGU's
  // credit counts the FIFO's free entries only, so a beat that sat in the FIFO for a cycle at full rate would
  // stop its reads one cycle in eight.
  assign load_out  = (free_q != 4'd8) & (~out_valid_q | r_out_ready);
  assign bypass    = push & (free_q == 4'd8) & (~out_valid_q | r_out_ready);
  assign fifo_push = push & ~bypass;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= 3'd0;
      read_ptr    <= 3'd0;
      free_q      <= 4'd8;
      out_valid_q <= 1'b0;
      last_q      <= 1'b0;
    end else begin
      if (fifo_push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (load_out) begin
        read_ptr <= read_ptr + 3'd1;
      end
      free_q      <= free_q - {3'd0, fifo_push} + {3'd0, load_out};
      out_valid_q <= load_out | bypass | (out_valid_q & ~r_out_ready);
      if (load_out) begin
        last_q <= entry[read_ptr][64];
      end else if (bypass) begin
        last_q <= push_last;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (fifo_push) begin
      entry[write_ptr] <= {push_last, push_data};
    end
    if (load_out) begin
      r_out_data <= entry[read_ptr][63:0];
    end else if (bypass) begin
      r_out_data <= push_data;
    end
  end

  // The flag is reset, unlike the data, so that it is known from the first cycle after reset.
  assign r_out_last = last_q;
  assign free_slots = free_q;

  // The pin gates valid so that it falls before the first edge of a reset. Inside the block the raw reset reaches
  // nothing else, so the last beat's handshake is taken from the register.
  assign r_out_valid = out_valid_q & core_rst_n_raw;
  assign taken_last  = out_valid_q & r_out_ready & last_q;

endmodule
