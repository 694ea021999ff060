// Staging store of one slice: two 64x64 macros side by side, 64 rows of 128 bits.
module staging_store (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data
);

  sram_64x64_1r1w u_low (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[63:0]),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[63:0])
  );

  sram_64x64_1r1w u_high (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[127:64]),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[127:64])
  );

endmodule
