// Shared constants and encodings

package dpc_pkg;

  // link buffer depth; 4 sustains one word a cycle over the four-cycle credit loop
  localparam int LINK_DEPTH = 4;

  localparam int IMEM_ROWS = 256;
  localparam int DMEM_ROWS = 256;
  localparam int ALU_LATENCY = 3;
  localparam int BMU_LATENCY = 2;

  // element operations
  localparam logic [3:0] OP_NOP  = 4'd0;
  localparam logic [3:0] OP_MOV  = 4'd1;
  localparam logic [3:0] OP_AND  = 4'd2;
  localparam logic [3:0] OP_OR   = 4'd3;
  localparam logic [3:0] OP_XOR  = 4'd4;
  localparam logic [3:0] OP_NOT  = 4'd5;
  localparam logic [3:0] OP_SHL  = 4'd6;
  localparam logic [3:0] OP_SHR  = 4'd7;
  localparam logic [3:0] OP_SRA  = 4'd8;
  localparam logic [3:0] OP_ROL  = 4'd9;
  localparam logic [3:0] OP_CEQ  = 4'd10;
  localparam logic [3:0] OP_CLT  = 4'd11;
  localparam logic [3:0] OP_CLTU = 4'd12;
  localparam logic [3:0] OP_MINU = 4'd13;
  localparam logic [3:0] OP_MAXU = 4'd14;
  localparam logic [3:0] OP_ST   = 4'd15;

  // operand A sources
  localparam logic [4:0] SRC_R0   = 5'd0;
  localparam logic [4:0] SRC_E0   = 5'd8;
  localparam logic [4:0] SRC_ADD  = 5'd12;
  localparam logic [4:0] SRC_BYTE = 5'd13;
  localparam logic [4:0] SRC_ALU  = 5'd14;
  localparam logic [4:0] SRC_BMU  = 5'd15;
  localparam logic [4:0] SRC_D0   = 5'd16;
  localparam logic [4:0] SRC_WORD = 5'd20;
  localparam logic [4:0] SRC_ZERO = 5'd21;
  localparam logic [4:0] SRC_ONE  = 5'd22;
  localparam logic [4:0] SRC_ONES = 5'd23;

  // adder control
  localparam logic [1:0] ADD_NONE = 2'd0;
  localparam logic [1:0] ADD_ADD  = 2'd1;
  localparam logic [1:0] ADD_SUB  = 2'd2;

  // data memory control
  localparam logic [1:0] DMEM_NONE  = 2'd0;
  localparam logic [1:0] DMEM_READ  = 2'd1;
  localparam logic [1:0] DMEM_WRITE = 2'd2;
  localparam logic [1:0] DMEM_PTR   = 2'd3;

  // ALU operations
  localparam logic [3:0] ALU_NONE   = 4'd0;
  localparam logic [3:0] ALU_ADD8   = 4'd1;
  localparam logic [3:0] ALU_SUB8   = 4'd2;
  localparam logic [3:0] ALU_ADDS8  = 4'd3;
  localparam logic [3:0] ALU_SUBS8  = 4'd4;
  localparam logic [3:0] ALU_ADD16  = 4'd5;
  localparam logic [3:0] ALU_SUB16  = 4'd6;
  localparam logic [3:0] ALU_ADDS16 = 4'd7;
  localparam logic [3:0] ALU_SUBS16 = 4'd8;
  localparam logic [3:0] ALU_MUL16  = 4'd9;
  localparam logic [3:0] ALU_MAC    = 4'd10;
  localparam logic [3:0] ALU_MACZ   = 4'd11;
  localparam logic [3:0] ALU_NAR16  = 4'd12;
  localparam logic [3:0] ALU_NAR8   = 4'd13;
  localparam logic [3:0] ALU_MAXS8  = 4'd14;

  // BMU operations
  localparam logic [3:0] BMU_NONE = 4'd0;
  localparam logic [3:0] BMU_SHL  = 4'd1;
  localparam logic [3:0] BMU_SHR  = 4'd2;
  localparam logic [3:0] BMU_SRA  = 4'd3;
  localparam logic [3:0] BMU_ROL  = 4'd4;
  localparam logic [3:0] BMU_EXT  = 4'd5;
  localparam logic [3:0] BMU_EXTS = 4'd6;
  localparam logic [3:0] BMU_INS  = 4'd7;

  localparam logic [15:0] LFSR_RESET = 16'hACE1;

  // switch ports, as route field values
  localparam logic [2:0] PORT_NONE = 3'd0;
  localparam logic [2:0] PORT_N    = 3'd1;
  localparam logic [2:0] PORT_S    = 3'd2;
  localparam logic [2:0] PORT_E    = 3'd3;
  localparam logic [2:0] PORT_W    = 3'd4;
  localparam logic [2:0] PORT_LOCAL = 3'd5;

  // DMA commands
  localparam logic [3:0] CMD_WIMEM = 4'd1;
  localparam logic [3:0] CMD_WDMEM = 4'd2;
  localparam logic [3:0] CMD_RDMEM = 4'd3;
  localparam logic [3:0] CMD_HALT  = 4'd4;
  localparam logic [3:0] CMD_START = 4'd5;
  localparam logic [3:0] CMD_WCFG  = 4'd6;
  localparam logic [3:0] CMD_RSTAT = 4'd7;

  // configuration registers
  localparam logic [7:0] CFG_BROUTE0 = 8'd0;
  localparam logic [7:0] CFG_WROUTE  = 8'd4;
  localparam logic [7:0] CFG_SEED    = 8'd5;

  // loader operations
  localparam logic [2:0] LD_LOAD_IMEM  = 3'd1;
  localparam logic [2:0] LD_LOAD_DMEM  = 3'd2;
  localparam logic [2:0] LD_STORE_DMEM = 3'd3;
  localparam logic [2:0] LD_HALT       = 3'd4;
  localparam logic [2:0] LD_START      = 3'd5;
  localparam logic [2:0] LD_WCFG       = 3'd6;
  localparam logic [2:0] LD_RSTAT      = 3'd7;

  localparam logic [31:0] TILE_ID = 32'h4450_4301;

endpackage
