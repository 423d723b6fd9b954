// Gram store

module teq_gram_store (
  input  logic         clk,
  input  logic         read,
  input  logic [7:0]   read_address,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       enable;
  logic [7:0] address;

  // Share the single port, reads take precedence
  assign enable = read | write;
  assign address = read ? read_address : write_address;

  // Low half of the word
  fakeram_256x128 u_low (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (~read),
    .addr_in (address),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  // High half of the word
  fakeram_256x128 u_high (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (~read),
    .addr_in (address),
    .wd_in   (write_data[255:128]),
    .rd_out  (read_data[255:128])
  );

endmodule
