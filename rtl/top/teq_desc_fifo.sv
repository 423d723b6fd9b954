// Descriptor queue

module teq_desc_fifo (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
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
  logic        core_ready_async;
  logic        core_ready_q;
  logic        core_ready_clk;
  logic        write_rst_n;
  logic        read_rst_n;
  logic        read_live;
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

  // Bring each reset into the other domain through a reset synchronizer that asserts at once and
  // releases two edges after the reset ends. The fabric reset leaves the core status alone, so that a
  // push in the first cycle after it ends is taken.
  teq_reset_sync u_core_reset_sync (
    .clk         (hclk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_ready_async)
  );

  teq_reset_sync u_fabric_reset_sync (
    .clk         (clk),
    .async_rst_n (hresetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (fabric_rst_n)
  );

  // One hclk flop decides when the fabric side sees the core in reset: it falls on the first hclk edge
  // after the core reset, or the second where the reset comes within a setup time of the first. The
  // write half, the status, the push check and the status synchronizers all follow it, so that this
  // flop alone samples the reset's asynchronous fall and the others clear together on one edge.
  always_ff @(posedge hclk) begin
    core_ready_q <= core_ready_async;
  end

  assign core_ready = core_ready_q;

  // Hold the read half in reset until the reset synchronizer on hclk has released, two clk edges
  // later. That synchronizer falls at once and rises two hclk edges after the core reset ends, so the
  // write half has been cleared by then, however short the reset was, and the read pointer never
  // meets a write pointer from before it.
  teq_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_ready_async),
    .sync_out (core_ready_clk)
  );

  // Clear each half on either reset
  assign write_rst_n = hresetn & core_ready_q;
  assign read_rst_n  = rst_n & fabric_rst_n & core_ready_clk;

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

  // Clear the read half from one clk flop of its reset. The resets into it are asserted at once, so this
  // flop alone samples their fall, and the pointers, the synchronizer and pop_valid all clear on the
  // same edge after it: the head is never offered from a partly cleared pointer, and the descriptor
  // register and its valid flag always agree.
  always_ff @(posedge clk) begin
    read_live <= read_rst_n;
  end

  // Read half
  teq_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (read_live),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign read_next = read_bin + 3'd1;
  assign pop_valid = read_live && (read_gray != write_gray_sync);
  assign pop_data  = entry[read_bin[1:0]];

  always_ff @(posedge clk) begin
    if (!read_live) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop_valid && pop_ready) begin
      read_bin  <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
