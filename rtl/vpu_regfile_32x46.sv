// Wrapper of the 32x46 register file macro holding one 39-bit SEC-DED word per entry.
module vpu_regfile_32x46 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [38:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [38:0] write_data
);

  logic [45:0] macro_read_data;
  logic [6:0]  unused_spare_bits;

  // Bits 45:39 are written 0 and never read.
  fakeregfile_32x46 u_macro (
    .rdata_out (macro_read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  ({7'b0, write_data}),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  assign read_data = macro_read_data[38:0];
  assign unused_spare_bits = macro_read_data[45:39];

endmodule
