// Radix-3 coarse product

module teq_dft_root_coarse (
  input  logic [16:0] difference,
  output logic [23:0] product
);

  // Form 111*d + 32 as 128*d - 16*d - d + 32, each negation adding one
  logic [23:0] extended;
  logic [23:0] rows [3];
  logic [23:0] first_sum;
  logic [23:0] first_carry;
  logic [23:0] second_sum;
  logic [23:0] second_carry;

  localparam logic [23:0] CONSTANT = 24'd34;

  assign extended = 24'($signed(difference));
  assign rows[0] = extended << 7;
  assign rows[1] = ~(extended << 4);
  assign rows[2] = ~extended;

  assign first_sum = rows[0] ^ rows[1] ^ rows[2];
  assign first_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ CONSTANT;
  assign second_carry = ((first_sum & first_carry) | (first_sum & CONSTANT) | (first_carry & CONSTANT)) << 1;

  teq_dft_adder #(.WIDTH(24)) u_add (
    .a        (second_sum),
    .b        (second_carry),
    .carry_in (1'b0),
    .sum      (product)
  );

endmodule
