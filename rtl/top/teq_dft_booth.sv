// Radix-4 Booth encoder

module teq_dft_booth (
  input  logic [15:0] factor,
  output logic [23:0] digits
);

  // Encode each digit as {negative, one, two}
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic high;
      logic middle;
      logic low;
      high = factor[2*i+1];
      middle = factor[2*i];
      low = (i == 0) ? 1'b0 : factor[2*i-1];
      digits[16+i] = high;
      digits[8+i] = middle ^ low;
      digits[i] = high ? (!middle && !low) : (middle && low);
    end
  end

endmodule
