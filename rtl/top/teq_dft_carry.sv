// Prefix carry

module teq_dft_carry #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] generate_level [LEVELS+1];
  logic [WIDTH:0] propagate_level [LEVELS+1];

  // Seed bit 0 with the carry in
  assign generate_level[0] = {a & b, carry_in};
  assign propagate_level[0] = {a ^ b, 1'b0};

  // Combine spans of doubling width towards the top bit
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_node
        localparam int PARTNER = ((i >> level) << level) - 1;

        // Keep each node, because the mapper otherwise folds the tree back into a ripple chain
        (* keep *) logic node_generate;

        assign node_generate = generate_level[level][i] | (propagate_level[level][i] & generate_level[level][PARTNER]);
        assign generate_level[level+1][i] = node_generate;

        // Keep a group propagate only where a later node still needs it, which is when its span misses bit 0
        if (i >= (2 << level)) begin : g_propagate
          (* keep *) logic node_propagate;

          assign node_propagate = propagate_level[level][i] & propagate_level[level][PARTNER];
          assign propagate_level[level+1][i] = node_propagate;
        end else begin : g_unused
          assign propagate_level[level+1][i] = 1'b0;
        end
      end else begin : g_pass
        assign generate_level[level+1][i] = generate_level[level][i];
        assign propagate_level[level+1][i] = propagate_level[level][i];
      end
    end
  end

  assign carry_out = generate_level[LEVELS][WIDTH];

endmodule
