// Write context: walks write bursts and pairs each beat with the W buffer
// head. A beat goes to the banks of its pair whose half has strobes, each
// with a credit, and a beat that fails a check or whose fill failed is
// dropped. An issued beat marks its two blocks dirty in the next cycle, and
// the unpin of its run goes in the same cycle as its last marks.
module mf_write_ctx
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
  output logic [1:0]            dirty_valid,
  output logic [SLOT_BITS-1:0]  dirty_slot,
  output logic [5:1]            dirty_block,

  // W buffer head
  input  logic                  w_valid,
  input  logic [1:0]            w_halves,
  output logic                  w_pop,

  // bank write issue
  input  logic [BANKS-1:0]      credit_ok,
  output logic                  issue_valid,
  output logic                  issue_side,
  output logic [1:0]            issue_halves,
  output logic [WORD_ADDR_BITS-1:0] issue_addr,

  // B channel
  output logic [S_ID_BITS-1:0]  s_axi_bid,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,

  output logic                  idle
);

  logic                 beat_valid;
  logic                 beat_go;
  logic                 beat_error;
  logic [1:0]           beat_resp;
  logic                 beat_pinned;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [4:0]           beat_y;
  logic                 beat_x6;
  logic                 beat_side;
  logic                 beat_run_end;
  logic                 beat_last;
  logic [S_ID_BITS-1:0] beat_id;
  logic                 beat_issue;
  logic                 walk_idle;
  logic                 unpin_done;

  mf_front_walk #(
    .RESERVE (0),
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
    .unpin_done    (unpin_done),
    .pool_return   (1'b0),
    .beat_valid    (beat_valid),
    .beat_go       (beat_go),
    .beat_credit   (),
    .beat_error    (beat_error),
    .beat_resp     (beat_resp),
    .beat_pinned   (beat_pinned),
    .beat_slot     (beat_slot),
    .beat_y        (beat_y),
    .beat_x6       (beat_x6),
    .beat_side     (beat_side),
    .beat_run_end  (beat_run_end),
    .beat_last     (beat_last),
    .beat_id       (beat_id),
    .beat_issue    (beat_issue),
    .beat_maybe    (),
    .idle          (walk_idle)
  );

  // B queue
  logic [1:0]           b_count;
  logic                 b_space;
  logic                 b_push;
  logic                 b_head;
  logic [S_ID_BITS-1:0] b_id [2];
  logic [1:0]           b_resp [2];
  logic [1:0]           worst;
  logic [1:0]           beat_worst;

  assign b_space = b_count != 2'd2;

  // beat issue
  logic [1:0] halves;
  logic       credits;

  assign halves = beat_error ? 2'b00 : w_halves;
  assign credits = (~halves[0] | credit_ok[{beat_side, 1'b0}]) & (~halves[1] | credit_ok[{beat_side, 1'b1}]);
  assign beat_issue = beat_valid & beat_go & w_valid & (~beat_last | b_space) & credits;

  assign w_pop = beat_issue;
  assign issue_valid = beat_issue & (halves != 2'b00);
  assign issue_side = beat_side;
  assign issue_halves = halves;
  assign issue_addr = {beat_slot, beat_y};

  // dirty marks and unpin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_valid <= '0;
      unpin_valid <= 1'b0;
    end else begin
      dirty_valid <= beat_issue ? halves : 2'b00;
      unpin_valid <= beat_issue & beat_run_end & beat_pinned;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      dirty_slot <= beat_slot;
      dirty_block <= {beat_y[4:2], beat_x6, beat_y[1]};
      unpin_slot <= beat_slot;
    end
  end

  // worst response of the burst
  assign beat_worst = (beat_resp > worst) ? beat_resp : worst;
  assign b_push = beat_issue & beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      worst <= RESP_OKAY;
    end else if (beat_issue) begin
      worst <= beat_last ? RESP_OKAY : beat_worst;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_count <= '0;
      b_head <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      b_count <= b_count + 2'(b_push) - 2'(s_axi_bvalid & s_axi_bready);
      if (s_axi_bvalid & s_axi_bready) begin
        b_head <= ~b_head;
      end
      s_axi_bvalid <= (b_count + 2'(b_push) - 2'(s_axi_bvalid & s_axi_bready)) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_id[b_head ^ b_count[0]] <= beat_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_resp[0] <= RESP_OKAY;
      b_resp[1] <= RESP_OKAY;
    end else if (b_push) begin
      b_resp[b_head ^ b_count[0]] <= beat_worst;
    end
  end

  assign s_axi_bid = b_id[b_head];
  assign s_axi_bresp = b_resp[b_head];

  assign unpin_done = unpin_valid;
  assign idle = walk_idle & (dirty_valid == 2'b00) & ~unpin_valid & (b_count == '0);

endmodule
