// Shift mode on the partition's netlist: scan_en high, core_clk at 10 ns
`timescale 1ns/10ps
module scan_shift_tb;

  logic core_clk = 1'b1;
  logic [1:0] scan_in = '0;
  wire  [1:0] scan_out;
  logic pattern [0:65535];
  logic [1:0] seen [0:65535];
  int cycles;
  string pattern_file;

  milkfish_bank dut (
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rd_valid   (1'b0),
    .rd_addr    (9'd0),
    .wr_valid   (1'b0),
    .wr_addr    (9'd0),
    .wr_data    (256'd0),
    .wr_strb    (32'd0),
    .fill_valid (1'b0),
    .fill_addr  (9'd0),
    .fill_data  (256'd0)
  );

  always #5 core_clk = ~core_clk;

  // Each chain gets the same stream. The output is sampled and the next bit
  // applied on the falling edge, so scan_out[c] at cycle t shows the bit
  // applied a chain length earlier.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift: +pattern and +cycles are needed");
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      seen[t] = scan_out;
      scan_in = {2{pattern[t]}};
    end
    for (int c = 0; c < 2; c++) begin
      $write("chain %0d ", c);
      for (int t = 0; t < cycles; t++) begin
        $write("%b", seen[t][c]);
      end
      $write("\n");
    end
    $finish;
  end

endmodule
