// Booth product in carry-save form

module teq_dft_product (
  input  logic [17:0] multiplicand,
  input  logic [23:0] digits,
  output logic [33:0] sum,
  output logic [33:0] carry
);

  logic [33:0] rows [9];
  logic [33:0] level1_sum [3];
  logic [33:0] level1_carry [3];
  logic [33:0] level2_sum [2];
  logic [33:0] level2_carry [2];
  logic [33:0] level3_sum;
  logic [33:0] level3_carry;

  // Add back the sign weights that the rows drop, -(2^19 + 2^21 + ... + 2^33) modulo 2^34
  localparam logic [33:0] SIGN_WEIGHTS = 34'h155580000;

  function automatic logic [33:0] majority(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Form radix-4 Booth rows of 20 bits with the sign bit inverted, negated rows completed by the last row
  always_comb begin
    rows[8] = SIGN_WEIGHTS;
    for (int i = 0; i < 8; i++) begin
      logic [19:0] magnitude;
      logic [19:0] value;
      magnitude = digits[8+i] ? 20'($signed(multiplicand)) : (digits[i] ? 20'($signed(multiplicand)) << 1 : 20'd0);
      value = digits[16+i] ? ~magnitude : magnitude;
      rows[i] = 34'({!value[19], value[18:0]}) << (2 * i);
      rows[8][2*i] = digits[16+i];
    end
  end

  // Reduce nine rows to two
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1_sum[i] = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      level1_carry[i] = majority(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
  end

  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = majority(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = majority(level1_carry[1], level1_sum[2], level1_carry[2]);

  assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = majority(level2_sum[0], level2_carry[0], level2_sum[1]);

  assign sum = level3_sum ^ level3_carry ^ level2_carry[1];
  assign carry = majority(level3_sum, level3_carry, level2_carry[1]);

endmodule
