module milkfish_tla
  import milkfish_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // linear port
  input  logic [S_ID_BITS-1:0]   s_axi_awid,
  input  logic [S_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic [7:0]             s_axi_awlen,
  input  logic [2:0]             s_axi_awsize,
  input  logic [1:0]             s_axi_awburst,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [S_DATA_BITS-1:0] s_axi_wdata,
  input  logic [S_STRB_BITS-1:0] s_axi_wstrb,
  input  logic                   s_axi_wlast,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [S_ID_BITS-1:0]   s_axi_bid,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [S_ID_BITS-1:0]   s_axi_arid,
  input  logic [S_ADDR_BITS-1:0] s_axi_araddr,
  input  logic [7:0]             s_axi_arlen,
  input  logic [2:0]             s_axi_arsize,
  input  logic [1:0]             s_axi_arburst,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [S_ID_BITS-1:0]   s_axi_rid,
  output logic [S_DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rlast,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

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
  output logic                   m_axi_bready,

  // register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [3:0]             ring_node_id,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  // scan
  input  logic                   scan_en,
  input  logic [8:0]             scan_in,
  output logic [8:0]             scan_out
);

  logic                                 core_rst_sync_n;
  logic                                 ring_rst_sync_n;
  logic                                 core_rst_ring_n;

  logic                                 desc_rd_valid;
  logic [DESC_INDEX_BITS-1:0]           desc_rd_index;
  logic [DESC_BITS-1:0]                 desc_rd_data;
  logic                                 desc_rd_hold;
  logic                                 desc_wr_request;
  logic                                 desc_wr_hold;
  logic                                 quiesce_req;
  logic                                 front_idle;
  logic                                 mem_idle;
  logic                                 maint_valid;
  logic [1:0]                           maint_op;
  logic                                 maint_all;
  logic [TILE_BITS-1:0]                 maint_base_tile;
  logic [TILE_BITS-1:0]                 maint_row_pitch_tiles;
  logic [15:0]                          maint_width_tiles;
  logic [15:0]                          maint_height_tiles;
  logic                                 maint_done;
  logic                                 maint_failed;
  logic                                 wb_error_valid;
  logic [TILE_BITS-1:0]                 wb_error_tile;
  logic                                 fill_error_valid;
  logic [TILE_BITS-1:0]                 fill_error_tile;

  logic [1:0]                           lkp_valid;
  logic [1:0][TILE_BITS-1:0]            lkp_tile;
  logic [1:0]                           lkp_ready;
  logic [1:0][SLOT_BITS-1:0]            lkp_slot;
  logic [SLOTS-1:0]                     slot_ready;
  logic [SLOTS-1:0]                     slot_error;
  logic [1:0]                           unpin_valid;
  logic [1:0][SLOT_BITS-1:0]            unpin_slot;
  logic [1:0]                           dirty_valid;
  logic [SLOT_BITS-1:0]                 dirty_slot;
  logic [5:1]                           dirty_block;
  logic                                 wb_rd_valid;
  logic [1:0]                           wb_rd_bank;
  logic [WORD_ADDR_BITS-1:0]            wb_rd_addr;
  logic                                 wb_rd_ready;
  logic                                 wb_rd_data_valid;
  logic [WORD_BITS-1:0]                 wb_rd_data;

  logic [M_ID_BITS-1:0]                 memside_arid;
  logic [M_ADDR_BITS-1:0]               memside_araddr;
  logic                                 memside_arvalid;
  logic                                 memside_arready;
  logic [M_ID_BITS-1:0]                 memside_rid;
  logic [M_DATA_BITS-1:0]               memside_rdata;
  logic [1:0]                           memside_rresp;
  logic                                 memside_rlast;
  logic                                 memside_rvalid;
  logic                                 memside_rready;
  logic [M_ID_BITS-1:0]                 memside_awid;
  logic [M_ADDR_BITS-1:0]               memside_awaddr;
  logic [7:0]                           memside_awlen;
  logic                                 memside_awvalid;
  logic                                 memside_awready;
  logic [M_DATA_BITS-1:0]               memside_wdata;
  logic                                 memside_wlast;
  logic                                 memside_wvalid;
  logic                                 memside_wready;
  logic [M_ID_BITS-1:0]                 memside_bid;
  logic [1:0]                           memside_bresp;
  logic                                 memside_bvalid;
  logic                                 memside_bready;

  logic [BANKS-1:0]                     bank_rd_valid;
  logic [BANKS-1:0][WORD_ADDR_BITS-1:0] bank_rd_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_rd_data;
  logic [BANKS-1:0]                     bank_rd_data_valid;
  logic [BANKS-1:0]                     bank_wr_valid;
  logic [BANKS-1:0][WORD_ADDR_BITS-1:0] bank_wr_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_wr_data;
  logic [BANKS-1:0][WORD_BYTES-1:0]     bank_wr_strb;
  logic [BANKS-1:0]                     bank_wr_credit;
  logic [BANKS-1:0]                     bank_fill_valid;
  logic [BANKS-1:0][WORD_ADDR_BITS-1:0] bank_fill_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_fill_data;
  logic [BANKS-1:0]                     bank_fill_credit;
  logic [BANKS-1:0]                     bank_hold;

  // reset synchronizers
  // Handshake outputs are held low from the moment a core reset asserts.
  // Their registers clear only on the next edge, and without the gate a
  // transfer could complete on that edge while the logic is in reset.
  logic s_axi_awready_q;
  logic s_axi_wready_q;
  logic s_axi_bvalid_q;
  logic s_axi_arready_q;
  logic s_axi_rvalid_q;
  logic m_axi_arvalid_q;
  logic m_axi_rready_q;
  logic m_axi_awvalid_q;
  logic m_axi_wvalid_q;
  logic m_axi_bready_q;

  assign s_axi_awready = s_axi_awready_q && core_rst_sync_n;
  assign s_axi_wready = s_axi_wready_q && core_rst_sync_n;
  assign s_axi_bvalid = s_axi_bvalid_q && core_rst_sync_n;
  assign s_axi_arready = s_axi_arready_q && core_rst_sync_n;
  assign s_axi_rvalid = s_axi_rvalid_q && core_rst_sync_n;
  assign m_axi_arvalid = m_axi_arvalid_q && core_rst_sync_n;
  assign m_axi_rready = m_axi_rready_q && core_rst_sync_n;
  assign m_axi_awvalid = m_axi_awvalid_q && core_rst_sync_n;
  assign m_axi_wvalid = m_axi_wvalid_q && core_rst_sync_n;
  assign m_axi_bready = m_axi_bready_q && core_rst_sync_n;

  mf_reset_sync #(
    .STAGES (2)
  ) u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  mf_reset_sync #(
    .STAGES (2)
  ) u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_rst_sync_n)
  );

  mf_reset_sync #(
    .STAGES (2)
  ) u_core_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_ring_n)
  );

  // ring node, registers and descriptors
  mf_ring_regs u_ring_regs (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_sync_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_sync_n),
    .core_rst_ring_n       (core_rst_ring_n),
    .ring_node_id          (ring_node_id),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .desc_rd_valid         (desc_rd_valid),
    .desc_rd_index         (desc_rd_index),
    .desc_rd_data          (desc_rd_data),
    .desc_rd_hold          (desc_rd_hold),
    .desc_wr_request       (desc_wr_request),
    .desc_wr_hold          (desc_wr_hold),
    .quiesce_req           (quiesce_req),
    .front_idle            (front_idle),
    .maint_valid           (maint_valid),
    .maint_op              (maint_op),
    .maint_all             (maint_all),
    .maint_base_tile       (maint_base_tile),
    .maint_row_pitch_tiles (maint_row_pitch_tiles),
    .maint_width_tiles     (maint_width_tiles),
    .maint_height_tiles    (maint_height_tiles),
    .maint_done            (maint_done),
    .maint_failed          (maint_failed),
    .mem_idle              (mem_idle),
    .wb_error_valid        (wb_error_valid),
    .wb_error_tile         (wb_error_tile),
    .fill_error_valid      (fill_error_valid),
    .fill_error_tile       (fill_error_tile)
  );

  // linear port side
  mf_front u_front (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .s_axi_awid         (s_axi_awid),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awlen        (s_axi_awlen),
    .s_axi_awsize       (s_axi_awsize),
    .s_axi_awburst      (s_axi_awburst),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready_q),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wlast        (s_axi_wlast),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready_q),
    .s_axi_bid          (s_axi_bid),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid_q),
    .s_axi_bready       (s_axi_bready),
    .s_axi_arid         (s_axi_arid),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arlen        (s_axi_arlen),
    .s_axi_arsize       (s_axi_arsize),
    .s_axi_arburst      (s_axi_arburst),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready_q),
    .s_axi_rid          (s_axi_rid),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rlast        (s_axi_rlast),
    .s_axi_rvalid       (s_axi_rvalid_q),
    .s_axi_rready       (s_axi_rready),
    .desc_rd_valid      (desc_rd_valid),
    .desc_rd_index      (desc_rd_index),
    .desc_rd_data       (desc_rd_data),
    .desc_rd_hold       (desc_rd_hold),
    .desc_wr_request    (desc_wr_request),
    .desc_wr_hold       (desc_wr_hold),
    .quiesce_req        (quiesce_req),
    .front_idle         (front_idle),
    .lkp_valid          (lkp_valid),
    .lkp_tile           (lkp_tile),
    .lkp_ready          (lkp_ready),
    .lkp_slot           (lkp_slot),
    .slot_ready         (slot_ready),
    .slot_error         (slot_error),
    .unpin_valid        (unpin_valid),
    .unpin_slot         (unpin_slot),
    .dirty_valid        (dirty_valid),
    .dirty_slot         (dirty_slot),
    .dirty_block        (dirty_block),
    .wb_rd_valid        (wb_rd_valid),
    .wb_rd_bank         (wb_rd_bank),
    .wb_rd_addr         (wb_rd_addr),
    .wb_rd_ready        (wb_rd_ready),
    .wb_rd_data_valid   (wb_rd_data_valid),
    .wb_rd_data         (wb_rd_data),
    .bank_rd_valid      (bank_rd_valid),
    .bank_rd_addr       (bank_rd_addr),
    .bank_rd_data       (bank_rd_data),
    .bank_rd_data_valid (bank_rd_data_valid),
    .bank_wr_valid      (bank_wr_valid),
    .bank_wr_addr       (bank_wr_addr),
    .bank_wr_data       (bank_wr_data),
    .bank_wr_strb       (bank_wr_strb),
    .bank_wr_credit     (bank_wr_credit),
    .bank_hold          (bank_hold)
  );

  // directory, fills, writebacks and maintenance
  mf_memside u_memside (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .m_axi_arid            (memside_arid),
    .m_axi_araddr          (memside_araddr),
    .m_axi_arvalid         (memside_arvalid),
    .m_axi_arready         (memside_arready),
    .m_axi_rid             (memside_rid),
    .m_axi_rdata           (memside_rdata),
    .m_axi_rresp           (memside_rresp),
    .m_axi_rlast           (memside_rlast),
    .m_axi_rvalid          (memside_rvalid),
    .m_axi_rready          (memside_rready),
    .m_axi_awid            (memside_awid),
    .m_axi_awaddr          (memside_awaddr),
    .m_axi_awlen           (memside_awlen),
    .m_axi_awvalid         (memside_awvalid),
    .m_axi_awready         (memside_awready),
    .m_axi_wdata           (memside_wdata),
    .m_axi_wlast           (memside_wlast),
    .m_axi_wvalid          (memside_wvalid),
    .m_axi_wready          (memside_wready),
    .m_axi_bid             (memside_bid),
    .m_axi_bresp           (memside_bresp),
    .m_axi_bvalid          (memside_bvalid),
    .m_axi_bready          (memside_bready),
    .lkp_valid             (lkp_valid),
    .lkp_tile              (lkp_tile),
    .lkp_ready             (lkp_ready),
    .lkp_slot              (lkp_slot),
    .slot_ready            (slot_ready),
    .slot_error            (slot_error),
    .unpin_valid           (unpin_valid),
    .unpin_slot            (unpin_slot),
    .dirty_valid           (dirty_valid),
    .dirty_slot            (dirty_slot),
    .dirty_block           (dirty_block),
    .wb_rd_valid           (wb_rd_valid),
    .wb_rd_bank            (wb_rd_bank),
    .wb_rd_addr            (wb_rd_addr),
    .wb_rd_ready           (wb_rd_ready),
    .wb_rd_data_valid      (wb_rd_data_valid),
    .wb_rd_data            (wb_rd_data),
    .bank_fill_valid       (bank_fill_valid),
    .bank_fill_addr        (bank_fill_addr),
    .bank_fill_data        (bank_fill_data),
    .bank_fill_credit      (bank_fill_credit),
    .maint_valid           (maint_valid),
    .maint_op              (maint_op),
    .maint_all             (maint_all),
    .maint_base_tile       (maint_base_tile),
    .maint_row_pitch_tiles (maint_row_pitch_tiles),
    .maint_width_tiles     (maint_width_tiles),
    .maint_height_tiles    (maint_height_tiles),
    .maint_done            (maint_done),
    .maint_failed          (maint_failed),
    .mem_idle              (mem_idle),
    .wb_error_valid        (wb_error_valid),
    .wb_error_tile         (wb_error_tile),
    .fill_error_valid      (fill_error_valid),
    .fill_error_tile       (fill_error_tile)
  );

  // register slices of the memory port
  mf_memport u_memport (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .memside_arid    (memside_arid),
    .memside_araddr  (memside_araddr),
    .memside_arvalid (memside_arvalid),
    .memside_arready (memside_arready),
    .memside_rid     (memside_rid),
    .memside_rdata   (memside_rdata),
    .memside_rresp   (memside_rresp),
    .memside_rlast   (memside_rlast),
    .memside_rvalid  (memside_rvalid),
    .memside_rready  (memside_rready),
    .memside_awid    (memside_awid),
    .memside_awaddr  (memside_awaddr),
    .memside_awlen   (memside_awlen),
    .memside_awvalid (memside_awvalid),
    .memside_awready (memside_awready),
    .memside_wdata   (memside_wdata),
    .memside_wlast   (memside_wlast),
    .memside_wvalid  (memside_wvalid),
    .memside_wready  (memside_wready),
    .memside_bid     (memside_bid),
    .memside_bresp   (memside_bresp),
    .memside_bvalid  (memside_bvalid),
    .memside_bready  (memside_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arvalid   (m_axi_arvalid_q),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready_q),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awvalid   (m_axi_awvalid_q),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid_q),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready_q)
  );

  // bank partitions, fills from memside and the rest from the front
  milkfish_bank u_bank0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .rd_valid      (bank_rd_valid[0]),
    .rd_addr       (bank_rd_addr[0]),
    .rd_data       (bank_rd_data[0]),
    .rd_data_valid (bank_rd_data_valid[0]),
    .wr_valid      (bank_wr_valid[0]),
    .wr_addr       (bank_wr_addr[0]),
    .wr_data       (bank_wr_data[0]),
    .wr_strb       (bank_wr_strb[0]),
    .wr_credit     (bank_wr_credit[0]),
    .fill_valid    (bank_fill_valid[0]),
    .fill_addr     (bank_fill_addr[0]),
    .fill_data     (bank_fill_data[0]),
    .fill_credit   (bank_fill_credit[0]),
    .bank_hold     (bank_hold[0]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  milkfish_bank u_bank1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .rd_valid      (bank_rd_valid[1]),
    .rd_addr       (bank_rd_addr[1]),
    .rd_data       (bank_rd_data[1]),
    .rd_data_valid (bank_rd_data_valid[1]),
    .wr_valid      (bank_wr_valid[1]),
    .wr_addr       (bank_wr_addr[1]),
    .wr_data       (bank_wr_data[1]),
    .wr_strb       (bank_wr_strb[1]),
    .wr_credit     (bank_wr_credit[1]),
    .fill_valid    (bank_fill_valid[1]),
    .fill_addr     (bank_fill_addr[1]),
    .fill_data     (bank_fill_data[1]),
    .fill_credit   (bank_fill_credit[1]),
    .bank_hold     (bank_hold[1]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  milkfish_bank u_bank2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .rd_valid      (bank_rd_valid[2]),
    .rd_addr       (bank_rd_addr[2]),
    .rd_data       (bank_rd_data[2]),
    .rd_data_valid (bank_rd_data_valid[2]),
    .wr_valid      (bank_wr_valid[2]),
    .wr_addr       (bank_wr_addr[2]),
    .wr_data       (bank_wr_data[2]),
    .wr_strb       (bank_wr_strb[2]),
    .wr_credit     (bank_wr_credit[2]),
    .fill_valid    (bank_fill_valid[2]),
    .fill_addr     (bank_fill_addr[2]),
    .fill_data     (bank_fill_data[2]),
    .fill_credit   (bank_fill_credit[2]),
    .bank_hold     (bank_hold[2]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  milkfish_bank u_bank3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .rd_valid      (bank_rd_valid[3]),
    .rd_addr       (bank_rd_addr[3]),
    .rd_data       (bank_rd_data[3]),
    .rd_data_valid (bank_rd_data_valid[3]),
    .wr_valid      (bank_wr_valid[3]),
    .wr_addr       (bank_wr_addr[3]),
    .wr_data       (bank_wr_data[3]),
    .wr_strb       (bank_wr_strb[3]),
    .wr_credit     (bank_wr_credit[3]),
    .fill_valid    (bank_fill_valid[3]),
    .fill_addr     (bank_fill_addr[3]),
    .fill_data     (bank_fill_data[3]),
    .fill_credit   (bank_fill_credit[3]),
    .bank_hold     (bank_hold[3]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  // Scan chains are stitched after placement. Chains 0 to 7 each run through top core flops
  // and then one bank chain, and chain 8 holds the ring domain.
  assign scan_out = '0;

endmodule
