// Configuration manager: host registers, row staging for the memories and the descriptor chain.
module bcp_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [12:0]  host_addr,
  input  logic [31:0]  host_wdata,
  input  logic         host_fresh,
  output logic         host_ack,
  output logic [31:0]  host_rdata,
  output logic         host_error,
  output logic         core_irq,
  output logic         kernel_start,
  output logic [255:0] kernel_desc,
  input  logic         kernel_busy,
  input  logic         kernel_done,
  input  logic [31:0]  cmac_re,
  input  logic [31:0]  cmac_im,
  input  logic [16:0]  bmu_bits,
  output logic         tw_host_req,
  output logic         tw_host_write,
  output logic [7:0]   tw_host_row,
  output logic [63:0]  tw_host_wdata,
  input  logic [63:0]  tw_host_rdata
);

  localparam logic [8:0] REG_START      = 9'd2;
  localparam logic [8:0] REG_STATUS     = 9'd3;
  localparam logic [8:0] REG_IRQ_ENABLE = 9'd4;
  localparam logic [8:0] REG_CYCLES     = 9'd5;
  localparam logic [8:0] REG_LAST_INDEX = 9'd6;
  localparam logic [8:0] REG_BMU_BITS   = 9'd7;
  localparam logic [8:0] REG_CMAC_RE    = 9'd8;
  localparam logic [8:0] REG_CMAC_IM    = 9'd9;

  localparam logic [3:0] OP_CMAC = 4'd3;
  localparam logic [3:0] OP_BMU  = 4'd6;

  logic         chain_active;
  logic         busy;
  logic         stage_valid;
  logic         stage_live;
  logic [10:0]  stage_next;
  logic [31:0]  stage_word [7];
  logic [255:0] config_rdata;

  assign busy = chain_active | kernel_busy;

  // HOST DECODE
  logic       in_regs;
  logic       in_twiddle;
  logic       in_config;
  logic       in_window;
  logic [8:0] reg_index;
  logic       first_word;
  logic       last_word;
  logic       in_order;
  logic [2:0] stage_slot;

  assign in_regs    = host_addr[12:11] == 2'b00;
  assign in_twiddle = host_addr[12:11] == 2'b01;
  assign in_config  = host_addr[12:11] == 2'b10;
  assign in_window  = in_twiddle | in_config;
  assign reg_index  = host_addr[10:2];
  assign first_word = in_twiddle ? ~host_addr[2] : (host_addr[4:2] == 3'd0);
  assign last_word  = in_twiddle ? host_addr[2] : (host_addr[4:2] == 3'd7);
  // stage_next is the word address due next; with nothing staged only a word 0 is taken. The first access after a
  // host reset (host_fresh) finds nothing staged.
  assign stage_live = stage_valid & ~host_fresh;
  assign in_order   = stage_live ? (host_addr[12:2] == stage_next) : first_word;
  assign stage_slot = in_config ? host_addr[4:2] : 3'd0;

  // HOST ACCESS CLASSES
  logic reg_write;
  logic twiddle_blocked;
  logic order_error;
  logic access_error;
  logic stage_write;
  logic row_write;
  logic window_read;
  logic config_access;
  logic twiddle_access;
  logic quick_ack;

  assign reg_write       = host_req & host_write & in_regs;
  assign twiddle_blocked = in_twiddle & busy;
  assign order_error     = host_write & in_window & ~in_order;
  assign access_error    = host_req & (twiddle_blocked | order_error);
  assign stage_write     = host_req & host_write & in_window & ~twiddle_blocked & in_order & ~last_word;
  assign row_write       = host_req & host_write & in_window & ~twiddle_blocked & in_order & last_word;
  assign window_read     = host_req & ~host_write & in_window & ~twiddle_blocked;
  assign config_access   = (row_write | window_read) & in_config;
  assign twiddle_access  = (row_write | window_read) & in_twiddle;
  assign quick_ack       = host_req & ~config_access & ~twiddle_access;

  // REGISTER WRITES
  logic start_write;
  logic start_accept;
  logic start_refused;
  logic status_write;

  assign start_write   = reg_write & (reg_index == REG_START);
  assign start_accept  = start_write & ~busy;
  assign start_refused = start_write & busy;
  assign status_write  = reg_write & (reg_index == REG_STATUS);

  // DESCRIPTOR FETCH
  // A fetch takes the memory in its cycle, and a host access that meets it waits one cycle.
  logic [2:0] fetch_stage;
  logic       fetch_req;
  logic [5:0] fetch_index;
  logic [5:0] desc_index;
  logic       desc_arrive;
  logic       desc_end;
  logic       chain_end;
  logic       done_set;

  assign fetch_req     = start_accept | (kernel_done & kernel_desc[5]);
  assign fetch_index   = start_accept ? host_wdata[5:0] : kernel_desc[11:6];
  assign desc_arrive   = fetch_stage[2];
  assign desc_end      = config_rdata[3] | (config_rdata[2:0] == 3'd7);
  assign chain_end     = (desc_arrive & desc_end) | (kernel_done & ~kernel_desc[5]);
  assign done_set      = (desc_arrive & desc_end) | (kernel_done & (kernel_desc[4] | ~kernel_desc[5]));

  // CONFIGURATION MEMORY
  logic         config_pending;
  logic         config_want;
  logic         config_issue;
  logic         config_ce;
  logic         config_we;
  logic [5:0]   config_addr;
  logic [255:0] config_wdata;

  assign config_want  = config_access | config_pending;
  assign config_issue = config_want & ~fetch_req;
  assign config_ce    = fetch_req | config_issue;
  assign config_we    = config_issue & host_write;
  assign config_addr  = fetch_req ? fetch_index : host_addr[10:5];

  always_comb begin
    config_wdata[255:224] = host_wdata;
    for (int i = 0; i < 7; i++) begin
      config_wdata[32*i +: 32] = stage_word[i];
    end
  end

  bcp_sram_config u_config (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (config_ce),
    .we    (config_we),
    .addr  (config_addr),
    .wdata (config_wdata),
    .rdata (config_rdata)
  );

  // TWIDDLE HOST PATH
  assign tw_host_write = host_write;
  assign tw_host_row   = host_addr[10:3];
  assign tw_host_wdata = {host_wdata, stage_word[0]};

  // HOST RESPONSE
  // A memory write is answered once it has reached the macro, a read once its data is out.
  logic memory_issue;
  logic reply_wait1;
  logic reply_wait2;

  assign memory_issue = config_issue | tw_host_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      tw_host_req    <= 1'b0;
      reply_wait1    <= 1'b0;
      reply_wait2    <= 1'b0;
      host_ack       <= 1'b0;
      host_error     <= 1'b0;
    end else begin
      config_pending <= config_want & fetch_req;
      tw_host_req    <= twiddle_access;
      reply_wait1    <= memory_issue;
      reply_wait2    <= reply_wait1 & ~host_write;
      host_ack       <= quick_ack | (reply_wait1 & host_write) | reply_wait2;
      host_error     <= access_error;
    end
  end

  // ROW STAGING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (access_error) begin
      stage_valid <= 1'b0;
    end else if (stage_write) begin
      stage_valid <= 1'b1;
    end else if (row_write || (host_req && host_fresh)) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      stage_next             <= host_addr[12:2] + 11'd1;
      stage_word[stage_slot] <= host_wdata;
    end
  end

  // CHAIN CONTROL
  logic [31:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_active <= 1'b0;
      fetch_stage  <= 3'd0;
      kernel_start <= 1'b0;
      cycle_count  <= 32'd0;
    end else begin
      if (start_accept) begin
        chain_active <= 1'b1;
      end else if (chain_end) begin
        chain_active <= 1'b0;
      end
      fetch_stage  <= {fetch_stage[1:0], fetch_req};
      kernel_start <= desc_arrive & ~desc_end;
      if (start_accept) begin
        cycle_count <= 32'd1;
      end else if (chain_active) begin
        cycle_count <= cycle_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_req) begin
      desc_index <= fetch_index;
    end
    if (desc_arrive) begin
      kernel_desc <= config_rdata;
    end
  end

  // STATUS AND RESULTS
  // An end code runs no kernel, so it leaves LAST_INDEX and the results alone.
  logic        status_done;
  logic        status_refused;
  logic [2:1]  irq_enable;
  logic [31:0] cycles_q;
  logic [5:0]  last_index;
  logic [16:0] bmu_bits_q;
  logic [31:0] cmac_re_q;
  logic [31:0] cmac_im_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done    <= 1'b0;
      status_refused <= 1'b0;
      irq_enable     <= 2'd0;
      cycles_q       <= 32'd0;
      last_index     <= 6'd0;
      bmu_bits_q     <= 17'd0;
      cmac_re_q      <= 32'd0;
      cmac_im_q      <= 32'd0;
      core_irq       <= 1'b0;
    end else begin
      if (done_set) begin
        status_done <= 1'b1;
      end else if (status_write && host_wdata[1]) begin
        status_done <= 1'b0;
      end
      if (start_refused) begin
        status_refused <= 1'b1;
      end else if (status_write && host_wdata[2]) begin
        status_refused <= 1'b0;
      end
      if (reg_write && reg_index == REG_IRQ_ENABLE) begin
        irq_enable <= host_wdata[2:1];
      end
      if (chain_end) begin
        cycles_q <= cycle_count;
      end
      if (kernel_done) begin
        last_index <= desc_index;
        if (kernel_desc[3:0] == OP_CMAC) begin
          cmac_re_q <= cmac_re;
          cmac_im_q <= cmac_im;
        end
        if (kernel_desc[3:0] == OP_BMU) begin
          bmu_bits_q <= bmu_bits;
        end
      end
      core_irq <= |({status_refused, status_done} & irq_enable);
    end
  end

  // HOST READ DATA
  logic [31:0] reg_rdata;

  always_comb begin
    case (reg_index)
      REG_STATUS:     reg_rdata = {29'd0, status_refused, status_done, busy};
      REG_IRQ_ENABLE: reg_rdata = {29'd0, irq_enable, 1'b0};
      REG_CYCLES:     reg_rdata = cycles_q;
      REG_LAST_INDEX: reg_rdata = {26'd0, last_index};
      REG_BMU_BITS:   reg_rdata = {15'd0, bmu_bits_q};
      REG_CMAC_RE:    reg_rdata = cmac_re_q;
      REG_CMAC_IM:    reg_rdata = cmac_im_q;
      default:        reg_rdata = 32'd0;
    endcase
  end

  logic [31:0] twiddle_word;
  logic [31:0] config_word;

  assign twiddle_word = host_addr[2] ? tw_host_rdata[63:32] : tw_host_rdata[31:0];
  assign config_word  = config_rdata[32*host_addr[4:2] +: 32];
  assign host_rdata   = in_regs ? reg_rdata : (in_twiddle ? twiddle_word : config_word);

endmodule
