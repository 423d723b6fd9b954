// Demapper datapath

module teq_demap_datapath (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,

  input  logic               in_valid,
  input  logic        [63:0] in_symbols,
  input  logic        [3:0]  in_codes,
  input  logic               in_final,

  input  logic               setup_valid,
  input  logic        [3:0]  setup_codes,
  input  logic        [45:0] setup_ratios,

  output logic               beat_valid,
  output logic       [127:0] beat_data,
  output logic               beat_last
);

  localparam logic [1:0] MODE_LLR = 2'd0;
  localparam logic [1:0] MODE_SLOPE = 2'd1;
  localparam logic [1:0] MODE_STEP = 2'd2;
  localparam logic [1:0] MODE_STEP_QPSK = 2'd3;

  // Lanes 0 and 1 take the real and imaginary parts of the even layer, lanes 2 and 3 those of the odd one.
  // The stage flags, the tags and the fold stages are packed arrays. Synthesis infers unpacked ones as
  // memories and may widen them to fewer, wider words, and then their flops lose the names of the RTL.
  logic [9:1]           valid;
  logic [9:1]           last;
  logic [4:1]           setup;
  logic [1:0][9:1][1:0] code;
  logic [3:0][4:1][1:0] mode;

  logic [21:0]        slope_ring [2][4];
  logic [15:0]        step_ring  [2][4];

  logic        [1:0]  setup_code [2];
  logic        [22:0] setup_ratio [2];
  logic signed [15:0] operand_a [4];
  logic        [22:0] operand_b [4];
  logic        [1:0]  mode_now [4];
  logic signed [15:0] stage1_a [4];
  logic        [23:0] stage1_b [4];
  logic [3:0][21:6]   partial0;
  logic [3:0][21:0]   partial1;
  logic [3:0][21:0]   partial2;
  logic [3:0][20:0]   partial3;
  logic signed [28:0] round_constant [4];
  logic signed [28:6] sum_low [4];
  logic signed [28:0] sum_high [4];
  logic signed [16:0] low_shifted [4];
  logic        [14:0] lower_sum [4];
  logic        [13:0] lower [4];
  logic               carry [4];
  logic signed [14:0] upper_high [4];
  logic signed [2:0]  upper_low [4];
  logic signed [14:0] upper [4];
  logic signed [28:0] product [4];
  logic signed [21:0] result [4];

  logic [3:0][8:5][20:0] lambda;
  logic [1:0][7:5][15:0] step;
  logic [3:0][9:6][7:0]  llr0;
  logic [3:0][9:7][7:0]  llr1;
  logic [3:0][9:8][7:0]  llr2;
  logic [3:0][7:0]       llr3;
  logic        [31:0] lane_bytes [4];

  // Round to Q(8,2) and saturate
  function automatic logic signed [7:0] saturate(input logic signed [20:0] value);
    logic signed [18:0] rounded;
    rounded = 19'((22'(value) + 22'sd2) >>> 2);
    if (rounded > 19'sd127) begin
      return 8'sd127;
    end else if (rounded < -19'sd128) begin
      return -8'sd128;
    end else begin
      return rounded[7:0];
    end
  endfunction

  // Subtract the magnitude from the step at weight 2^shift
  function automatic logic signed [20:0] fold(input logic [15:0] step_value, input logic [1:0] shift,
                                              input logic signed [20:0] value);
    logic signed [20:0] offset;
    offset = 21'(signed'({1'b0, step_value}) <<< shift);
    return value[20] ? offset + value : offset - value;
  endfunction

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 9; s++) begin
        valid[s] <= 1'b0;
      end
      for (int s = 1; s <= 4; s++) begin
        setup[s] <= 1'b0;
      end
    end else if (advance) begin
      valid[1] <= in_valid;
      setup[1] <= setup_valid;
      for (int s = 2; s <= 9; s++) begin
        valid[s] <= valid[s-1];
      end
      for (int s = 2; s <= 4; s++) begin
        setup[s] <= setup[s-1];
      end
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    if (advance) begin
      last[1] <= in_final;
      for (int s = 2; s <= 9; s++) begin
        last[s] <= last[s-1];
      end
      for (int k = 0; k < 2; k++) begin
        code[k][1] <= in_codes[2*k +: 2];
        for (int s = 2; s <= 9; s++) begin
          code[k][s] <= code[k][s-1];
        end
      end
      for (int d = 0; d < 4; d++) begin
        mode[d][1] <= mode_now[d];
        for (int s = 2; s <= 4; s++) begin
          mode[d][s] <= mode[d][s-1];
        end
      end
    end
  end

  // Choose the operands: a symbol times its layer's slope, or in setup the slope and the step of
  // each layer of the pair
  for (genvar k = 0; k < 2; k++) begin : g_setup
    assign setup_code[k] = setup_codes[2*k +: 2];
    assign setup_ratio[k] = setup_ratios[23*k +: 23];
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      operand_a[d] = in_symbols[16*d +: 16];
      operand_b[d] = {1'b0, slope_ring[d/2][0]};
      mode_now[d] = MODE_LLR;
      if (setup_valid && d % 2 == 0) begin
        case (setup_code[d/2])
          2'd0: operand_a[d] = 16'sd23170;
          2'd1: operand_a[d] = 16'sd10362;
          2'd2: operand_a[d] = 16'sd5056;
          default: operand_a[d] = 16'sd2513;
        endcase
        operand_b[d] = setup_ratio[d/2];
        mode_now[d] = MODE_SLOPE;
      end else if (setup_valid) begin
        case (setup_code[d/2])
          2'd0: operand_a[d] = 16'sd16384;
          2'd1: operand_a[d] = 16'sd26214;
          2'd2: operand_a[d] = 16'sd6242;
          default: operand_a[d] = 16'sd1542;
        endcase
        operand_b[d] = setup_ratio[d/2] - 23'd4096;
        mode_now[d] = setup_code[d/2] == 2'd0 ? MODE_STEP_QPSK : MODE_STEP;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int d = 0; d < 4; d++) begin
        stage1_a[d] <= operand_a[d];
        stage1_b[d] <= {1'b0, operand_b[d]};
      end
    end
  end

  // Multiply in four 6-bit slices of the unsigned operand
  function automatic logic signed [21:0] slice_product(input logic signed [15:0] a, input logic [5:0] b);
    return 22'(a) * 22'(signed'({1'b0, b}));
  endfunction

  // Register only the product bits that reach the sum. The low six bits of slice 0 add to zeros and
  // carry nothing, and slice 3 has at most five bits, since the top bit of the operand is zero.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int d = 0; d < 4; d++) begin
        partial0[d] <= 16'(slice_product(stage1_a[d], stage1_b[d][5:0]) >>> 6);
        partial1[d] <= slice_product(stage1_a[d], stage1_b[d][11:6]);
        partial2[d] <= slice_product(stage1_a[d], stage1_b[d][17:12]);
        partial3[d] <= 21'(slice_product(stage1_a[d], stage1_b[d][23:18]));
      end
    end
  end

  // Add the slices in pairs, with the rounding constant of each mode in the low pair
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      case (mode[d][2])
        MODE_LLR: round_constant[d] = 29'sd131072;
        MODE_SLOPE: round_constant[d] = 29'sd16384;
        MODE_STEP: round_constant[d] = 29'sd8388608;
        default: round_constant[d] = 29'sd1048576;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int d = 0; d < 4; d++) begin
        sum_low[d] <= 23'(signed'(partial0[d])) + 23'(signed'(partial1[d])) + 23'(round_constant[d] >>> 6);
        sum_high[d] <= 29'(signed'(partial2[d])) + (29'(signed'(partial3[d])) <<< 6);
      end
    end
  end

  // Add the pairs above bit 12 in two parts, since the high pair has no bits below it
  for (genvar d = 0; d < 4; d++) begin : g_split
    assign low_shifted[d] = 17'(sum_low[d] >>> 6);
    assign lower_sum[d] = 15'(low_shifted[d][13:0]) + 15'(sum_high[d][13:0]);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int d = 0; d < 4; d++) begin
        lower[d] <= lower_sum[d][13:0];
        carry[d] <= lower_sum[d][14];
        upper_high[d] <= sum_high[d][28:14];
        upper_low[d] <= low_shifted[d][16:14];
      end
    end
  end

  // Drop the fraction of each mode, from bit 12 of the product
  for (genvar d = 0; d < 4; d++) begin : g_result
    assign upper[d] = upper_high[d] + 15'(upper_low[d]) + 15'(carry[d]);
    assign product[d] = {upper[d], lower[d]};

    always_comb begin
      case (mode[d][4])
        MODE_LLR: result[d] = 22'(product[d] >>> 6);
        MODE_SLOPE: result[d] = 22'(product[d] >>> 3);
        MODE_STEP: result[d] = 22'(product[d] >>> 12);
        default: result[d] = 22'(product[d] >>> 9);
      endcase
    end
  end

  // Keep the slopes and the steps in rings of layer pairs. Setup fills them in pair order, and each
  // ring turns by one pair when a beat reads its head.
  for (genvar k = 0; k < 2; k++) begin : g_ring
    always_ff @(posedge clk) begin
      if (advance && setup[4]) begin
        for (int i = 0; i < 3; i++) begin
          slope_ring[k][i] <= slope_ring[k][i+1];
        end
        slope_ring[k][3] <= result[2*k];
      end else if (advance && in_valid) begin
        for (int i = 0; i < 3; i++) begin
          slope_ring[k][i] <= slope_ring[k][i+1];
        end
        slope_ring[k][3] <= slope_ring[k][0];
      end
    end

    always_ff @(posedge clk) begin
      if (advance && setup[4]) begin
        for (int i = 0; i < 3; i++) begin
          step_ring[k][i] <= step_ring[k][i+1];
        end
        step_ring[k][3] <= result[2*k+1][15:0];
      end else if (advance && valid[4]) begin
        for (int i = 0; i < 3; i++) begin
          step_ring[k][i] <= step_ring[k][i+1];
        end
        step_ring[k][3] <= step_ring[k][0];
      end
    end
  end

  // Fold the magnitude once a stage, with the step of the lane's layer at weight 2^(B-j)
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 2; k++) begin
        step[k][5] <= step_ring[k][0];
        step[k][6] <= step[k][5];
        step[k][7] <= step[k][6];
      end
      for (int d = 0; d < 4; d++) begin
        lambda[d][5] <= result[d][20:0];
        lambda[d][6] <= fold(step[d/2][5], code[d/2][5], lambda[d][5]);
        llr0[d][6] <= saturate(lambda[d][5]);
        lambda[d][7] <= fold(step[d/2][6], code[d/2][6] - 2'd1, lambda[d][6]);
        llr0[d][7] <= llr0[d][6];
        llr1[d][7] <= saturate(lambda[d][6]);
        lambda[d][8] <= fold(step[d/2][7], 2'd1, lambda[d][7]);
        llr0[d][8] <= llr0[d][7];
        llr1[d][8] <= llr1[d][7];
        llr2[d][8] <= saturate(lambda[d][7]);
        llr0[d][9] <= llr0[d][8];
        llr1[d][9] <= llr1[d][8];
        llr2[d][9] <= llr2[d][8];
        llr3[d] <= saturate(lambda[d][8]);
      end
    end
  end

  // Zero the bytes beyond the modulation's bits
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      lane_bytes[d][7:0] = llr0[d][9];
      lane_bytes[d][15:8] = code[d/2][9] >= 2'd1 ? llr1[d][9] : 8'd0;
      lane_bytes[d][23:16] = code[d/2][9] >= 2'd2 ? llr2[d][9] : 8'd0;
      lane_bytes[d][31:24] = code[d/2][9] == 2'd3 ? llr3[d] : 8'd0;
    end
  end

  // Place bit a_j of the real part in slot 2j and that of the imaginary part in slot 2j+1
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 4; j++) begin
        beat_data[64*k + 16*j +: 8] = lane_bytes[2*k][8*j +: 8];
        beat_data[64*k + 16*j + 8 +: 8] = lane_bytes[2*k+1][8*j +: 8];
      end
    end
  end

  assign beat_valid = valid[9];
  assign beat_last = last[9];

endmodule
