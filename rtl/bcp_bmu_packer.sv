// Output packer that appends up to 96 bits a cycle to the stream and emits each full word.
module bcp_bmu_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [95:0]  in_data,
  input  logic [6:0]   in_bits,
  input  logic         flush,
  output logic         out_valid,
  output logic [127:0] out_word,
  output logic [16:0]  out_bits
);

  // in_data is zero above in_bits, and both are zero in a cycle without data
  logic [6:0]   fill_q;
  logic [127:0] acc_q;
  logic [223:0] shifted [8];
  logic [7:0]   total;
  logic [127:0] joined;
  logic         emit;

  // PLACEMENT
  assign shifted[0] = {128'd0, in_data};

  for (genvar s = 0; s < 7; s++) begin : g_stage
    assign shifted[s+1] = fill_q[s] ? shifted[s] << (1 << s) : shifted[s];
  end

  assign total  = {1'b0, fill_q} + {1'b0, in_bits};
  assign joined = acc_q | shifted[7][127:0];
  assign emit   = total[7] || (flush && fill_q != 7'd0);

  // ACCUMULATOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q    <= '0;
      out_valid <= 1'b0;
      out_bits  <= '0;
    end else if (clear) begin
      fill_q    <= '0;
      out_valid <= 1'b0;
      out_bits  <= '0;
    end else begin
      fill_q    <= flush ? 7'd0 : total[6:0];
      out_valid <= emit;
      out_bits  <= out_bits + {10'd0, in_bits};
    end
  end

  // the accumulator is cleared at every start, so that bits above the fill are always zero
  always_ff @(posedge clk) begin
    if (clear) begin
      acc_q <= '0;
    end else if (emit) begin
      acc_q <= {32'd0, shifted[7][223:128]};
    end else begin
      acc_q <= joined;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= joined;
  end

endmodule
