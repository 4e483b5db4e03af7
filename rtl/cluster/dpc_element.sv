// Processing element

module dpc_element
  import dpc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            decode,
  input  logic [15:4]     instruction,
  input  logic            execute,
  input  logic [3:0][7:0] quad_results,
  input  logic [7:0]      adder_result,
  input  logic [7:0]      byte_data,
  input  logic [7:0]      alu_data,
  input  logic [7:0]      bmu_data,
  input  logic [31:0]     data_lane,
  input  logic [7:0]      word_data,
  output logic [7:0]      result,
  output logic [31:0]     store_data
);

  localparam int DECODED_BITS = 50;

  logic [3:0] op;
  logic [4:0] source;
  logic [2:0] count;
  logic [DECODED_BITS-1:0] decoded;
  logic [DECODED_BITS-1:0] instruction_register;

  // Decoded instruction fields
  logic [7:0] select_register;
  logic [3:0] select_result;
  logic       select_adder;
  logic       select_byte;
  logic       select_alu;
  logic       select_bmu;
  logic [3:0] select_data;
  logic       select_word;
  logic       select_one;
  logic       select_ones;
  logic [7:0] select_b;
  logic [2:0] shift_count;
  logic       shift_left;
  logic       shift_right;
  logic       shift_fill;
  logic       pass_a;
  logic       logic_and;
  logic       logic_or;
  logic       logic_xor;
  logic       logic_not;
  logic       shift;
  logic       compare_equal;
  logic       compare_less;
  logic       compare_less_unsigned;
  logic       minimum;
  logic       maximum;
  logic       write_result;
  logic       store;

  logic [7:0][7:0] registers;
  logic [7:0] register_load;
  logic       result_load;
  logic [7:0] from_registers;
  logic [7:0] from_results;
  logic [7:0] from_data;
  logic [7:0] from_units;
  logic [7:0] operand_a;
  logic [7:0] operand_b;
  logic [2:0] rotate_amount;
  logic [7:0] shift_mask;
  logic [7:0] rotated;
  logic [7:0] shifted;
  logic       less_unsigned;
  logic       less_signed;
  logic       equal;
  logic       pick_a;
  logic       pick_b;
  logic       flag;
  logic [7:0] logic_result;
  logic [7:0] result_next;

  assign op = instruction[15:12];
  assign source = instruction[11:7];
  assign count = instruction[6:4];

  // Decode into one-hot selects so that execute sees no field decode
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      decoded[k] = (source == SRC_R0 + 5'(k));
      decoded[8 + k] = (count == 3'(k));
    end
    for (int k = 0; k < 4; k++) begin
      decoded[16 + k] = (source == SRC_E0 + 5'(k));
      decoded[20 + k] = (source == SRC_D0 + 5'(k));
    end
    decoded[24] = (source == SRC_ADD);
    decoded[25] = (source == SRC_BYTE);
    decoded[26] = (source == SRC_ALU);
    decoded[27] = (source == SRC_BMU);
    decoded[28] = (source == SRC_WORD);
    decoded[29] = (source == SRC_ONE);
    decoded[30] = (source == SRC_ONES);
    decoded[33:31] = count;
    decoded[34] = (op == OP_SHL);
    decoded[35] = (op == OP_SHR) || (op == OP_SRA);
    decoded[36] = (op == OP_SRA);
    decoded[37] = (op == OP_MOV) || (op == OP_ST);
    decoded[38] = (op == OP_AND);
    decoded[39] = (op == OP_OR);
    decoded[40] = (op == OP_XOR);
    decoded[41] = (op == OP_NOT);
    decoded[42] = (op == OP_SHL) || (op == OP_SHR) || (op == OP_SRA) || (op == OP_ROL);
    decoded[43] = (op == OP_CEQ);
    decoded[44] = (op == OP_CLT);
    decoded[45] = (op == OP_CLTU);
    decoded[46] = (op == OP_MINU);
    decoded[47] = (op == OP_MAXU);
    decoded[48] = (op != OP_NOP);
    decoded[49] = (op == OP_ST);
  end

  // Reset through the load enable so that synthesis can put each register behind a clock gate
  always_ff @(posedge clk) begin
    if (rst || decode) begin
      instruction_register <= rst ? '0 : decoded;
    end
  end

  assign select_register = instruction_register[7:0];
  assign select_b = instruction_register[15:8];
  assign select_result = instruction_register[19:16];
  assign select_data = instruction_register[23:20];
  assign select_adder = instruction_register[24];
  assign select_byte = instruction_register[25];
  assign select_alu = instruction_register[26];
  assign select_bmu = instruction_register[27];
  assign select_word = instruction_register[28];
  assign select_one = instruction_register[29];
  assign select_ones = instruction_register[30];
  assign shift_count = instruction_register[33:31];
  assign shift_left = instruction_register[34];
  assign shift_right = instruction_register[35];
  assign shift_fill = instruction_register[36];
  assign pass_a = instruction_register[37];
  assign logic_and = instruction_register[38];
  assign logic_or = instruction_register[39];
  assign logic_xor = instruction_register[40];
  assign logic_not = instruction_register[41];
  assign shift = instruction_register[42];
  assign compare_equal = instruction_register[43];
  assign compare_less = instruction_register[44];
  assign compare_less_unsigned = instruction_register[45];
  assign minimum = instruction_register[46];
  assign maximum = instruction_register[47];

  assign write_result = instruction_register[48];
  assign store = instruction_register[49];

  // Select operand A as a balanced AND-OR, because RES of a neighbour reaches RES through it
  always_comb begin
    from_registers = '0;
    for (int k = 0; k < 8; k++) begin
      from_registers = from_registers | ({8{select_register[k]}} & registers[k]);
    end
    from_results = '0;
    from_data = '0;
    for (int k = 0; k < 4; k++) begin
      from_results = from_results | ({8{select_result[k]}} & quad_results[k]);
      from_data = from_data | ({8{select_data[k]}} & data_lane[8*k +: 8]);
    end
    from_units = ({8{select_adder}} & adder_result) | ({8{select_byte}} & byte_data) | ({8{select_alu}} & alu_data);
    from_units = from_units | ({8{select_bmu}} & bmu_data) | ({8{select_word}} & word_data) | {{7{select_ones}}, select_ones | select_one};
    operand_a = (from_registers | from_data) | (from_units | from_results);
  end

  // Select operand B
  always_comb begin
    operand_b = '0;
    for (int k = 0; k < 8; k++) begin
      operand_b = operand_b | ({8{select_b[k]}} & registers[k]);
    end
  end

  // Shift through one rotator, then mask and fill
  always_comb begin
    rotate_amount = shift_right ? 3'd0 - shift_count : shift_count;
    for (int i = 0; i < 8; i++) begin
      if (shift_left) begin
        shift_mask[i] = |(select_b & (8'hFF >> (7 - i)));
      end else if (shift_right) begin
        shift_mask[i] = |(select_b & (8'hFF >> i));
      end else begin
        shift_mask[i] = 1'b1;
      end
    end
    rotated = operand_a;
    if (rotate_amount[0]) begin
      rotated = {rotated[6:0], rotated[7]};
    end
    if (rotate_amount[1]) begin
      rotated = {rotated[5:0], rotated[7:6]};
    end
    if (rotate_amount[2]) begin
      rotated = {rotated[3:0], rotated[7:4]};
    end
    shifted = (rotated & shift_mask) | ({8{shift_fill & operand_a[7]}} & ~shift_mask);
  end

  // Compare A with B
  assign less_unsigned = (operand_a < operand_b);
  assign less_signed = (operand_a[7] != operand_b[7]) ? operand_a[7] : less_unsigned;
  assign equal = (operand_a == operand_b);

  // Merge the operation results, with the compare-dependent terms last
  always_comb begin
    pick_a = pass_a | (minimum & less_unsigned) | (maximum & ~less_unsigned);
    pick_b = (minimum & ~less_unsigned) | (maximum & less_unsigned);
    flag = (compare_equal & equal) | (compare_less & less_signed) | (compare_less_unsigned & less_unsigned);
    logic_result = ({8{logic_and}} & (operand_a & operand_b)) | ({8{logic_or}} & (operand_a | operand_b));
    logic_result = logic_result | ({8{logic_xor}} & (operand_a ^ operand_b)) | ({8{logic_not}} & ~operand_a);
    result_next = (logic_result | ({8{shift}} & shifted)) | (({8{pick_a}} & operand_a) | ({8{pick_b}} & operand_b) | {8{flag}});
  end

  // Write RES and the register file
  assign result_load = execute & write_result;

  always_ff @(posedge clk) begin
    if (rst || result_load) begin
      result <= rst ? '0 : result_next;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      register_load[k] = execute & store & select_b[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst || register_load[k]) begin
        registers[k] <= rst ? '0 : operand_a;
      end
    end
  end

  assign store_data = {registers[7], registers[6], registers[5], registers[4]};

endmodule
