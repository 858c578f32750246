// Write context: walks write bursts and pairs each beat with the W buffer
// head. A beat goes to the banks of its pair whose half has strobes, each
// with a credit, and a beat that fails a check or whose fill failed is
// dropped. Issued beats queue their dirty blocks and the run's unpin, which
// leave one block per cycle with the unpin behind the run's last block.
module mf_write_ctx
  import milkfish_pkg::*;
  import mf_front_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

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
  output logic                  dirty_valid,
  output logic [SLOT_BITS-1:0]  dirty_slot,
  output logic [5:0]            dirty_block,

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

  localparam int DONE_DEPTH = 4;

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

  // Writes have no latency target, so their first beat issues a cycle after
  // the lookup and the directory answer drives no write request directly.
  mf_front_walk #(
    .RESERVE (0),
    .BYPASS  (1'b0)
  ) u_walk (
    .clk           (clk),
    .rst_n         (rst_n),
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

  // done queue of dirty blocks and unpins
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [2:0]           y_high;
    logic                 x6;
    logic                 y1;
    logic [1:0]           halves;
    logic                 unpin;
  } done_t;

  done_t      done_entry [DONE_DEPTH];
  logic [1:0] done_head;
  logic [1:0] done_tail;
  logic [2:0] done_count;
  logic       done_space;
  logic       done_push;
  logic       done_pop;
  done_t      done_in;

  // one entry stays free for the beat in the filter stage
  assign done_space = done_count < 3'(DONE_DEPTH - 1);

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
  assign beat_issue = beat_valid & beat_go & w_valid & done_space & (~beat_last | b_space) & credits;

  assign w_pop = beat_issue;
  assign issue_valid = beat_issue & (halves != 2'b00);
  assign issue_side = beat_side;
  assign issue_halves = halves;
  assign issue_addr = {beat_slot, beat_y};

  // issued beat, filtered a cycle later
  logic  issued_valid;
  done_t issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= beat_issue & ((halves != 2'b00) | (beat_run_end & beat_pinned));
    end
  end

  always_ff @(posedge clk) begin
    issued.slot <= beat_slot;
    issued.y_high <= beat_y[4:2];
    issued.x6 <= beat_x6;
    issued.y1 <= beat_y[1];
    issued.halves <= halves;
    issued.unpin <= beat_run_end & beat_pinned;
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

  // Blocks already queued in this pin period are dropped, so that a column
  // walk, whose two rows of a block follow each other, needs one block per
  // beat. Every unpin clears the filter because a writeback can clean the
  // block once the slot is unpinned.
  localparam int RECENT = 4;

  logic [RECENT-1:0]         recent_valid;
  logic [SLOT_BITS+5:0]      recent [RECENT];
  logic [1:0][SLOT_BITS+5:0] mark;
  logic [1:0]                fresh;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      mark[h] = {issued.slot, issued.y_high, issued.x6, issued.y1, 1'(h)};
      fresh[h] = issued.halves[h];
      for (int r = 0; r < RECENT; r++) begin
        if (recent_valid[r] & (recent[r] == mark[h])) begin
          fresh[h] = 1'b0;
        end
      end
    end
    done_in = issued;
    done_in.halves = fresh;
  end

  assign done_push = issued_valid & ((fresh != 2'b00) | issued.unpin);

  // dirty and unpin ports, one block per cycle
  done_t      head;
  logic [1:0] sent;
  logic [1:0] left;
  logic       pick;
  logic       send;
  logic       finish;

  assign head = done_entry[done_head];
  assign left = head.halves & ~sent;
  assign pick = ~left[0];
  assign send = (done_count != '0) & (left != 2'b00);
  assign finish = (done_count != '0) & (left != 2'b11);
  assign done_pop = finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_head <= '0;
      done_tail <= '0;
      done_count <= '0;
      sent <= '0;
      recent_valid <= '0;
      dirty_valid <= 1'b0;
      unpin_valid <= 1'b0;
      b_count <= '0;
      b_head <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (done_push) begin
        done_tail <= done_tail + 1'b1;
      end
      if (done_pop) begin
        done_head <= done_head + 1'b1;
      end
      done_count <= done_count + 3'(done_push) - 3'(done_pop);

      if (finish) begin
        sent <= '0;
      end else if (send) begin
        sent[pick] <= 1'b1;
      end

      dirty_valid <= send;
      unpin_valid <= finish & head.unpin;

      if (issued_valid & issued.unpin) begin
        recent_valid <= '0;
      end else if (issued_valid) begin
        case (fresh)
          2'b01, 2'b10: recent_valid <= {recent_valid[RECENT-2:0], 1'b1};
          2'b11: recent_valid <= {recent_valid[RECENT-3:0], 2'b11};
          default: ;
        endcase
      end

      b_count <= b_count + 2'(b_push) - 2'(s_axi_bvalid & s_axi_bready);
      if (s_axi_bvalid & s_axi_bready) begin
        b_head <= ~b_head;
      end
      s_axi_bvalid <= (b_count + 2'(b_push) - 2'(s_axi_bvalid & s_axi_bready)) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_push) begin
      done_entry[done_tail] <= done_in;
    end
    if (send) begin
      dirty_slot <= head.slot;
      dirty_block <= {head.y_high, head.x6, head.y1, pick};
    end
    if (finish & head.unpin) begin
      unpin_slot <= head.slot;
    end
    if (issued_valid) begin
      case (fresh)
        2'b01: begin
          recent[0] <= mark[0];
          for (int r = 1; r < RECENT; r++) begin
            recent[r] <= recent[r - 1];
          end
        end
        2'b10: begin
          recent[0] <= mark[1];
          for (int r = 1; r < RECENT; r++) begin
            recent[r] <= recent[r - 1];
          end
        end
        2'b11: begin
          recent[1] <= mark[0];
          recent[0] <= mark[1];
          for (int r = 2; r < RECENT; r++) begin
            recent[r] <= recent[r - 2];
          end
        end
        default: ;
      endcase
    end
    if (b_push) begin
      b_id[b_head ^ b_count[0]] <= beat_id;
      b_resp[b_head ^ b_count[0]] <= beat_worst;
    end
  end

  assign s_axi_bid = b_id[b_head];
  assign s_axi_bresp = b_resp[b_head];

  assign unpin_done = unpin_valid;
  assign idle = walk_idle & ~issued_valid & (done_count == '0) & ~unpin_valid & (b_count == '0);

endmodule
