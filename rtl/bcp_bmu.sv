// Bit-manipulation unit with a scrambler, a punctured convolutional encoder and a block interleaver.
module bcp_bmu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [255:0] desc,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  output logic [2:0]   in_space,
  output logic         out_valid,
  output logic [127:0] out_word,
  output logic         done,
  output logic [16:0]  out_bits
);

  // DESCRIPTOR FIELDS
  logic [1:0]  operation;
  logic [16:0] count;
  logic [15:0] taps;
  logic [15:0] seed;
  logic [6:0]  g0;
  logic [6:0]  g1;
  logic [6:0]  g2;
  logic        third;
  logic [11:0] keep;
  logic [3:0]  period;
  logic [4:0]  rows;
  logic [4:0]  columns;
  logic [8:0]  block;  // R x C, taken at start

  assign operation = desc[17:16];
  assign count     = desc[48:32];
  assign taps      = desc[111:96];
  assign seed      = desc[143:128];
  assign g0        = desc[102:96];
  assign g1        = desc[110:104];
  assign g2        = desc[118:112];
  assign third     = desc[120];
  assign keep      = desc[139:128];
  assign period    = desc[143:140];
  assign rows      = desc[100:96];
  assign columns   = desc[108:104];

  always_ff @(posedge clk) begin
    if (start) begin
      block <= rows * columns;
    end
  end

  // A single row or column leaves the stream unchanged, so that case runs as a plain copy
  // through the scrambler path. So do operation 3 and rows or columns out of range, which the
  // interface does not define, so that they cannot stall the engine.
  logic op_scramble;
  logic op_encode;
  logic op_block;
  logic op_copy;

  assign op_encode   = operation == 2'd1;
  assign op_block    = operation == 2'd2 && rows > 5'd1 && columns > 5'd1 && rows <= 5'd16 && columns <= 5'd24;
  assign op_copy     = operation == 2'd3 || (operation == 2'd2 && !op_block);
  assign op_scramble = operation == 2'd0 || op_copy;

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    CHUNK,
    WAIT,
    FILL,
    DRAIN,
    TAIL,
    FLUSH,
    FINISH
  } phase_t;

  phase_t      phase_q;
  logic [16:0] remain_q;  // input bits not yet taken
  logic [6:0]  offset_q;  // read position in the oldest FIFO word
  logic [4:0]  row_q;
  logic [4:0]  column_q;
  logic        take;
  logic        last_chunk;
  logic        full_chunk;
  logic        block_ready;
  logic        next_ready;  // another whole block follows the one in the store
  logic        pipeline_busy;
  logic [7:0]  row_end;
  logic [9:0]  available;

  logic [31:0] window;
  logic [2:0]  head_words;
  logic        scramble_ready;
  logic        encode_busy;
  logic        al_valid;
  logic        sc_valid;
  logic        il_valid;

  assign last_chunk    = remain_q <= 17'd32;
  assign full_chunk    = remain_q >= 17'd32;
  assign take          = phase_q == CHUNK && !start && remain_q != 17'd0 && head_words != 3'd0 &&
                         (scramble_ready || op_encode);
  assign available     = {head_words, 7'd0} - {3'd0, offset_q};
  assign block_ready   = available >= {1'b0, block};
  assign next_ready    = block_ready && remain_q >= {7'd0, block, 1'b0};
  assign row_end       = {1'b0, offset_q} + {3'd0, columns};
  assign pipeline_busy = al_valid || sc_valid || encode_busy || il_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      done    <= 1'b0;
    end else if (start) begin
      if (op_block) begin
        phase_q <= WAIT;
      end else begin
        phase_q <= CHUNK;
      end
      done <= 1'b0;
    end else begin
      done <= phase_q == FINISH;
      case (phase_q)
        CHUNK: begin
          if (take && last_chunk) begin
            phase_q <= TAIL;
          end else if (remain_q == 17'd0) begin
            phase_q <= TAIL;
          end
        end
        WAIT: begin
          if (remain_q < {8'd0, block}) begin
            phase_q <= TAIL;
          end else if (block_ready) begin
            phase_q <= FILL;
          end
        end
        FILL: begin
          if (row_q == rows - 5'd1) begin
            phase_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (column_q == columns - 5'd1) begin
            if (next_ready) begin
              phase_q <= FILL;
            end else begin
              phase_q <= WAIT;
            end
          end
        end
        TAIL: begin
          if (!pipeline_busy) begin
            phase_q <= FLUSH;
          end
        end
        FLUSH: begin
          phase_q <= FINISH;
        end
        FINISH: begin
          phase_q <= IDLE;
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remain_q <= '0;
      offset_q <= '0;
      row_q    <= '0;
      column_q <= '0;
    end else if (start) begin
      remain_q <= count;
      offset_q <= '0;
      row_q    <= '0;
      column_q <= '0;
    end else begin
      if (take) begin
        remain_q <= last_chunk ? 17'd0 : remain_q - 17'd32;
        offset_q <= offset_q + 7'd32;
      end
      if (phase_q == FILL) begin
        offset_q <= row_end[6:0];
        row_q    <= row_q == rows - 5'd1 ? 5'd0 : row_q + 5'd1;
      end
      if (phase_q == DRAIN) begin
        column_q <= column_q == columns - 5'd1 ? 5'd0 : column_q + 5'd1;
        if (column_q == columns - 5'd1) begin
          remain_q <= remain_q - {8'd0, block};
        end
      end
    end
  end

  // INPUT FIFO
  logic pop;
  logic fifo_clear;

  assign pop        = (take && (offset_q == 7'd96 || last_chunk)) || (phase_q == FILL && row_end[7]);
  assign fifo_clear = start || phase_q == IDLE || phase_q == TAIL;

  bcp_bmu_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (fifo_clear),
    .in_valid   (in_valid),
    .in_word    (in_word),
    .pop        (pop),
    .offset     (offset_q),
    .window     (window),
    .head_words (head_words),
    .in_space   (in_space)
  );

  // CHUNK STAGE
  // al_mask marks the input bits of the chunk that lie within count, and is zero without a chunk
  logic [31:0] al_data;
  logic [31:0] al_mask;
  logic [5:0]  al_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
    end else begin
      al_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    al_data <= window;
    al_mask <= (full_chunk ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << remain_q[4:0])) & {32{take}};
    al_bits <= full_chunk ? 6'd32 : {1'b0, remain_q[4:0]};
  end

  // SCRAMBLER
  logic [31:0] sc_data;
  logic [5:0]  sc_bits;

  bcp_bmu_scrambler u_scrambler (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .bypass   (op_copy),
    .taps     (taps),
    .seed     (seed),
    .al_valid (al_valid && op_scramble),
    .al_data  (al_data),
    .al_mask  (al_mask),
    .al_bits  (al_bits),
    .ready    (scramble_ready),
    .sc_valid (sc_valid),
    .sc_data  (sc_data),
    .sc_bits  (sc_bits)
  );

  // ENCODER
  logic [95:0] e3_data;
  logic [6:0]  e3_bits;

  bcp_bmu_encoder u_encoder (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .g0       (g0),
    .g1       (g1),
    .g2       (g2),
    .third    (third),
    .keep     (keep),
    .period   (period),
    .al_valid (al_valid && op_encode),
    .al_data  (al_data),
    .al_mask  (al_mask),
    .busy     (encode_busy),
    .e3_data  (e3_data),
    .e3_bits  (e3_bits)
  );

  // INTERLEAVER
  logic [15:0] il_data;
  logic [4:0]  il_bits;

  bcp_bmu_interleaver u_interleaver (
    .clk      (clk),
    .rst_n    (rst_n),
    .fill     (phase_q == FILL),
    .drain    (phase_q == DRAIN),
    .row_in   (window[23:0]),
    .rows     (rows),
    .il_valid (il_valid),
    .il_data  (il_data),
    .il_bits  (il_bits)
  );

  // PACKER
  // the three sources pass zeros when they have no data
  logic [95:0] packer_data;
  logic [6:0]  packer_bits;

  assign packer_data = e3_data | {64'd0, sc_data} | {80'd0, il_data};
  assign packer_bits = e3_bits | {1'b0, sc_bits} | {2'd0, il_bits};

  bcp_bmu_packer u_packer (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start),
    .in_data   (packer_data),
    .in_bits   (packer_bits),
    .flush     (phase_q == FLUSH),
    .out_valid (out_valid),
    .out_word  (out_word),
    .out_bits  (out_bits)
  );

endmodule
