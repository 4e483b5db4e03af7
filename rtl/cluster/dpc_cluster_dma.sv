// Cluster DMA engine

module dpc_cluster_dma
  import dpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 gclk,
  input  logic                 rst,
  input  logic                 gate_en,
  input  logic [31:0]          ld_i_data,
  input  logic                 ld_i_valid,
  output logic                 ld_i_credit,
  output logic [31:0]          ld_o_data,
  output logic                 ld_o_valid,
  input  logic                 ld_o_credit,
  input  logic [3:0]           quad_halted,
  input  logic [3:0]           quad_done,
  output logic [3:0]           quad_halt,
  output logic [3:0]           quad_start,
  output logic [3:0]           imem_write,
  output logic [7:0]           imem_address,
  output logic [63:0]          imem_write_data,
  output logic [3:0]           dmem_enable,
  output logic                 dmem_write,
  output logic [7:0]           dmem_address,
  output logic [127:0]         dmem_write_data,
  input  logic [3:0][127:0]    dmem_read_data,
  output logic [3:0][14:0]     byte_route,
  output logic [3:0][4:0][4:0] byte_select,
  output logic [14:0]          word_route,
  output logic [4:0][4:0]      word_select,
  output logic [31:0]          seed,
  output logic                 seed_write,
  input  logic                 send_conflict,
  output logic                 send_conflict_clear,
  output logic                 busy,
  output logic                 wake
);

  typedef enum logic [3:0] {
    IDLE,
    INSTR_LOW,
    INSTR_HIGH,
    DATA_WRITE,
    DATA_READ,
    DATA_WAIT,
    DATA_CAPTURE,
    DATA_SEND,
    CFG_VALUE,
    STATUS,
    SETTLE,
    RESPOND
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [31:0]  word;
  logic         word_valid;
  logic         take;
  logic         out_ready;
  logic         out_send;
  logic [31:0]  out_word;

  logic [3:0]   cmd;
  logic         error;
  logic [3:0]   quad_mask;
  logic [7:0]   row;
  logic [7:0]   rows_left;
  logic [1:0]   lane;
  logic [2:0]   cfg_index;
  logic [127:0] row_data;
  logic [7:0]   mem_address;
  logic         last_row;
  logic         row_done;
  logic [127:0] read_row;

  logic [3:0]   head_cmd;
  logic [3:0]   head_quads;
  logic [3:0]   head_quad_onehot;
  logic         head_quad_halted;

  // Loader input on the free-running clock
  dpc_link_rx #(
    .WIDTH (32)
  ) u_ld_rx (
    .clk        (clk),
    .rst        (rst),
    .in_data    (ld_i_data),
    .in_valid   (ld_i_valid),
    .in_credit  (ld_i_credit),
    .head_data  (word),
    .head_valid (word_valid),
    .pop        (take & gate_en)
  );

  // Loader output on the free-running clock
  dpc_link_tx #(
    .WIDTH (32)
  ) u_ld_tx (
    .clk        (clk),
    .rst        (rst),
    .data       (out_word),
    .send       (out_send & gate_en),
    .ready      (out_ready),
    .out_data   (ld_o_data),
    .out_valid  (ld_o_valid),
    .out_credit (ld_o_credit)
  );

  // Split the header
  assign head_cmd = word[31:28];
  assign head_quads = word[27:24];
  assign head_quad_onehot = 4'b0001 << word[25:24];
  assign head_quad_halted = |(head_quad_onehot & quad_halted);

  assign last_row = (rows_left == 8'd0);
  assign row_done = (state == INSTR_HIGH && word_valid)
                  || (state == DATA_WRITE && word_valid && lane == 2'd3)
                  || (state == DATA_SEND && out_ready && lane == 2'd3);

  // Consume loader words
  always_comb begin
    case (state)
      IDLE,
      INSTR_LOW,
      INSTR_HIGH,
      DATA_WRITE,
      CFG_VALUE: take = word_valid;
      default:   take = 1'b0;
    endcase
  end

  // Produce words for the loader
  always_comb begin
    case (state)
      DATA_SEND,
      STATUS,
      RESPOND: out_send = out_ready;
      default: out_send = 1'b0;
    endcase
  end

  always_comb begin
    case (state)
      DATA_SEND: out_word = row_data[32*lane +: 32];
      STATUS:    out_word = {23'd0, send_conflict, quad_done, quad_halted};
      default:   out_word = {cmd, error, 27'd0};
    endcase
  end

  // Step through a command
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (word_valid) begin
          case (head_cmd)
            CMD_WIMEM: state_next = INSTR_LOW;
            CMD_WDMEM: state_next = DATA_WRITE;
            CMD_RDMEM: state_next = DATA_READ;
            CMD_HALT:  state_next = SETTLE;
            CMD_START: state_next = SETTLE;
            CMD_WCFG:  state_next = CFG_VALUE;
            CMD_RSTAT: state_next = STATUS;
            default:   state_next = RESPOND;
          endcase
        end
      end
      INSTR_LOW: begin
        if (word_valid) begin
          state_next = INSTR_HIGH;
        end
      end
      INSTR_HIGH: begin
        if (word_valid && last_row) begin
          state_next = RESPOND;
        end else if (word_valid) begin
          state_next = INSTR_LOW;
        end
      end
      DATA_WRITE: begin
        if (word_valid && lane == 2'd3 && last_row) begin
          state_next = RESPOND;
        end
      end
      DATA_READ: state_next = DATA_WAIT;
      DATA_WAIT: state_next = DATA_CAPTURE;
      DATA_CAPTURE: state_next = DATA_SEND;
      DATA_SEND: begin
        if (out_ready && lane == 2'd3 && last_row) begin
          state_next = RESPOND;
        end else if (out_ready && lane == 2'd3) begin
          state_next = DATA_READ;
        end
      end
      CFG_VALUE: begin
        if (word_valid) begin
          state_next = RESPOND;
        end
      end
      STATUS: begin
        if (out_ready) begin
          state_next = RESPOND;
        end
      end
      // Hold the response one cycle after a HALT or START pulse, so that a
      // header sent right behind it sees the new halted state
      SETTLE: state_next = RESPOND;
      RESPOND: begin
        if (out_ready) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Latch the header and check it against the halted quads
  always_ff @(posedge gclk) begin
    if (rst) begin
      cmd <= '0;
      error <= 1'b0;
      quad_mask <= '0;
      cfg_index <= '0;
    end else if (state == IDLE && word_valid) begin
      cmd <= head_cmd;
      cfg_index <= word[2:0];
      case (head_cmd)
        CMD_WIMEM: begin
          quad_mask <= head_quads & quad_halted;
          error <= |(head_quads & ~quad_halted);
        end
        CMD_WDMEM,
        CMD_RDMEM: begin
          quad_mask <= head_quad_halted ? head_quad_onehot : 4'd0;
          error <= ~head_quad_halted;
        end
        CMD_HALT,
        CMD_START,
        CMD_RSTAT: begin
          quad_mask <= '0;
          error <= 1'b0;
        end
        CMD_WCFG: begin
          quad_mask <= '0;
          error <= (word[7:0] > CFG_SEED);
        end
        default: begin
          quad_mask <= '0;
          error <= 1'b1;
        end
      endcase
    end
  end

  // Count rows and lanes
  always_ff @(posedge gclk) begin
    if (rst) begin
      row <= '0;
      rows_left <= '0;
    end else if (state == IDLE && word_valid) begin
      row <= word[23:16];
      rows_left <= word[15:8];
    end else if (row_done) begin
      row <= row + 8'd1;
      rows_left <= rows_left - 8'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      lane <= '0;
    end else if ((state == DATA_WRITE && word_valid) || (state == DATA_SEND && out_ready)) begin
      lane <= lane + 2'd1;
    end
  end

  // Select the read row of the addressed quad, zero for a running quad
  always_comb begin
    read_row = '0;
    for (int q = 0; q < 4; q++) begin
      read_row = read_row | ({128{quad_mask[q]}} & dmem_read_data[q]);
    end
  end

  // Assemble rows, capture read rows and hold the seed value
  always_ff @(posedge gclk) begin
    if (state == INSTR_LOW && word_valid) begin
      row_data[31:0] <= word;
    end
    if (state == INSTR_HIGH && word_valid) begin
      row_data[63:32] <= word;
    end
    for (int l = 0; l < 4; l++) begin
      if (state == DATA_WRITE && word_valid && lane == 2'(l)) begin
        row_data[32*l +: 32] <= word;
      end
    end
    if (state == DATA_CAPTURE) begin
      row_data <= read_row;
    end
    if (state == CFG_VALUE && word_valid && cfg_index == CFG_SEED[2:0]) begin
      row_data[31:0] <= word;
    end
  end

  // Drive the memory ports for one cycle per row
  always_ff @(posedge gclk) begin
    if (rst) begin
      imem_write <= '0;
      dmem_enable <= '0;
      dmem_write <= 1'b0;
      mem_address <= '0;
    end else begin
      imem_write <= '0;
      dmem_enable <= '0;
      if (state == INSTR_HIGH && word_valid) begin
        imem_write <= quad_mask;
        mem_address <= row;
      end
      if (state == DATA_WRITE && word_valid && lane == 2'd3) begin
        dmem_enable <= quad_mask;
        dmem_write <= 1'b1;
        mem_address <= row;
      end
      if (state == DATA_READ) begin
        dmem_enable <= quad_mask;
        dmem_write <= 1'b0;
        mem_address <= row;
      end
    end
  end

  assign imem_address = mem_address;
  assign imem_write_data = row_data[63:0];
  assign dmem_address = mem_address;
  assign dmem_write_data = row_data;

  // Write configuration registers. Each route is also kept as one-hot input selects, so that
  // the forwarding decisions, which feed the stall register, start from flops.
  always_ff @(posedge gclk) begin
    if (rst) begin
      byte_route <= '0;
      byte_select <= '0;
      word_route <= '0;
      word_select <= '0;
    end else if (state == CFG_VALUE && word_valid && !error) begin
      for (int b = 0; b < 4; b++) begin
        if (cfg_index == 3'(b)) begin
          byte_route[b] <= word[14:0];
          byte_select[b] <= route_select(word[14:0]);
        end
      end
      if (cfg_index == CFG_WROUTE[2:0]) begin
        word_route <= word[14:0];
        word_select <= route_select(word[14:0]);
      end
    end
  end

  function automatic logic [4:0][4:0] route_select(input logic [14:0] route);
    for (int o = 0; o < 5; o++) begin
      for (int i = 0; i < 5; i++) begin
        route_select[o][i] = (route[3*o +: 3] == 3'(i + 1));
      end
    end
  endfunction

  // Pulse the quad controls and the seed load
  always_ff @(posedge gclk) begin
    if (rst) begin
      quad_halt <= '0;
      quad_start <= '0;
      seed_write <= 1'b0;
    end else begin
      quad_halt <= (state == IDLE && word_valid && head_cmd == CMD_HALT) ? head_quads : 4'd0;
      quad_start <= (state == IDLE && word_valid && head_cmd == CMD_START) ? head_quads : 4'd0;
      seed_write <= (state == CFG_VALUE && word_valid && cfg_index == CFG_SEED[2:0] && !error);
    end
  end

  assign seed = row_data[31:0];

  // Clear SEND_CONFLICT on the edge that captures the status word, so a conflict in the next cycle is kept
  assign send_conflict_clear = (state == STATUS) & out_ready & gate_en;

  assign busy = (state != IDLE) | word_valid | ld_o_valid;
  assign wake = word_valid;

endmodule
