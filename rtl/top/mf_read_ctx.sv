// Read context: walks read bursts and issues one beat per cycle to the bank
// pair of its row, or straight to the R path when the beat fails a check or
// its fill failed. Every beat takes an R buffer entry, so a stalled R channel
// stops issue before the buffer can overflow.
module mf_read_ctx
  import milkfish_pkg::*;
  import mf_front_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  burst_t                in_burst,
  output logic                  release_burst,

  output logic                  lkp_valid,
  output logic [TILE_BITS-1:0]  lkp_tile,
  input  logic                  lkp_ready,
  input  logic [SLOT_BITS-1:0]  lkp_slot,
  input  logic [SLOTS-1:0]      slot_ready,
  input  logic [SLOTS-1:0]      slot_error,
  output logic                  unpin_valid,
  output logic [SLOT_BITS-1:0]  unpin_slot,

  input  logic                  pool_return,

  // bank read issue
  input  logic [BANKS-1:0]      read_block,
  output logic                  issue_valid,
  output logic                  issue_read,
  output logic                  issue_side,
  output logic [WORD_ADDR_BITS-1:0] issue_addr,
  output logic [S_ID_BITS-1:0]  issue_id,
  output logic [1:0]            issue_resp,
  output logic                  issue_last,
  output logic                  may_read,
  output logic                  may_side,

  output logic                  idle
);

  logic                 beat_valid;
  logic                 beat_go;
  logic                 beat_credit;
  logic                 beat_error;
  logic [1:0]           beat_resp;
  logic                 beat_pinned;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [4:0]           beat_y;
  logic                 beat_side;
  logic                 beat_run_end;
  logic                 beat_last;
  logic [S_ID_BITS-1:0] beat_id;
  logic                 beat_issue;
  logic                 beat_maybe;
  logic                 walk_idle;
  logic                 pair_free;

  mf_front_walk #(
    .RESERVE (READ_RESERVE),
    .BYPASS  (1'b1)
  ) u_walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_burst      (in_burst),
    .release_burst (release_burst),
    .lkp_valid     (lkp_valid),
    .lkp_tile      (lkp_tile),
    .lkp_ready     (lkp_ready),
    .lkp_slot      (lkp_slot),
    .slot_ready    (slot_ready),
    .slot_error    (slot_error),
    .unpin_done    (unpin_valid),
    .pool_return   (pool_return),
    .beat_valid    (beat_valid),
    .beat_go       (beat_go),
    .beat_credit   (beat_credit),
    .beat_error    (beat_error),
    .beat_resp     (beat_resp),
    .beat_pinned   (beat_pinned),
    .beat_slot     (beat_slot),
    .beat_y        (beat_y),
    .beat_x6       (),
    .beat_side     (beat_side),
    .beat_run_end  (beat_run_end),
    .beat_last     (beat_last),
    .beat_id       (beat_id),
    .beat_issue    (beat_issue),
    .beat_maybe    (beat_maybe),
    .idle          (walk_idle)
  );

  // both banks of the pair must take a read this cycle
  assign pair_free = beat_side ? ~(read_block[2] | read_block[3]) : ~(read_block[0] | read_block[1]);
  assign beat_issue = beat_valid & beat_go & beat_credit & (beat_error | pair_free);

  assign issue_valid = beat_issue;
  assign issue_read = beat_issue & ~beat_error;
  assign issue_side = beat_side;
  assign issue_addr = {beat_slot, beat_y};
  assign issue_id = beat_id;
  assign issue_resp = beat_resp;
  assign issue_last = beat_last;
  assign may_read = beat_maybe;
  assign may_side = beat_side;

  // unpin once the last beat of the run is in the bank request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpin_valid <= 1'b0;
    end else begin
      unpin_valid <= beat_issue & beat_run_end & beat_pinned;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      unpin_slot <= beat_slot;
    end
  end

  assign idle = walk_idle & ~unpin_valid;

endmodule
