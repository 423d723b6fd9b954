// Transform lane

module teq_transform_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        inverse,
  input  logic        radix2,
  input  logic        radix3,
  input  logic [1:0]  output_index,
  input  logic [31:0] x0,
  input  logic [31:0] x1,
  input  logic [31:0] x2,
  input  logic [31:0] x3,
  input  logic [23:0] digits_real,
  input  logic [23:0] digits_difference,
  input  logic [23:0] digits_sum,
  output logic [31:0] y
);

  // Gate the whole lane with the pipeline's advance
  logic lane_clk;

  teq_icg u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Carry the pass settings along the stages, so that each stage has its own copy to fan out
  logic radix2_first;
  logic radix3_first;
  logic radix3_second;
  logic radix3_third;
  logic radix3_fourth;
  logic inverse_first;
  logic inverse_second;
  logic inverse_third;
  logic inverse_fourth;

  always_ff @(posedge lane_clk) begin
    radix2_first <= radix2;
    radix3_first <= radix3;
    radix3_second <= radix3_first;
    radix3_third <= radix3_second;
    radix3_fourth <= radix3_third;
    inverse_first <= inverse;
    inverse_second <= inverse_first;
    inverse_third <= inverse_second;
    inverse_fourth <= inverse_third;
  end

  // Register the operands and decode the first level's controls on the way in
  logic [1:0]  position_in;
  logic [31:0] slot0_q;
  logic [31:0] slot1_q;
  logic [31:0] slot2_q;
  logic [31:0] slot3_q;
  logic [1:0]  position;
  logic        u_subtract;
  logic        w_subtract;

  // Radix 2 runs on the radix-4 path with outputs 0 and 2
  assign position_in = radix2 ? {output_index[0], 1'b0} : output_index;

  always_ff @(posedge lane_clk) begin
    slot0_q <= x0;
    slot1_q <= x1;
    slot2_q <= x2;
    slot3_q <= x3;
    position <= position_in;
    u_subtract <= radix3 || position_in[0];
    w_subtract <= !radix3 && position_in[0];
  end

  // Add the first level
  logic [31:0] u_left;
  logic [31:0] u_right;
  logic [31:0] w_right;
  logic [16:0] u_re;
  logic [16:0] u_im;
  logic [16:0] w_re;
  logic [16:0] w_im;

  assign u_left = radix3_first ? slot1_q : slot0_q;
  assign u_right = radix2_first ? 32'd0 : slot2_q;
  assign w_right = radix3_first ? slot2_q : (radix2_first ? 32'd0 : slot3_q);

  teq_dft_adder #(.WIDTH(17)) u_add_u_re (
    .a        (17'($signed(u_left[15:0]))),
    .b        (17'($signed(u_right[15:0])) ^ {17{u_subtract}}),
    .carry_in (u_subtract),
    .sum      (u_re)
  );

  teq_dft_adder #(.WIDTH(17)) u_add_u_im (
    .a        (17'($signed(u_left[31:16]))),
    .b        (17'($signed(u_right[31:16])) ^ {17{u_subtract}}),
    .carry_in (u_subtract),
    .sum      (u_im)
  );

  teq_dft_adder #(.WIDTH(17)) u_add_w_re (
    .a        (17'($signed(slot1_q[15:0]))),
    .b        (17'($signed(w_right[15:0])) ^ {17{w_subtract}}),
    .carry_in (w_subtract),
    .sum      (w_re)
  );

  teq_dft_adder #(.WIDTH(17)) u_add_w_im (
    .a        (17'($signed(slot1_q[31:16]))),
    .b        (17'($signed(w_right[31:16])) ^ {17{w_subtract}}),
    .carry_in (w_subtract),
    .sum      (w_im)
  );

  logic [16:0] u_re_q;
  logic [16:0] u_im_q;
  logic [16:0] w_re_q;
  logic [16:0] w_im_q;
  logic [15:0] x0_re_q;
  logic [15:0] x0_im_q;
  logic [1:0]  position_q;
  logic        rotate_q;
  logic        double_q;
  logic        main_subtract_q;

  // Decode the second level's controls a stage early
  always_ff @(posedge lane_clk) begin
    u_re_q <= u_re;
    u_im_q <= u_im;
    w_re_q <= w_re;
    w_im_q <= w_im;
    x0_re_q <= slot0_q[15:0];
    x0_im_q <= slot0_q[31:16];
    position_q <= position;
    rotate_q <= !radix3_first && position[0];
    double_q <= radix3_first && position == 2'd0;
    if (radix3_first) begin
      main_subtract_q <= position != 2'd0;
    end else begin
      main_subtract_q <= (position == 2'd2) || (position == 2'd1 && !inverse_first) || (position == 2'd3 && inverse_first);
    end
  end

  // Add the second level
  logic [18:0] first_re;
  logic [18:0] first_im;
  logic [18:0] second_re;
  logic [18:0] second_im;
  logic [18:0] main_re;
  logic [18:0] main_im;
  logic        main_carry_re;

  always_comb begin
    first_re = radix3_second ? 19'($signed(x0_re_q)) << 1 : 19'($signed(u_re_q));
    first_im = radix3_second ? 19'($signed(x0_im_q)) << 1 : 19'($signed(u_im_q));
    if (double_q) begin
      second_re = 19'($signed(w_re_q)) << 1;
      second_im = 19'($signed(w_im_q)) << 1;
    end else if (rotate_q) begin
      second_re = ~19'($signed(w_im_q));
      second_im = 19'($signed(w_re_q));
    end else begin
      second_re = 19'($signed(w_re_q));
      second_im = 19'($signed(w_im_q));
    end
  end

  // Negating j*w costs one extra carry, which cancels against the subtraction when both apply
  assign main_carry_re = main_subtract_q ^ rotate_q;

  teq_dft_adder #(.WIDTH(19)) u_add_main_re (
    .a        (first_re),
    .b        (second_re ^ {19{main_subtract_q}}),
    .carry_in (main_carry_re),
    .sum      (main_re)
  );

  teq_dft_adder #(.WIDTH(19)) u_add_main_im (
    .a        (first_im),
    .b        (second_im ^ {19{main_subtract_q}}),
    .carry_in (main_subtract_q),
    .sum      (main_im)
  );

  // Start the radix-3 constant product, 28378*d + 8192 being 256*(111*d + 32) - 38*d
  logic [23:0] coarse_re;
  logic [23:0] coarse_im;
  logic [23:0] fine_re;
  logic [23:0] fine_im;

  teq_dft_root_coarse u_coarse_re (
    .difference (u_re_q),
    .product    (coarse_re)
  );

  teq_dft_root_coarse u_coarse_im (
    .difference (u_im_q),
    .product    (coarse_im)
  );

  teq_dft_root_fine u_fine_re (
    .difference (u_re_q),
    .product    (fine_re)
  );

  teq_dft_root_fine u_fine_im (
    .difference (u_im_q),
    .product    (fine_im)
  );

  logic [18:0] main_re_q;
  logic [18:0] main_im_q;
  logic [23:0] coarse_re_q;
  logic [23:0] coarse_im_q;
  logic [23:0] fine_re_q;
  logic [23:0] fine_im_q;
  logic [1:0]  position_qq;

  always_ff @(posedge lane_clk) begin
    main_re_q <= main_re;
    main_im_q <= main_im;
    coarse_re_q <= coarse_re;
    coarse_im_q <= coarse_im;
    fine_re_q <= fine_re;
    fine_im_q <= fine_im;
    position_qq <= position_q;
  end

  // Finish the constant product, keeping bits 14 and up
  logic [31:0] fine_re_negated;
  logic [31:0] fine_im_negated;
  logic        root_carry_re;
  logic        root_carry_im;
  logic [17:0] root_re;
  logic [17:0] root_im;

  assign fine_re_negated = ~32'($signed(fine_re_q));
  assign fine_im_negated = ~32'($signed(fine_im_q));

  teq_dft_carry #(.WIDTH(14)) u_root_carry_re (
    .a         ({coarse_re_q[5:0], 8'd0}),
    .b         (fine_re_negated[13:0]),
    .carry_in  (1'b1),
    .carry_out (root_carry_re)
  );

  teq_dft_carry #(.WIDTH(14)) u_root_carry_im (
    .a         ({coarse_im_q[5:0], 8'd0}),
    .b         (fine_im_negated[13:0]),
    .carry_in  (1'b1),
    .carry_out (root_carry_im)
  );

  teq_dft_adder #(.WIDTH(18)) u_add_root_re (
    .a        (coarse_re_q[23:6]),
    .b        (fine_re_negated[31:14]),
    .carry_in (root_carry_re),
    .sum      (root_re)
  );

  teq_dft_adder #(.WIDTH(18)) u_add_root_im (
    .a        (coarse_im_q[23:6]),
    .b        (fine_im_negated[31:14]),
    .carry_in (root_carry_im),
    .sum      (root_im)
  );

  logic [18:0] main_re_qq;
  logic [18:0] main_im_qq;
  logic [17:0] s_re_q;
  logic [17:0] s_im_q;
  logic [1:0]  position_qqq;

  always_ff @(posedge lane_clk) begin
    main_re_qq <= main_re_q;
    main_im_qq <= main_im_q;
    s_re_q <= root_re;
    s_im_q <= root_im;
    position_qqq <= position_qq;
  end

  // Rotate for radix 3, add the rounding constant and halve
  logic        rotate;
  logic        rotation_subtract;
  logic [18:0] rotation_re;
  logic [18:0] rotation_im;
  logic        negate_re;
  logic        negate_im;
  logic [18:0] rounding;
  logic [18:0] rows_re [2];
  logic [18:0] rows_im [2];
  logic [17:0] total_re;
  logic [17:0] total_im;

  assign rotate = radix3_fourth && position_qqq != 2'd0;
  assign rotation_subtract = (position_qqq == 2'd1) ^ inverse_fourth;
  assign negate_re = rotate && !rotation_subtract;
  assign negate_im = rotate && rotation_subtract;
  assign rotation_re = rotate ? 19'($signed(s_im_q)) ^ {19{negate_re}} : 19'd0;
  assign rotation_im = rotate ? 19'($signed(s_re_q)) ^ {19{negate_im}} : 19'd0;
  assign rounding = radix3_fourth ? 19'd2 : 19'd1;

  assign rows_re[0] = main_re_qq ^ rotation_re ^ rounding;
  assign rows_re[1] = ((main_re_qq & rotation_re) | (main_re_qq & rounding) | (rotation_re & rounding)) << 1;
  assign rows_im[0] = main_im_qq ^ rotation_im ^ rounding;
  assign rows_im[1] = ((main_im_qq & rotation_im) | (main_im_qq & rounding) | (rotation_im & rounding)) << 1;

  // Add from bit 1, because bit 0 is dropped and carries only when the row and the carry in are both set
  teq_dft_adder #(.WIDTH(18)) u_add_total_re (
    .a        (rows_re[0][18:1]),
    .b        (rows_re[1][18:1]),
    .carry_in (rows_re[0][0] && negate_re),
    .sum      (total_re)
  );

  teq_dft_adder #(.WIDTH(18)) u_add_total_im (
    .a        (rows_im[0][18:1]),
    .b        (rows_im[1][18:1]),
    .carry_in (rows_im[0][0] && negate_im),
    .sum      (total_im)
  );

  logic [16:0] v_re_q;
  logic [16:0] v_im_q;

  always_ff @(posedge lane_clk) begin
    v_re_q <= radix3_fourth ? total_re[17:1] : total_re[16:0];
    v_im_q <= radix3_fourth ? total_im[17:1] : total_im[16:0];
  end

  // Form the multiplier operands
  logic [17:0] operand_sum;
  logic [17:0] operand_sum_q;
  logic [17:0] operand_re_q;
  logic [17:0] operand_im_q;

  teq_dft_adder #(.WIDTH(18)) u_add_operand (
    .a        (18'($signed(v_re_q))),
    .b        (18'($signed(v_im_q))),
    .carry_in (1'b0),
    .sum      (operand_sum)
  );

  always_ff @(posedge lane_clk) begin
    operand_sum_q <= operand_sum;
    operand_re_q <= 18'($signed(v_re_q));
    operand_im_q <= 18'($signed(v_im_q));
  end

  // Take a copy of the Booth digits in each lane, to keep their fanout inside the lane
  logic [23:0] digits_real_q;
  logic [23:0] digits_difference_q;
  logic [23:0] digits_sum_q;

  always_ff @(posedge lane_clk) begin
    digits_real_q <= digits_real;
    digits_difference_q <= digits_difference;
    digits_sum_q <= digits_sum;
  end

  // Multiply in carry-save form
  logic [33:0] product_sum_a;
  logic [33:0] product_carry_a;
  logic [33:0] product_sum_b;
  logic [33:0] product_carry_b;
  logic [33:0] product_sum_c;
  logic [33:0] product_carry_c;

  teq_dft_product u_product_a (
    .multiplicand (operand_sum_q),
    .digits       (digits_real_q),
    .sum          (product_sum_a),
    .carry        (product_carry_a)
  );

  teq_dft_product u_product_b (
    .multiplicand (operand_re_q),
    .digits       (digits_difference_q),
    .sum          (product_sum_b),
    .carry        (product_carry_b)
  );

  teq_dft_product u_product_c (
    .multiplicand (operand_im_q),
    .digits       (digits_sum_q),
    .sum          (product_sum_c),
    .carry        (product_carry_c)
  );

  logic [33:0] product_sum_a_q;
  logic [33:0] product_carry_a_q;
  logic [33:0] product_sum_b_q;
  logic [33:0] product_carry_b_q;
  logic [33:0] product_sum_c_q;
  logic [33:0] product_carry_c_q;

  always_ff @(posedge lane_clk) begin
    product_sum_a_q <= product_sum_a;
    product_carry_a_q <= product_carry_a;
    product_sum_b_q <= product_sum_b;
    product_carry_b_q <= product_carry_b;
    product_sum_c_q <= product_sum_c;
    product_carry_c_q <= product_carry_c;
  end

  // Combine the products with the rounding constant and keep the carry into bit 14
  localparam logic [33:0] ROUNDING = 34'd8192;

  // Subtract product c by inverting both of its rows, adding the two missing ones with the rounding
  localparam logic [33:0] ROUNDING_NEGATED = 34'd8194;

  logic [33:0] real_sum;
  logic [33:0] real_carry;
  logic [33:0] imag_sum;
  logic [33:0] imag_carry;
  logic        real_low_carry;
  logic        imag_low_carry;

  teq_dft_compressor u_real_rows (
    .row0  (product_sum_a_q),
    .row1  (product_carry_a_q),
    .row2  (~product_sum_c_q),
    .row3  (~product_carry_c_q),
    .row4  (ROUNDING_NEGATED),
    .sum   (real_sum),
    .carry (real_carry)
  );

  teq_dft_compressor u_imag_rows (
    .row0  (product_sum_a_q),
    .row1  (product_carry_a_q),
    .row2  (product_sum_b_q),
    .row3  (product_carry_b_q),
    .row4  (ROUNDING),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  teq_dft_carry #(.WIDTH(14)) u_real_low (
    .a         (real_sum[13:0]),
    .b         (real_carry[13:0]),
    .carry_in  (1'b0),
    .carry_out (real_low_carry)
  );

  teq_dft_carry #(.WIDTH(14)) u_imag_low (
    .a         (imag_sum[13:0]),
    .b         (imag_carry[13:0]),
    .carry_in  (1'b0),
    .carry_out (imag_low_carry)
  );

  logic [19:0] real_high_sum_q;
  logic [19:0] real_high_carry_q;
  logic [19:0] imag_high_sum_q;
  logic [19:0] imag_high_carry_q;
  logic        real_low_carry_q;
  logic        imag_low_carry_q;

  always_ff @(posedge lane_clk) begin
    real_high_sum_q <= real_sum[33:14];
    real_high_carry_q <= real_carry[33:14];
    imag_high_sum_q <= imag_sum[33:14];
    imag_high_carry_q <= imag_carry[33:14];
    real_low_carry_q <= real_low_carry;
    imag_low_carry_q <= imag_low_carry;
  end

  // Add the high halves and saturate to 16 bits
  logic [19:0] result_re;
  logic [19:0] result_im;

  teq_dft_adder #(.WIDTH(20)) u_add_result_re (
    .a        (real_high_sum_q),
    .b        (real_high_carry_q),
    .carry_in (real_low_carry_q),
    .sum      (result_re)
  );

  teq_dft_adder #(.WIDTH(20)) u_add_result_im (
    .a        (imag_high_sum_q),
    .b        (imag_high_carry_q),
    .carry_in (imag_low_carry_q),
    .sum      (result_im)
  );

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (!value[19] && value[18:15] != 4'b0000) begin
      return 16'h7fff;
    end
    if (value[19] && value[18:15] != 4'b1111) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign y = {saturate(result_im), saturate(result_re)};

endmodule
