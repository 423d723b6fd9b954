// Reciprocal unit

module teq_recip (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request_valid,
  input  logic         request_bias,
  input  logic [2:0]   request_index,
  input  logic [2:0]   request_lane,
  input  logic         request_set,
  input  logic [17:0]  request_value,

  input  logic [31:0]  s2,
  input  logic [175:0] v,
  input  logic [175:0] om,

  output logic         pivot_valid,
  output logic         bias_valid,
  output logic [2:0]   result_lane,
  output logic [2:0]   result_index,
  output logic [10:0]  result_rm,
  output logic [3:0]   result_n,

  output logic         rho_valid,
  output logic         d_valid,
  output logic [2:0]   late_lane,
  output logic [2:0]   late_index,
  output logic [15:0]  late_value
);

  typedef struct packed {
    logic        valid;
    logic        bias;
    logic [2:0]  lane;
    logic [2:0]  index;
    logic        set;
  } tag_t;

  function automatic logic [3:0] leading_zeros(input logic [10:0] value);
    logic [3:0] count;
    count = 4'd10;
    for (int i = 0; i < 11; i++) begin
      if (value[i]) begin
        count = 4'(10 - i);
      end
    end
    return count;
  endfunction

  // One restoring step of the quotient
  function automatic logic [12:0] divide_step(input logic [11:0] remainder, input logic [10:0] divisor);
    logic [11:0] doubled;
    doubled = remainder << 1;
    if (doubled >= {1'b0, divisor}) begin
      return {doubled - {1'b0, divisor}, 1'b1};
    end
    return {doubled, 1'b0};
  endfunction

  // Three restoring steps at once: eight times the remainder against every multiple of the divisor
  function automatic logic [14:0] divide_digit(input logic [11:0] remainder, input logic [7:1][13:0] multiple);
    logic [14:0] scaled;
    logic [11:0] left;
    logic [2:0]  digit;
    scaled = 15'(remainder) << 3;
    left = scaled[11:0];
    digit = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if (scaled >= {1'b0, multiple[k]}) begin
        left = 12'(scaled - {1'b0, multiple[k]});
        digit = 3'(k);
      end
    end
    return {left, digit};
  endfunction

  // Multiples of a divisor for the digit steps
  function automatic logic [7:1][13:0] multiples(input logic [10:0] divisor);
    logic [13:0] single;
    single = 14'(divisor);
    return {(single << 3) - single, (single << 2) + (single << 1), (single << 2) + single, single << 2,
            (single << 1) + single, single << 1, single};
  endfunction

  // Round half up by a variable shift
  function automatic logic signed [31:0] round_shift(input logic signed [30:0] value,
                                                     input logic [3:0] shift);
    logic signed [31:0] partial;
    if (shift == 4'd0) begin
      return 32'(value);
    end
    partial = 32'(value) >>> (shift - 4'd1);
    return (partial + 32'sd1) >>> 1;
  endfunction

  // Bias: multiply om_k by beta_k
  tag_t        b1_tag;
  tag_t        b2_tag;
  tag_t        b3_tag;
  logic [10:0] om_k;
  logic [10:0] v_k;
  logic [14:0] b1_low;
  logic [14:0] b1_middle;
  logic [13:0] b1_high;
  logic [10:0] b1_v;
  logic [10:0] b1_beta;
  logic [10:0] b2_beta;
  logic [10:0] b3_beta;
  logic [21:0] b2_product;
  logic [10:0] b2_v;
  logic [10:0] b3_den;
  logic [22:0] b3_sum;
  logic [12:0] b3_rounded;

  // Pick v_k and om_k of the request's set
  logic [10:0] om_entry [16];
  logic [10:0] v_entry [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      om_entry[i] = om[11 * i +: 11];
      v_entry[i] = v[11 * i +: 11];
    end
  end

  assign om_k = om_entry[{request_set, request_index}];
  assign v_k = v_entry[{request_set, request_index}];

  // The request arrives late through the lane select, so the first stage forms three short partial
  // products and the second adds them
  always_ff @(posedge clk) begin
    b1_low <= om_k * request_value[3:0];
    b1_middle <= om_k * request_value[7:4];
    b1_high <= om_k * request_value[10:8];
    b1_v <= v_k;
    b2_product <= (22'(b1_high) << 8) + (22'(b1_middle) << 4) + 22'(b1_low);
    b2_v <= b1_v;
  end

  // Bias: form den_k and clamp it to 8 to 2047
  assign b3_sum = (23'(b2_v) << 11) + 23'(b2_product);
  assign b3_rounded = 13'((b3_sum + 23'd512) >> 10);

  always_ff @(posedge clk) begin
    if (b3_rounded > 13'd2047) begin
      b3_den <= 11'd2047;
    end else if (b3_rounded < 13'd8) begin
      b3_den <= 11'd8;
    end else begin
      b3_den <= b3_rounded[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_tag.valid <= 1'b0;
      b2_tag.valid <= 1'b0;
      b3_tag.valid <= 1'b0;
    end else begin
      b1_tag.valid <= request_valid & request_bias;
      b2_tag.valid <= b1_tag.valid;
      b3_tag.valid <= b2_tag.valid;
    end
    b1_tag.bias <= 1'b1;
    b1_tag.lane <= request_lane;
    b1_tag.index <= request_index;
    b1_tag.set <= request_set;
    b1_beta <= request_value[10:0];
    b2_tag.bias <= b1_tag.bias;
    b2_tag.lane <= b1_tag.lane;
    b2_tag.index <= b1_tag.index;
    b2_tag.set <= b1_tag.set;
    b2_beta <= b1_beta;
    b3_tag.bias <= b2_tag.bias;
    b3_tag.lane <= b2_tag.lane;
    b3_tag.index <= b2_tag.index;
    b3_tag.set <= b2_tag.set;
    b3_beta <= b2_beta;
  end

  // Take a pivot straight from the request, a bias term after its three stages. A pivot in Q(20,16)
  // lies in 2^7 to 2^18 - 1, and den_k joins it seven bits up, so both find their first one in bits 17:7.
  tag_t        q1_in_tag;
  logic [17:0] q1_in;
  logic [17:0] q1_in_factor;

  always_comb begin
    if (b3_tag.valid) begin
      q1_in_tag = b3_tag;
      q1_in = {b3_den, 7'd0};
      q1_in_factor = {7'd0, b3_beta};
    end else begin
      q1_in_tag.valid = request_valid & ~request_bias;
      q1_in_tag.bias = 1'b0;
      q1_in_tag.lane = request_lane;
      q1_in_tag.index = request_index;
      q1_in_tag.set = request_set;
      q1_in = request_value;
      q1_in_factor = request_value;
    end
  end

  // Normalize into 1024 to 2047 and take the first quotient bit
  tag_t        q1_tag;
  tag_t        q2_tag;
  tag_t        q3_tag;
  tag_t        q4_tag;
  logic [3:0]  q1_shift;
  logic [10:0] q1_normal;
  logic [12:0] q1_step;
  logic [7:1][13:0] q1_multiple;
  logic [11:0] q1_remainder;
  logic        q1_bits;
  logic [3:0]  q1_n;
  logic [17:0] q1_factor;
  logic [17:0] q2_factor;
  logic signed [18:0] q3_factor;
  logic signed [18:0] q4_factor;
  logic        q3_offset;
  logic        q4_offset;

  assign q1_shift = leading_zeros(q1_in[17:7]);
  assign q1_normal = 11'((q1_in << q1_shift) >> 7);
  assign q1_step = divide_step(12'd2048 - {1'b0, q1_normal}, q1_normal);

  always_ff @(posedge clk) begin
    q1_multiple <= multiples(q1_normal);
    q1_remainder <= q1_step[12:1];
    q1_bits <= q1_step[0];
    q1_n <= q1_shift;
    q1_factor <= q1_in_factor;
  end

  // Take s2 as the factor of a pivot when rho_j is at most 1/2. Above that take s2 - D_j, held at zero
  // or below, and form rho_j as 1 - (D_j - s2) / D_j to keep the few LSB of beta of a floored layer.
  logic [15:0]        q2_s2;
  logic signed [18:0] q2_excess;
  logic               q2_small;

  assign q2_s2 = s2[16 * q2_tag.set +: 16];
  assign q2_excess = 19'(q2_s2) - 19'(q2_factor);
  assign q2_small = {1'b0, q2_s2, 1'b0} <= q2_factor;

  // Three quotient bits a stage
  logic [7:1][13:0] q2_multiple;
  logic [11:0] q2_remainder;
  logic [3:0]  q2_bits;
  logic [3:0]  q2_n;
  logic [7:1][13:0] q3_multiple;
  logic [11:0] q3_remainder;
  logic [6:0]  q3_bits;
  logic [3:0]  q3_n;
  logic [10:0] q4_rm;
  logic [3:0]  q4_n;
  logic [14:0] a_digit;
  logic [14:0] b_digit;
  logic [14:0] c_digit;

  assign a_digit = divide_digit(q1_remainder, q1_multiple);
  assign b_digit = divide_digit(q2_remainder, q2_multiple);
  assign c_digit = divide_digit(q3_remainder, q3_multiple);

  always_ff @(posedge clk) begin
    q2_multiple <= q1_multiple;
    q2_remainder <= a_digit[14:3];
    q2_bits <= {q1_bits, a_digit[2:0]};
    q2_n <= q1_n;
    q2_factor <= q1_factor;
    q3_multiple <= q2_multiple;
    q3_remainder <= b_digit[14:3];
    q3_bits <= {q2_bits, b_digit[2:0]};
    q3_n <= q2_n;
    q3_offset <= ~q2_tag.bias & ~q2_small;
    if (q2_tag.bias) begin
      q3_factor <= 19'(q2_factor);
    end else if (q2_small) begin
      q3_factor <= 19'(q2_s2);
    end else if (q2_excess > 19'sd0) begin
      q3_factor <= '0;
    end else begin
      q3_factor <= q2_excess;
    end
    q4_rm <= {1'b1, q3_bits, c_digit[2:0]};
    q4_n <= q3_n;
    q4_factor <= q3_factor;
    q4_offset <= q3_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_tag.valid <= 1'b0;
      q2_tag.valid <= 1'b0;
      q3_tag.valid <= 1'b0;
      q4_tag.valid <= 1'b0;
    end else begin
      q1_tag.valid <= q1_in_tag.valid;
      q2_tag.valid <= q1_tag.valid;
      q3_tag.valid <= q2_tag.valid;
      q4_tag.valid <= q3_tag.valid;
    end
    q1_tag.bias <= q1_in_tag.bias;
    q1_tag.lane <= q1_in_tag.lane;
    q1_tag.index <= q1_in_tag.index;
    q1_tag.set <= q1_in_tag.set;
    q2_tag.bias <= q1_tag.bias;
    q2_tag.lane <= q1_tag.lane;
    q2_tag.index <= q1_tag.index;
    q2_tag.set <= q1_tag.set;
    q3_tag.bias <= q2_tag.bias;
    q3_tag.lane <= q2_tag.lane;
    q3_tag.index <= q2_tag.index;
    q3_tag.set <= q2_tag.set;
    q4_tag.bias <= q3_tag.bias;
    q4_tag.lane <= q3_tag.lane;
    q4_tag.index <= q3_tag.index;
    q4_tag.set <= q3_tag.set;
  end

  assign pivot_valid = q4_tag.valid & ~q4_tag.bias;
  assign bias_valid = q4_tag.valid & q4_tag.bias;
  assign result_lane = q4_tag.lane;
  assign result_index = q4_tag.index;
  assign result_rm = q4_rm;
  assign result_n = q4_n;

  // Multiply rm by s2 for rho, or by s2 - D adding 2^(28-n), or rm' by beta for d, in three partial
  // products
  tag_t        q5_tag;
  tag_t        q6_tag;
  logic signed [17:0] q5_low;
  logic signed [17:0] q5_middle;
  logic signed [17:0] q5_high;
  logic signed [30:0] q5_offset;
  logic [3:0]  q5_n;
  logic signed [30:0] q6_product;
  logic [3:0]  q6_n;
  logic [3:0]  q7_shift;
  logic signed [31:0] q7_rounded;

  always_ff @(posedge clk) begin
    q5_low <= $signed({1'b0, q4_rm}) * $signed({1'b0, q4_factor[5:0]});
    q5_middle <= $signed({1'b0, q4_rm}) * $signed({1'b0, q4_factor[11:6]});
    q5_high <= $signed({1'b0, q4_rm}) * $signed(q4_factor[18:12]);
    q5_offset <= q4_offset ? 31'sd1 <<< (5'd28 - 5'(q4_n)) : 31'sd0;
    q5_n <= q4_n;
    q6_product <= q5_offset + (31'(q5_high) <<< 12) + (31'(q5_middle) <<< 6) + 31'(q5_low);
    q6_n <= q5_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q5_tag.valid <= 1'b0;
      q6_tag.valid <= 1'b0;
    end else begin
      q5_tag.valid <= q4_tag.valid;
      q6_tag.valid <= q5_tag.valid;
    end
    q5_tag.bias <= q4_tag.bias;
    q5_tag.lane <= q4_tag.lane;
    q5_tag.index <= q4_tag.index;
    q5_tag.set <= q4_tag.set;
    q6_tag.bias <= q5_tag.bias;
    q6_tag.lane <= q5_tag.lane;
    q6_tag.index <= q5_tag.index;
    q6_tag.set <= q5_tag.set;
  end

  // Round rho to 12 - n bits, d to 7 - n' bits
  assign q7_shift = q6_tag.bias ? 4'd7 - q6_n : 4'd12 - q6_n;
  assign q7_rounded = round_shift(q6_product, q7_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rho_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      rho_valid <= q6_tag.valid & ~q6_tag.bias;
      d_valid <= q6_tag.valid & q6_tag.bias;
    end
    late_lane <= q6_tag.lane;
    late_index <= q6_tag.index;
    if (q6_tag.bias && q7_rounded > 32'sd32767) begin
      late_value <= 16'd32767;
    end else if (q7_rounded > 32'sd65535) begin
      late_value <= 16'hffff;
    end else if (q7_rounded < 32'sd0) begin
      late_value <= '0;
    end else begin
      late_value <= q7_rounded[15:0];
    end
  end

endmodule
