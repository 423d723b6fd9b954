// Reset synchronizer

module teq_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stage;

  // Assert at once, release after the last stage. Keep the flops, so that copies placed near their
  // loads are not merged into one
  (* keep *)
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan takes the reset straight from the pin so that the chains control it
  assign sync_rst_n = scan_mode ? async_rst_n : stage[STAGES-1];

endmodule
