// Pair bit-manipulation unit

module dpc_bmu
  import dpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic [3:0]  operation,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result,
  output logic        busy
);

  // One-hot operation index, in encoding order from SHL
  localparam int OPS = 7;
  localparam int SHL = 0;
  localparam int SHR = 1;
  localparam int SRA = 2;
  localparam int ROL = 3;
  localparam int EXT = 4;
  localparam int EXTS = 5;
  localparam int INS = 6;

  logic [OPS-1:0] op_next;
  logic        operation_valid;
  logic        rotate_left_next;
  logic [5:0]  length_next;
  logic [15:0] field_next;

  logic [OPS-1:0] issue_op;
  logic        issue_valid;
  logic [4:0]  issue_rotate;
  logic [31:0] issue_a;
  logic [4:0]  issue_position;
  logic [5:0]  issue_length;
  logic [5:0]  issue_last;
  logic [15:0] issue_field;

  logic [31:0] rotate_input;
  logic [31:0] rotated;
  logic [31:0] field_mask;
  logic [31:0] upper_mask;
  logic [31:0] lower_mask;
  logic [31:0] end_mask;
  logic [31:0] insert_mask;
  logic [31:0] logical_right;
  logic [31:0] extracted;
  logic        extract_sign;
  logic [31:0] result_next;

  // Decode the operation and the rotate amount before they are registered
  always_comb begin
    for (int k = 0; k < OPS; k++) begin
      op_next[k] = (operation == BMU_SHL + 4'(k));
    end
    operation_valid = |op_next;
    rotate_left_next = (operation == BMU_SHL) || (operation == BMU_ROL) || (operation == BMU_INS);
  end

  // Decode the field length, where 0 means 32, and mask the insert field ahead of the register
  always_comb begin
    length_next = (operand_b[12:8] == 5'd0) ? 6'd32 : {1'b0, operand_b[12:8]};
    for (int j = 0; j < 16; j++) begin
      field_next[j] = operand_b[16 + j] & (6'(j) < length_next);
    end
  end

  // Register the operation and its operands
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_op <= '0;
    end else if (advance) begin
      issue_op <= op_next;
    end
  end

  // Keep the rotate amount as a right rotation and the field's top bit as p + n - 1, so that
  // the second stage needs no adder before its rotator, masks and sign bit.
  always_ff @(posedge clk) begin
    if (advance && operation_valid) begin
      issue_a <= operand_a;
      issue_position <= operand_b[4:0];
      issue_length <= length_next;
      issue_last <= {1'b0, operand_b[4:0]} + length_next - 6'd1;
      issue_field <= field_next;
      issue_rotate <= rotate_left_next ? 5'd0 - operand_b[4:0] : operand_b[4:0];
    end
  end

  assign issue_valid = |issue_op;

  // Build thermometer masks. Bit j of the lower mask is bit 31 - j of the upper mask.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      field_mask[j] = (6'(j) < issue_length);
      upper_mask[j] = (5'(j) >= issue_position);
      end_mask[j] = (6'(j) <= issue_last);
    end
    for (int j = 0; j < 32; j++) begin
      lower_mask[j] = upper_mask[31 - j];
    end
    insert_mask = upper_mask & end_mask;
  end

  // Rotate once: left by p for SHL, ROL and INS, otherwise right by p
  assign rotate_input = issue_op[INS] ? {16'd0, issue_field} : issue_a;
  assign rotated = 32'({rotate_input, rotate_input} >> issue_rotate);

  // Shape the rotated word for each operation
  assign logical_right = rotated & lower_mask;
  assign extracted = logical_right & field_mask;

  // Take the sign of an extracted field straight from A, and 0 when the field runs past bit 31
  assign extract_sign = ~issue_last[5] & issue_a[issue_last[4:0]];

  always_comb begin
    result_next = ({32{issue_op[SHL]}} & rotated & upper_mask) | ({32{issue_op[SHR]}} & logical_right);
    result_next = result_next | ({32{issue_op[SRA]}} & (logical_right | ({32{issue_a[31]}} & ~lower_mask)));
    result_next = result_next | ({32{issue_op[ROL]}} & rotated) | ({32{issue_op[EXT]}} & extracted);
    result_next = result_next | ({32{issue_op[EXTS]}} & (extracted | ({32{extract_sign}} & ~field_mask)));
    result_next = result_next | ({32{issue_op[INS]}} & ((issue_a & ~insert_mask) | (rotated & upper_mask)));
  end

  // Hold the result until the next operation
  always_ff @(posedge clk) begin
    if (rst || (advance && issue_valid)) begin
      result <= rst ? '0 : result_next;
    end
  end

  assign busy = issue_valid;

endmodule
