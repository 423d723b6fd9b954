// Soft mapper layer

module teq_softmap_layer (
  input  logic        clk,

  input  logic [63:0] in_llr,
  input  logic [1:0]  in_code,

  output logic [31:0] mean,
  output logic [20:0] variance
);

  // Codes and LLRs wait for the stage that looks them up
  logic        [1:0]  code [2:7];
  logic        [7:0]  llr0 [2][2:5];
  logic        [7:0]  llr1 [2][2:3];

  logic        [3:0]  present;
  logic signed [11:0] expect3 [2];
  logic signed [11:0] expect2 [2];
  logic signed [11:0] expect1 [2];
  logic signed [11:0] expect0 [2];
  logic signed [11:0] t3 [2][2:4];
  logic signed [11:0] t2 [2][2:3];
  logic signed [11:0] t1_s4 [2];
  logic signed [11:0] t0_s6 [2];

  logic signed [18:0] pp_a_low [2];
  logic signed [17:0] pp_a_high [2];
  logic signed [28:0] e2_base;
  logic signed [24:0] p2_now [2];
  logic        [13:0] g2_now [2];
  logic signed [24:0] p2_s4 [2];
  logic        [13:0] g2_s4 [2];

  logic signed [19:0] pp_b_low [2];
  logic signed [19:0] pp_b_high [2];
  logic signed [28:0] e2_s5 [2];
  logic signed [28:0] e2_s6 [2];
  logic signed [25:0] p1_now [2];
  logic        [14:0] g1_now [2];
  logic signed [25:0] p1_s6 [2];
  logic        [14:0] g1_s6 [2];

  logic signed [20:0] pp_c_low [2];
  logic signed [19:0] pp_c_high [2];
  logic signed [30:0] e1_s7 [2];
  logic signed [15:0] m_now [2];
  logic signed [15:0] m_s8 [2];
  logic signed [31:0] esum [8:9];
  logic signed [32:0] esum_s10;

  logic        [15:0] scale;
  logic        [15:0] scale_s8;
  logic signed [22:0] pp_d [2][3];
  logic signed [22:0] pp_e [2][3];
  logic signed [29:0] x_pair [2];
  logic signed [22:0] x_top [2];
  logic signed [29:0] square_pair [2];
  logic signed [21:0] pair_rounded;
  logic signed [21:0] pair_s11;

  // Codes
  always_ff @(posedge clk) begin
    code[2] <= in_code;
    for (int s = 3; s <= 7; s++) begin
      code[s] <= code[s-1];
    end
  end

  // Look up t2 and t3 now, t1 and t0 just before their stages, zero beyond the modulation's bits
  assign present = {in_code == 2'd3, in_code >= 2'd2, code[3] != 2'd0, 1'b1};

  for (genvar d = 0; d < 2; d++) begin : g_expect
    teq_softmap_expect u_expect3 (
      .llr         (in_llr[48 + 8*d +: 8]),
      .present     (present[3]),
      .expectation (expect3[d])
    );

    teq_softmap_expect u_expect2 (
      .llr         (in_llr[32 + 8*d +: 8]),
      .present     (present[2]),
      .expectation (expect2[d])
    );

    teq_softmap_expect u_expect1 (
      .llr         (llr1[d][3]),
      .present     (present[1]),
      .expectation (expect1[d])
    );

    teq_softmap_expect u_expect0 (
      .llr         (llr0[d][5]),
      .present     (present[0]),
      .expectation (expect0[d])
    );
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      llr0[d][2] <= in_llr[8*d +: 8];
      llr1[d][2] <= in_llr[16 + 8*d +: 8];
      for (int s = 3; s <= 5; s++) begin
        llr0[d][s] <= llr0[d][s-1];
      end
      llr1[d][3] <= llr1[d][2];
      t3[d][2] <= expect3[d];
      t3[d][3] <= t3[d][2];
      t3[d][4] <= t3[d][3];
      t2[d][2] <= expect2[d];
      t2[d][3] <= t2[d][2];
      t1_s4[d] <= expect1[d];
      t0_s6[d] <= expect0[d];
    end
  end

  // Split t2 t3
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      pp_a_low[d] <= t2[d][2] * signed'({1'b0, t3[d][2][5:0]});
      pp_a_high[d] <= t2[d][2] * signed'(t3[d][2][11:6]);
    end
  end

  // Form P2 = t2 (4096 - t3) and G2 = 8192 - rnd_11(P2)
  for (genvar d = 0; d < 2; d++) begin : g_p2
    assign p2_now[d] = 25'(t2[d][3] * 14'sd4096) - 25'(pp_a_low[d]) - 25'(pp_a_high[d] * 8'sd64);
    assign g2_now[d] = 14'((26'sd16778239 - 26'(p2_now[d])) >>> 11);
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      p2_s4[d] <= p2_now[d];
      g2_s4[d] <= g2_now[d];
    end
  end

  // Start the second moment at positions 3 and 2, E2 = 2^26 - 8 P2 + h2 (4 2^22 + h3 2^22 - 2^13 t3),
  // where t3 is already zero unless the position holds a bit
  always_comb begin
    case (code[4])
      2'd2: e2_base = 29'sd83886080;
      2'd3: e2_base = 29'sd88080384;
      default: e2_base = 29'sd67108864;
    endcase
  end

  // Split t1 G2
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      pp_b_low[d] <= t1_s4[d] * signed'({1'b0, g2_s4[d][6:0]});
      pp_b_high[d] <= t1_s4[d] * signed'({1'b0, g2_s4[d][13:7]});
      e2_s5[d] <= e2_base - 29'(p2_s4[d] * 5'sd8) - 29'(t3[d][4] * 15'sd8192);
    end
  end

  // Form P1 and G1 = 16384 - rnd_11(P1)
  for (genvar d = 0; d < 2; d++) begin : g_p1
    assign p1_now[d] = 26'(pp_b_low[d]) + 26'(pp_b_high[d] * 9'sd128);
    assign g1_now[d] = 15'((27'sd33555455 - 27'(p1_now[d])) >>> 11);
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      p1_s6[d] <= p1_now[d];
      g1_s6[d] <= g1_now[d];
      e2_s6[d] <= e2_s5[d];
    end
  end

  // Split t0 G1 and finish the second moment
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      pp_c_low[d] <= t0_s6[d] * signed'({1'b0, g1_s6[d][7:0]});
      pp_c_high[d] <= t0_s6[d] * signed'({1'b0, g1_s6[d][14:8]});
      e1_s7[d] <= 31'sd268435456 - 31'(p1_s6[d] * 6'sd16) + (code[6] >= 2'd1 ? 31'(e2_s6[d]) : 31'sd0);
    end
  end

  // Round the mean level
  for (genvar d = 0; d < 2; d++) begin : g_mean
    assign m_now[d] = 16'((28'(pp_c_low[d]) + 28'(pp_c_high[d] * 10'sd256) + 28'sd1024) >>> 11);
  end

  // Pick the scale of the modulation
  always_comb begin
    case (code[7])
      2'd0: scale = 16'd46341;
      2'd1: scale = 16'd41449;
      2'd2: scale = 16'd40450;
      default: scale = 16'd40211;
    endcase
  end

  // Add the second moments of both parts, with the rounding constant of the variance
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      m_s8[d] <= m_now[d];
    end
    scale_s8 <= scale;
    esum[8] <= 32'(e1_s7[0]) + 32'(e1_s7[1]) + 32'sd512;
  end

  // Split the scaled mean and the squared level in slices of 6, 6 and 4 bits
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      pp_d[d][0] <= m_s8[d] * signed'({1'b0, scale_s8[5:0]});
      pp_d[d][1] <= m_s8[d] * signed'({1'b0, scale_s8[11:6]});
      pp_d[d][2] <= m_s8[d] * signed'({1'b0, scale_s8[15:12]});
      pp_e[d][0] <= m_s8[d] * signed'({1'b0, m_s8[d][5:0]});
      pp_e[d][1] <= m_s8[d] * signed'({1'b0, m_s8[d][11:6]});
      pp_e[d][2] <= m_s8[d] * signed'(m_s8[d][15:12]);
    end
    esum[9] <= esum[8];
  end

  // Add the two low slices, with the rounding constant of the mean, and take the top slices of both
  // squares from the second moments
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      x_pair[d] <= 30'(pp_d[d][0]) + 30'(pp_d[d][1] * 8'sd64) + 30'sd32768;
      x_top[d] <= pp_d[d][2];
      square_pair[d] <= 30'(pp_e[d][0]) + 30'(pp_e[d][1] * 8'sd64);
    end
    esum_s10 <= 33'(esum[9]) - 33'(pp_e[0][2] * 14'sd4096) - 33'(pp_e[1][2] * 14'sd4096);
  end

  // Round the soft means, which the caller registers
  for (genvar d = 0; d < 2; d++) begin : g_round
    assign mean[16*d +: 16] = 16'((33'(x_pair[d]) + 33'(x_top[d] * 14'sd4096)) >>> 16);
  end

  // Subtract both squares and round, then clip at zero in a stage of its own
  assign pair_rounded = 22'((34'(esum_s10) - 34'(square_pair[0]) - 34'(square_pair[1])) >>> 10);

  always_ff @(posedge clk) begin
    pair_s11 <= pair_rounded;
    variance <= pair_s11[21] ? 21'd0 : pair_s11[20:0];
  end

endmodule
