// Tone staging

module teq_tone_stage (
  input  logic         clk,
  input  logic         read,
  input  logic [5:0]   read_address,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       enable;
  logic [5:0] address;

  // Share the single port, reads take precedence
  assign enable = read | write;
  assign address = read ? read_address : write_address;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (~read),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
