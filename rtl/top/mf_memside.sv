// Memory side of the aperture: tile directory, fills, writebacks and maintenance
module mf_memside
  import milkfish_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // memory port
  output logic [M_ID_BITS-1:0]                   m_axi_arid,
  output logic [M_ADDR_BITS-1:0]                 m_axi_araddr,
  output logic                                   m_axi_arvalid,
  input  logic                                   m_axi_arready,
  input  logic [M_ID_BITS-1:0]                   m_axi_rid,
  input  logic [M_DATA_BITS-1:0]                 m_axi_rdata,
  input  logic [1:0]                             m_axi_rresp,
  input  logic                                   m_axi_rlast,
  input  logic                                   m_axi_rvalid,
  output logic                                   m_axi_rready,
  output logic [M_ID_BITS-1:0]                   m_axi_awid,
  output logic [M_ADDR_BITS-1:0]                 m_axi_awaddr,
  output logic [7:0]                             m_axi_awlen,
  output logic                                   m_axi_awvalid,
  input  logic                                   m_axi_awready,
  output logic [M_DATA_BITS-1:0]                 m_axi_wdata,
  output logic                                   m_axi_wlast,
  output logic                                   m_axi_wvalid,
  input  logic                                   m_axi_wready,
  input  logic [M_ID_BITS-1:0]                   m_axi_bid,
  input  logic [1:0]                             m_axi_bresp,
  input  logic                                   m_axi_bvalid,
  output logic                                   m_axi_bready,

  // directory: context 0 reads, context 1 writes
  input  logic [1:0]                             lkp_valid,
  input  logic [1:0][TILE_BITS-1:0]              lkp_tile,
  output logic [1:0]                             lkp_ready,
  output logic [1:0][SLOT_BITS-1:0]              lkp_slot,
  output logic [SLOTS-1:0]                       slot_ready,
  output logic [SLOTS-1:0]                       slot_error,
  input  logic [1:0]                             unpin_valid,
  input  logic [1:0][SLOT_BITS-1:0]              unpin_slot,
  input  logic [1:0]                             dirty_valid,
  input  logic [SLOT_BITS-1:0]                   dirty_slot,
  input  logic [5:1]                             dirty_block,

  // writeback reads through the bank read ports
  output logic                                   wb_rd_valid,
  output logic [1:0]                             wb_rd_bank,
  output logic [WORD_ADDR_BITS-1:0]              wb_rd_addr,
  input  logic                                   wb_rd_ready,
  input  logic                                   wb_rd_data_valid,
  input  logic [WORD_BITS-1:0]                   wb_rd_data,

  // fills into the bank partitions
  output logic [BANKS-1:0]                       bank_fill_valid,
  output logic [BANKS-1:0][WORD_ADDR_BITS-1:0]   bank_fill_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]        bank_fill_data,
  input  logic [BANKS-1:0]                       bank_fill_credit,

  // maintenance
  input  logic                                   maint_valid,
  input  logic [1:0]                             maint_op,
  input  logic                                   maint_all,
  input  logic [TILE_BITS-1:0]                   maint_base_tile,
  input  logic [TILE_BITS-1:0]                   maint_row_pitch_tiles,
  input  logic [15:0]                            maint_width_tiles,
  input  logic [15:0]                            maint_height_tiles,
  output logic                                   maint_done,
  output logic                                   maint_failed,

  // status
  output logic                                   mem_idle,
  output logic                                   wb_error_valid,
  output logic [TILE_BITS-1:0]                   wb_error_tile,
  output logic                                   fill_error_valid,
  output logic [TILE_BITS-1:0]                   fill_error_tile
);

  // directory
  logic                            fill_free;
  logic                            fill_busy;
  logic                            fill_start_valid;
  logic [SLOT_BITS-1:0]            fill_start_slot;
  logic [TILE_BITS-1:0]            fill_start_tile;
  logic                            fill_done_valid;
  logic [SLOT_BITS-1:0]            fill_done_slot;
  logic                            fill_done_failed;
  logic                            fill_fail_valid;
  logic [SLOT_BITS-1:0]            fill_fail_slot;
  logic                            fill_idle;
  logic                            wb_start_ready;
  logic                            wb_start_valid;
  logic [SLOT_BITS-1:0]            wb_start_slot;
  logic [TILE_BITS-1:0]            wb_start_tile;
  logic [BLOCKS-1:0]               wb_start_dirty;
  logic                            wb_start_evict;
  logic                            wb_start_maint;
  logic                            wb_done_valid;
  logic [SLOT_BITS-1:0]            wb_done_slot;
  logic                            wb_done_evict;
  logic                            wb_done_maint;
  logic                            wb_done_failed;
  logic                            wb_idle;
  logic [SLOTS-1:0]                maint_hold;
  logic                            maint_wb_valid;
  logic                            maint_wb_evict;
  logic                            maint_wb_accept;
  logic                            maint_drop_valid;
  logic                            maint_busy;
  logic [SLOTS-1:0][TILE_BITS-1:0] status_tag;
  logic [SLOTS-1:0]                status_live;
  logic [SLOTS-1:0]                status_settled;
  logic [SLOTS-1:0]                status_dirty;
  logic [SLOTS-1:0]                status_read_pinned;
  logic [SLOTS-1:0]                status_write_pinned;

  mf_dir_table u_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lkp_valid           (lkp_valid),
    .lkp_tile            (lkp_tile),
    .lkp_ready           (lkp_ready),
    .lkp_slot            (lkp_slot),
    .slot_ready          (slot_ready),
    .slot_error          (slot_error),
    .unpin_valid         (unpin_valid),
    .unpin_slot          (unpin_slot),
    .dirty_valid         (dirty_valid),
    .dirty_slot          (dirty_slot),
    .dirty_block         (dirty_block),
    .fill_free           (fill_free),
    .fill_busy           (fill_busy),
    .fill_start_valid    (fill_start_valid),
    .fill_start_slot     (fill_start_slot),
    .fill_start_tile     (fill_start_tile),
    .fill_done_valid     (fill_done_valid),
    .fill_done_slot      (fill_done_slot),
    .fill_done_failed    (fill_done_failed),
    .fill_fail_valid     (fill_fail_valid),
    .fill_fail_slot      (fill_fail_slot),
    .wb_start_ready      (wb_start_ready),
    .wb_start_valid      (wb_start_valid),
    .wb_start_slot       (wb_start_slot),
    .wb_start_tile       (wb_start_tile),
    .wb_start_dirty      (wb_start_dirty),
    .wb_start_evict      (wb_start_evict),
    .wb_start_maint      (wb_start_maint),
    .wb_done_valid       (wb_done_valid),
    .wb_done_slot        (wb_done_slot),
    .wb_done_evict       (wb_done_evict),
    .wb_done_maint       (wb_done_maint),
    .wb_done_failed      (wb_done_failed),
    .maint_hold          (maint_hold),
    .maint_wb_valid      (maint_wb_valid),
    .maint_wb_evict      (maint_wb_evict),
    .maint_wb_accept     (maint_wb_accept),
    .maint_drop_valid    (maint_drop_valid),
    .status_tag          (status_tag),
    .status_live         (status_live),
    .status_settled      (status_settled),
    .status_dirty        (status_dirty),
    .status_read_pinned  (status_read_pinned),
    .status_write_pinned (status_write_pinned)
  );

  // fills
  mf_fill_engine u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start_valid      (fill_start_valid),
    .start_slot       (fill_start_slot),
    .start_tile       (fill_start_tile),
    .fill_free        (fill_free),
    .fill_busy        (fill_busy),
    .done_valid       (fill_done_valid),
    .done_slot        (fill_done_slot),
    .done_failed      (fill_done_failed),
    .fail_valid       (fill_fail_valid),
    .fail_slot        (fill_fail_slot),
    .error_valid      (fill_error_valid),
    .error_tile       (fill_error_tile),
    .idle             (fill_idle),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .bank_fill_valid  (bank_fill_valid),
    .bank_fill_addr   (bank_fill_addr),
    .bank_fill_data   (bank_fill_data),
    .bank_fill_credit (bank_fill_credit)
  );

  // writebacks
  mf_wb_engine u_wb (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start_valid      (wb_start_valid),
    .start_slot       (wb_start_slot),
    .start_tile       (wb_start_tile),
    .start_dirty      (wb_start_dirty),
    .start_evict      (wb_start_evict),
    .start_maint      (wb_start_maint),
    .start_ready      (wb_start_ready),
    .done_valid       (wb_done_valid),
    .done_slot        (wb_done_slot),
    .done_evict       (wb_done_evict),
    .done_maint       (wb_done_maint),
    .done_failed      (wb_done_failed),
    .error_valid      (wb_error_valid),
    .error_tile       (wb_error_tile),
    .idle             (wb_idle),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .wb_rd_valid      (wb_rd_valid),
    .wb_rd_bank       (wb_rd_bank),
    .wb_rd_addr       (wb_rd_addr),
    .wb_rd_ready      (wb_rd_ready),
    .wb_rd_data_valid (wb_rd_data_valid),
    .wb_rd_data       (wb_rd_data)
  );

  // maintenance
  mf_maint u_maint (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .maint_valid           (maint_valid),
    .maint_op              (maint_op),
    .maint_all             (maint_all),
    .maint_base_tile       (maint_base_tile),
    .maint_row_pitch_tiles (maint_row_pitch_tiles),
    .maint_width_tiles     (maint_width_tiles),
    .maint_height_tiles    (maint_height_tiles),
    .maint_done            (maint_done),
    .maint_failed          (maint_failed),
    .busy                  (maint_busy),
    .status_tag            (status_tag),
    .status_live           (status_live),
    .status_settled        (status_settled),
    .status_dirty          (status_dirty),
    .status_read_pinned    (status_read_pinned),
    .status_write_pinned   (status_write_pinned),
    .hold                  (maint_hold),
    .wb_valid              (maint_wb_valid),
    .wb_evict              (maint_wb_evict),
    .wb_accept             (maint_wb_accept),
    .drop_valid            (maint_drop_valid),
    .wb_done_valid         (wb_done_valid),
    .wb_done_maint         (wb_done_maint),
    .wb_done_failed        (wb_done_failed)
  );

  // idle once no transfer is outstanding and nothing can start one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_idle <= 1'b0;
    end else begin
      mem_idle <= fill_idle && wb_idle && !maint_busy && !fill_start_valid && !wb_start_valid;
    end
  end

endmodule
