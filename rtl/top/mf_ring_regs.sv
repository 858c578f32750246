module mf_ring_regs
  import milkfish_pkg::*;
(
  // core domain, reset already synchronized
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  // ring domain, resets already synchronized; core_rst_ring_n is the core reset seen in the ring domain
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       core_rst_ring_n,

  // register ring
  input  logic [3:0]                 ring_node_id,
  input  logic                       ring_in_valid,
  input  logic [7:0]                 ring_in_data,
  output logic                       ring_out_valid,
  output logic [7:0]                 ring_out_data,

  // descriptor store ports for the front, read data in the next cycle
  input  logic                       desc_rd_valid,
  input  logic [DESC_INDEX_BITS-1:0] desc_rd_index,
  output logic [DESC_BITS-1:0]       desc_rd_data,
  output logic                       desc_rd_hold,
  output logic                       desc_wr_request,
  input  logic                       desc_wr_hold,

  // quiesce
  output logic                       quiesce_req,
  input  logic                       front_idle,

  // maintenance
  output logic                       maint_valid,
  output logic [1:0]                 maint_op,
  output logic                       maint_all,
  output logic [TILE_BITS-1:0]       maint_base_tile,
  output logic [TILE_BITS-1:0]       maint_row_pitch_tiles,
  output logic [15:0]                maint_width_tiles,
  output logic [15:0]                maint_height_tiles,
  input  logic                       maint_done,
  input  logic                       maint_failed,

  // status
  input  logic                       mem_idle,
  input  logic                       wb_error_valid,
  input  logic [TILE_BITS-1:0]       wb_error_tile,
  input  logic                       fill_error_valid,
  input  logic [TILE_BITS-1:0]       fill_error_tile
);

  logic                       ring_request;
  logic                       ring_acknowledge;
  logic                       core_request;
  logic                       core_acknowledge;
  logic                       request_write;
  logic [15:0]                request_addr;
  logic [31:0]                request_data;
  logic                       response_error;
  logic [31:0]                response_data;
  logic                       store_rd_request;
  logic [DESC_INDEX_BITS-1:0] store_rd_index;
  logic                       store_rd_grant;
  logic                       store_wr_valid;
  logic [DESC_INDEX_BITS-1:0] store_wr_index;
  descriptor_t                store_wr_mask;
  descriptor_t                store_wr_data;

  // ring domain
  mf_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .core_rst_n     (core_rst_ring_n),
    .node_id        (ring_node_id),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .request        (ring_request),
    .acknowledge    (ring_acknowledge),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .response_error (response_error),
    .response_data  (response_data)
  );

  // Request fields cross held by the ring node and response fields held by the register
  // block, so only request and acknowledge are synchronized.
  mf_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (ring_request),
    .sync_out (core_request)
  );

  mf_sync #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_acknowledge),
    .sync_out (ring_acknowledge)
  );

  // core domain
  mf_regs u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .request               (core_request),
    .acknowledge           (core_acknowledge),
    .request_write         (request_write),
    .request_addr          (request_addr),
    .request_data          (request_data),
    .response_error        (response_error),
    .response_data         (response_data),
    .store_rd_request      (store_rd_request),
    .store_rd_index        (store_rd_index),
    .store_rd_grant        (store_rd_grant),
    .store_rd_data         (desc_rd_data),
    .store_wr_request      (desc_wr_request),
    .store_wr_hold         (desc_wr_hold),
    .store_wr_valid        (store_wr_valid),
    .store_wr_index        (store_wr_index),
    .store_wr_mask         (store_wr_mask),
    .store_wr_data         (store_wr_data),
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

  mf_desc_store u_desc_store (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .desc_rd_valid  (desc_rd_valid),
    .desc_rd_index  (desc_rd_index),
    .desc_rd_data   (desc_rd_data),
    .desc_rd_hold   (desc_rd_hold),
    .reg_rd_request (store_rd_request),
    .reg_rd_index   (store_rd_index),
    .reg_rd_grant   (store_rd_grant),
    .wr_valid       (store_wr_valid),
    .wr_index       (store_wr_index),
    .wr_mask        (store_wr_mask),
    .wr_data        (store_wr_data)
  );

endmodule
