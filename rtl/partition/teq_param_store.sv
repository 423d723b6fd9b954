// Parameter sets

module teq_param_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic         beat_set,
  input  logic [207:0] beat_data,

  input  logic         read_set,
  input  logic [5:0]   read_index,
  output logic [11:0]  read_value,

  output logic [1:0]   ready,
  output logic [31:0]  s2,
  output logic [175:0] v,
  output logic [175:0] om
);

  logic [11:0] w [2][8];
  logic [10:0] ww [2][36];
  logic [15:0] noise [2];
  logic [10:0] v_q [2][8];
  logic [10:0] om_q [2][8];

  // Find the scale exponent g of the beat, the largest up to 4 with every w_k 2^g at most 1024 and
  // s2 4^g below 2^16. Each limit holds for every smaller g too, so g is the count of limits met.
  logic [15:0] beat_s2;
  logic [4:1]  weight_fits;
  logic [4:1]  noise_fits;
  logic [2:0]  beat_g;

  assign beat_s2 = beat_data[207:192];

  always_comb begin
    for (int c = 1; c <= 4; c++) begin
      weight_fits[c] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (beat_data[12 * k +: 12] > (12'd1024 >> c)) begin
          weight_fits[c] = 1'b0;
        end
      end
      noise_fits[c] = (beat_s2 >> (16 - 2 * c)) == 16'd0;
    end
  end

  assign beat_g = 3'(weight_fits[1] & noise_fits[1]) + 3'(weight_fits[2] & noise_fits[2])
                + 3'(weight_fits[3] & noise_fits[3]) + 3'(weight_fits[4] & noise_fits[4]);

  // Store the beat with the weights and the noise variance scaled, and om_k
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      noise[beat_set] <= beat_s2 << (2 * beat_g);
      for (int k = 0; k < 8; k++) begin
        w[beat_set][k] <= beat_data[12 * k +: 12] << beat_g;
        v_q[beat_set][k] <= beat_data[96 + 12 * k +: 11];
        om_q[beat_set][k] <= 11'd1024 - beat_data[96 + 12 * k +: 11];
      end
    end
  end

  // Walk the weight products of one set at a time
  logic [1:0] pending;
  logic       busy;
  logic       set;
  logic [5:0] index;
  logic [2:0] row [36];
  logic [2:0] column [36];

  always_comb begin
    int p;
    p = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        row[p] = 3'(i);
        column[p] = 3'(j);
        p = p + 1;
      end
    end
    for (int k = 0; k < 8; k++) begin
      row[28 + k] = 3'(k);
      column[28 + k] = 3'(k);
    end
  end

  logic        start;
  logic        next_set;
  logic        last;
  logic        abort;

  logic       operand_valid;
  logic       product_valid;
  logic       round_valid;

  // Start a set only once the products of the last one have drained
  assign start = ~busy & (pending != 2'b00) & ~operand_valid & ~product_valid & ~round_valid;
  assign next_set = ~pending[0];
  assign last = busy & (index == 6'd35);
  assign abort = beat_valid & busy & (beat_set == set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      busy <= 1'b0;
      set <= 1'b0;
      index <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        set <= next_set;
        index <= '0;
        pending[next_set] <= 1'b0;
      end else if (abort | last) begin
        busy <= 1'b0;
      end else if (busy) begin
        index <= index + 6'd1;
      end
      if (beat_valid) begin
        pending[beat_set] <= 1'b1;
      end
    end
  end

  // Select the pair, then multiply w_k by w_j in two stages and round
  logic        operand_set;
  logic [5:0]  operand_index;
  logic [10:0] left;
  logic [10:0] right;
  logic        product_set;
  logic [5:0]  product_index;
  logic [16:0] low;
  logic [15:0] high;
  logic        round_set;
  logic [5:0]  round_index;
  logic [21:0] full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      operand_valid <= busy & ~abort;
      product_valid <= operand_valid;
      round_valid <= product_valid;
    end
    operand_set <= set;
    operand_index <= index;
    left <= w[set][row[index]][10:0];
    right <= w[set][column[index]][10:0];
    product_set <= operand_set;
    product_index <= operand_index;
    low <= left * right[5:0];
    high <= left * right[10:6];
    round_set <= product_set;
    round_index <= product_index;
    full <= (22'(high) << 6) + 22'(low);
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      ww[round_set][round_index] <= 11'((full + 22'd512) >> 10);
    end
  end

  // Mark a set ready once its last product is stored and no newer beat waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (beat_valid && beat_set == 1'(s)) begin
          ready[s] <= 1'b0;
        end else if (round_valid && round_set == 1'(s) && round_index == 6'd35 && !pending[s]) begin
          ready[s] <= 1'b1;
        end
      end
    end
  end

  // Read w_k or ww_kj for a lane
  always_comb begin
    if (read_index < 6'd36) begin
      read_value = {1'b0, ww[read_set][read_index]};
    end else begin
      read_value = w[read_set][3'(read_index - 6'd36)];
    end
  end

  // Flatten the per-set values
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      s2[16 * s +: 16] = noise[s];
      for (int k = 0; k < 8; k++) begin
        v[88 * s + 11 * k +: 11] = v_q[s][k];
        om[88 * s + 11 * k +: 11] = om_q[s][k];
      end
    end
  end

endmodule
