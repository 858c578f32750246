// Register slices of the memory port, for a strip along the south edge beside its pins
module mf_memport
  import milkfish_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // toward the fill and writeback engines
  input  logic [M_ID_BITS-1:0]   memside_arid,
  input  logic [M_ADDR_BITS-1:0] memside_araddr,
  input  logic                   memside_arvalid,
  output logic                   memside_arready,
  output logic [M_ID_BITS-1:0]   memside_rid,
  output logic [M_DATA_BITS-1:0] memside_rdata,
  output logic [1:0]             memside_rresp,
  output logic                   memside_rlast,
  output logic                   memside_rvalid,
  input  logic                   memside_rready,
  input  logic [M_ID_BITS-1:0]   memside_awid,
  input  logic [M_ADDR_BITS-1:0] memside_awaddr,
  input  logic [7:0]             memside_awlen,
  input  logic                   memside_awvalid,
  output logic                   memside_awready,
  input  logic [M_DATA_BITS-1:0] memside_wdata,
  input  logic                   memside_wlast,
  input  logic                   memside_wvalid,
  output logic                   memside_wready,
  output logic [M_ID_BITS-1:0]   memside_bid,
  output logic [1:0]             memside_bresp,
  output logic                   memside_bvalid,
  input  logic                   memside_bready,

  // memory port
  output logic [M_ID_BITS-1:0]   m_axi_arid,
  output logic [M_ADDR_BITS-1:0] m_axi_araddr,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  input  logic [M_ID_BITS-1:0]   m_axi_rid,
  input  logic [M_DATA_BITS-1:0] m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  output logic [M_ID_BITS-1:0]   m_axi_awid,
  output logic [M_ADDR_BITS-1:0] m_axi_awaddr,
  output logic [7:0]             m_axi_awlen,
  output logic                   m_axi_awvalid,
  input  logic                   m_axi_awready,
  output logic [M_DATA_BITS-1:0] m_axi_wdata,
  output logic                   m_axi_wlast,
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready,
  input  logic [M_ID_BITS-1:0]   m_axi_bid,
  input  logic [1:0]             m_axi_bresp,
  input  logic                   m_axi_bvalid,
  output logic                   m_axi_bready
);

  localparam int AR_BITS = M_ID_BITS + M_ADDR_BITS;
  localparam int R_BITS = M_ID_BITS + M_DATA_BITS + 3;
  localparam int AW_BITS = M_ID_BITS + M_ADDR_BITS + 8;
  localparam int W_BITS = M_DATA_BITS + 1;
  localparam int B_BITS = M_ID_BITS + 2;

  // read address
  mf_axi_slice #(
    .WIDTH (AR_BITS)
  ) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (memside_arvalid),
    .in_data   ({memside_arid, memside_araddr}),
    .in_ready  (memside_arready),
    .out_valid (m_axi_arvalid),
    .out_data  ({m_axi_arid, m_axi_araddr}),
    .out_ready (m_axi_arready)
  );

  // read data
  mf_axi_slice #(
    .WIDTH (R_BITS)
  ) u_r (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (m_axi_rvalid),
    .in_data   ({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .in_ready  (m_axi_rready),
    .out_valid (memside_rvalid),
    .out_data  ({memside_rid, memside_rdata, memside_rresp, memside_rlast}),
    .out_ready (memside_rready)
  );

  // write address
  mf_axi_slice #(
    .WIDTH (AW_BITS)
  ) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (memside_awvalid),
    .in_data   ({memside_awid, memside_awaddr, memside_awlen}),
    .in_ready  (memside_awready),
    .out_valid (m_axi_awvalid),
    .out_data  ({m_axi_awid, m_axi_awaddr, m_axi_awlen}),
    .out_ready (m_axi_awready)
  );

  // write data
  mf_axi_slice #(
    .WIDTH (W_BITS)
  ) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (memside_wvalid),
    .in_data   ({memside_wdata, memside_wlast}),
    .in_ready  (memside_wready),
    .out_valid (m_axi_wvalid),
    .out_data  ({m_axi_wdata, m_axi_wlast}),
    .out_ready (m_axi_wready)
  );

  // write response
  mf_axi_slice #(
    .WIDTH (B_BITS)
  ) u_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (m_axi_bvalid),
    .in_data   ({m_axi_bid, m_axi_bresp}),
    .in_ready  (m_axi_bready),
    .out_valid (memside_bvalid),
    .out_data  ({memside_bid, memside_bresp}),
    .out_ready (memside_bready)
  );

endmodule
