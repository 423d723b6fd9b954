// Twiddle and scaling factors

module teq_transform_factor (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        inverse,
  input  logic        last,
  input  logic [15:0] final_constant,
  input  logic [10:0] exponent,
  output logic [23:0] digits_real,
  output logic [23:0] digits_difference,
  output logic [23:0] digits_sum
);

  // Gate the factor pipeline with the lanes
  logic factor_clk;

  teq_icg u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  // Register the exponent beside the lane operands
  logic [10:0] exponent_q;

  always_ff @(posedge factor_clk) begin
    exponent_q <= exponent;
  end

  // Fold the exponent into one quadrant
  logic [1:0] quadrant;
  logic [8:0] folded;
  logic [1:0] quadrant_q;
  logic [8:0] index_q;

  always_comb begin
    if (exponent_q >= 11'd1296) begin
      quadrant = 2'd3;
      folded = 9'(exponent_q - 11'd1296);
    end else if (exponent_q >= 11'd864) begin
      quadrant = 2'd2;
      folded = 9'(exponent_q - 11'd864);
    end else if (exponent_q >= 11'd432) begin
      quadrant = 2'd1;
      folded = 9'(exponent_q - 11'd432);
    end else begin
      quadrant = 2'd0;
      folded = exponent_q[8:0];
    end
  end

  always_ff @(posedge factor_clk) begin
    quadrant_q <= quadrant;
    index_q <= folded;
  end

  // Look up the quarter wave
  logic [14:0] cos_value;
  logic [14:0] sin_value;
  logic [14:0] cos_q;
  logic [14:0] sin_q;
  logic [1:0]  quadrant_qq;

  teq_transform_twiddle u_twiddle (
    .index     (index_q),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  always_ff @(posedge factor_clk) begin
    cos_q <= cos_value;
    sin_q <= sin_value;
    quadrant_qq <= quadrant_q;
  end

  // Unfold the quadrant and apply the sign of the transform, F = C - sigma*j*S
  logic [14:0] real_magnitude;
  logic [14:0] imag_magnitude;
  logic        real_negative;
  logic        imag_negative;
  logic [15:0] real_signed;
  logic [15:0] imag_signed;
  logic [15:0] real_q;
  logic [15:0] imag_q;

  assign real_magnitude = quadrant_qq[0] ? sin_q : cos_q;
  assign imag_magnitude = quadrant_qq[0] ? cos_q : sin_q;
  assign real_negative = quadrant_qq == 2'd1 || quadrant_qq == 2'd2;
  assign imag_negative = quadrant_qq[1] ^ !inverse;

  assign real_signed = real_negative ? -{1'b0, real_magnitude} : {1'b0, real_magnitude};
  assign imag_signed = imag_negative ? -{1'b0, imag_magnitude} : {1'b0, imag_magnitude};

  always_ff @(posedge factor_clk) begin
    real_q <= last ? final_constant : real_signed;
    imag_q <= last ? 16'd0 : imag_signed;
  end

  // Form the three multiplier factors and their Booth digits
  logic [15:0] difference;
  logic [15:0] sum;
  logic [23:0] real_digits;
  logic [23:0] difference_digits;
  logic [23:0] sum_digits;

  teq_dft_adder #(.WIDTH(16)) u_add_difference (
    .a        (imag_q),
    .b        (~real_q),
    .carry_in (1'b1),
    .sum      (difference)
  );

  teq_dft_adder #(.WIDTH(16)) u_add_sum (
    .a        (real_q),
    .b        (imag_q),
    .carry_in (1'b0),
    .sum      (sum)
  );

  teq_dft_booth u_booth_real (
    .factor (real_q),
    .digits (real_digits)
  );

  teq_dft_booth u_booth_difference (
    .factor (difference),
    .digits (difference_digits)
  );

  teq_dft_booth u_booth_sum (
    .factor (sum),
    .digits (sum_digits)
  );

  always_ff @(posedge factor_clk) begin
    digits_real <= real_digits;
    digits_difference <= difference_digits;
    digits_sum <= sum_digits;
  end

endmodule
