// Simulation model of the 32x46 register file: one read and one write port,
// a bit mask on writes, and a read of a word being written returns the old word.
module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input       [4:0]  raddr_in,
  input              ren_in,
  input       [45:0] wdata_in,
  input       [4:0]  waddr_in,
  input              wen_in,
  input       [45:0] wmask_in,
  input              rclk,
  input              wclk
);

  reg [45:0] mem [0:31];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
