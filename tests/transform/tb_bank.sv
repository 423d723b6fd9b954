// Bank wrapper testbench

module tb_bank;

  logic         clk;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = 8'd0;
  logic [255:0] wdata = '0;
  logic [255:0] rdata;
  int           errors;

  initial clk = 1'b0;

  always #5 clk = !clk;

  teq_bank u_dut (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  task automatic access(input logic write, input logic [7:0] address, input logic [255:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_read(input logic [255:0] expected, input string what);
    if (rdata !== expected) begin
      $display("tb_bank: FAIL %s: read %064h, expected %064h", what, rdata, expected);
      errors++;
    end else begin
      $display("tb_bank: %s", what);
    end
  endtask

  initial begin
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] other;

    errors = 0;
    first = {8{32'h5a5a_0f0f}};
    second = {8{32'ha5a5_f0f0}} & {8{32'h0000_ffff}};
    other = {8{32'h1234_5678}};

    // Write, overwrite with data that clears bits, and read back
    access(1'b1, 8'd17, first);
    access(1'b1, 8'd17, second);
    access(1'b0, 8'd17, '0);
    expect_read(second, "overwrite replaces the old word");

    // Check that a write leaves the read data unchanged
    access(1'b1, 8'd200, other);
    expect_read(second, "write leaves the read data");

    // Check that the read data holds while the bank is idle
    repeat (3) @(negedge clk);
    expect_read(second, "read data holds while idle");

    // Read the other word
    access(1'b0, 8'd200, '0);
    expect_read(other, "second address reads back");

    if (errors != 0) begin
      $fatal(1, "tb_bank: FAIL %0d checks", errors);
    end
    $display("tb_bank: PASS");
    $finish;
  end

endmodule
