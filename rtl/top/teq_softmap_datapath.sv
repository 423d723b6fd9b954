// Soft mapper datapath

module teq_softmap_datapath (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_beat,
  input  logic [3:0]   in_codes,
  input  logic [1:0]   in_index,
  input  logic         in_final,

  output logic         mean_valid,
  output logic [1:0]   mean_index,
  output logic [63:0]  mean_value,

  output logic         variance_valid,
  output logic         variance_final,
  output logic [41:0]  variance_value
);

  localparam int MEAN_STAGE = 10;
  localparam int VARIANCE_STAGE = 12;

  logic       valid [2:VARIANCE_STAGE];
  logic [1:0] index [2:MEAN_STAGE];
  logic       final_beat [2:VARIANCE_STAGE];

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 2; s <= VARIANCE_STAGE; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[2] <= in_valid;
      for (int s = 3; s <= VARIANCE_STAGE; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    index[2] <= in_index;
    final_beat[2] <= in_final;
    for (int s = 3; s <= MEAN_STAGE; s++) begin
      index[s] <= index[s-1];
    end
    for (int s = 3; s <= VARIANCE_STAGE; s++) begin
      final_beat[s] <= final_beat[s-1];
    end
  end

  // Map both layers of the beat
  for (genvar k = 0; k < 2; k++) begin : g_layer
    teq_softmap_layer u_layer (
      .clk      (clk),
      .in_llr   (in_beat[64*k +: 64]),
      .in_code  (in_codes[2*k +: 2]),
      .mean     (mean_value[32*k +: 32]),
      .variance (variance_value[21*k +: 21])
    );
  end

  assign mean_valid = valid[MEAN_STAGE];
  assign mean_index = index[MEAN_STAGE];
  assign variance_valid = valid[VARIANCE_STAGE];
  assign variance_final = final_beat[VARIANCE_STAGE];

endmodule
