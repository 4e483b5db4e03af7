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

  logic [OPS-1:0] issue_op;
  logic        issue_valid;
  logic [4:0]  issue_rotate;
  logic [31:0] issue_a;
  logic [4:0]  issue_position;
  logic [4:0]  issue_length;
  logic [15:0] issue_field;

  logic [4:0]  position;
  logic [5:0]  length;
  logic [6:0]  field_end;
  logic [31:0] rotate_input;
  logic [31:0] rotated;
  logic [31:0] field_mask;
  logic [31:0] field_top;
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

  // Register the operation and its operands
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_op <= '0;
    end else if (advance) begin
      issue_op <= op_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && operation_valid) begin
      issue_a <= operand_a;
      issue_position <= operand_b[4:0];
      issue_length <= operand_b[12:8];
      issue_field <= operand_b[31:16];
      issue_rotate <= rotate_left_next ? operand_b[4:0] : 5'd0 - operand_b[4:0];
    end
  end

  assign issue_valid = |issue_op;

  // Decode position and field length, where a length of 0 means 32
  assign position = issue_position;
  assign length = (issue_length == 5'd0) ? 6'd32 : {1'b0, issue_length};
  assign field_end = {2'b00, position} + {1'b0, length};

  // Build thermometer masks
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      field_mask[j] = (6'(j) < length);
      field_top[j] = (6'(j) == length - 6'd1);
      upper_mask[j] = (5'(j) >= position);
      lower_mask[j] = (6'(j) < 6'd32 - {1'b0, position});
      end_mask[j] = (7'(j) < field_end);
    end
    insert_mask = upper_mask & end_mask;
  end

  // Rotate once: left by p for SHL, ROL and INS, otherwise right by p
  assign rotate_input = issue_op[INS] ? ({16'd0, issue_field} & field_mask) : issue_a;
  assign rotated = 32'({rotate_input, rotate_input} >> (6'd32 - {1'b0, issue_rotate}));

  // Shape the rotated word for each operation
  assign logical_right = rotated & lower_mask;
  assign extracted = logical_right & field_mask;
  assign extract_sign = |(extracted & field_top);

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
