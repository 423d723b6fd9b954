// Lane register file

module teq_lane_regfile (
  input  logic        clk,
  input  logic        scan_en,

  input  logic [2:0]  a_source,
  input  logic [4:0]  a_index,
  output logic [23:0] a_value,

  input  logic [2:0]  b_source,
  input  logic [4:0]  b_index,
  output logic [23:0] b_value,

  input  logic [2:0]  pre_source,
  input  logic [2:0]  pre_index,
  output logic [23:0] pre_value,

  input  logic [1:0]  n_source,
  input  logic [2:0]  n_index,
  output logic [3:0]  n_value,

  input  logic [2:0]  write_bank,
  input  logic [4:0]  write_index,
  input  logic [27:0] write_value,

  input  logic        pivot_write,
  input  logic [2:0]  pivot_index,
  input  logic [10:0] pivot_rm,
  input  logic [3:0]  pivot_n,

  input  logic        rho_write,
  input  logic [2:0]  rho_index,
  input  logic [15:0] rho_value,

  input  logic        bias_write,
  input  logic [2:0]  bias_index,
  input  logic [10:0] bias_rm,
  input  logic [2:0]  bias_n
);

  localparam logic [2:0] A_PP = 3'd3;
  localparam logic [2:0] A_V = 3'd4;
  localparam logic [2:0] A_BETA = 3'd5;

  localparam logic [2:0] B_L = 3'd2;
  localparam logic [2:0] B_RM = 3'd3;
  localparam logic [2:0] B_RHO = 3'd4;
  localparam logic [2:0] B_RMP = 3'd5;

  localparam logic [2:0] PRE_PD = 3'd1;
  localparam logic [2:0] PRE_V = 3'd2;
  localparam logic [2:0] PRE_RHO = 3'd5;

  localparam logic [1:0] N_RM = 2'd1;
  localparam logic [1:0] N_RMP = 2'd2;

  localparam logic [2:0] BANK_PD = 3'd1;
  localparam logic [2:0] BANK_PP = 3'd2;
  localparam logic [2:0] BANK_V = 3'd3;
  localparam logic [2:0] BANK_L = 3'd4;
  localparam logic [2:0] BANK_BETA = 3'd5;

  // The diagonal of A in Q(20,16), then A, C and M
  logic [17:0] pd [8];
  logic [23:0] pp [28];

  // r, t, y, q, u and e in turn
  logic [23:0] v [8];

  // L, then N
  logic [23:0] l [28];

  // Pivot and bias results
  logic [10:0] beta [8];
  logic [10:0] rm [8];
  logic [3:0]  n [8];
  logic [15:0] rho [8];
  logic [10:0] rmp [8];
  logic [2:0]  np [8];

  logic p_clk;
  logic v_clk;
  logic l_clk;
  logic result_clk;
  logic p_enable;
  logic v_enable;
  logic l_enable;
  logic result_enable;

  // Gate each bank's clock to its write cycles
  assign p_enable = (write_bank == BANK_PD) | (write_bank == BANK_PP);
  assign v_enable = write_bank == BANK_V;
  assign l_enable = write_bank == BANK_L;
  assign result_enable = (write_bank == BANK_BETA) | pivot_write | rho_write | bias_write;

  teq_icg u_p_gate (
    .clk         (clk),
    .enable      (p_enable),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  teq_icg u_v_gate (
    .clk         (clk),
    .enable      (v_enable),
    .test_enable (scan_en),
    .gated_clk   (v_clk)
  );

  teq_icg u_l_gate (
    .clk         (clk),
    .enable      (l_enable),
    .test_enable (scan_en),
    .gated_clk   (l_clk)
  );

  teq_icg u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Take a complex value from the low twelve bits of each half of the write-back word
  logic [23:0] write_pair;

  assign write_pair = {write_value[27:16], write_value[11:0]};

  // Write the P bank
  always_ff @(posedge p_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write_bank == BANK_PD && write_index == 5'(i)) begin
        pd[i] <= write_value[17:0];
      end
    end
    for (int i = 0; i < 28; i++) begin
      if (write_bank == BANK_PP && write_index == 5'(i)) begin
        pp[i] <= write_pair;
      end
    end
  end

  // Write the V bank
  always_ff @(posedge v_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write_bank == BANK_V && write_index == 5'(i)) begin
        v[i] <= write_pair;
      end
    end
  end

  // Write the L bank
  always_ff @(posedge l_clk) begin
    for (int i = 0; i < 28; i++) begin
      if (write_bank == BANK_L && write_index == 5'(i)) begin
        l[i] <= write_pair;
      end
    end
  end

  // Write beta and the reciprocal unit's results
  always_ff @(posedge result_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write_bank == BANK_BETA && write_index == 5'(i)) begin
        beta[i] <= write_pair[10:0];
      end
      if (pivot_write && pivot_index == 3'(i)) begin
        rm[i] <= pivot_rm;
        n[i] <= pivot_n;
      end
      if (rho_write && rho_index == 3'(i)) begin
        rho[i] <= rho_value;
      end
      if (bias_write && bias_index == 3'(i)) begin
        rmp[i] <= bias_rm;
        np[i] <= bias_n;
      end
    end
  end

  // Read operand A
  always_comb begin
    case (a_source)
      A_PP: a_value = pp[a_index];
      A_V: a_value = v[a_index[2:0]];
      A_BETA: a_value = {13'd0, beta[a_index[2:0]]};
      default: a_value = '0;
    endcase
  end

  // Read operand B
  always_comb begin
    case (b_source)
      B_L: b_value = l[b_index];
      B_RM: b_value = {13'd0, rm[b_index[2:0]]};
      B_RHO: b_value = {13'd0, rho[b_index[2:0]][15:5]};
      B_RMP: b_value = {13'd0, rmp[b_index[2:0]]};
      default: b_value = '0;
    endcase
  end

  // Read the preload
  always_comb begin
    case (pre_source)
      PRE_PD: pre_value = {6'd0, pd[pre_index]};
      PRE_V: pre_value = v[pre_index];
      PRE_RHO: pre_value = {8'd0, rho[pre_index]};
      default: pre_value = '0;
    endcase
  end

  // Read the shift of the write-back
  always_comb begin
    case (n_source)
      N_RM: n_value = n[n_index];
      N_RMP: n_value = {1'b0, np[n_index]};
      default: n_value = '0;
    endcase
  end

endmodule
