module mf_regfile_32x46 (
  input  logic        clk,
  input  logic        read,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_mask,
  input  logic [45:0] write_data
);

  // both ports run on the core clock
  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wmask_in  (write_mask),
    .wdata_in  (write_data)
  );

endmodule
