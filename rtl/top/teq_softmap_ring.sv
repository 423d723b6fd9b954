// Residual variance and weight of four layers

module teq_softmap_ring (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        add,
  input  logic        last,
  input  logic [20:0] symbol_variance,
  input  logic [7:0]  size,
  input  logic [7:0]  codes,

  output logic [47:0] v,
  output logic [47:0] w,
  output logic        complete
);

  logic [28:0] total [4];
  logic        fix;
  logic [6:0]  upper_add;
  logic [15:0] tail_low;
  logic        take;

  logic        divide_busy;
  logic [1:0]  divide_layer;
  logic [3:0]  divide_count;
  logic        divide_end;
  logic [1:0]  code;
  logic [14:0] product_now;
  logic [14:0] product;
  logic [18:0] remainder;
  logic [9:0]  numerator_low;
  logic [17:0] shifted;
  logic [16:0] divisor;
  logic [9:0]  quotient;
  logic        overflow;
  logic        round_up;
  logic [10:0] rounded;
  logic [10:0] variance;

  logic        root_busy;
  logic [1:0]  root_layer;
  logic [3:0]  root_count;
  logic [21:0] operand;
  logic [12:0] root_remainder;
  logic [14:0] root_shifted;
  logic [12:0] trial;
  logic [10:0] root;
  logic        root_fits;

  // Sum the symbol variances in a ring that turns once a beat. The sum is split at bit 15 and the upper
  // half is added in the next cycle, wherever the entry has moved by then.
  assign tail_low = 16'(total[0][14:0]) + 16'(symbol_variance[14:0]);

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int i = 0; i < 4; i++) begin
        total[i] <= 29'd0;
      end
    end else if (add || take) begin
      total[0] <= total[1];
      total[1] <= total[2];
      total[2] <= total[3];
      if (fix) begin
        total[2][28:15] <= total[3][28:15] + 14'(upper_add);
      end
      total[3] <= add ? {total[0][28:15], tail_low[14:0]} : total[0];
      upper_add <= 7'(symbol_variance[20:15]) + 7'(tail_low[15]);
    end else if (fix) begin
      total[3][28:15] <= total[3][28:15] + 14'(upper_add);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fix <= 1'b0;
    end else begin
      fix <= add;
    end
  end

  // Multiply M by the scaled energy 128, 160, 168 or 170 of the layer
  assign code = codes[2*divide_layer +: 2];
  assign product_now = 15'({size, 7'd0})
                     + (code >= 2'd1 ? 15'({size, 5'd0}) : 15'd0)
                     + (code >= 2'd2 ? 15'({size, 3'd0}) : 15'd0)
                     + (code == 2'd3 ? 15'({size, 1'd0}) : 15'd0);

  // Step through the layers, 13 cycles each, taking the head of the ring when loading
  assign take = divide_busy && divide_count == 4'd0;
  assign divide_end = divide_busy && divide_count == 4'd12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_layer <= 2'd0;
      divide_count <= 4'd0;
    end else if (add && last) begin
      divide_busy <= 1'b1;
      divide_layer <= 2'd0;
      divide_count <= 4'd0;
    end else if (divide_busy) begin
      if (divide_end) begin
        divide_count <= 4'd0;
        divide_layer <= divide_layer + 2'd1;
        divide_busy <= divide_layer != 2'd3;
      end else begin
        divide_count <= divide_count + 4'd1;
      end
    end
  end

  // Divide the sum by 4 M N' one bit at a time. The quotient only matters below 1024, so the sum is
  // first compared at 2^10 and then brought in one bit a step, which keeps every compare at 18 bits.
  assign shifted = {remainder[16:0], numerator_low[9]};
  assign round_up = remainder >= 19'({product, 1'b0});
  assign rounded = 11'(quotient) + 11'(round_up);

  always_ff @(posedge clk) begin
    if (divide_busy) begin
      case (divide_count)
        4'd0: begin
          product <= product_now;
          remainder <= total[0][28:10];
          numerator_low <= total[0][9:0];
          divisor <= {product_now, 2'd0};
        end
        4'd1: begin
          overflow <= remainder >= 19'(divisor);
        end
        4'd12: begin
          v <= {1'b0, variance, v[47:12]};
        end
        default: begin
          numerator_low <= {numerator_low[8:0], 1'b0};
          if (shifted >= 18'(divisor)) begin
            remainder <= 19'(shifted - 18'(divisor));
            quotient <= {quotient[8:0], 1'b1};
          end else begin
            remainder <= 19'(shifted);
            quotient <= {quotient[8:0], 1'b0};
          end
        end
      endcase
    end
  end

  // Round half up and clamp to [4, 1024]
  always_comb begin
    if (overflow) begin
      variance = 11'd1024;
    end else if (rounded < 11'd4) begin
      variance = 11'd4;
    end else begin
      variance = rounded;
    end
  end

  // Take the square root of 1024 v two operand bits a step
  assign root_shifted = {root_remainder, operand[21:20]};
  assign trial = {root, 2'b01};
  assign root_fits = 15'(root_shifted) >= 15'(trial);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_busy <= 1'b0;
      root_count <= 4'd0;
      complete <= 1'b0;
    end else begin
      complete <= root_busy && root_count == 4'd10 && root_layer == 2'd3;
      if (divide_end) begin
        root_busy <= 1'b1;
        root_count <= 4'd0;
      end else if (root_busy) begin
        root_count <= root_count + 4'd1;
        root_busy <= root_count != 4'd10;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_end) begin
      root_layer <= divide_layer;
      operand <= {1'b0, variance, 10'd0};
      root_remainder <= 13'd0;
      root <= 11'd0;
    end else if (root_busy) begin
      operand <= {operand[19:0], 2'b00};
      if (root_fits) begin
        root_remainder <= 13'(root_shifted - 15'(trial));
        root <= {root[9:0], 1'b1};
      end else begin
        root_remainder <= 13'(root_shifted);
        root <= {root[9:0], 1'b0};
      end
    end
    if (root_busy && root_count == 4'd10) begin
      w <= {1'b0, root_fits ? {root[9:0], 1'b1} : {root[9:0], 1'b0}, w[47:12]};
    end
  end

endmodule
