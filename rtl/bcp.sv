// Amravati-BCP baseband coprocessor top level.
module bcp #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [63:0] s_in_data,
  input  logic        s_in_valid,
  output logic        s_in_ready,
  output logic [63:0] r_out_data,
  output logic        r_out_valid,
  output logic        r_out_last,
  input  logic        r_out_ready,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic hresetn_sync;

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

  // scan chains are stitched after synthesis
  assign scan_out = 17'd0;

  // HOST INTERFACE
  logic         host_req;
  logic         host_write;
  logic [12:0]  host_addr;
  logic [31:0]  host_wdata;
  logic         host_fresh;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic         host_error;
  logic         core_irq;

  bcp_ahb #(
    .LANES (LANES)
  ) u_ahb (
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
    .hready          (hready),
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

  // CONFIGURATION
  logic         kernel_start;
  logic [255:0] kernel_desc;
  logic         kernel_busy;
  logic         kernel_done;
  logic [31:0]  cmac_re;
  logic [31:0]  cmac_im;
  logic [16:0]  bmu_bits;
  logic         tw_host_req;
  logic         tw_host_write;
  logic [7:0]   tw_host_row;
  logic [63:0]  tw_host_wdata;
  logic [63:0]  tw_host_rdata;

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

  // STREAMS
  logic         load_start;
  logic [9:0]   load_words;
  logic         word_valid;
  logic [127:0] word_data;
  logic         push;
  logic         push_last;
  logic [3:0]   free_slots;
  logic [127:0] read_word;
  logic         out_taken_last;

  bcp_stream_in u_stream_in (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .core_rst_n_raw (core_rst_n),
    .s_in_data      (s_in_data),
    .s_in_valid     (s_in_valid),
    .s_in_ready     (s_in_ready),
    .load_start     (load_start),
    .load_words     (load_words),
    .word_valid     (word_valid),
    .word_data      (word_data)
  );

  bcp_stream_out u_stream_out (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .core_rst_n_raw (core_rst_n),
    .push           (push),
    .push_data      (read_word[63:0]),
    .push_last      (push_last),
    .free_slots     (free_slots),
    .r_out_data     (r_out_data),
    .r_out_valid    (r_out_valid),
    .r_out_last     (r_out_last),
    .r_out_ready    (r_out_ready),
    .taken_last     (out_taken_last)
  );

  // CLOCK GATES
  // every gate is open while the core reset is asserted so that the gated units see it
  logic             core_in_reset;
  logic             lane_run;
  logic             pm_run;
  logic             tb_run;
  logic             bmu_run;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_clk;
  logic             pm_clk;
  logic             tb_clk;
  logic             bmu_clk;

  assign core_in_reset = ~core_rst_sync_n;
  assign lane_enable   = {LANES{lane_run | core_in_reset}};

  bcp_clock_gate u_lane_gate [LANES-1:0] (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  bcp_clock_gate u_pm_gate (
    .clk         (core_clk),
    .enable      (pm_run | core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (pm_clk)
  );

  bcp_clock_gate u_tb_gate (
    .clk         (core_clk),
    .enable      (tb_run | core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (tb_clk)
  );

  bcp_clock_gate u_bmu_gate (
    .clk         (core_clk),
    .enable      (bmu_run | core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (bmu_clk)
  );

  // KERNEL SEQUENCER
  logic               bmu_start;
  logic               bmu_in_valid;
  logic [2:0]         bmu_in_space;
  logic               bmu_out_valid;
  logic [127:0]       bmu_out_word;
  logic               bmu_done;
  logic [16:0]        bmu_out_bits;
  logic               tb_start;
  logic               tb_row_valid;
  logic [2:0]         tb_row_index;
  logic [127:0]       tb_row_data;
  logic               tb_done;
  logic               pm_init;
  logic               acc_clear;
  logic [255:0]       partials;
  logic [63:0]        cmac_word;
  logic [3:0]         rd_ce;
  logic [31:0]        rd_row;
  logic [3:0]         tw_ce;
  logic [LANES*8-1:0] tw_row;
  logic               m1_fft;
  logic               m1_cmac;
  logic               m1_bm;
  logic               m1_acs;
  logic               m1_half;
  logic [LANES-1:0]   m1_tw_odd;
  logic [LANES-1:0]   m1_tw_rot;
  logic [2:0]         rd_acs_cycle;
  logic [2:0]         m1_acs_cycle;
  logic               m1_acs_warm;
  logic [1:0]         rd_bank_a;
  logic [1:0]         rd_bank_b;
  logic [1:0]         rd_mode;
  logic               rd_half;
  logic               m1_word_half;
  logic               m1_bitrev;
  logic [1:0]         m1_position;
  logic [1:0]         aux_select;
  logic               wr_a;
  logic               wr_b;
  logic               wr_aux;
  logic [1:0]         wr_bank_a;
  logic [7:0]         wr_row_a;
  logic [7:0]         wr_row_b;
  logic [1:0]         wr_mode;

  bcp_agu #(
    .LANES (LANES)
  ) u_agu (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .kernel_start   (kernel_start),
    .kernel_desc    (kernel_desc),
    .kernel_busy    (kernel_busy),
    .kernel_done    (kernel_done),
    .cmac_re        (cmac_re),
    .cmac_im        (cmac_im),
    .bmu_bits       (bmu_bits),
    .lane_run       (lane_run),
    .pm_run         (pm_run),
    .tb_run         (tb_run),
    .bmu_run        (bmu_run),
    .load_start     (load_start),
    .load_words     (load_words),
    .word_valid     (word_valid),
    .push           (push),
    .push_last      (push_last),
    .free_slots     (free_slots),
    .out_taken_last (out_taken_last),
    .bmu_start      (bmu_start),
    .bmu_in_valid   (bmu_in_valid),
    .bmu_in_space   (bmu_in_space),
    .bmu_out_valid  (bmu_out_valid),
    .bmu_done       (bmu_done),
    .bmu_out_bits   (bmu_out_bits),
    .tb_start       (tb_start),
    .tb_row_valid   (tb_row_valid),
    .tb_row_index   (tb_row_index),
    .tb_done        (tb_done),
    .pm_init        (pm_init),
    .acc_clear      (acc_clear),
    .partials       (partials),
    .cmac_word      (cmac_word),
    .rd_ce          (rd_ce),
    .rd_row         (rd_row),
    .tw_ce          (tw_ce),
    .tw_row         (tw_row),
    .m1_fft         (m1_fft),
    .m1_cmac        (m1_cmac),
    .m1_bm          (m1_bm),
    .m1_acs         (m1_acs),
    .m1_half        (m1_half),
    .m1_tw_odd      (m1_tw_odd),
    .m1_tw_rot      (m1_tw_rot),
    .rd_acs_cycle   (rd_acs_cycle),
    .m1_acs_cycle   (m1_acs_cycle),
    .m1_acs_warm    (m1_acs_warm),
    .rd_bank_a      (rd_bank_a),
    .rd_bank_b      (rd_bank_b),
    .rd_mode        (rd_mode),
    .rd_half        (rd_half),
    .m1_word_half   (m1_word_half),
    .m1_bitrev      (m1_bitrev),
    .m1_position    (m1_position),
    .aux_select     (aux_select),
    .wr_a           (wr_a),
    .wr_b           (wr_b),
    .wr_aux         (wr_aux),
    .wr_bank_a      (wr_bank_a),
    .wr_row_a       (wr_row_a),
    .wr_row_b       (wr_row_b),
    .wr_mode        (wr_mode)
  );

  // SAMPLE BANKS
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [31:0]  bank_addr;
  logic [511:0] bank_wdata;
  logic [511:0] bank_rdata;

  bcp_sram_sample u_bank0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_enable (scan_en),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[7:0]),
    .wdata       (bank_wdata[127:0]),
    .rdata       (bank_rdata[127:0])
  );

  bcp_sram_sample u_bank1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_enable (scan_en),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[15:8]),
    .wdata       (bank_wdata[255:128]),
    .rdata       (bank_rdata[255:128])
  );

  bcp_sram_sample u_bank2 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_enable (scan_en),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_addr[23:16]),
    .wdata       (bank_wdata[383:256]),
    .rdata       (bank_rdata[383:256])
  );

  bcp_sram_sample u_bank3 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_enable (scan_en),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_addr[31:24]),
    .wdata       (bank_wdata[511:384]),
    .rdata       (bank_rdata[511:384])
  );

  // TWIDDLE TABLES
  // the host writes all four tables at once and reads table 0, only while no kernel runs
  logic [3:0]  tw_ce_table;
  logic [31:0] tw_addr_table;
  logic [63:0] tw_rdata_table [4];
  logic [63:0] lane_twiddle [LANES];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tw_ce_table[t]          = tw_host_req | tw_ce[t];
      tw_addr_table[8*t +: 8] = tw_host_req ? tw_host_row : tw_row[8*((LANES == 4) ? t : t / 2) +: 8];
    end
  end

  // The tables hold the same rows. At two lanes lane l reads tables 2l and 2l + 1 in alternate cycles,
  // so each lane draws on the two tables of its own half of the die, and each table holds its read
  // register for two cycles, so lane l needs only a 2:1 select on the half in M1.
  always_comb begin
    int v;
    for (int l = 0; l < LANES; l++) begin
      v = (LANES == 4) ? l : 2 * l + int'(m1_half);
      lane_twiddle[l] = tw_rdata_table[v];
    end
  end

  assign tw_host_rdata = tw_rdata_table[0];

  bcp_sram_twiddle u_twiddle0 (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .ce    (tw_ce_table[0]),
    .we    (tw_host_req & tw_host_write),
    .addr  (tw_addr_table[7:0]),
    .wdata (tw_host_wdata),
    .rdata (tw_rdata_table[0])
  );

  bcp_sram_twiddle u_twiddle1 (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .ce    (tw_ce_table[1]),
    .we    (tw_host_req & tw_host_write),
    .addr  (tw_addr_table[15:8]),
    .wdata (tw_host_wdata),
    .rdata (tw_rdata_table[1])
  );

  bcp_sram_twiddle u_twiddle2 (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .ce    (tw_ce_table[2]),
    .we    (tw_host_req & tw_host_write),
    .addr  (tw_addr_table[23:16]),
    .wdata (tw_host_wdata),
    .rdata (tw_rdata_table[2])
  );

  bcp_sram_twiddle u_twiddle3 (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .ce    (tw_ce_table[3]),
    .we    (tw_host_req & tw_host_write),
    .addr  (tw_addr_table[31:24]),
    .wdata (tw_host_wdata),
    .rdata (tw_rdata_table[3])
  );

  // CROSSBARS
  logic [LANES*32-1:0] opnd_a;
  logic [LANES*32-1:0] opnd_b;
  logic [63:0]         acs_metrics;
  logic [LANES*64-1:0] lane_result;

  bcp_xbar_rd #(
    .LANES (LANES)
  ) u_xbar_rd (
    .clk          (core_clk),
    .bank_rdata   (bank_rdata),
    .rd_bank_a    (rd_bank_a),
    .rd_bank_b    (rd_bank_b),
    .rd_mode      (rd_mode),
    .rd_half      (rd_half),
    .m1_word_half (m1_word_half),
    .m1_bitrev    (m1_bitrev),
    .m1_position  (m1_position),
    .opnd_a       (opnd_a),
    .opnd_b       (opnd_b),
    .acs_metrics  (acs_metrics),
    .read_word    (read_word)
  );

  bcp_xbar_wr #(
    .LANES (LANES)
  ) u_xbar_wr (
    .clk         (core_clk),
    .lane_result (lane_result),
    .load_word   (word_data),
    .bmu_word    (bmu_out_word),
    .row_word    (tb_row_data),
    .cmac_word   (cmac_word),
    .aux_select  (aux_select),
    .rd_ce       (rd_ce),
    .rd_row      (rd_row),
    .wr_a        (wr_a),
    .wr_b        (wr_b),
    .wr_aux      (wr_aux),
    .wr_bank_a   (wr_bank_a),
    .wr_row_a    (wr_row_a),
    .wr_row_b    (wr_row_b),
    .wr_mode     (wr_mode),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata)
  );

  // LANES
  logic [LANES*24-1:0] pm_low;
  logic [LANES*24-1:0] pm_high;
  logic [LANES*48-1:0] pm_new;
  logic [LANES*4-1:0]  acs_dec;
  logic [63:0]         lane_partial0 [LANES];
  logic [63:0]         lane_partial1 [LANES];

  generate
    for (genvar i = 0; i < LANES; i++) begin : gen_lane
      bcp_lane #(
        .LANES (LANES),
        .LANE  (i)
      ) u_lane (
        .clk          (lane_clk[i]),
        .rst_n        (core_rst_sync_n),
        .m1_fft       (m1_fft),
        .m1_cmac      (m1_cmac),
        .m1_bm        (m1_bm),
        .m1_half      (m1_half),
        .m1_tw_odd    (m1_tw_odd[i]),
        .m1_tw_rot    (m1_tw_rot[i]),
        .rd_acs_cycle (rd_acs_cycle),
        .inverse      (kernel_desc[16]),
        .rate_third   (kernel_desc[16]),
        .generators   (kernel_desc[118:96]),
        .acc_clear    (acc_clear),
        .opnd_a       (opnd_a[32*i +: 32]),
        .opnd_b       (opnd_b[32*i +: 32]),
        .tw_rdata     (lane_twiddle[i]),
        .acs_metrics  (acs_metrics),
        .pm_low       (pm_low[24*i +: 24]),
        .pm_high      (pm_high[24*i +: 24]),
        .pm_new       (pm_new[48*i +: 48]),
        .acs_dec      (acs_dec[4*i +: 4]),
        .result       (lane_result[64*i +: 64]),
        .partial0     (lane_partial0[i]),
        .partial1     (lane_partial1[i])
      );
    end
  endgenerate

  // partial sum n mod 4 sits in lane n mod LANES
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      partials[64*n +: 64] = (n < LANES) ? lane_partial0[n % LANES] : lane_partial1[n % LANES];
    end
  end

  // VITERBI
  logic        sv_write_en;
  logic [6:0]  sv_write_addr;
  logic [63:0] sv_write_data;
  logic [63:0] sv_write_mask;
  logic        step_done;
  logic        sv_read_en;
  logic [6:0]  sv_read_addr;
  logic [63:0] sv_read_data;

  bcp_pm_file #(
    .LANES (LANES)
  ) u_pm_file (
    .clk           (pm_clk),
    .free_clk      (core_clk),
    .run           (pm_run | core_in_reset),
    .test_enable   (scan_en),
    .rst_n         (core_rst_sync_n),
    .init          (pm_init),
    .known_start   (kernel_desc[17]),
    .acs_valid     (m1_acs),
    .acs_warm      (m1_acs_warm),
    .acs_cycle     (m1_acs_cycle),
    .pm_low        (pm_low),
    .pm_high       (pm_high),
    .pm_new        (pm_new),
    .acs_dec       (acs_dec),
    .sv_write_en   (sv_write_en),
    .sv_write_addr (sv_write_addr),
    .sv_write_data (sv_write_data),
    .sv_write_mask (sv_write_mask),
    .step_done     (step_done)
  );

  bcp_sram_survivor u_survivor (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_enable (scan_en),
    .write_en    (sv_write_en),
    .write_addr  (sv_write_addr),
    .write_data  (sv_write_data),
    .write_mask  (sv_write_mask),
    .read_en     (sv_read_en),
    .read_addr   (sv_read_addr),
    .read_data   (sv_read_data)
  );

  bcp_traceback u_traceback (
    .clk       (tb_clk),
    .rst_n     (core_rst_sync_n),
    .start     (tb_start),
    .steps     (kernel_desc[42:32]),
    .step_done (step_done),
    .read_en   (sv_read_en),
    .read_addr (sv_read_addr),
    .read_data (sv_read_data),
    .row_valid (tb_row_valid),
    .row_index (tb_row_index),
    .row_data  (tb_row_data),
    .done      (tb_done)
  );

  // BIT MANIPULATION
  bcp_bmu u_bmu (
    .clk       (bmu_clk),
    .rst_n     (core_rst_sync_n),
    .start     (bmu_start),
    .desc      (kernel_desc),
    .in_valid  (bmu_in_valid),
    .in_word   (read_word),
    .in_space  (bmu_in_space),
    .out_valid (bmu_out_valid),
    .out_word  (bmu_out_word),
    .done      (bmu_done),
    .out_bits  (bmu_out_bits)
  );

endmodule
