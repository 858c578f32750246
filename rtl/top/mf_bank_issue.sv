// Bank request registers. Front reads take both banks of a pair and always
// come first, writeback reads fill the cycles that leave a bank free, and a
// writeback read that has waited a cycle blocks the front from its bank for
// one cycle. Write requests spend one credit of each bank they reach.
module mf_bank_issue
  import milkfish_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // front reads
  input  logic                                  rd_valid,
  input  logic                                  rd_read,
  input  logic                                  rd_side,
  input  logic [WORD_ADDR_BITS-1:0]             rd_addr,
  input  logic [S_ID_BITS-1:0]                  rd_id,
  input  logic [1:0]                            rd_resp,
  input  logic                                  rd_last,
  input  logic                                  rd_maybe,
  input  logic                                  rd_maybe_side,
  output logic [BANKS-1:0]                      read_block,

  // writeback reads
  input  logic                                  wb_rd_valid,
  input  logic [1:0]                            wb_rd_bank,
  input  logic [WORD_ADDR_BITS-1:0]             wb_rd_addr,
  output logic                                  wb_rd_ready,

  // writes
  input  logic                                  wr_valid,
  input  logic                                  wr_side,
  input  logic [1:0]                            wr_halves,
  input  logic [WORD_ADDR_BITS-1:0]             wr_addr,
  input  logic [S_DATA_BITS-1:0]                wr_data,
  input  logic [S_STRB_BITS-1:0]                wr_strb,
  output logic [BANKS-1:0]                      wr_credit_ok,

  // banks
  output logic [BANKS-1:0]                      bank_rd_valid,
  output logic [BANKS-1:0][WORD_ADDR_BITS-1:0]  bank_rd_addr,
  output logic [BANKS-1:0]                      bank_wr_valid,
  output logic [BANKS-1:0][WORD_ADDR_BITS-1:0]  bank_wr_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]       bank_wr_data,
  output logic [BANKS-1:0][WORD_BYTES-1:0]      bank_wr_strb,
  input  logic [BANKS-1:0]                      bank_wr_credit,
  input  logic [BANKS-1:0]                      bank_hold,

  // return tags, registered with the request
  output logic                                  tag_valid,
  output logic                                  tag_side,
  output logic [S_ID_BITS-1:0]                  tag_id,
  output logic [1:0]                            tag_resp,
  output logic                                  tag_last,
  output logic                                  tag_wb,
  output logic [1:0]                            tag_wb_bank,

  output logic                                  writes_idle
);

  localparam int CREDIT_BITS = $clog2(WMB_DEPTH + 1);

  // hold and writeback priority
  logic [BANKS-1:0] hold_seen;
  logic             wb_force;
  logic [BANKS-1:0] front_may;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      front_may[b] = rd_maybe & (rd_maybe_side == b[1]);
      read_block[b] = hold_seen[b] | (wb_force & wb_rd_valid & (wb_rd_bank == 2'(b)));
    end
  end

  assign wb_rd_ready = wb_rd_valid & ~hold_seen[wb_rd_bank] & (wb_force | ~front_may[wb_rd_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_seen <= '0;
      wb_force <= 1'b0;
    end else begin
      hold_seen <= bank_hold;
      wb_force <= wb_rd_valid & ~wb_rd_ready;
    end
  end

  // read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_valid <= '0;
      tag_valid <= 1'b0;
      tag_wb <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_rd_valid[b] <= (rd_read & (rd_side == b[1])) | (wb_rd_ready & (wb_rd_bank == 2'(b)));
      end
      tag_valid <= rd_valid;
      tag_wb <= wb_rd_ready;
    end
  end

  // Addresses and tags load every cycle, and the valids qualify them. This
  // keeps the late issue decision off their enables.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rd_addr[b] <= (wb_rd_ready & (wb_rd_bank == 2'(b))) ? wb_rd_addr : rd_addr;
    end
    tag_side <= rd_side;
    tag_id <= rd_id;
    tag_resp <= rd_resp;
    tag_last <= rd_last;
    tag_wb_bank <= wb_rd_bank;
  end

  // write credits
  logic [BANKS-1:0]                   credit_seen;
  logic [BANKS-1:0][CREDIT_BITS-1:0]  credit;
  logic [BANKS-1:0]                   send;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      send[b] = wr_valid & (wr_side == b[1]) & wr_halves[b[0]];
      wr_credit_ok[b] = credit[b] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= '0;
      bank_wr_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= CREDIT_BITS'(WMB_DEPTH);
      end
    end else begin
      credit_seen <= bank_wr_credit;
      bank_wr_valid <= send;
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit[b] - CREDIT_BITS'(send[b]) + CREDIT_BITS'(credit_seen[b]);
      end
    end
  end

  // write data, one register per half shared by its north and south bank
  logic [WORD_ADDR_BITS-1:0] write_addr;
  logic [1:0][WORD_BITS-1:0] write_data;
  logic [1:0][WORD_BYTES-1:0] write_strb;

  // loaded every cycle from the W buffer head, which moves only on issue
  always_ff @(posedge clk) begin
    write_addr <= wr_addr;
    write_data <= wr_data;
    write_strb <= wr_strb;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wr_addr[b] = write_addr;
      bank_wr_data[b] = write_data[b % 2];
      bank_wr_strb[b] = write_strb[b % 2];
    end
  end

  // merge buffers drained when every credit is back
  always_comb begin
    writes_idle = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      writes_idle &= credit[b] == CREDIT_BITS'(WMB_DEPTH);
    end
  end

endmodule
