// Soft mapper datapath

module teq_softmap_datapath (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic        [31:0] in_llr,
  input  logic        [1:0]  in_code,
  input  logic        [2:0]  in_layer,
  input  logic               in_imag,
  input  logic               in_symbol_end,
  input  logic               in_final,

  output logic               mean_valid,
  output logic        [2:0]  mean_layer,
  output logic               mean_imag,
  output logic               mean_symbol_end,
  output logic signed [15:0] mean_value,

  output logic               variance_valid,
  output logic               variance_final,
  output logic        [20:0] variance_value
);

  localparam int STAGES = 11;

  // Tags of each dimension
  logic              valid     [2:STAGES+1];
  logic [1:0]        code      [2:7];
  logic [2:0]        layer     [2:STAGES];
  logic              imag      [2:STAGES];
  logic              symbol_end[2:STAGES];
  logic              final_dim [2:STAGES+1];

  logic        [3:0]  present;
  logic signed [11:0] expect_now [4];
  logic signed [11:0] t0         [2:7];
  logic signed [11:0] t1         [2:5];
  logic signed [11:0] t2         [2:4];
  logic signed [11:0] t3_s2;

  logic signed [18:0] pp_a_low;
  logic signed [17:0] pp_a_high;
  logic signed [26:0] e3_s3;
  logic signed [26:0] e3_s4;
  logic signed [24:0] p2_now;
  logic        [13:0] g2_now;
  logic signed [24:0] p2_s4;
  logic        [13:0] g2_s4;

  logic signed [19:0] pp_b_low;
  logic signed [19:0] pp_b_high;
  logic signed [28:0] e2_s5;
  logic signed [28:0] e2_s6;
  logic signed [25:0] p1_now;
  logic        [14:0] g1_now;
  logic signed [25:0] p1_s6;
  logic        [14:0] g1_s6;

  logic signed [20:0] pp_c_low;
  logic signed [19:0] pp_c_high;
  logic signed [30:0] e1      [7:10];
  logic signed [15:0] m_now;
  logic signed [15:0] m_s8;

  logic        [15:0] scale;
  logic        [15:0] scale_s8;
  logic signed [22:0] pp_d [3];
  logic signed [22:0] pp_e [3];
  logic signed [29:0] x_pair;
  logic signed [22:0] x_top;
  logic signed [29:0] square_pair;
  logic signed [22:0] square_top;
  logic signed [15:0] x_now;
  logic signed [31:0] e_now;
  logic signed [31:0] e_s10;
  logic signed [31:0] e_real;
  logic signed [21:0] pair_rounded;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 2; s <= STAGES + 1; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[2] <= in_valid;
      for (int s = 3; s <= STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
      valid[STAGES+1] <= valid[STAGES] && imag[STAGES];
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    code[2] <= in_code;
    layer[2] <= in_layer;
    imag[2] <= in_imag;
    symbol_end[2] <= in_symbol_end;
    final_dim[2] <= in_final;
    for (int s = 3; s <= 7; s++) begin
      code[s] <= code[s-1];
    end
    for (int s = 3; s <= STAGES; s++) begin
      layer[s] <= layer[s-1];
      imag[s] <= imag[s-1];
      symbol_end[s] <= symbol_end[s-1];
      final_dim[s] <= final_dim[s-1];
    end
    final_dim[STAGES+1] <= final_dim[STAGES];
  end

  // Look up the bit expectations, zero beyond the modulation's bits
  assign present = {in_code == 2'd3, in_code >= 2'd2, in_code != 2'd0, 1'b1};

  for (genvar j = 0; j < 4; j++) begin : g_expect
    teq_softmap_expect u_expect (
      .llr         (in_llr[8*j +: 8]),
      .present     (present[j]),
      .expectation (expect_now[j])
    );
  end

  always_ff @(posedge clk) begin
    t0[2] <= expect_now[0];
    t1[2] <= expect_now[1];
    t2[2] <= expect_now[2];
    t3_s2 <= expect_now[3];
    for (int s = 3; s <= 7; s++) begin
      t0[s] <= t0[s-1];
    end
    for (int s = 3; s <= 5; s++) begin
      t1[s] <= t1[s-1];
    end
    for (int s = 3; s <= 4; s++) begin
      t2[s] <= t2[s-1];
    end
  end

  // Split t2 t3 and start the second moment at position 3
  always_ff @(posedge clk) begin
    pp_a_low <= t2[2] * signed'({1'b0, t3_s2[5:0]});
    pp_a_high <= t2[2] * signed'(t3_s2[11:6]);
    e3_s3 <= (code[2] == 2'd3 ? 27'sd20971520 : 27'sd16777216) - 27'(t3_s2 * 15'sd8192);
  end

  // Form P2 = t2 (4096 - t3) and G2 = 8192 - rnd_11(P2)
  assign p2_now = 25'(t2[3] * 14'sd4096) - 25'(pp_a_low) - 25'(pp_a_high * 8'sd64);
  assign g2_now = 14'((26'sd16778239 - 26'(p2_now)) >>> 11);

  always_ff @(posedge clk) begin
    p2_s4 <= p2_now;
    g2_s4 <= g2_now;
    e3_s4 <= e3_s3;
  end

  // Split t1 G2 and continue the second moment at position 2
  always_ff @(posedge clk) begin
    pp_b_low <= t1[4] * signed'({1'b0, g2_s4[6:0]});
    pp_b_high <= t1[4] * signed'({1'b0, g2_s4[13:7]});
    e2_s5 <= 29'sd67108864 - 29'(p2_s4 * 5'sd8) + (code[4] >= 2'd2 ? 29'(e3_s4) : 29'sd0);
  end

  // Form P1 and G1 = 16384 - rnd_11(P1)
  assign p1_now = 26'(pp_b_low) + 26'(pp_b_high * 9'sd128);
  assign g1_now = 15'((27'sd33555455 - 27'(p1_now)) >>> 11);

  always_ff @(posedge clk) begin
    p1_s6 <= p1_now;
    g1_s6 <= g1_now;
    e2_s6 <= e2_s5;
  end

  // Split t0 G1 and finish the second moment
  always_ff @(posedge clk) begin
    pp_c_low <= t0[6] * signed'({1'b0, g1_s6[7:0]});
    pp_c_high <= t0[6] * signed'({1'b0, g1_s6[14:8]});
    e1[7] <= 31'sd268435456 - 31'(p1_s6 * 6'sd16) + (code[6] >= 2'd1 ? 31'(e2_s6) : 31'sd0);
  end

  // Round the mean level
  assign m_now = 16'((28'(pp_c_low) + 28'(pp_c_high * 10'sd256) + 28'sd1024) >>> 11);

  // Pick the scale of the modulation
  always_comb begin
    case (code[7])
      2'd0: scale = 16'd46341;
      2'd1: scale = 16'd41449;
      2'd2: scale = 16'd40450;
      default: scale = 16'd40211;
    endcase
  end

  always_ff @(posedge clk) begin
    m_s8 <= m_now;
    scale_s8 <= scale;
    e1[8] <= e1[7];
  end

  // Split the scaled mean and the squared level in slices of 6, 6 and 4 bits
  always_ff @(posedge clk) begin
    pp_d[0] <= m_s8 * signed'({1'b0, scale_s8[5:0]});
    pp_d[1] <= m_s8 * signed'({1'b0, scale_s8[11:6]});
    pp_d[2] <= m_s8 * signed'({1'b0, scale_s8[15:12]});
    pp_e[0] <= m_s8 * signed'({1'b0, m_s8[5:0]});
    pp_e[1] <= m_s8 * signed'({1'b0, m_s8[11:6]});
    pp_e[2] <= m_s8 * signed'(m_s8[15:12]);
    e1[9] <= e1[8];
  end

  // Add the two low slices, with the rounding constant of the mean
  always_ff @(posedge clk) begin
    x_pair <= 30'(pp_d[0]) + 30'(pp_d[1] * 8'sd64) + 30'sd32768;
    x_top <= pp_d[2];
    square_pair <= 30'(pp_e[0]) + 30'(pp_e[1] * 8'sd64);
    square_top <= pp_e[2];
    e1[10] <= e1[9];
  end

  // Round the soft mean and subtract the squared level
  assign x_now = 16'((33'(x_pair) + 33'(x_top * 14'sd4096)) >>> 16);
  assign e_now = 32'(e1[10]) - 32'(square_pair) - 32'(square_top * 14'sd4096);

  assign mean_valid = valid[STAGES];
  assign mean_layer = layer[STAGES];
  assign mean_imag = imag[STAGES];
  assign mean_symbol_end = symbol_end[STAGES];

  always_ff @(posedge clk) begin
    mean_value <= x_now;
    e_s10 <= e_now;
  end

  // Hold the real part and add the imaginary part of the same layer
  assign pair_rounded = 22'((33'(e_real) + 33'(e_s10) + 33'sd512) >>> 10);

  always_ff @(posedge clk) begin
    if (valid[STAGES] && !imag[STAGES]) begin
      e_real <= e_s10;
    end
    variance_value <= (pair_rounded[21] || !(valid[STAGES] && imag[STAGES])) ? 21'd0 : pair_rounded[20:0];
  end

  assign variance_valid = valid[STAGES+1];
  assign variance_final = final_dim[STAGES+1];

endmodule
