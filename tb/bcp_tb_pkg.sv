package bcp_tb_pkg;

  // REGISTER MAP
  localparam logic [12:0] REG_ID         = 13'h000;
  localparam logic [12:0] REG_LANES      = 13'h004;
  localparam logic [12:0] REG_START      = 13'h008;
  localparam logic [12:0] REG_STATUS     = 13'h00C;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h010;
  localparam logic [12:0] REG_CYCLES     = 13'h014;
  localparam logic [12:0] REG_LAST_INDEX = 13'h018;
  localparam logic [12:0] REG_BMU_BITS   = 13'h01C;
  localparam logic [12:0] REG_CMAC_RE    = 13'h020;
  localparam logic [12:0] REG_CMAC_IM    = 13'h024;
  localparam logic [12:0] REG_UNDEFINED  = 13'h040;

  localparam logic [31:0] ID_VALUE = 32'h4243_5001;

  localparam logic [12:0] TWIDDLE_BASE  = 13'h0800;
  localparam logic [12:0] CONFIG_BASE   = 13'h1000;
  localparam logic [12:0] RESERVED_BASE = 13'h1800;

  // STATUS BITS
  localparam logic [31:0] STATUS_BUSY    = 32'h1;
  localparam logic [31:0] STATUS_DONE    = 32'h2;
  localparam logic [31:0] STATUS_REFUSED = 32'h4;
  localparam logic [31:0] STATUS_BITS    = 32'h7;
  localparam logic [31:0] IRQ_BITS       = 32'h6;

  // OPCODES
  localparam int OP_LOAD   = 0;
  localparam int OP_UNLOAD = 1;
  localparam int OP_FFT    = 2;
  localparam int OP_CMAC   = 3;
  localparam int OP_BM     = 4;
  localparam int OP_ACS    = 5;
  localparam int OP_BMU    = 6;
  localparam int OP_END    = 7;

  // AHB ENCODINGS
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE    = 3'd0;
  localparam logic [2:0] HSIZE_HALF    = 3'd1;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;
  localparam logic [2:0] HSIZE_DOUBLE  = 3'd3;

  // WAIT STATES BEFORE A RESPONSE
  // ID and LANES are answered with none. An access refused for the core reset gets one, because the hclk side
  // looks at core_down only in the cycle after the address phase.
  localparam int LOCAL_WAIT_STATES      = 0;
  localparam int CORE_RESET_WAIT_STATES = 1;

  typedef logic [255:0] descriptor_t;

  function automatic descriptor_t make_descriptor(
    input int          opcode,
    input bit          irq,
    input bit          chain,
    input int          successor,
    input bit          source_set,
    input bit          destination_set,
    input int          flags,
    input int          count,
    input int          source_offset,
    input int          destination_offset,
    input logic [31:0] parameter3 = 32'h0,
    input logic [31:0] parameter4 = 32'h0
  );
    descriptor_t descriptor = '0;
    descriptor[3:0]     = 4'(opcode);
    descriptor[4]       = irq;
    descriptor[5]       = chain;
    descriptor[11:6]    = 6'(successor);
    descriptor[12]      = source_set;
    descriptor[13]      = destination_set;
    descriptor[23:16]   = 8'(flags);
    descriptor[48:32]   = 17'(count);
    descriptor[72:64]   = 9'(source_offset);
    descriptor[88:80]   = 9'(destination_offset);
    descriptor[127:96]  = parameter3;
    descriptor[159:128] = parameter4;
    return descriptor;
  endfunction

  function automatic logic [12:0] config_address(input int index, input int word);
    return CONFIG_BASE + 13'(32 * index + 4 * word);
  endfunction

  function automatic logic [12:0] twiddle_address(input int row, input int word);
    return TWIDDLE_BASE + 13'(8 * row + 4 * word);
  endfunction

  function automatic int bit_reverse(input int value, input int bits);
    int result = 0;
    for (int i = 0; i < bits; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  // Each sample of the word carries its word and sample index, so that a beat names where it came from.
  function automatic logic [127:0] tagged_word(input int word);
    logic [127:0] value;
    for (int sample = 0; sample < 4; sample++) begin
      value[32*sample +: 32] = {4'hA, 2'(sample), 9'(word), 1'b0, 4'h5, ~2'(sample), ~9'(word), 1'b1};
    end
    return value;
  endfunction

  function automatic int tagged_word_index(input logic [63:0] low_beat);
    return int'(low_beat[25:17]);
  endfunction

endpackage
