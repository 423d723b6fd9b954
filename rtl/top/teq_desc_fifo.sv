// Descriptor queue

module teq_desc_fifo (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [48:0] push_data,
  output logic [2:0]  count,
  output logic        full,
  output logic        core_ready,
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [48:0] pop_data
);

  logic        fabric_rst_n;
  logic        write_rst_n;
  logic        read_rst_n;
  logic [2:0]  write_bin;
  logic [2:0]  write_gray;
  logic [2:0]  write_next;
  logic [2:0]  read_bin;
  logic [2:0]  read_gray;
  logic [2:0]  read_next;
  logic [2:0]  read_gray_sync;
  logic [2:0]  read_bin_sync;
  logic [2:0]  write_gray_sync;
  logic [48:0] entry [4];

  // Bring each reset into the other domain, asserted and released on the
  // receiving clock, so that every pointer bit of a half clears on one edge
  // The fabric reset leaves the core status alone, so that a push in the
  // first cycle after it ends is taken
  teq_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_ready)
  );

  teq_sync #(.WIDTH(1)) u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (hresetn),
    .sync_out (fabric_rst_n)
  );

  // Clear each half on either reset
  assign write_rst_n = hresetn & core_ready;
  assign read_rst_n  = rst_n & fabric_rst_n;

  // Write half
  assign write_next = write_bin + 3'd1;

  always_ff @(posedge hclk) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge hclk) begin
    if (push) begin
      entry[write_bin[1:0]] <= push_data;
    end
  end

  // Count entries against the synchronized read pointer
  teq_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk      (hclk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign read_bin_sync[2] = read_gray_sync[2];
  assign read_bin_sync[1] = read_gray_sync[2] ^ read_gray_sync[1];
  assign read_bin_sync[0] = read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0];

  assign count = write_bin - read_bin_sync;
  assign full  = count[2];

  // Read half
  teq_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign read_next = read_bin + 3'd1;
  assign pop_valid = read_rst_n && (read_gray != write_gray_sync);
  assign pop_data  = entry[read_bin[1:0]];

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop_valid && pop_ready) begin
      read_bin  <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
