module mf_front
  import milkfish_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // linear port
  input  logic [S_ID_BITS-1:0]                   s_axi_awid,
  input  logic [S_ADDR_BITS-1:0]                 s_axi_awaddr,
  input  logic [7:0]                             s_axi_awlen,
  input  logic [2:0]                             s_axi_awsize,
  input  logic [1:0]                             s_axi_awburst,
  input  logic                                   s_axi_awvalid,
  output logic                                   s_axi_awready,
  input  logic [S_DATA_BITS-1:0]                 s_axi_wdata,
  input  logic [S_STRB_BITS-1:0]                 s_axi_wstrb,
  input  logic                                   s_axi_wlast,
  input  logic                                   s_axi_wvalid,
  output logic                                   s_axi_wready,
  output logic [S_ID_BITS-1:0]                   s_axi_bid,
  output logic [1:0]                             s_axi_bresp,
  output logic                                   s_axi_bvalid,
  input  logic                                   s_axi_bready,
  input  logic [S_ID_BITS-1:0]                   s_axi_arid,
  input  logic [S_ADDR_BITS-1:0]                 s_axi_araddr,
  input  logic [7:0]                             s_axi_arlen,
  input  logic [2:0]                             s_axi_arsize,
  input  logic [1:0]                             s_axi_arburst,
  input  logic                                   s_axi_arvalid,
  output logic                                   s_axi_arready,
  output logic [S_ID_BITS-1:0]                   s_axi_rid,
  output logic [S_DATA_BITS-1:0]                 s_axi_rdata,
  output logic [1:0]                             s_axi_rresp,
  output logic                                   s_axi_rlast,
  output logic                                   s_axi_rvalid,
  input  logic                                   s_axi_rready,

  // descriptor store read port, data in the next cycle
  output logic                                   desc_rd_valid,
  output logic [DESC_INDEX_BITS-1:0]             desc_rd_index,
  input  logic [DESC_BITS-1:0]                   desc_rd_data,
  input  logic                                   desc_rd_hold,
  input  logic                                   desc_wr_request,
  output logic                                   desc_wr_hold,

  // quiesce
  input  logic                                   quiesce_req,
  output logic                                   front_idle,

  // directory: context 0 reads, context 1 writes
  output logic [1:0]                             lkp_valid,
  output logic [1:0][TILE_BITS-1:0]              lkp_tile,
  input  logic [1:0]                             lkp_ready,
  input  logic [1:0][SLOT_BITS-1:0]              lkp_slot,
  input  logic [SLOTS-1:0]                       slot_ready,
  input  logic [SLOTS-1:0]                       slot_error,
  output logic [1:0]                             unpin_valid,
  output logic [1:0][SLOT_BITS-1:0]              unpin_slot,
  output logic [1:0]                             dirty_valid,
  output logic [SLOT_BITS-1:0]                   dirty_slot,
  output logic [5:1]                             dirty_block,

  // writeback reads through the bank read ports
  input  logic                                   wb_rd_valid,
  input  logic [1:0]                             wb_rd_bank,
  input  logic [WORD_ADDR_BITS-1:0]              wb_rd_addr,
  output logic                                   wb_rd_ready,
  output logic                                   wb_rd_data_valid,
  output logic [WORD_BITS-1:0]                   wb_rd_data,

  // bank partitions
  output logic [BANKS-1:0]                       bank_rd_valid,
  output logic [BANKS-1:0][WORD_ADDR_BITS-1:0]   bank_rd_addr,
  input  logic [BANKS-1:0][WORD_BITS-1:0]        bank_rd_data,
  input  logic [BANKS-1:0]                       bank_rd_data_valid,
  output logic [BANKS-1:0]                       bank_wr_valid,
  output logic [BANKS-1:0][WORD_ADDR_BITS-1:0]   bank_wr_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]        bank_wr_data,
  output logic [BANKS-1:0][WORD_BYTES-1:0]       bank_wr_strb,
  input  logic [BANKS-1:0]                       bank_wr_credit,
  input  logic [BANKS-1:0]                       bank_hold
);

  import mf_front_pkg::*;

  // address channels
  addr_req_t ar_in;
  addr_req_t aw_in;
  addr_req_t   ar_head;
  addr_req_t   aw_head;
  logic        ar_head_valid;
  logic        aw_head_valid;
  logic        ar_stored;
  logic        aw_stored;
  logic        ar_pop;
  logic        aw_pop;
  burst_desc_t ar_popped_desc;
  burst_desc_t aw_popped_desc;
  logic        ar_read_valid;
  logic        aw_read_valid;
  logic        ar_read_more;
  logic        aw_read_more;
  logic [DESC_INDEX_BITS-1:0] ar_read_index;
  logic [DESC_INDEX_BITS-1:0] aw_read_index;
  logic        ar_read_grant;
  logic        aw_read_grant;
  logic        write_wait;
  logic        accept_block;

  assign ar_in.id = s_axi_arid;
  assign ar_in.addr = s_axi_araddr;
  assign ar_in.len = s_axi_arlen;
  assign ar_in.size = s_axi_arsize;
  assign ar_in.burst = s_axi_arburst;
  assign aw_in.id = s_axi_awid;
  assign aw_in.addr = s_axi_awaddr;
  assign aw_in.len = s_axi_awlen;
  assign aw_in.size = s_axi_awsize;
  assign aw_in.burst = s_axi_awburst;

  // no burst is accepted while a descriptor write waits for the reads of earlier ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
    end else begin
      write_wait <= desc_wr_request & desc_wr_hold;
    end
  end

  assign accept_block = quiesce_req | write_wait;

  mf_front_addr_queue #(
    .WRITE (1'b0)
  ) u_ar_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (s_axi_arvalid),
    .in_data     (ar_in),
    .in_ready    (s_axi_arready),
    .block       (accept_block),
    .out_valid   (ar_head_valid),
    .out_data    (ar_head),
    .out_stored  (ar_stored),
    .out_pop     (ar_pop),
    .popped_desc (ar_popped_desc),
    .read_valid  (ar_read_valid),
    .read_more   (ar_read_more),
    .read_index  (ar_read_index),
    .read_grant  (ar_read_grant),
    .read_data   (descriptor_t'(desc_rd_data))
  );

  mf_front_addr_queue #(
    .WRITE (1'b1)
  ) u_aw_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (s_axi_awvalid),
    .in_data     (aw_in),
    .in_ready    (s_axi_awready),
    .block       (accept_block),
    .out_valid   (aw_head_valid),
    .out_data    (aw_head),
    .out_stored  (aw_stored),
    .out_pop     (aw_pop),
    .popped_desc (aw_popped_desc),
    .read_valid  (aw_read_valid),
    .read_more   (aw_read_more),
    .read_index  (aw_read_index),
    .read_grant  (aw_read_grant),
    .read_data   (descriptor_t'(desc_rd_data))
  );

  // descriptor, split and multiply
  logic       gen_valid;
  logic       gen_write;
  burst_t     gen_burst;
  logic [1:0] release_burst;
  logic       gen_busy;

  mf_addr_gen u_addr_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ar_valid        (ar_head_valid),
    .ar_data         (ar_head),
    .ar_stored       (ar_stored),
    .ar_pop          (ar_pop),
    .ar_popped_desc  (ar_popped_desc),
    .ar_read_valid   (ar_read_valid),
    .ar_read_more    (ar_read_more),
    .ar_read_index   (ar_read_index),
    .ar_read_grant   (ar_read_grant),
    .aw_valid        (aw_head_valid),
    .aw_data         (aw_head),
    .aw_stored       (aw_stored),
    .aw_pop          (aw_pop),
    .aw_popped_desc  (aw_popped_desc),
    .aw_read_valid   (aw_read_valid),
    .aw_read_more    (aw_read_more),
    .aw_read_index   (aw_read_index),
    .aw_read_grant   (aw_read_grant),
    .desc_rd_valid   (desc_rd_valid),
    .desc_rd_index   (desc_rd_index),
    .desc_rd_data    (desc_rd_data),
    .desc_rd_hold    (desc_rd_hold),
    .desc_wr_hold    (desc_wr_hold),
    .context_release (release_burst),
    .out_valid       (gen_valid),
    .out_write       (gen_write),
    .out_burst       (gen_burst),
    .busy            (gen_busy)
  );

  // read context
  logic [BANKS-1:0]          read_block;
  logic                      rd_valid;
  logic                      rd_read;
  logic                      rd_side;
  logic [WORD_ADDR_BITS-1:0] rd_addr;
  logic [S_ID_BITS-1:0]      rd_id;
  logic [1:0]                rd_resp;
  logic                      rd_last;
  logic                      rd_maybe;
  logic                      rd_maybe_side;
  logic                      r_pop;
  logic                      read_idle;

  mf_read_ctx u_read_ctx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (gen_valid & ~gen_write),
    .in_burst      (gen_burst),
    .release_burst (release_burst[0]),
    .lkp_valid     (lkp_valid[0]),
    .lkp_tile      (lkp_tile[0]),
    .lkp_ready     (lkp_ready[0]),
    .lkp_slot      (lkp_slot[0]),
    .slot_ready    (slot_ready),
    .slot_error    (slot_error),
    .unpin_valid   (unpin_valid[0]),
    .unpin_slot    (unpin_slot[0]),
    .pool_return   (r_pop),
    .read_block    (read_block),
    .issue_valid   (rd_valid),
    .issue_read    (rd_read),
    .issue_side    (rd_side),
    .issue_addr    (rd_addr),
    .issue_id      (rd_id),
    .issue_resp    (rd_resp),
    .issue_last    (rd_last),
    .may_read      (rd_maybe),
    .may_side      (rd_maybe_side),
    .idle          (read_idle)
  );

  // W buffer and write context
  logic                      w_valid;
  logic [S_DATA_BITS-1:0]    w_data;
  logic [S_STRB_BITS-1:0]    w_strb;
  logic [1:0]                w_halves;
  logic                      w_pop;
  logic                      wbuf_idle;
  logic [BANKS-1:0]          credit_ok;
  logic                      wr_valid;
  logic                      wr_side;
  logic [1:0]                wr_halves;
  logic [WORD_ADDR_BITS-1:0] wr_addr;
  logic                      write_idle;

  mf_wbuf u_wbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .aw_accept    (s_axi_awvalid & s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wlast  (s_axi_wlast),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .head_valid   (w_valid),
    .head_halves  (w_halves),
    .pop          (w_pop),
    .sent_data    (w_data),
    .sent_strb    (w_strb),
    .idle         (wbuf_idle)
  );

  mf_write_ctx u_write_ctx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (gen_valid & gen_write),
    .in_burst      (gen_burst),
    .release_burst (release_burst[1]),
    .lkp_valid     (lkp_valid[1]),
    .lkp_tile      (lkp_tile[1]),
    .lkp_ready     (lkp_ready[1]),
    .lkp_slot      (lkp_slot[1]),
    .slot_ready    (slot_ready),
    .slot_error    (slot_error),
    .unpin_valid   (unpin_valid[1]),
    .unpin_slot    (unpin_slot[1]),
    .dirty_valid   (dirty_valid),
    .dirty_slot    (dirty_slot),
    .dirty_block   (dirty_block),
    .w_valid       (w_valid),
    .w_halves      (w_halves),
    .w_pop         (w_pop),
    .credit_ok     (credit_ok),
    .issue_valid   (wr_valid),
    .issue_side    (wr_side),
    .issue_halves  (wr_halves),
    .issue_addr    (wr_addr),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .idle          (write_idle)
  );

  // bank requests
  logic                 tag_valid;
  logic                 tag_side;
  logic [S_ID_BITS-1:0] tag_id;
  logic [1:0]           tag_resp;
  logic                 tag_last;
  logic                 tag_wb;
  logic [1:0]           tag_wb_bank;
  logic                 writes_idle;

  mf_bank_issue u_bank_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_valid       (rd_valid),
    .rd_read        (rd_read),
    .rd_side        (rd_side),
    .rd_addr        (rd_addr),
    .rd_id          (rd_id),
    .rd_resp        (rd_resp),
    .rd_last        (rd_last),
    .rd_maybe       (rd_maybe),
    .rd_maybe_side  (rd_maybe_side),
    .read_block     (read_block),
    .wb_rd_valid    (wb_rd_valid),
    .wb_rd_bank     (wb_rd_bank),
    .wb_rd_addr     (wb_rd_addr),
    .wb_rd_ready    (wb_rd_ready),
    .wr_valid       (wr_valid),
    .wr_side        (wr_side),
    .wr_halves      (wr_halves),
    .wr_addr        (wr_addr),
    .wr_data        (w_data),
    .wr_strb        (w_strb),
    .wr_credit_ok   (credit_ok),
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_addr   (bank_rd_addr),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .bank_wr_strb   (bank_wr_strb),
    .bank_wr_credit (bank_wr_credit),
    .bank_hold      (bank_hold),
    .tag_valid      (tag_valid),
    .tag_side       (tag_side),
    .tag_id         (tag_id),
    .tag_resp       (tag_resp),
    .tag_last       (tag_last),
    .tag_wb         (tag_wb),
    .tag_wb_bank    (tag_wb_bank),
    .writes_idle    (writes_idle)
  );

  // return path
  logic                   beat_valid;
  logic [S_DATA_BITS-1:0] beat_data;
  logic [S_ID_BITS-1:0]   beat_id;
  logic [1:0]             beat_resp;
  logic                   beat_last;
  logic                   xbar_idle;
  logic                   rbuf_empty;

  mf_xbar u_xbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .tag_valid        (tag_valid),
    .tag_side         (tag_side),
    .tag_id           (tag_id),
    .tag_resp         (tag_resp),
    .tag_last         (tag_last),
    .tag_wb           (tag_wb),
    .tag_wb_bank      (tag_wb_bank),
    .bank_rd_data     (bank_rd_data),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_id          (beat_id),
    .beat_resp        (beat_resp),
    .beat_last        (beat_last),
    .wb_rd_data_valid (wb_rd_data_valid),
    .wb_rd_data       (wb_rd_data),
    .idle             (xbar_idle)
  );

  mf_rbuf u_rbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (beat_valid),
    .push_data    (beat_data),
    .push_id      (beat_id),
    .push_resp    (beat_resp),
    .push_last    (beat_last),
    .s_axi_rid    (s_axi_rid),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rlast  (s_axi_rlast),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .pop          (r_pop),
    .empty        (rbuf_empty)
  );

  // quiesce
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_idle <= 1'b0;
    end else begin
      front_idle <= ~ar_head_valid & ~aw_head_valid & ~gen_busy & read_idle & write_idle & wbuf_idle & writes_idle & xbar_idle & rbuf_empty;
    end
  end

endmodule
