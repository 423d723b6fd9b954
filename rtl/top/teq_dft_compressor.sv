// Five-row compressor

module teq_dft_compressor (
  input  logic [33:0] row0,
  input  logic [33:0] row1,
  input  logic [33:0] row2,
  input  logic [33:0] row3,
  input  logic [33:0] row4,
  output logic [33:0] sum,
  output logic [33:0] carry
);

  logic [33:0] first_sum;
  logic [33:0] first_carry;
  logic [33:0] second_sum;
  logic [33:0] second_carry;

  // Reduce five rows to two in three full-adder levels
  assign first_sum = row0 ^ row1 ^ row2;
  assign first_carry = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
  assign second_sum = first_sum ^ first_carry ^ row3;
  assign second_carry = ((first_sum & first_carry) | (first_sum & row3) | (first_carry & row3)) << 1;
  assign sum = second_sum ^ second_carry ^ row4;
  assign carry = ((second_sum & second_carry) | (second_sum & row4) | (second_carry & row4)) << 1;

endmodule
