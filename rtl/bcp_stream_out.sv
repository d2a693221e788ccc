// Result output port: a sixteen-entry FIFO in front of a registered stream beat.
module bcp_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic [4:0]  free_slots,
  output logic [63:0] r_out_data,
  output logic        r_out_valid,
  output logic        r_out_last,
  input  logic        r_out_ready,
  output logic        taken_last
);

  logic [64:0] entry [16];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  free_q;
  logic        out_valid_q;
  logic        last_q;
  logic        load_out;

  assign load_out = (free_q != 5'd16) & (~out_valid_q | r_out_ready);

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= 4'd0;
      read_ptr    <= 4'd0;
      free_q      <= 5'd16;
      out_valid_q <= 1'b0;
      last_q      <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (load_out) begin
        read_ptr <= read_ptr + 4'd1;
      end
      free_q      <= free_q - {4'd0, push} + {4'd0, load_out};
      out_valid_q <= load_out | (out_valid_q & ~r_out_ready);
      if (load_out) begin
        last_q <= entry[read_ptr][64];
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {push_last, push_data};
    end
    if (load_out) begin
      r_out_data <= entry[read_ptr][63:0];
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
