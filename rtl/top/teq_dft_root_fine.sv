// Radix-3 fine product

module teq_dft_root_fine (
  input  logic [16:0] difference,
  output logic [23:0] product
);

  // Form 38*d as 32*d + 4*d + 2*d
  logic [23:0] extended;
  logic [23:0] rows [3];
  logic [23:0] partial_sum;
  logic [23:0] partial_carry;

  assign extended = 24'($signed(difference));
  assign rows[0] = extended << 5;
  assign rows[1] = extended << 2;
  assign rows[2] = extended << 1;

  assign partial_sum = rows[0] ^ rows[1] ^ rows[2];
  assign partial_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;

  teq_dft_adder #(.WIDTH(24)) u_add (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .sum      (product)
  );

endmodule
