// Shift mode on a placed netlist: scan_en high, every clock at 10 ns
`timescale 1ns/10ps
module scan_shift_tb;

  parameter string DESIGN = "milkfish_bank";
  localparam int CHAINS = DESIGN == "milkfish_tla" ? 9 : 2;

  logic core_clk = 1'b1;
  logic ring_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic pattern [0:65535];
  logic [CHAINS-1:0] seen [0:65535];
  int cycles;
  string pattern_file;

  // Functional inputs are held at zero and resets released. Outputs other
  // than scan_out are left open.
  if (DESIGN == "milkfish_tla") begin : g_top
    milkfish_tla dut (
      .core_clk       (core_clk),
      .core_rst_n     (1'b1),
      .s_axi_awid     ('0),
      .s_axi_awaddr   ('0),
      .s_axi_awlen    ('0),
      .s_axi_awsize   ('0),
      .s_axi_awburst  ('0),
      .s_axi_awvalid  (1'b0),
      .s_axi_awready  (),
      .s_axi_wdata    ('0),
      .s_axi_wstrb    ('0),
      .s_axi_wlast    (1'b0),
      .s_axi_wvalid   (1'b0),
      .s_axi_wready   (),
      .s_axi_bid      (),
      .s_axi_bresp    (),
      .s_axi_bvalid   (),
      .s_axi_bready   (1'b0),
      .s_axi_arid     ('0),
      .s_axi_araddr   ('0),
      .s_axi_arlen    ('0),
      .s_axi_arsize   ('0),
      .s_axi_arburst  ('0),
      .s_axi_arvalid  (1'b0),
      .s_axi_arready  (),
      .s_axi_rid      (),
      .s_axi_rdata    (),
      .s_axi_rresp    (),
      .s_axi_rlast    (),
      .s_axi_rvalid   (),
      .s_axi_rready   (1'b0),
      .m_axi_arid     (),
      .m_axi_araddr   (),
      .m_axi_arvalid  (),
      .m_axi_arready  (1'b0),
      .m_axi_rid      ('0),
      .m_axi_rdata    ('0),
      .m_axi_rresp    ('0),
      .m_axi_rlast    (1'b0),
      .m_axi_rvalid   (1'b0),
      .m_axi_rready   (),
      .m_axi_awid     (),
      .m_axi_awaddr   (),
      .m_axi_awlen    (),
      .m_axi_awvalid  (),
      .m_axi_awready  (1'b0),
      .m_axi_wdata    (),
      .m_axi_wlast    (),
      .m_axi_wvalid   (),
      .m_axi_wready   (1'b0),
      .m_axi_bid      ('0),
      .m_axi_bresp    ('0),
      .m_axi_bvalid   (1'b0),
      .m_axi_bready   (),
      .ring_clk       (ring_clk),
      .ring_rst_n     (1'b1),
      .ring_node_id   ('0),
      .ring_in_valid  (1'b0),
      .ring_in_data   ('0),
      .ring_out_valid (),
      .ring_out_data  (),
      .scan_en        (1'b1),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end else begin : g_bank
    milkfish_bank dut (
      .core_clk      (core_clk),
      .rst_n         (1'b1),
      .scan_en       (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .rd_valid      (1'b0),
      .rd_addr       (9'd0),
      .rd_data       (),
      .rd_data_valid (),
      .wr_valid      (1'b0),
      .wr_addr       (9'd0),
      .wr_data       (256'd0),
      .wr_strb       (32'd0),
      .wr_credit     (),
      .fill_valid    (1'b0),
      .fill_addr     (9'd0),
      .fill_data     (256'd0),
      .fill_credit   (),
      .bank_hold     ()
    );
  end

  // Both clocks run in phase, so one falling edge serves every chain.
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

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
      scan_in = {CHAINS{pattern[t]}};
    end
    $write("chains %0d\n", CHAINS);
    for (int c = 0; c < CHAINS; c++) begin
      $write("chain %0d ", c);
      for (int t = 0; t < cycles; t++) begin
        $write("%b", seen[t][c]);
      end
      $write("\n");
    end
    $finish;
  end

endmodule
