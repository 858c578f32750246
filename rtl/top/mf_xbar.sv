// Row-extraction crossbar: each half of a returning beat comes from the north
// or south bank of its column, and a writeback read returns its one bank.
// Tags follow the bank's fixed read latency, so no valid from the bank is used.
module mf_xbar
  import milkfish_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            tag_valid,
  input  logic                            tag_side,
  input  logic [S_ID_BITS-1:0]            tag_id,
  input  logic [1:0]                      tag_resp,
  input  logic                            tag_last,
  input  logic                            tag_wb,
  input  logic [1:0]                      tag_wb_bank,

  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_rd_data,

  // R buffer write
  output logic                            beat_valid,
  output logic [S_DATA_BITS-1:0]          beat_data,
  output logic [S_ID_BITS-1:0]            beat_id,
  output logic [1:0]                      beat_resp,
  output logic                            beat_last,

  output logic                            wb_rd_data_valid,
  output logic [WORD_BITS-1:0]            wb_rd_data,

  output logic                            idle
);

  localparam int DEPTH = BANK_READ_LATENCY;

  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0]                side;
  logic [DEPTH-1:0][S_ID_BITS-1:0] id;
  logic [DEPTH-1:0][1:0]           resp;
  logic [DEPTH-1:0]                last;
  logic [DEPTH-1:0]                wb;
  logic [DEPTH-1:0][1:0]           wb_bank;

  // tag pipeline across the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      wb <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], tag_valid};
      wb <= {wb[DEPTH-2:0], tag_wb};
    end
  end

  always_ff @(posedge clk) begin
    side <= {side[DEPTH-2:0], tag_side};
    id <= {id[DEPTH-2:0], tag_id};
    resp <= {resp[DEPTH-2:0], tag_resp};
    last <= {last[DEPTH-2:0], tag_last};
    wb_bank <= {wb_bank[DEPTH-2:0], tag_wb_bank};
  end

  // north or south per half
  assign beat_valid = valid[DEPTH-1];
  assign beat_data[WORD_BITS-1:0] = (bank_rd_data[0] & {WORD_BITS{~side[DEPTH-1]}})
                                    | (bank_rd_data[2] & {WORD_BITS{side[DEPTH-1]}});
  assign beat_data[S_DATA_BITS-1:WORD_BITS] = (bank_rd_data[1] & {WORD_BITS{~side[DEPTH-1]}})
                                              | (bank_rd_data[3] & {WORD_BITS{side[DEPTH-1]}});
  assign beat_id = id[DEPTH-1];
  assign beat_resp = resp[DEPTH-1];
  assign beat_last = last[DEPTH-1];

  // writeback data goes straight into the writeback W buffer
  assign wb_rd_data_valid = wb[DEPTH-1];
  always_comb begin
    wb_rd_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      wb_rd_data |= bank_rd_data[b] & {WORD_BITS{wb_bank[DEPTH-1] == 2'(b)}};
    end
  end

  assign idle = (valid == '0) & ~tag_valid;

endmodule
