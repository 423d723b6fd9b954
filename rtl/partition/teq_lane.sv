// Complex multiply-accumulate lane

module teq_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [52:0]  control,

  input  logic [255:0] gram_data,
  input  logic [255:0] stage_data,
  input  logic [23:0]  x_value,
  input  logic [11:0]  param_value,
  input  logic [15:0]  s2,

  input  logic [10:0]  recip_rm,
  input  logic         pivot_write,
  input  logic [2:0]   pivot_index,
  input  logic [3:0]   pivot_n,
  input  logic         rho_write,
  input  logic [2:0]   rho_index,
  input  logic [15:0]  rho_value,
  input  logic         bias_write,
  input  logic [2:0]   bias_index,
  input  logic [2:0]   bias_n,

  output logic [31:0]  wb_value
);

  localparam logic [2:0] A_HOLD = 3'd0;
  localparam logic [2:0] A_ZERO = 3'd1;
  localparam logic [2:0] A_GRAM = 3'd6;
  localparam logic [2:0] A_SCALE = 3'd7;

  localparam logic [2:0] B_HOLD = 3'd0;
  localparam logic [2:0] B_SCALE = 3'd1;
  localparam logic [2:0] B_X = 3'd6;
  localparam logic [2:0] B_PARAM = 3'd7;

  localparam logic [1:0] BYPASS_WB = 2'd1;
  localparam logic [1:0] BYPASS_RECIP = 2'd2;

  localparam logic [2:0] PRE_ZERO = 3'd0;
  localparam logic [2:0] PRE_PD = 3'd1;
  localparam logic [2:0] PRE_Z = 3'd3;
  localparam logic [2:0] PRE_S2 = 3'd4;
  localparam logic [2:0] PRE_RHO = 3'd5;

  // Factor that turns a product slot into a preload of 256 times a value
  localparam logic [11:0] SCALE = 12'd256;

  localparam logic [2:0] CLAMP_SAT16 = 3'd2;
  localparam logic [2:0] CLAMP_BETA = 3'd3;
  localparam logic [2:0] CLAMP_PIVOT = 3'd4;

  // The generator skews each op's fields to the cycle of the stage that uses them. First and
  // acc_select come with the product stage, for the base select, and the lane holds them for the
  // accumulate.
  logic [2:0] a_source;
  logic [4:0] a_index;
  logic [2:0] b_source;
  logic [4:0] b_index;
  logic [1:0] b_bypass;
  logic [1:0] product_sign;
  logic [1:0] product_shift;
  logic [2:0] pre_source;
  logic [2:0] pre_index;
  logic [1:0] subtract;
  logic       acc_select;
  logic       first;
  logic       acc_write;
  logic [3:0] shift_base;
  logic [1:0] n_source;
  logic [2:0] n_index;
  logic [2:0] clamp;
  logic [2:0] write_bank;
  logic [4:0] write_index;

  assign a_source = control[2:0];
  assign a_index = control[7:3];
  assign b_source = control[10:8];
  assign b_index = control[15:11];
  assign b_bypass = control[17:16];
  assign product_sign = control[19:18];
  assign product_shift = control[21:20];
  assign pre_source = control[24:22];
  assign pre_index = control[27:25];
  assign subtract = control[29:28];
  assign acc_select = control[30];
  assign first = control[31];
  assign acc_write = control[32];
  assign shift_base = control[36:33];
  assign n_source = control[38:37];
  assign n_index = control[41:39];
  assign clamp = control[44:42];
  assign write_bank = control[47:45];
  assign write_index = control[52:48];

  logic [23:0] a_file;
  logic [23:0] b_file;
  logic [23:0] pre_file;
  logic [3:0]  n_value;
  logic [31:0] wb_q;

  teq_lane_regfile u_regfile (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_source    (a_source),
    .a_index     (a_index),
    .a_value     (a_file),
    .b_source    (b_source),
    .b_index     (b_index),
    .b_value     (b_file),
    .pre_source  (pre_source),
    .pre_index   (pre_index),
    .pre_value   (pre_file),
    .n_source    (n_source),
    .n_index     (n_index),
    .n_value     (n_value),
    .write_bank  (write_bank),
    .write_index (write_index),
    .write_value (wb_q[27:0]),
    .pivot_write (pivot_write),
    .pivot_index (pivot_index),
    .pivot_rm    (recip_rm),
    .pivot_n     (pivot_n),
    .rho_write   (rho_write),
    .rho_index   (rho_index),
    .rho_value   (rho_value),
    .bias_write  (bias_write),
    .bias_index  (bias_index),
    .bias_rm     (recip_rm),
    .bias_n      (bias_n)
  );

  // Select the Gram field, a real diagonal entry or a complex pair
  logic [23:0] gram_operand;

  always_comb begin
    if (a_index[4]) begin
      gram_operand = gram_data[24 * a_index[2:0] +: 24];
    end else begin
      gram_operand = {12'd0, gram_data[12 * a_index[3:0] +: 12]};
    end
  end

  // Register the operands
  logic [23:0] operand_a;
  logic [23:0] operand_b;

  always_ff @(posedge clk) begin
    case (a_source)
      A_HOLD: operand_a <= operand_a;
      A_ZERO: operand_a <= '0;
      A_GRAM: operand_a <= gram_operand;
      A_SCALE: operand_a <= {12'd0, SCALE};
      default: operand_a <= a_file;
    endcase
    case (b_source)
      B_HOLD: operand_b <= operand_b;
      B_SCALE: operand_b <= {12'd0, SCALE};
      B_X: operand_b <= x_value;
      B_PARAM: operand_b <= {12'd0, param_value};
      default: operand_b <= b_file;
    endcase
  end

  // Take B from a bypass on the pivot recurrence
  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;

  assign a_re = operand_a[11:0];
  assign a_im = operand_a[23:12];

  always_comb begin
    case (b_bypass)
      BYPASS_WB: begin
        b_re = wb_q[11:0];
        b_im = wb_q[27:16];
      end
      BYPASS_RECIP: begin
        b_re = {1'b0, recip_rm};
        b_im = '0;
      end
      default: begin
        b_re = operand_b[11:0];
        b_im = operand_b[23:12];
      end
    endcase
  end

  // Form the partial products on the two halves of B
  logic signed [18:0] low_q [4];
  logic signed [17:0] high_q [4];
  logic signed [11:0] left [4];
  logic signed [11:0] right [4];

  assign left[0] = a_re;
  assign right[0] = b_re;
  assign left[1] = a_im;
  assign right[1] = b_im;
  assign left[2] = a_re;
  assign right[2] = b_im;
  assign left[3] = a_im;
  assign right[3] = b_re;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      low_q[i] <= left[i] * $signed({1'b0, right[i][5:0]});
      high_q[i] <= left[i] * $signed(right[i][11:6]);
    end
  end

  // Combine the products, leaving the sign of each part to the accumulator
  logic signed [23:0] product [4];
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [27:0] product_re_q;
  logic signed [27:0] product_im_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = (24'(high_q[i]) <<< 6) + 24'(low_q[i]);
    end
  end

  assign sum_re = product_sign[0] ? 25'(product[0]) - 25'(product[1]) : 25'(product[0]) + 25'(product[1]);
  assign sum_im = product_sign[1] ? 25'(product[2]) - 25'(product[3]) : 25'(product[2]) + 25'(product[3]);

  always_ff @(posedge clk) begin
    case (product_shift)
      2'd1: begin
        product_re_q <= 28'(sum_re) <<< 2;
        product_im_q <= 28'(sum_im) <<< 2;
      end
      2'd2: begin
        product_re_q <= 28'(sum_re) <<< 3;
        product_im_q <= 28'(sum_im) <<< 3;
      end
      2'd3: begin
        product_re_q <= 28'(sum_re) <<< 1;
        product_im_q <= 28'(sum_im) <<< 1;
      end
      default: begin
        product_re_q <= 28'(sum_re);
        product_im_q <= 28'(sum_im);
      end
    endcase
  end

  // Form the preload
  logic signed [31:0] pre_re;
  logic signed [31:0] pre_im;
  logic [31:0]        stage_word;

  assign stage_word = stage_data[32 * pre_index +: 32];

  always_comb begin
    case (pre_source)
      PRE_ZERO: begin
        pre_re = '0;
        pre_im = '0;
      end
      PRE_Z: begin
        pre_re = 32'($signed(stage_word[15:0])) <<< 10;
        pre_im = 32'($signed(stage_word[31:16])) <<< 10;
      end
      PRE_S2: begin
        pre_re = 32'(s2) <<< 3;
        pre_im = '0;
      end
      PRE_PD: begin
        pre_re = 32'(pre_file[17:0]) <<< 1;
        pre_im = '0;
      end
      PRE_RHO: begin
        pre_re = 32'h0008_0000 - (32'(pre_file[15:0]) <<< 3);
        pre_im = '0;
      end
      default: begin
        pre_re = 32'($signed(pre_file[11:0])) <<< 8;
        pre_im = 32'($signed(pre_file[23:12])) <<< 8;
      end
    endcase
  end

  // Select the base of the next accumulate a cycle ahead, forwarding the sum of an accumulator
  // written in this cycle
  logic signed [31:0] acc_re [2];
  logic signed [31:0] acc_im [2];
  logic signed [31:0] total_re;
  logic signed [31:0] total_im;
  logic signed [31:0] held_re;
  logic signed [31:0] held_im;
  logic signed [31:0] base_re_q;
  logic signed [31:0] base_im_q;
  logic               first_q;
  logic               acc_select_q;
  logic               forward;

  assign held_re = first ? pre_re : acc_re[acc_select];
  assign held_im = first ? pre_im : acc_im[acc_select];
  assign forward = !first && acc_write && acc_select_q == acc_select;

  always_ff @(posedge clk) begin
    base_re_q <= forward ? total_re : held_re;
    base_im_q <= forward ? total_im : held_im;
    first_q <= first;
    acc_select_q <= acc_select;
  end

  // Accumulate with saturation to 32 bits
  function automatic logic signed [31:0] accumulate(input logic signed [31:0] base,
                                                     input logic signed [27:0] product,
                                                     input logic negate);
    logic [32:0] augend;
    logic [32:0] addend;
    logic [17:0] low;
    logic [16:0] high_zero;
    logic [17:0] high_one;
    logic [32:0] wide;
    augend = 33'(base);

    // Negate by the complement, with its carry entering as the low bit of a wider adder
    addend = 33'(product) ^ {33{negate}};
    low = {1'b0, augend[15:0], 1'b1} + {1'b0, addend[15:0], negate};

    // Select the upper half by the lower carry, so that the two carry chains run side by side
    high_zero = augend[32:16] + addend[32:16];
    high_one = {augend[32:16], 1'b1} + {addend[32:16], 1'b1};
    wide = {low[17] ? high_one[17:1] : high_zero, low[16:1]};

    if (wide[32] != wide[31]) begin
      return wide[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end
    return wide[31:0];
  endfunction

  logic signed [31:0] sum_re_q;
  logic signed [31:0] sum_im_q;
  logic [3:0]         shift_q;

  assign total_re = accumulate(base_re_q, product_re_q, subtract[0]);
  assign total_im = accumulate(base_im_q, product_im_q, subtract[1]);

  always_ff @(posedge clk) begin
    if (acc_write) begin
      acc_re[acc_select_q] <= total_re;
      acc_im[acc_select_q] <= total_im;
    end
    if (first_q | acc_write) begin
      sum_re_q <= total_re;
      sum_im_q <= total_im;
      shift_q <= shift_base - n_value - 4'd1;
    end
  end

  // Round half up, shift and clamp, with the shift kept one short for the rounding bit
  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;
  logic signed [32:0] rounded_re;
  logic signed [32:0] rounded_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  assign shifted_re = sum_re_q >>> shift_q;
  assign shifted_im = sum_im_q >>> shift_q;
  assign rounded_re = (33'(shifted_re) + 33'sd1) >>> 1;
  assign rounded_im = (33'(shifted_im) + 33'sd1) >>> 1;

  function automatic logic signed [15:0] saturate(input logic signed [32:0] value, input logic wide);
    if (wide) begin
      if (value > 33'sd32767) begin
        return 16'sd32767;
      end
      if (value < -33'sd32768) begin
        return -16'sd32768;
      end
      return value[15:0];
    end
    if (value > 33'sd2047) begin
      return 16'sd2047;
    end
    if (value < -33'sd2048) begin
      return -16'sd2048;
    end
    return value[15:0];
  endfunction

  always_comb begin
    result_re = saturate(rounded_re, clamp == CLAMP_SAT16);
    result_im = saturate(rounded_im, clamp == CLAMP_SAT16);
    if (clamp == CLAMP_BETA && rounded_re < 33'sd0) begin
      result_re = '0;
    end
  end

  // Hold the diagonal of A and a pivot to 2^-9 up to 4 in Q(20,16), one real value in the whole word
  logic [17:0] pivot_re;

  always_comb begin
    if (rounded_re[32]) begin
      pivot_re = 18'd128;
    end else if (rounded_re[31:18] != 14'd0) begin
      pivot_re = 18'h3ffff;
    end else if (rounded_re[17:7] == 11'd0) begin
      pivot_re = 18'd128;
    end else begin
      pivot_re = rounded_re[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clamp == CLAMP_PIVOT) begin
      wb_q <= {14'd0, pivot_re};
    end else if (clamp != 3'd0) begin
      wb_q <= {result_im, result_re};
    end
  end

  assign wb_value = wb_q;

endmodule
