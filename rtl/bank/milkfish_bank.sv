module milkfish_bank
  import milkfish_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  input  logic                      rd_valid,
  input  logic [WORD_ADDR_BITS-1:0] rd_addr,
  output logic [WORD_BITS-1:0]      rd_data,
  output logic                      rd_data_valid,

  input  logic                      wr_valid,
  input  logic [WORD_ADDR_BITS-1:0] wr_addr,
  input  logic [WORD_BITS-1:0]      wr_data,
  input  logic [WORD_BYTES-1:0]     wr_strb,
  output logic                      wr_credit,

  input  logic                      fill_valid,
  input  logic [WORD_ADDR_BITS-1:0] fill_addr,
  input  logic [WORD_BITS-1:0]      fill_data,
  output logic                      fill_credit,

  output logic                      bank_hold,

  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out
);

  logic [WMB_DEPTH-1:0]                  entry_load;
  logic                                  entry_alloc;
  logic [WMB_DEPTH-1:0]                  entry_rmw;
  logic [WMB_DEPTH-1:0]                  entry_sub;
  logic [LANES-1:0][WMB_DEPTH-1:0]       entry_full_lane;
  logic [FILL_DEPTH-1:0]                 fill_load;
  logic [WMB_DEPTH-1:0]                  forward_open;
  logic [WMB_DEPTH-1:0]                  forward_closed;
  logic                                  read_sub;
  logic                                  read_return;
  logic [1:0]                            macro_enable;
  logic [1:0]                            macro_write;
  logic [1:0][7:0]                       macro_addr;
  logic [1:0][WMB_DEPTH-1:0]             source_entry;
  logic [1:0][FILL_DEPTH-1:0]            source_fill;

  mf_bank_control u_control (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .fill_valid      (fill_valid),
    .fill_addr       (fill_addr),
    .rd_data_valid   (rd_data_valid),
    .wr_credit       (wr_credit),
    .fill_credit     (fill_credit),
    .bank_hold       (bank_hold),
    .entry_load      (entry_load),
    .entry_alloc     (entry_alloc),
    .entry_rmw       (entry_rmw),
    .entry_sub       (entry_sub),
    .entry_full_lane (entry_full_lane),
    .fill_load       (fill_load),
    .forward_open    (forward_open),
    .forward_closed  (forward_closed),
    .read_sub        (read_sub),
    .read_return     (read_return),
    .macro_enable    (macro_enable),
    .macro_write     (macro_write),
    .macro_addr      (macro_addr),
    .source_entry    (source_entry),
    .source_fill     (source_fill)
  );

  // one slice per 64-bit lane, placed above its macro column
  for (genvar p = 0; p < LANES; p++) begin : g_lane
    mf_bank_lane u_lane (
      .core_clk       (core_clk),
      .wr_data        (wr_data[LANE_BITS*p +: LANE_BITS]),
      .wr_strb        (wr_strb[LANE_BITS/8*p +: LANE_BITS/8]),
      .fill_data      (fill_data[LANE_BITS*p +: LANE_BITS]),
      .rd_data        (rd_data[LANE_BITS*p +: LANE_BITS]),
      .entry_load     (entry_load),
      .entry_alloc    (entry_alloc),
      .entry_rmw      (entry_rmw),
      .entry_sub      (entry_sub),
      .entry_full     (entry_full_lane[p]),
      .fill_load      (fill_load),
      .forward_open   (forward_open),
      .forward_closed (forward_closed),
      .read_sub       (read_sub),
      .read_return    (read_return),
      .macro_enable   (macro_enable),
      .macro_write    (macro_write),
      .macro_addr     (macro_addr),
      .source_entry   (source_entry),
      .source_fill    (source_fill)
    );
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
