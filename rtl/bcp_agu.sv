// Kernel sequencer: bank and twiddle addresses, pipeline tokens, writes and results.
module bcp_agu #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                kernel_start,
  input  logic [255:0]        kernel_desc,
  output logic                kernel_busy,
  output logic                kernel_done,
  output logic [31:0]         cmac_re,
  output logic [31:0]         cmac_im,
  output logic [16:0]         bmu_bits,
  output logic                lane_run,
  output logic                pm_run,
  output logic                tb_run,
  output logic                bmu_run,
  output logic                load_start,
  output logic [9:0]          load_words,
  input  logic                word_valid,
  output logic                push,
  output logic                push_last,
  input  logic [3:0]          free_slots,
  input  logic                out_taken_last,
  output logic                bmu_start,
  output logic                bmu_in_valid,
  input  logic [2:0]          bmu_in_space,
  input  logic                bmu_out_valid,
  input  logic                bmu_done,
  input  logic [16:0]         bmu_out_bits,
  output logic                tb_start,
  input  logic                tb_row_valid,
  input  logic [2:0]          tb_row_index,
  input  logic                tb_done,
  output logic                pm_init,
  output logic                acc_clear,
  input  logic [255:0]        partials,
  output logic [63:0]         cmac_word,
  output logic [3:0]          rd_ce,
  output logic [31:0]         rd_row,
  output logic [3:0]          tw_ce,
  output logic [LANES*8-1:0]  tw_row,
  output logic                m1_fft,
  output logic                m1_cmac,
  output logic                m1_bm,
  output logic                m1_acs,
  output logic                m1_half,
  output logic [LANES-1:0]    m1_tw_odd,
  output logic [LANES-1:0]    m1_tw_rot,
  output logic [2:0]          rd_acs_cycle,
  output logic [2:0]          m1_acs_cycle,
  output logic                m1_acs_warm,
  output logic [1:0]          rd_bank_a,
  output logic [1:0]          rd_bank_b,
  output logic [1:0]          rd_mode,
  output logic                rd_half,
  output logic                m1_word_half,
  output logic                m1_bitrev,
  output logic [1:0]          m1_position,
  output logic [1:0]          aux_select,
  output logic                wr_a,
  output logic                wr_b,
  output logic                wr_aux,
  output logic [1:0]          wr_bank_a,
  output logic [7:0]          wr_row_a,
  output logic [7:0]          wr_row_b,
  output logic [1:0]          wr_mode
);

  localparam int STEP_CYCLES = 16 / LANES;
  localparam int DEPTH = 8;                   // token stages from the address register to the write

  localparam logic [3:0] OP_LOAD   = 4'd0;
  localparam logic [3:0] OP_UNLOAD = 4'd1;
  localparam logic [3:0] OP_FFT    = 4'd2;
  localparam logic [3:0] OP_CMAC   = 4'd3;
  localparam logic [3:0] OP_BM     = 4'd4;
  localparam logic [3:0] OP_ACS    = 4'd5;
  localparam logic [3:0] OP_BMU    = 4'd6;

  localparam logic [1:0] MODE_WIDE  = 2'd0;
  localparam logic [1:0] MODE_SPAN2 = 2'd1;
  localparam logic [1:0] MODE_SPAN1 = 2'd2;

  function automatic logic [9:0] reverse10(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      reverse10[i] = value[9-i];
    end
  endfunction

  function automatic logic [10:0] reverse11(input logic [10:0] value);
    for (int i = 0; i < 11; i++) begin
      reverse11[i] = value[10-i];
    end
  endfunction

  // DESCRIPTOR FIELDS
  logic [3:0]  opcode;
  logic        src_set;
  logic        dst_set;
  logic        flag0;
  logic [16:0] count;
  logic [8:0]  src_offset;
  logic [8:0]  dst_offset;
  logic [3:0]  log_size;

  assign opcode     = kernel_desc[3:0];
  assign src_set    = kernel_desc[12];
  assign dst_set    = kernel_desc[13];
  assign flag0      = kernel_desc[16];
  assign count      = kernel_desc[48:32];
  assign src_offset = kernel_desc[72:64];
  assign dst_offset = kernel_desc[88:80];
  assign log_size   = kernel_desc[99:96];

  // kernel decodes are registered at the start and hold while the descriptor does
  logic is_load;
  logic is_unload;
  logic is_fft;
  logic is_cmac;
  logic is_bm;
  logic is_acs;
  logic is_bmu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_load   <= 1'b0;
      is_unload <= 1'b0;
      is_fft    <= 1'b0;
      is_cmac   <= 1'b0;
      is_bm     <= 1'b0;
      is_acs    <= 1'b0;
      is_bmu    <= 1'b0;
    end else if (kernel_start) begin
      is_load   <= opcode == OP_LOAD;
      is_unload <= opcode == OP_UNLOAD;
      is_fft    <= opcode == OP_FFT;
      is_cmac   <= opcode == OP_CMAC;
      is_bm     <= opcode == OP_BM;
      is_acs    <= opcode == OP_ACS;
      is_bmu    <= opcode == OP_BMU;
    end
  end

  // KERNEL STATE
  logic        busy_q;
  logic        started_q;
  logic        issuing_q;
  logic        draining_q;
  logic        done_q;
  logic [13:0] count_q;
  logic        half_q;
  logic [3:0]  stage_q;
  logic [4:0]  wait_q;
  logic [9:0]  write_count_q;
  logic [6:0]  credit_q;
  logic        event_q;

  logic        issue;
  logic        issue_last;
  logic        finish;

  assign kernel_busy = busy_q;
  assign kernel_done = done_q;
  assign lane_run    = busy_q && (is_fft || is_cmac || is_bm || is_acs);
  assign pm_run      = busy_q && is_acs;
  assign tb_run      = busy_q && is_acs;
  assign bmu_run     = busy_q && is_bmu;
  assign load_words  = count[9:0];
  assign aux_select  = is_bmu ? 2'd1 : is_acs ? 2'd2 : is_cmac ? 2'd3 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q  <= 1'b0;
      load_start <= 1'b0;
      bmu_start  <= 1'b0;
      tb_start   <= 1'b0;
      pm_init    <= 1'b0;
      acc_clear  <= 1'b0;
    end else begin
      started_q  <= kernel_start;
      load_start <= kernel_start && opcode == OP_LOAD;
      bmu_start  <= kernel_start && opcode == OP_BMU;
      tb_start   <= kernel_start && opcode == OP_ACS;
      pm_init    <= kernel_start && opcode == OP_ACS;
      acc_clear  <= kernel_start && opcode == OP_CMAC;
    end
  end

  // ISSUE LIMITS
  // at four lanes a bm with an even destination writes both output words of a source word at once
  logic bm_pairs;

  always_ff @(posedge clk) begin
    if (kernel_start) begin
      bm_pairs <= (LANES == 4) && !dst_offset[0];
    end
  end

  logic [3:0]  fft_last_stage;
  logic [7:0]  fft_last_index;
  logic [13:0] issue_total;
  logic [13:0] issue_final;
  logic [9:0]  bmu_words;
  logic [2:0]  credit_used;
  logic        credit_ok;

  always_ff @(posedge clk) begin
    if (kernel_start) begin
      fft_last_stage <= log_size - 4'd1;
      fft_last_index <= 8'((12'd1 << log_size) / 12'd8 - 12'd1);
      issue_final    <= issue_total - 14'd1;
    end
  end
  assign bmu_words      = 10'((count + 17'd127) >> 7);

  always_comb begin
    issue_total = '0;
    case (opcode)
      OP_UNLOAD: issue_total = flag0 ? (14'd1 << log_size) >> 1 : 14'({count[9:0], 1'b0});
      OP_CMAC:   issue_total = 14'(count[9:0]) * 14'(4 / LANES);
      OP_BM:     issue_total = (LANES == 4 && !dst_offset[0]) ? 14'(count[8:0]) : 14'({count[8:0], 1'b0});
      OP_ACS:    issue_total = 14'({1'b0, count[10:0]} + 12'd1) * 14'(STEP_CYCLES);
      OP_BMU:    issue_total = 14'(bmu_words);
      default:   issue_total = '0;
    endcase
  end

  always_comb begin
    credit_used = '0;
    for (int i = 0; i < 7; i++) begin
      credit_used = credit_used + {2'd0, credit_q[i]};
    end
  end

  assign credit_ok = is_unload ? (free_slots > {1'b0, credit_used}) :
                     is_bmu    ? (bmu_in_space > credit_used) : 1'b1;

  assign issue = issuing_q && credit_ok;

  always_comb begin
    if (is_fft) begin
      issue_last = (count_q[7:0] == fft_last_index) && (LANES == 4 || half_q);
    end else begin
      issue_last = count_q == issue_final;
    end
  end

  // SEQUENCE
  // an fft stage starts nine cycles after the previous one's last read, when its last write is at the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      issuing_q     <= 1'b0;
      draining_q    <= 1'b0;
      done_q        <= 1'b0;
      count_q       <= '0;
      half_q        <= 1'b0;
      stage_q       <= '0;
      wait_q        <= '0;
      write_count_q <= '0;
      credit_q      <= '0;
      event_q       <= 1'b0;
    end else begin
      done_q   <= finish;
      credit_q <= {credit_q[5:0], issue && (is_unload || is_bmu)};
      if (kernel_start) begin
        busy_q        <= 1'b1;
        issuing_q     <= opcode != OP_LOAD && opcode < 4'd7;
        draining_q    <= 1'b0;
        count_q       <= '0;
        half_q        <= 1'b0;
        stage_q       <= '0;
        wait_q        <= '0;
        write_count_q <= '0;
        event_q       <= opcode >= 4'd7;
      end else if (done_q) begin
        busy_q <= 1'b0;
      end else begin
        if (issue) begin
          if (is_fft) begin
            if (LANES == 2) begin
              half_q <= !half_q;
            end
            if (LANES == 4 || half_q) begin
              count_q <= issue_last ? '0 : count_q + 14'd1;
            end
          end else begin
            count_q <= count_q + 14'd1;
          end
          if (issue_last) begin
            issuing_q  <= 1'b0;
            draining_q <= 1'b1;
            wait_q     <= '0;
          end
        end
        if (draining_q) begin
          wait_q <= wait_q + 5'd1;
          if (is_fft && wait_q == 5'd7 && stage_q != fft_last_stage) begin
            draining_q <= 1'b0;
            issuing_q  <= 1'b1;
            stage_q    <= stage_q + 4'd1;
          end
        end
        if ((is_load && word_valid) || (is_bmu && bmu_out_valid) || (is_acs && tb_row_valid)) begin
          write_count_q <= write_count_q + 10'd1;
        end
        if ((is_load && word_valid && write_count_q == count[9:0] - 10'd1) ||
            (is_bmu && bmu_done) || (is_acs && tb_done) || (is_unload && out_taken_last)) begin
          event_q <= 1'b1;
        end
        if (finish) begin
          draining_q <= 1'b0;
          event_q    <= 1'b0;
        end
      end
    end
  end

  // the last write of each kernel must have reached the bank input registers before done
  always_comb begin
    finish = 1'b0;
    if (busy_q && !done_q && !started_q) begin
      case (opcode)
        OP_LOAD:   finish = event_q;
        OP_UNLOAD: finish = event_q;
        OP_FFT:    finish = draining_q && wait_q == 5'd9 && stage_q == fft_last_stage;
        OP_CMAC:   finish = draining_q && wait_q == 5'd11;
        OP_BM:     finish = draining_q && wait_q == 5'd6;
        OP_ACS:    finish = event_q;
        OP_BMU:    finish = event_q;
        default:   finish = event_q;
      endcase
    end
  end

  // ADDRESS GENERATION
  logic [7:0]  fft_index;
  logic [3:0]  fft_shift;
  logic [1:0]  fft_mode;
  logic [8:0]  word_a;
  logic [8:0]  word_b;
  logic        read_set_a;
  logic        read_set_b;
  logic        write_set;
  logic        read_a;
  logic        read_b;
  logic [9:0]  group [LANES];
  logic [1:0]  position;
  logic        word_half;
  logic [2:0]  acs_cycle;
  logic [10:0] reversed;

  assign fft_index = count_q[7:0];

  // an acs starts with one warm-up step that writes the start metrics into the path-metric file
  logic        acs_warm;
  logic [13:0] acs_count;

  assign acs_warm  = count_q < 14'(STEP_CYCLES);
  assign acs_count = count_q - 14'(STEP_CYCLES);

  // lane l serves virtual lane l, or 2h + l at two lanes
  logic [LANES-1:0] virtual_upper;
  logic [LANES-1:0] virtual_odd;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      virtual_upper[l] = (LANES == 4) ? (l >= 2) : half_q;
      virtual_odd[l]   = 1'(l % 2);
    end
  end

  always_comb begin
    fft_shift = '0;
    fft_mode  = MODE_WIDE;
    if (stage_q + 4'd3 <= log_size) begin
      fft_shift = log_size - stage_q - 4'd3;
    end else if (stage_q + 4'd2 == log_size) begin
      fft_mode = MODE_SPAN2;
    end else begin
      fft_mode = MODE_SPAN1;
    end
  end

  always_comb begin
    word_a     = '0;
    word_b     = '0;
    read_set_a = src_set;
    read_set_b = src_set;
    write_set  = dst_set;
    read_a     = 1'b0;
    read_b     = 1'b0;
    position   = '0;
    word_half  = 1'b0;
    acs_cycle  = '0;
    reversed   = reverse11({count_q[9:0], 1'b0}) >> (4'd11 - log_size);
    for (int l = 0; l < LANES; l++) begin
      group[l] = '0;
    end
    case (opcode)
      OP_FFT: begin
        word_a     = ((9'(fft_index) >> fft_shift) << (fft_shift + 4'd1)) | (9'(fft_index) & ((9'd1 << fft_shift) - 9'd1));
        word_b     = word_a | (9'd1 << fft_shift);
        read_set_a = src_set ^ stage_q[0];
        read_set_b = read_set_a;
        write_set  = ~read_set_a;
        read_a     = 1'b1;
        read_b     = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          if (fft_mode == MODE_WIDE) begin
            group[l] = 10'(fft_index) >> fft_shift;
          end else if (fft_mode == MODE_SPAN2) begin
            group[l] = 10'(virtual_upper[l] ? word_b : word_a);
          end else begin
            group[l] = {(virtual_upper[l] ? word_b : word_a), virtual_odd[l]};
          end
        end
      end
      OP_CMAC: begin
        word_a     = dst_offset + 9'(count_q[9:0] / 10'(4 / LANES));
        word_b     = src_offset + 9'(count_q[9:0] / 10'(4 / LANES));
        read_set_a = 1'b1;
        read_set_b = 1'b0;
        read_a     = 1'b1;
        read_b     = 1'b1;
      end
      OP_BM: begin
        word_a = src_offset + (bm_pairs ? count_q[8:0] : count_q[9:1]);
        read_a = 1'b1;
      end
      OP_ACS: begin
        word_a    = src_offset + 9'(acs_count >> ($clog2(STEP_CYCLES) + 1));
        read_a    = !acs_warm && acs_count[$clog2(STEP_CYCLES):0] == '0;
        word_half = acs_count[$clog2(STEP_CYCLES)];
        acs_cycle = 3'(acs_count[$clog2(STEP_CYCLES)-1:0]);
      end
      OP_UNLOAD: begin
        if (flag0) begin
          word_a   = 9'(reversed >> 2);
          word_b   = word_a | 9'((12'd1 << log_size) >> 3);
          position = reversed[1:0];
          read_b   = 1'b1;
        end else begin
          word_a    = src_offset + count_q[9:1];
          word_half = count_q[0];
        end
        read_a = 1'b1;
      end
      OP_BMU: begin
        word_a = src_offset + count_q[8:0];
        read_a = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // write target of a bm token: output word dst + q lands as word A, or as word B for the upper pair
  logic [8:0] bm_target;
  logic       bm_upper;

  assign bm_target = dst_offset + (bm_pairs ? {count_q[7:0], 1'b0} : count_q[8:0]);
  assign bm_upper  = !bm_pairs && ((LANES == 2) || count_q[0]);

  // ADDRESS PRE-REGISTER
  // address fields are registered once before the parity, bank steering and twiddle reversal
  logic       pre_valid;
  logic       pre_wa;
  logic       pre_wb;
  logic [8:0] pre_word_a;
  logic [8:0] pre_word_b;
  logic       pre_set_a;
  logic       pre_set_b;
  logic       pre_write_set;
  logic       pre_read_a;
  logic       pre_read_b;
  logic [9:0] pre_group [LANES];
  logic [1:0] pre_position;
  logic       pre_word_half;
  logic [2:0] pre_cycle;
  logic       pre_warm;
  logic       pre_half;
  logic [1:0] pre_mode;
  logic       pre_last;
  logic [8:0] pre_target;
  logic       pre_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_wa    <= 1'b0;
      pre_wb    <= 1'b0;
    end else begin
      pre_valid <= issue;
      pre_wa    <= issue && ((is_fft && (LANES == 4 || half_q)) || (is_bm && (bm_pairs || !bm_upper)));
      pre_wb    <= issue && ((is_fft && (LANES == 4 || half_q)) || (is_bm && (bm_pairs || bm_upper)));
    end
  end

  always_ff @(posedge clk) begin
    pre_word_a    <= word_a;
    pre_word_b    <= word_b;
    pre_set_a     <= read_set_a;
    pre_set_b     <= read_set_b;
    pre_write_set <= write_set;
    pre_read_a    <= read_a;
    pre_read_b    <= read_b;
    for (int l = 0; l < LANES; l++) begin
      pre_group[l] <= group[l];
    end
    pre_position  <= position;
    pre_word_half <= word_half;
    pre_cycle     <= acs_cycle;
    pre_warm      <= acs_warm;
    pre_half      <= is_fft ? half_q : count_q[0];
    pre_mode      <= is_fft ? fft_mode : MODE_WIDE;
    pre_last      <= issue_last;
    pre_target    <= bm_target;
    pre_upper     <= bm_upper;
  end

  // ADDRESS REGISTER
  logic [1:0] bank_a;
  logic [1:0] bank_b;

  assign bank_a = {pre_set_a, ^pre_word_a};
  assign bank_b = {pre_set_b, ^pre_word_b};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ce <= '0;
      tw_ce <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        rd_ce[k] <= pre_valid && ((pre_read_a && bank_a == 2'(k)) || (pre_read_b && bank_b == 2'(k)));
      end
      // at two lanes table 2l + h serves lane l in half h of a word pair
      for (int t = 0; t < 4; t++) begin
        tw_ce[t] <= pre_valid && is_fft && (LANES == 4 || pre_half == 1'(t % 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [9:0] twiddle;
    for (int k = 0; k < 4; k++) begin
      rd_row[8*k +: 8] <= (bank_a == 2'(k)) ? pre_word_a[8:1] : pre_word_b[8:1];
    end
    for (int l = 0; l < LANES; l++) begin
      twiddle = reverse10(pre_group[l]);
      tw_row[8*l +: 8] <= twiddle[8:1];
    end
  end

  // PIPELINE TOKENS
  logic             tok_valid [DEPTH];
  logic             tok_half [DEPTH];
  logic [1:0]       tok_mode [DEPTH];
  logic [1:0]       tok_bank_a [DEPTH];
  logic [1:0]       tok_bank_b [DEPTH];
  logic [LANES-1:0] tok_odd [DEPTH];
  logic [LANES-1:0] tok_rot [DEPTH];
  logic [2:0]       tok_cycle [DEPTH];
  logic             tok_warm [DEPTH];
  logic             tok_word_half [DEPTH];
  logic [1:0]       tok_position [DEPTH];
  logic             tok_last [DEPTH];
  logic             tok_wa [DEPTH];
  logic             tok_wb [DEPTH];
  logic [1:0]       tok_wbank [DEPTH];
  logic [7:0]       tok_wrow_a [DEPTH];
  logic [7:0]       tok_wrow_b [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        tok_valid[s] <= 1'b0;
        tok_wa[s]    <= 1'b0;
        tok_wb[s]    <= 1'b0;
      end
    end else begin
      tok_valid[0] <= pre_valid;
      tok_wa[0]    <= pre_wa;
      tok_wb[0]    <= pre_wb;
      for (int s = 1; s < DEPTH; s++) begin
        tok_valid[s] <= tok_valid[s-1];
        tok_wa[s]    <= tok_wa[s-1];
        tok_wb[s]    <= tok_wb[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [9:0] twiddle;
    tok_half[0]      <= pre_half;
    tok_mode[0]      <= pre_mode;
    tok_bank_a[0]    <= bank_a;
    tok_bank_b[0]    <= bank_b;
    tok_cycle[0]     <= pre_cycle;
    tok_warm[0]      <= pre_warm;
    tok_word_half[0] <= pre_word_half;
    tok_position[0]  <= pre_position;
    tok_last[0]      <= pre_last;
    for (int l = 0; l < LANES; l++) begin
      twiddle = reverse10(pre_group[l]);
      tok_odd[0][l] <= twiddle[0];
      tok_rot[0][l] <= twiddle[9];
    end
    if (is_bm) begin
      tok_wbank[0]  <= {dst_set, ^pre_target ^ pre_upper};
      tok_wrow_a[0] <= pre_target[8:1];
      tok_wrow_b[0] <= pre_target[8:1];
    end else begin
      tok_wbank[0]  <= {pre_write_set, ^pre_word_a};
      tok_wrow_a[0] <= pre_word_a[8:1];
      tok_wrow_b[0] <= pre_word_b[8:1];
    end
    for (int s = 1; s < DEPTH; s++) begin
      tok_half[s]      <= tok_half[s-1];
      tok_mode[s]      <= tok_mode[s-1];
      tok_bank_a[s]    <= tok_bank_a[s-1];
      tok_bank_b[s]    <= tok_bank_b[s-1];
      tok_odd[s]       <= tok_odd[s-1];
      tok_rot[s]       <= tok_rot[s-1];
      tok_cycle[s]     <= tok_cycle[s-1];
      tok_warm[s]      <= tok_warm[s-1];
      tok_word_half[s] <= tok_word_half[s-1];
      tok_position[s]  <= tok_position[s-1];
      tok_last[s]      <= tok_last[s-1];
      tok_wbank[s]     <= tok_wbank[s-1];
      tok_wrow_a[s]    <= tok_wrow_a[s-1];
      tok_wrow_b[s]    <= tok_wrow_b[s-1];
    end
  end

  // M1 OUTPUTS
  localparam int M1 = 3;

  assign m1_fft       = tok_valid[M1] && is_fft;
  assign m1_cmac      = tok_valid[M1] && is_cmac;
  assign m1_bm        = tok_valid[M1] && is_bm;
  assign m1_acs       = tok_valid[M1] && is_acs;
  assign m1_half      = tok_half[M1];
  assign m1_tw_odd    = tok_odd[M1];
  assign m1_tw_rot    = tok_rot[M1];
  assign rd_acs_cycle = tok_cycle[M1-1];
  assign m1_acs_cycle = tok_cycle[M1];
  assign m1_acs_warm  = tok_warm[M1];
  assign rd_bank_a    = tok_bank_a[M1-1];
  assign rd_bank_b    = tok_bank_b[M1-1];
  assign rd_mode      = tok_mode[M1-1];
  assign rd_half      = tok_half[M1-1];
  assign m1_word_half = tok_word_half[M1];
  assign m1_bitrev    = is_unload && flag0;
  assign m1_position  = tok_position[M1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push         <= 1'b0;
      push_last    <= 1'b0;
      bmu_in_valid <= 1'b0;
    end else begin
      push         <= tok_valid[M1] && is_unload;
      push_last    <= tok_valid[M1] && is_unload && tok_last[M1];
      bmu_in_valid <= tok_valid[M1] && is_bmu;
    end
  end

  // WRITE REQUESTS
  // bm results leave the lanes at RS-time minus three, so bm taps the tokens earlier
  localparam int TAP_FFT = 8;
  localparam int TAP_BM  = 5;

  logic [8:0] engine_word;
  logic       engine_write;

  always_comb begin
    engine_word  = '0;
    engine_write = 1'b0;
    if (is_load) begin
      engine_word  = dst_offset + write_count_q[8:0];
      engine_write = word_valid;
    end else if (is_bmu) begin
      engine_word  = dst_offset + write_count_q[8:0];
      engine_write = bmu_out_valid;
    end else if (is_acs) begin
      engine_word  = dst_offset + 9'(tb_row_index);
      engine_write = tb_row_valid;
    end else if (is_cmac) begin
      engine_word  = kernel_desc[104:96];
      engine_write = draining_q && wait_q == 5'd10;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_a   <= 1'b0;
      wr_b   <= 1'b0;
      wr_aux <= 1'b0;
    end else begin
      wr_a   <= busy_q && (engine_write || (is_fft && tok_wa[TAP_FFT-1]) || (is_bm && tok_wa[TAP_BM-1]));
      wr_b   <= busy_q && ((is_fft && tok_wb[TAP_FFT-1]) || (is_bm && tok_wb[TAP_BM-1]));
      wr_aux <= engine_write;
    end
  end

  always_ff @(posedge clk) begin
    if (is_fft) begin
      wr_bank_a <= tok_wbank[TAP_FFT-1];
      wr_row_a  <= tok_wrow_a[TAP_FFT-1];
      wr_row_b  <= tok_wrow_b[TAP_FFT-1];
      wr_mode   <= tok_mode[TAP_FFT-1];
    end else if (is_bm) begin
      wr_bank_a <= tok_wbank[TAP_BM-1];
      wr_row_a  <= tok_wrow_a[TAP_BM-1];
      wr_row_b  <= tok_wrow_b[TAP_BM-1];
      wr_mode   <= MODE_SPAN1;
    end else begin
      wr_bank_a <= {is_cmac ? kernel_desc[108] : dst_set, ^engine_word};
      wr_row_a  <= engine_word[8:1];
      wr_row_b  <= engine_word[8:1];
      wr_mode   <= MODE_WIDE;
    end
  end

  // CMAC RESULT
  function automatic logic [31:0] sat_add(input logic [31:0] x, input logic [31:0] y);
    logic [32:0] sum;
    sum = {x[31], x} + {y[31], y};
    if (sum[32] != sum[31]) begin
      return sum[32] ? 32'h80000000 : 32'h7fffffff;
    end
    return sum[31:0];
  endfunction

  logic [63:0] pair01_q;
  logic [63:0] pair23_q;

  always_ff @(posedge clk) begin
    pair01_q <= {sat_add(partials[63:32], partials[127:96]), sat_add(partials[31:0], partials[95:64])};
    pair23_q <= {sat_add(partials[191:160], partials[255:224]), sat_add(partials[159:128], partials[223:192])};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmac_re <= '0;
      cmac_im <= '0;
    end else if (is_cmac && draining_q && wait_q == 5'd9) begin
      cmac_re <= sat_add(pair01_q[31:0], pair23_q[31:0]);
      cmac_im <= sat_add(pair01_q[63:32], pair23_q[63:32]);
    end
  end

  assign cmac_word = {cmac_im, cmac_re};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bmu_bits <= '0;
    end else if (is_bmu && busy_q && bmu_done) begin
      bmu_bits <= bmu_out_bits;
    end
  end

endmodule
