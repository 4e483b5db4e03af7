// Pair ALU

module dpc_alu
  import dpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic [3:0]  operation,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [15:0] seed,
  input  logic        seed_write,
  output logic [31:0] result,
  output logic        busy
);

  // Operation classes, one-hot after the operand register
  localparam int KIND_WRAP = 0;
  localparam int KIND_SATURATE8 = 1;
  localparam int KIND_SATURATE16 = 2;
  localparam int KIND_MAXIMUM = 3;
  localparam int KIND_NARROW8 = 4;
  localparam int KIND_NARROW16 = 5;
  localparam int KIND_MUL = 6;
  localparam int KIND_MAC = 7;
  localparam int KIND_MACZ = 8;
  localparam int KINDS = 9;

  logic [KINDS-1:0] kind_next;
  logic        operation_valid;
  logic        multiply_next;
  logic        subtract_next;
  logic        mode16_next;

  logic [KINDS-1:0] issue_kind;
  logic        issue_valid;
  logic        issue_subtract;
  logic        issue_mode16;
  logic        issue_multiply;
  logic        issue_lfsr_step;
  logic [31:0] issue_a;
  logic [31:0] issue_b;
  logic [15:0] multiply_a;
  logic [15:0] multiply_b;

  logic [31:0] simd_b;
  logic [1:0]  low_carry;
  logic [1:0]  high_carry_in;
  logic [3:0][7:0] lane_sum;
  logic [3:0]  lane_overflow8;
  logic [1:0]  lane_overflow16;
  logic [31:0] simd_saturate8;
  logic [31:0] simd_saturate16;
  logic [31:0] simd_maximum;
  logic [15:0] round_mask_next;
  logic [15:0] issue_round_mask;
  logic [15:0] round_bits;
  logic [1:0][16:0] narrow_sum8;
  logic [1:0][16:0] narrow_shift8;
  logic [15:0] narrow_result8;
  logic [32:0] multiply_sum;
  logic [32:0] multiply_carry;
  logic [31:0] simple_result;
  logic [15:0] lfsr;

  logic        stage_mac;
  logic        mac_next;
  logic        stage_macz;
  logic        stage_narrow16;
  logic        stage_any;
  logic [32:0] stage_sum;
  logic [32:0] stage_carry;
  logic [4:0]  stage_shift;

  logic [31:0] accumulator;
  logic [31:0] addend;
  logic [32:0] final_addend;
  logic [32:0] final_sum_bits;
  logic [32:0] final_carry_bits;
  logic [32:0] final_total;
  logic [31:0] saturated32;
  logic [32:0] narrow_total;
  logic [32:0] narrow_shift16;
  logic [31:0] narrow_result16;
  logic        accumulator_load;
  logic        result_load;
  logic [31:0] result_next;

  // Decode the operation before it is registered
  always_comb begin
    kind_next = '0;
    kind_next[KIND_WRAP] = (operation == ALU_ADD8) || (operation == ALU_SUB8) || (operation == ALU_ADD16) || (operation == ALU_SUB16);
    kind_next[KIND_SATURATE8] = (operation == ALU_ADDS8) || (operation == ALU_SUBS8);
    kind_next[KIND_SATURATE16] = (operation == ALU_ADDS16) || (operation == ALU_SUBS16);
    kind_next[KIND_MAXIMUM] = (operation == ALU_MAXS8);
    kind_next[KIND_NARROW8] = (operation == ALU_NAR8);
    kind_next[KIND_NARROW16] = (operation == ALU_NAR16);
    kind_next[KIND_MUL] = (operation == ALU_MUL16);
    kind_next[KIND_MAC] = (operation == ALU_MAC);
    kind_next[KIND_MACZ] = (operation == ALU_MACZ);
    operation_valid = |kind_next;
    multiply_next = kind_next[KIND_MUL] | kind_next[KIND_MAC] | kind_next[KIND_MACZ];
    subtract_next = (operation == ALU_SUB8) || (operation == ALU_SUBS8) || (operation == ALU_SUB16) || (operation == ALU_SUBS16) || (operation == ALU_MAXS8);
    mode16_next = (operation == ALU_ADD16) || (operation == ALU_SUB16) || (operation == ALU_ADDS16) || (operation == ALU_SUBS16);
  end

  // Register the operation and its operands
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_kind <= '0;
      issue_subtract <= 1'b0;
      issue_mode16 <= 1'b0;
    end else if (advance) begin
      issue_kind <= kind_next;
      issue_subtract <= subtract_next;
      issue_mode16 <= mode16_next;
    end
  end

  // Build the rounding mask ahead of the operand register to shorten the second stage
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      round_mask_next[i] = (operation == ALU_NAR8) ? (operand_b[3:0] > 4'(i)) : (operand_b[4:0] > 5'(i));
    end
  end

  // Give the multiplier separate operand registers, loaded only for a multiply. The Booth
  // recoder puts a heavy load on the B operand, which slowed the lane adders and their
  // saturation while the two shared one register. B is registered already inverted for a
  // subtract, so that the lane adders start from flops.
  always_ff @(posedge clk) begin
    if (advance && operation_valid && !multiply_next) begin
      issue_a <= operand_a;
      issue_b <= operand_b ^ {32{subtract_next}};
      issue_round_mask <= round_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && multiply_next) begin
      multiply_a <= operand_a[15:0];
      multiply_b <= operand_b[15:0];
    end
  end

  assign issue_valid = |issue_kind;
  assign issue_multiply = issue_kind[KIND_MUL] | issue_kind[KIND_MAC] | issue_kind[KIND_MACZ];
  assign issue_lfsr_step = issue_kind[KIND_NARROW8] | issue_kind[KIND_NARROW16];

  // Multiply in carry-save form
  dpc_multiplier u_multiplier (
    .multiplicand  (multiply_a),
    .multiplier    (multiply_b),
    .product_sum   (multiply_sum),
    .product_carry (multiply_carry)
  );

  // Add byte lanes, chaining pairs for 16-bit lanes
  always_comb begin
    simd_b = issue_b;
    for (int h = 0; h < 2; h++) begin
      {low_carry[h], lane_sum[2*h]} = {1'b0, issue_a[16*h +: 8]} + {1'b0, simd_b[16*h +: 8]} + 9'(issue_subtract);
      high_carry_in[h] = issue_mode16 ? low_carry[h] : issue_subtract;
      lane_sum[2*h+1] = issue_a[16*h+8 +: 8] + simd_b[16*h+8 +: 8] + 8'(high_carry_in[h]);
    end
    for (int k = 0; k < 4; k++) begin
      lane_overflow8[k] = (issue_a[8*k+7] == simd_b[8*k+7]) && (lane_sum[k][7] != issue_a[8*k+7]);
    end
    for (int h = 0; h < 2; h++) begin
      lane_overflow16[h] = (issue_a[16*h+15] == simd_b[16*h+15]) && (lane_sum[2*h+1][7] != issue_a[16*h+15]);
    end
  end

  // Saturate and pick maxima per lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (lane_overflow8[k]) begin
        simd_saturate8[8*k +: 8] = issue_a[8*k+7] ? 8'h80 : 8'h7F;
      end else begin
        simd_saturate8[8*k +: 8] = lane_sum[k];
      end
      if (lane_sum[k][7] != lane_overflow8[k]) begin
        simd_maximum[8*k +: 8] = issue_b[8*k +: 8] ^ {8{issue_subtract}};
      end else begin
        simd_maximum[8*k +: 8] = issue_a[8*k +: 8];
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (lane_overflow16[h]) begin
        simd_saturate16[16*h +: 16] = issue_a[16*h+15] ? 16'h8000 : 16'h7FFF;
      end else begin
        simd_saturate16[16*h +: 16] = {lane_sum[2*h+1], lane_sum[2*h]};
      end
    end
  end

  // Take the random bits below the shift count
  assign round_bits = lfsr & issue_round_mask;

  // Narrow two 16-bit lanes to bytes
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      narrow_sum8[h] = {issue_a[16*h+15], issue_a[16*h +: 16]} + {1'b0, round_bits};
      narrow_shift8[h] = $signed(narrow_sum8[h]) >>> issue_b[3:0];
      if (!narrow_shift8[h][16] && narrow_shift8[h][15:7] != 9'd0) begin
        narrow_result8[8*h +: 8] = 8'h7F;
      end else if (narrow_shift8[h][16] && narrow_shift8[h][15:7] != 9'h1FF) begin
        narrow_result8[8*h +: 8] = 8'h80;
      end else begin
        narrow_result8[8*h +: 8] = narrow_shift8[h][7:0];
      end
    end
  end

  // Select the second-stage value
  always_comb begin
    simple_result = ({32{issue_kind[KIND_WRAP]}} & lane_sum) | ({32{issue_kind[KIND_SATURATE8]}} & simd_saturate8);
    simple_result = simple_result | ({32{issue_kind[KIND_SATURATE16]}} & simd_saturate16) | ({32{issue_kind[KIND_MAXIMUM]}} & simd_maximum);
    simple_result = simple_result | ({32{issue_kind[KIND_NARROW8]}} & {16'd0, narrow_result8});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_mac <= 1'b0;
      stage_macz <= 1'b0;
      stage_narrow16 <= 1'b0;
      stage_any <= 1'b0;
    end else if (advance) begin
      stage_mac <= issue_kind[KIND_MAC];
      stage_macz <= issue_kind[KIND_MACZ];
      stage_narrow16 <= issue_kind[KIND_NARROW16];
      stage_any <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && issue_valid) begin
      if (issue_multiply) begin
        stage_sum <= multiply_sum;
        stage_carry <= multiply_carry;
      end else if (issue_kind[KIND_NARROW16]) begin
        stage_sum <= {17'd0, round_bits};
        stage_carry <= '0;
      end else begin
        stage_sum <= {1'b0, simple_result};
        stage_carry <= '0;
      end
      stage_shift <= issue_b[4:0];
    end
  end

  // Step the random register after each use
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= LFSR_RESET;
    end else if (seed_write) begin
      lfsr <= seed;
    end else if (advance && issue_lfsr_step) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // Add the accumulator to the carry-save pair
  always_comb begin
    final_addend = {addend[31], addend};
    final_sum_bits = final_addend ^ stage_sum ^ stage_carry;
    final_carry_bits = ((final_addend & stage_sum) | (final_addend & stage_carry) | (stage_sum & stage_carry)) << 1;
    final_total = final_sum_bits + final_carry_bits;
  end

  // Saturate the accumulation to 32 bits
  always_comb begin
    if (final_total[32] != final_total[31]) begin
      saturated32 = final_total[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      saturated32 = final_total[31:0];
    end
  end

  // Narrow the rounded accumulator to 16 bits on an adder of its own, off the MAC path
  always_comb begin
    narrow_total = {accumulator[31], accumulator} + {17'd0, stage_sum[15:0]};
    narrow_shift16 = $signed(narrow_total) >>> stage_shift;
    if (!narrow_shift16[32] && narrow_shift16[31:15] != 17'd0) begin
      narrow_result16 = 32'h0000_7FFF;
    end else if (narrow_shift16[32] && narrow_shift16[31:15] != 17'h1FFFF) begin
      narrow_result16 = 32'hFFFF_8000;
    end else begin
      narrow_result16 = {{16{narrow_shift16[15]}}, narrow_shift16[15:0]};
    end
  end

  // Write the accumulator and the result
  assign accumulator_load = advance & (stage_mac | stage_macz);
  assign result_load = advance & stage_any;

  always_comb begin
    if (stage_mac) begin
      result_next = saturated32;
    end else if (stage_narrow16) begin
      result_next = narrow_result16;
    end else begin
      result_next = final_total[31:0];
    end
  end

  // Reset through the load enable so that synthesis can put each register behind a clock gate
  always_ff @(posedge clk) begin
    if (rst || accumulator_load) begin
      accumulator <= rst ? '0 : result_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || result_load) begin
      result <= rst ? '0 : result_next;
    end
  end

  // Hold the final adder's accumulator input in a register of its own: what the accumulator
  // will hold when the next final stage is a MAC, and 0 otherwise. The adder then starts from
  // flops, where gating the accumulator with stage_mac put an AND and a 33-way fanout first.
  assign mac_next = advance ? issue_kind[KIND_MAC] : stage_mac;

  always_ff @(posedge clk) begin
    if (rst || !mac_next) begin
      addend <= '0;
    end else if (accumulator_load) begin
      addend <= result_next;
    end else begin
      addend <= accumulator;
    end
  end

  assign busy = issue_valid | stage_any;

endmodule
