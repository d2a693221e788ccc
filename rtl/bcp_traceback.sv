// Traceback: decodes blocks of 32 trellis steps from the survivor memory into rows of bits.
module bcp_traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [10:0]  steps,
  input  logic         step_done,
  output logic         read_en,
  output logic [6:0]   read_addr,
  input  logic [63:0]  read_data,
  output logic         row_valid,
  output logic [2:0]   row_index,
  output logic [127:0] row_data,
  output logic         done
);

  localparam int LATENCY = 3;  // survivor read request to read data

  // BLOCK SCHEDULE
  logic [10:0] steps_done_q;
  logic [5:0]  block_q;
  logic        active_q;
  logic [10:0] step_q;
  logic [10:0] low_q;
  logic [5:0]  blocks;
  logic [10:0] block_base;
  logic [10:0] block_end;
  logic        block_ready;
  logic        block_last;

  assign blocks      = steps[10:5];
  assign block_base  = {block_q[5:0], 5'd0};
  assign block_end   = (block_base + 11'd95 < steps) ? block_base + 11'd95 : steps - 11'd1;
  assign block_ready = !active_q && (block_q < blocks) && (steps_done_q > block_end);
  assign block_last  = active_q && (step_q == low_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_done_q <= '0;
      block_q      <= '0;
      active_q     <= 1'b0;
    end else if (start) begin
      steps_done_q <= '0;
      block_q      <= '0;
      active_q     <= 1'b0;
    end else begin
      steps_done_q <= steps_done_q + {10'd0, step_done};
      if (block_ready) begin
        active_q <= 1'b1;
      end else if (block_last) begin
        active_q <= 1'b0;
        block_q  <= block_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_ready) begin
      step_q <= block_end;
      low_q  <= block_base;
    end else if (active_q) begin
      step_q <= step_q - 11'd1;
    end
  end

  // READ ISSUE
  // each read carries its tags down the survivor read latency
  logic [LATENCY:0] tag_valid;
  logic [LATENCY:0] tag_first;
  logic [LATENCY:0] tag_keep;
  logic [LATENCY:0] tag_row;
  logic [LATENCY:0] tag_final;
  logic [6:0]       tag_pos [LATENCY+1];
  logic [2:0]       tag_word [LATENCY+1];
  logic             first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
    end else begin
      first_q <= block_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_row   <= '0;
      tag_final <= '0;
    end else begin
      tag_valid[0] <= active_q;
      tag_row[0]   <= block_last && ((block_q[1:0] == 2'd3) || (block_q + 6'd1 == blocks));
      tag_final[0] <= block_last && (block_q + 6'd1 == blocks);
      for (int s = 1; s <= LATENCY; s++) begin
        tag_valid[s] <= tag_valid[s-1];
        tag_row[s]   <= tag_row[s-1];
        tag_final[s] <= tag_final[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_first[0] <= first_q;
    tag_keep[0]  <= (step_q - low_q) < 11'd32;
    tag_pos[0]   <= step_q[6:0];
    tag_word[0]  <= block_q[4:2];
    for (int s = 1; s <= LATENCY; s++) begin
      tag_first[s] <= tag_first[s-1];
      tag_keep[s]  <= tag_keep[s-1];
      tag_pos[s]   <= tag_pos[s-1];
      tag_word[s]  <= tag_word[s-1];
    end
  end

  assign read_en   = tag_valid[0];
  assign read_addr = tag_pos[0];

  // STATE WALK
  logic [5:0]   state_q;
  logic [5:0]   state;
  logic         decoded;
  logic [127:0] gather_q;

  assign state   = tag_first[LATENCY] ? 6'd0 : state_q;
  assign decoded = state[0];

  always_ff @(posedge clk) begin
    if (tag_valid[LATENCY]) begin
      state_q <= {read_data[state], state[5:1]};
    end
  end

  // a row is cleared as it leaves, and the next block may already set a bit in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      gather_q <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (tag_valid[LATENCY] && tag_keep[LATENCY] && tag_pos[LATENCY] == 7'(i)) begin
          gather_q[i] <= decoded;
        end else if (row_valid) begin
          gather_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      done      <= 1'b0;
    end else begin
      row_valid <= tag_valid[LATENCY] && tag_row[LATENCY];
      done      <= tag_valid[LATENCY] && tag_final[LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[LATENCY] && tag_row[LATENCY]) begin
      row_index <= tag_word[LATENCY];
    end
  end

  assign row_data = gather_q;

endmodule
