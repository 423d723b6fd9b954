// Residual variance and weight

module teq_softmap_finish (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         clear,
  input  logic         add,
  input  logic         last,
  input  logic [41:0]  symbol_variance,
  input  logic [7:0]   size,
  input  logic [15:0]  mods,

  output logic [95:0]  v,
  output logic [95:0]  w,
  output logic         complete
);

  logic [7:0]  codes [2];
  logic [47:0] ring_v [2];
  logic [47:0] ring_w [2];
  logic        ring_complete [2];

  // Even layers in one ring, odd layers in the other, each with its own divider and square root
  for (genvar r = 0; r < 2; r++) begin : g_ring
    for (genvar i = 0; i < 4; i++) begin : g_code
      assign codes[r][2*i +: 2] = mods[4*i + 2*r +: 2];
      assign v[24*i + 12*r +: 12] = ring_v[r][12*i +: 12];
      assign w[24*i + 12*r +: 12] = ring_w[r][12*i +: 12];
    end

    teq_softmap_ring u_ring (
      .clk             (clk),
      .rst_n           (rst_n),
      .clear           (clear),
      .add             (add),
      .last            (last),
      .symbol_variance (symbol_variance[21*r +: 21]),
      .size            (size),
      .codes           (codes[r]),
      .v               (ring_v[r]),
      .w               (ring_w[r]),
      .complete        (ring_complete[r])
    );
  end

  // Both rings run the same schedule, so they complete together
  assign complete = ring_complete[0] && ring_complete[1];

endmodule
