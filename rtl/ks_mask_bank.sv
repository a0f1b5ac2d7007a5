// Mask bank

module ks_mask_bank (
  input  logic         clk,

  // Row writes during extraction
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // Row reads during switching
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic [7:0] address;

  // Share the single port, since reads and writes never meet
  assign address = write_enable ? write_address : read_address;

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(write_enable || read_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
