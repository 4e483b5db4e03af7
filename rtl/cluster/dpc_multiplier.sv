// Signed 16x16 multiplier, carry-save output

module dpc_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [32:0] product_sum,
  output logic [32:0] product_carry
);

  // Booth rows are 17-bit fields placed at bit 2i. Each field's sign bit is inverted and
  // this constant, -(2^16 + 2^18 + ... + 2^30) mod 2^33, stands in for every sign extension.
  localparam logic [32:0] SIGN_CORRECTION = 33'h1_AAAB_0000;

  logic [16:0]      multiplicand_single;
  logic [16:0]      multiplicand_double;
  logic [16:0]      multiplier_bits;
  logic [7:0]       digit_single;
  logic [7:0]       digit_double;
  logic [7:0]       digit_negative;
  logic [7:0][16:0] field;
  logic [8:0][32:0] row;
  logic [5:0][32:0] level1;
  logic [3:0][32:0] level2;
  logic [2:0][32:0] level3;

  // Recode the multiplier in radix 4
  assign multiplier_bits = {multiplier, 1'b0};
  assign multiplicand_single = {multiplicand[15], multiplicand};
  assign multiplicand_double = {multiplicand, 1'b0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      digit_single[i] = multiplier_bits[2*i+1] ^ multiplier_bits[2*i];
      digit_double[i] = (multiplier_bits[2*i+2] & ~multiplier_bits[2*i+1] & ~multiplier_bits[2*i]) | (~multiplier_bits[2*i+2] & multiplier_bits[2*i+1] & multiplier_bits[2*i]);
      digit_negative[i] = multiplier_bits[2*i+2];
    end
  end

  // Select the partial products, ones' complement for negative digits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      field[i] = ({17{digit_single[i]}} & multiplicand_single) | ({17{digit_double[i]}} & multiplicand_double);
      field[i] = field[i] ^ {17{digit_negative[i]}};
    end
  end

  // Place the rows, with the +1 of each negative digit in the correction row
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row[i] = 33'({~field[i][16], field[i][15:0]}) << (2 * i);
    end
    row[8] = SIGN_CORRECTION;
    for (int i = 0; i < 8; i++) begin
      row[8][2*i] = digit_negative[i];
    end
  end

  // Reduce nine rows to two with 3:2 compressors
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2*g] = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
      level1[2*g+1] = majority(row[3*g], row[3*g+1], row[3*g+2]) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = majority(level1[3*g], level1[3*g+1], level1[3*g+2]) << 1;
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
    level3[2] = level2[3];
    product_sum = level3[0] ^ level3[1] ^ level3[2];
    product_carry = majority(level3[0], level3[1], level3[2]) << 1;
  end

  function automatic logic [32:0] majority(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

endmodule
