// Demapper datapath

module teq_demap_datapath (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,

  input  logic               in_valid,
  input  logic signed [15:0] in_symbol,
  input  logic               in_odd,
  input  logic               in_imag,
  input  logic        [1:0]  in_code,
  input  logic               in_final,

  input  logic               setup_valid,
  input  logic               setup_step,
  input  logic        [1:0]  setup_code,
  input  logic        [22:0] setup_ratio,

  output logic               beat_valid,
  output logic        [127:0] beat_data,
  output logic               beat_last
);

  localparam logic [1:0] MODE_LLR = 2'd0;
  localparam logic [1:0] MODE_SLOPE = 2'd1;
  localparam logic [1:0] MODE_STEP = 2'd2;
  localparam logic [1:0] MODE_STEP_QPSK = 2'd3;

  // Tags of the stream stages, index 1 to 9
  logic              valid [1:9];
  logic              odd   [1:9];
  logic              imag  [1:9];
  logic [1:0]        code  [1:9];
  logic              last  [1:9];

  logic              setup [1:4];
  logic [1:0]        mode  [1:4];

  logic [21:0]        slope_ring [8];
  logic [15:0]        step_ring  [8];

  logic signed [15:0] operand_a;
  logic        [22:0] operand_b;
  logic signed [15:0] stage1_a;
  logic        [23:0] stage1_b;
  logic signed [22:0] partial [4];
  logic signed [28:0] round_constant;
  logic signed [28:0] sum_low;
  logic signed [28:0] sum_high;
  logic signed [16:0] low_shifted;
  logic        [14:0] lower_sum;
  logic        [13:0] lower;
  logic               carry;
  logic signed [14:0] upper_high;
  logic signed [2:0]  upper_low;
  logic signed [14:0] upper;
  logic signed [28:0] product;
  logic signed [21:0] result;

  logic signed [20:0] lambda [5:8];
  logic        [15:0] step   [5:8];
  logic signed [7:0]  llr0   [6:9];
  logic signed [7:0]  llr1   [7:9];
  logic signed [7:0]  llr2   [8:9];
  logic signed [7:0]  llr3;

  logic        [31:0] dimension_bytes;
  logic        [63:0] gather_even;
  logic        [31:0] gather_odd_real;
  logic               fourth;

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
      odd[1] <= in_odd;
      imag[1] <= in_imag;
      code[1] <= in_code;
      last[1] <= in_final;
      for (int s = 2; s <= 9; s++) begin
        odd[s] <= odd[s-1];
        imag[s] <= imag[s-1];
        code[s] <= code[s-1];
        last[s] <= last[s-1];
      end
      for (int s = 2; s <= 4; s++) begin
        mode[s] <= mode[s-1];
      end
    end
  end

  // Choose the operands, a symbol times its layer's slope or a setup product
  always_comb begin
    if (!setup_valid) begin
      operand_a = in_symbol;
      operand_b = {1'b0, slope_ring[0]};
    end else if (!setup_step) begin
      case (setup_code)
        2'd0: operand_a = 16'sd23170;
        2'd1: operand_a = 16'sd10362;
        2'd2: operand_a = 16'sd5056;
        default: operand_a = 16'sd2513;
      endcase
      operand_b = setup_ratio;
    end else begin
      case (setup_code)
        2'd0: operand_a = 16'sd16384;
        2'd1: operand_a = 16'sd26214;
        2'd2: operand_a = 16'sd6242;
        default: operand_a = 16'sd1542;
      endcase
      operand_b = setup_ratio - 23'd4096;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (!setup_valid) begin
        mode[1] <= MODE_LLR;
      end else if (!setup_step) begin
        mode[1] <= MODE_SLOPE;
      end else if (setup_code == 2'd0) begin
        mode[1] <= MODE_STEP_QPSK;
      end else begin
        mode[1] <= MODE_STEP;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_a <= operand_a;
      stage1_b <= {1'b0, operand_b};
    end
  end

  // Multiply in four 6-bit slices of the unsigned operand
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 4; i++) begin
        partial[i] <= stage1_a * signed'({1'b0, stage1_b[6*i +: 6]});
      end
    end
  end

  // Add the slices in pairs, with the rounding constant of each mode in the low pair
  always_comb begin
    case (mode[2])
      MODE_LLR: round_constant = 29'sd131072;
      MODE_SLOPE: round_constant = 29'sd16384;
      MODE_STEP: round_constant = 29'sd8388608;
      default: round_constant = 29'sd1048576;
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_low <= 29'(partial[0]) + 29'(partial[1] * 8'sd64) + round_constant;
      sum_high <= 29'(partial[2]) + 29'(partial[3] * 8'sd64);
    end
  end

  // Add the pairs above bit 12 in two parts, since the high pair has no bits below it
  assign low_shifted = 17'(sum_low >>> 12);
  assign lower_sum = 15'(low_shifted[13:0]) + 15'(sum_high[13:0]);

  always_ff @(posedge clk) begin
    if (advance) begin
      lower <= lower_sum[13:0];
      carry <= lower_sum[14];
      upper_high <= sum_high[28:14];
      upper_low <= low_shifted[16:14];
    end
  end

  assign upper = upper_high + 15'(upper_low) + 15'(carry);
  assign product = {upper, lower};

  // Drop the fraction of each mode, from bit 12 of the product
  always_comb begin
    case (mode[4])
      MODE_LLR: result = 22'(product >>> 6);
      MODE_SLOPE: result = 22'(product >>> 3);
      MODE_STEP: result = 22'(product >>> 12);
      default: result = 22'(product >>> 9);
    endcase
  end

  // Keep the slopes and the steps in rings of layers. Setup fills them in layer order, and each
  // ring turns by one layer after the imaginary part of a layer has read its head.
  always_ff @(posedge clk) begin
    if (advance && setup[4] && mode[4] == MODE_SLOPE) begin
      for (int k = 0; k < 7; k++) begin
        slope_ring[k] <= slope_ring[k+1];
      end
      slope_ring[7] <= result;
    end else if (advance && in_valid && in_imag) begin
      for (int k = 0; k < 7; k++) begin
        slope_ring[k] <= slope_ring[k+1];
      end
      slope_ring[7] <= slope_ring[0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && setup[4] && mode[4] != MODE_SLOPE) begin
      for (int k = 0; k < 7; k++) begin
        step_ring[k] <= step_ring[k+1];
      end
      step_ring[7] <= result[15:0];
    end else if (advance && valid[4] && imag[4]) begin
      for (int k = 0; k < 7; k++) begin
        step_ring[k] <= step_ring[k+1];
      end
      step_ring[7] <= step_ring[0];
    end
  end

  // Fold the magnitude once a stage, with the step at weight 2^(B-j)
  always_ff @(posedge clk) begin
    if (advance) begin
      lambda[5] <= result[20:0];
      step[5] <= step_ring[0];
      lambda[6] <= fold(step[5], code[5], lambda[5]);
      step[6] <= step[5];
      llr0[6] <= saturate(lambda[5]);
      lambda[7] <= fold(step[6], code[6] - 2'd1, lambda[6]);
      step[7] <= step[6];
      llr0[7] <= llr0[6];
      llr1[7] <= saturate(lambda[6]);
      lambda[8] <= fold(step[7], 2'd1, lambda[7]);
      llr0[8] <= llr0[7];
      llr1[8] <= llr1[7];
      llr2[8] <= saturate(lambda[7]);
      llr0[9] <= llr0[8];
      llr1[9] <= llr1[8];
      llr2[9] <= llr2[8];
      llr3 <= saturate(lambda[8]);
    end
  end

  // Place the LLRs of one dimension in slots 2j or 2j+1, zero beyond the modulation's bits
  always_comb begin
    dimension_bytes[7:0] = llr0[9];
    dimension_bytes[15:8] = code[9] >= 2'd1 ? llr1[9] : 8'd0;
    dimension_bytes[23:16] = code[9] >= 2'd2 ? llr2[9] : 8'd0;
    dimension_bytes[31:24] = code[9] == 2'd3 ? llr3 : 8'd0;
  end

  assign fourth = odd[9] && imag[9];

  // Gather the dimensions. The real and imaginary bytes take separate branches: a part-select at a
  // variable offset reads as a shift by a negative amount once Yosys has read it, and Verilator
  // zeroes that in the sign-off run.
  always_ff @(posedge clk) begin
    if (advance && valid[9] && !fourth) begin
      for (int j = 0; j < 4; j++) begin
        if (!odd[9] && !imag[9]) begin
          gather_even[16*j +: 8] <= dimension_bytes[8*j +: 8];
        end else if (!odd[9]) begin
          gather_even[16*j + 8 +: 8] <= dimension_bytes[8*j +: 8];
        end else begin
          gather_odd_real[8*j +: 8] <= dimension_bytes[8*j +: 8];
        end
      end
    end
  end

  // Hand over a beat with its fourth dimension
  always_comb begin
    beat_data[63:0] = gather_even;
    for (int j = 0; j < 4; j++) begin
      beat_data[64 + 16*j +: 8] = gather_odd_real[8*j +: 8];
      beat_data[72 + 16*j +: 8] = dimension_bytes[8*j +: 8];
    end
  end

  assign beat_valid = valid[9] && fourth;
  assign beat_last = last[9];

endmodule
