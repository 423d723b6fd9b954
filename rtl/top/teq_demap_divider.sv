// Bias ratio divider

module teq_demap_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [7:0]  size,
  input  logic [23:0] dsum,

  output logic        busy,
  output logic [22:0] ratio
);

  logic signed [24:0] headroom;
  logic        [21:0] floor_value;
  logic        [21:0] divisor;
  logic        [21:0] remainder;
  logic        [22:0] doubled;
  logic        [4:0]  count;

  // Limit 1 - mu to 2^-10, where the divisor is 2^14 M - dsum
  assign headroom = 25'(signed'({1'b0, size, 14'd0})) - 25'(signed'({1'b0, dsum}));
  assign floor_value = 22'({size, 4'd0});

  // Count the quotient bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 5'd0;
    end else if (load) begin
      busy <= 1'b1;
      count <= 5'd22;
    end else if (busy) begin
      count <= count - 5'd1;
      busy <= count != 5'd0;
    end
  end

  // Divide 2^26 M by the divisor, starting from 8 M since the quotient has 23 bits
  assign doubled = {remainder[21:0], 1'b0};

  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= (headroom < 25'(signed'({1'b0, floor_value}))) ? floor_value : headroom[21:0];
      remainder <= 22'({size, 3'd0});
    end else if (busy) begin
      if (doubled >= 23'(divisor)) begin
        remainder <= 22'(doubled - 23'(divisor));
        ratio <= {ratio[21:0], 1'b1};
      end else begin
        remainder <= doubled[21:0];
        ratio <= {ratio[21:0], 1'b0};
      end
    end
  end

endmodule
