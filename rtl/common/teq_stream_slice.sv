// Stream register slice

module teq_stream_slice #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             drain;
  logic             skid_next;

  assign take      = in_valid && in_ready;
  assign drain     = out_ready || !out_valid;
  assign skid_next = drain ? 1'b0 : skid_valid || take;

  // Keep the ready a flop that is low in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (drain) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_next;
      in_ready   <= !skid_next;
    end
  end

  // Park a beat that arrives while the output stalls
  always_ff @(posedge clk) begin
    if (drain) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!drain && in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
