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
  logic             wb_force;
  logic [BANKS-1:0] front_may;

  // The hold pulse blocks reads in the cycle it arrives, so the gap reaches the
  // bank one cycle after the pulse. A fill beside a read stream waits for one
  // such gap per word, and a registered pulse would stretch that fill past its
  // 160 cycles.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      front_may[b] = rd_maybe & (rd_maybe_side == b[1]);
      read_block[b] = bank_hold[b] | (wb_force & wb_rd_valid & (wb_rd_bank == 2'(b)));
    end
  end

  assign wb_rd_ready = wb_rd_valid & ~bank_hold[wb_rd_bank] & (wb_force | ~front_may[wb_rd_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_force <= 1'b0;
    end else begin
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

  // Write credits count straight from the partitions' registered credit pins. A register on that
  // path would hold each entry two cycles longer than six entries allow at one word per cycle.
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
      bank_wr_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= CREDIT_BITS'(WMB_DEPTH);
      end
    end else begin
      bank_wr_valid <= send;
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit[b] - CREDIT_BITS'(send[b]) + CREDIT_BITS'(bank_wr_credit[b]);
      end
    end
  end

  // Write data comes from the W buffer entry of the beat sent in the previous
  // cycle, one half for each bank column.
  logic [WORD_ADDR_BITS-1:0] write_addr;

  always_ff @(posedge clk) begin
    write_addr <= wr_addr;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wr_addr[b] = write_addr;
      bank_wr_data[b] = wr_data[(b % 2) * WORD_BITS +: WORD_BITS];
      bank_wr_strb[b] = wr_strb[(b % 2) * WORD_BYTES +: WORD_BYTES];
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
