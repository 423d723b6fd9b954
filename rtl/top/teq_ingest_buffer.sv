// Stream input buffer

module teq_ingest_buffer #(
  parameter int WIDTH = 257
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       fill;
  logic [1:0]       fill_next;
  logic             write_open;
  logic             push;
  logic             pop;

  assign push      = in_valid && write_open;
  assign pop       = out_valid && out_ready;
  assign out_valid = fill != 2'd0;
  assign out_data  = entry[read_pointer];
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      fill          <= fill_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  // Drive TREADY from a flop whose only load is the port, so that it can be
  // placed there, and keep a twin that opens the entries. Both are cleared at
  // the reset's assertion by the port's reset copy, which is released one edge
  // after the core reset. The kit has no scan flop with a clear, so both stay
  // off the chains.
  (* keep *)
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      in_ready   <= 1'b0;
      write_open <= 1'b0;
    end else begin
      in_ready   <= fill_next != 2'd2;
      write_open <= fill_next != 2'd2;
    end
  end

  // Write the free entry every cycle, so that the late TVALID drives no wide
  // enable
  always_ff @(posedge clk) begin
    if (write_open) begin
      entry[write_pointer] <= in_data;
    end
  end

endmodule
