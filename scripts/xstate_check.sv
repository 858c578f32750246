// Four-state reset: no state initialized, no control output unknown after reset
`timescale 1ns/1ps

// unknown outputs, each reported once
module xstate_monitor;

  bit reported [0:31];
  int unknown = 0;

  initial $timeformat(-9, 1, " ns", 0);

  task automatic check(int index, string name, logic [8:0] value);
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      unknown++;
      $display("xstate: %s is unknown at %t", name, $realtime);
    end
  endtask

  task automatic finish(string level);
    if (unknown) begin
      $display("XSTATE FAIL %s: %0d control outputs unknown after reset", level, unknown);
    end else begin
      $display("XSTATE PASS %s", level);
    end
    $finish;
  endtask

endmodule

module xstate_top_tb;
  import milkfish_pkg::*;

  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   checking = 1'b0;

  // inputs idle, with ready high on both response channels
  logic [S_ID_BITS-1:0]   s_axi_awid = '0;
  logic [S_ADDR_BITS-1:0] s_axi_awaddr = '0;
  logic [7:0]             s_axi_awlen = '0;
  logic [2:0]             s_axi_awsize = '0;
  logic [1:0]             s_axi_awburst = 2'b01;
  logic                   s_axi_awvalid = 1'b0;
  logic [S_DATA_BITS-1:0] s_axi_wdata = '0;
  logic [S_STRB_BITS-1:0] s_axi_wstrb = '0;
  logic                   s_axi_wlast = 1'b0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_bready = 1'b1;
  logic [S_ID_BITS-1:0]   s_axi_arid = '0;
  logic [S_ADDR_BITS-1:0] s_axi_araddr = '0;
  logic [7:0]             s_axi_arlen = '0;
  logic [2:0]             s_axi_arsize = '0;
  logic [1:0]             s_axi_arburst = 2'b01;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_rready = 1'b1;
  logic                   m_axi_arready = 1'b1;
  logic [M_ID_BITS-1:0]   m_axi_rid = '0;
  logic [M_DATA_BITS-1:0] m_axi_rdata = '0;
  logic [1:0]             m_axi_rresp = '0;
  logic                   m_axi_rlast = 1'b0;
  logic                   m_axi_rvalid = 1'b0;
  logic                   m_axi_awready = 1'b1;
  logic                   m_axi_wready = 1'b1;
  logic [M_ID_BITS-1:0]   m_axi_bid = '0;
  logic [1:0]             m_axi_bresp = '0;
  logic                   m_axi_bvalid = 1'b0;
  logic [3:0]             ring_node_id = 4'd6;
  logic                   ring_in_valid = 1'b0;
  logic [7:0]             ring_in_data = '0;
  logic                   scan_en = 1'b0;
  logic [8:0]             scan_in = '0;

  logic                   s_axi_awready;
  logic                   s_axi_wready;
  logic [S_ID_BITS-1:0]   s_axi_bid;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_bvalid;
  logic                   s_axi_arready;
  logic [S_ID_BITS-1:0]   s_axi_rid;
  logic [S_DATA_BITS-1:0] s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   s_axi_rlast;
  logic                   s_axi_rvalid;
  logic [M_ID_BITS-1:0]   m_axi_arid;
  logic [M_ADDR_BITS-1:0] m_axi_araddr;
  logic                   m_axi_arvalid;
  logic                   m_axi_rready;
  logic [M_ID_BITS-1:0]   m_axi_awid;
  logic [M_ADDR_BITS-1:0] m_axi_awaddr;
  logic [7:0]             m_axi_awlen;
  logic                   m_axi_awvalid;
  logic [M_DATA_BITS-1:0] m_axi_wdata;
  logic                   m_axi_wlast;
  logic                   m_axi_wvalid;
  logic                   m_axi_bready;
  logic                   ring_out_valid;
  logic [7:0]             ring_out_data;
  logic [8:0]             scan_out;

  milkfish_tla dut (.*);
  xstate_monitor monitor ();

  always #0.5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  always @(negedge core_clk) begin
    if (checking) begin
      monitor.check(0, "s_axi_awready", s_axi_awready);
      monitor.check(1, "s_axi_wready", s_axi_wready);
      monitor.check(2, "s_axi_bvalid", s_axi_bvalid);
      monitor.check(3, "s_axi_bresp", s_axi_bresp);
      monitor.check(4, "s_axi_arready", s_axi_arready);
      monitor.check(5, "s_axi_rvalid", s_axi_rvalid);
      monitor.check(6, "s_axi_rresp", s_axi_rresp);
      monitor.check(7, "s_axi_rlast", s_axi_rlast);
      monitor.check(8, "m_axi_arvalid", m_axi_arvalid);
      monitor.check(9, "m_axi_rready", m_axi_rready);
      monitor.check(10, "m_axi_awvalid", m_axi_awvalid);
      monitor.check(11, "m_axi_wvalid", m_axi_wvalid);
      monitor.check(12, "m_axi_wlast", m_axi_wlast);
      monitor.check(13, "m_axi_bready", m_axi_bready);
      monitor.check(14, "ring_out_valid", ring_out_valid);
      monitor.check(15, "scan_out", scan_out);
    end
  end

  // Both resets are held for 20 ring cycles and released off the clock
  // edges. The ring domain's synchronizers end 2 ring cycles later, so the
  // check starts after 4 and runs for 30.
  initial begin
    repeat (20) @(posedge ring_clk);
    #3.3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    repeat (30) @(posedge ring_clk);
    monitor.finish("milkfish_tla");
  end

endmodule

module xstate_bank_tb;
  import milkfish_pkg::*;

  logic                      core_clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      checking = 1'b0;

  logic                      rd_valid = 1'b0;
  logic [WORD_ADDR_BITS-1:0] rd_addr = '0;
  logic                      wr_valid = 1'b0;
  logic [WORD_ADDR_BITS-1:0] wr_addr = '0;
  logic [WORD_BITS-1:0]      wr_data = '0;
  logic [WORD_BYTES-1:0]     wr_strb = '0;
  logic                      fill_valid = 1'b0;
  logic [WORD_ADDR_BITS-1:0] fill_addr = '0;
  logic [WORD_BITS-1:0]      fill_data = '0;
  logic                      scan_en = 1'b0;
  logic [1:0]                scan_in = '0;

  logic [WORD_BITS-1:0]      rd_data;
  logic                      rd_data_valid;
  logic                      wr_credit;
  logic                      fill_credit;
  logic                      bank_hold;
  logic [1:0]                scan_out;

  milkfish_bank dut (.*);
  xstate_monitor monitor ();

  always #0.5 core_clk = ~core_clk;

  always @(negedge core_clk) begin
    if (checking) begin
      monitor.check(0, "rd_data_valid", rd_data_valid);
      monitor.check(1, "wr_credit", wr_credit);
      monitor.check(2, "fill_credit", fill_credit);
      monitor.check(3, "bank_hold", bank_hold);
      monitor.check(4, "scan_out", scan_out);
    end
  end

  // rst_n arrives synchronized, so it is released on the falling edge
  initial begin
    repeat (20) @(negedge core_clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (200) @(negedge core_clk);
    monitor.finish("milkfish_bank");
  end

endmodule
