// LLR to bit expectation

module teq_softmap_expect (
  input  logic        [7:0]  llr,
  input  logic               present,
  output logic signed [11:0] expectation
);

  logic [7:0]  magnitude;
  logic [5:0]  index;
  logic [10:0] value;

  // Take the magnitude, which saturates the table from 32 up
  assign magnitude = llr[7] ? 8'(-llr) : llr;
  assign index = (magnitude >= 8'd32) ? 6'd32 : magnitude[5:0];

  teq_softmap_tanh u_table (
    .magnitude (index),
    .value     (value)
  );

  // Restore the sign, zero for an empty position
  always_comb begin
    if (!present) begin
      expectation = 12'sd0;
    end else if (llr[7]) begin
      expectation = -signed'({1'b0, value});
    end else begin
      expectation = signed'({1'b0, value});
    end
  end

endmodule
