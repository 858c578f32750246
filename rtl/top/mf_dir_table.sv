// Tile directory: 16 fully associative slots with tag, state, dirty blocks and pins.
// A lookup compares its tile against every tag in parallel, pins a hit or
// allocates the victim chosen in the cycle before, and registers its answer, so
// the context sees the slot one cycle after the request together with the new
// slot state.
// The table also decides which dirty slot goes to the writeback engine next:
// a maintenance request first, then an eviction for a waiting miss, then a
// clean of the least recently used dirty slot while fills are in flight.
module mf_dir_table
  import milkfish_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // lookups, pins and dirty marks
  input  logic [1:0]                      lkp_valid,
  input  logic [1:0][TILE_BITS-1:0]       lkp_tile,
  output logic [1:0]                      lkp_ready,
  output logic [1:0][SLOT_BITS-1:0]       lkp_slot,
  output logic [SLOTS-1:0]                slot_ready,
  output logic [SLOTS-1:0]                slot_error,
  input  logic [1:0]                      unpin_valid,
  input  logic [1:0][SLOT_BITS-1:0]       unpin_slot,
  input  logic [1:0]                      dirty_valid,
  input  logic [SLOT_BITS-1:0]            dirty_slot,
  input  logic [5:1]                      dirty_block,

  // fill engine
  input  logic                            fill_free,
  input  logic                            fill_busy,
  output logic                            fill_start_valid,
  output logic [SLOT_BITS-1:0]            fill_start_slot,
  output logic [TILE_BITS-1:0]            fill_start_tile,
  input  logic                            fill_done_valid,
  input  logic [SLOT_BITS-1:0]            fill_done_slot,
  input  logic                            fill_done_failed,
  input  logic                            fill_fail_valid,
  input  logic [SLOT_BITS-1:0]            fill_fail_slot,

  // writeback engine
  input  logic                            wb_start_ready,
  output logic                            wb_start_valid,
  output logic [SLOT_BITS-1:0]            wb_start_slot,
  output logic [TILE_BITS-1:0]            wb_start_tile,
  output logic [BLOCKS-1:0]               wb_start_dirty,
  output logic                            wb_start_evict,
  output logic                            wb_start_maint,
  input  logic                            wb_done_valid,
  input  logic [SLOT_BITS-1:0]            wb_done_slot,
  input  logic                            wb_done_evict,
  input  logic                            wb_done_maint,
  input  logic                            wb_done_failed,

  // maintenance
  input  logic [SLOTS-1:0]                maint_hold,
  input  logic                            maint_wb_valid,
  input  logic                            maint_wb_evict,
  output logic                            maint_wb_accept,
  input  logic                            maint_drop_valid,
  output logic [SLOTS-1:0][TILE_BITS-1:0] status_tag,
  output logic [SLOTS-1:0]                status_live,
  output logic [SLOTS-1:0]                status_settled,
  output logic [SLOTS-1:0]                status_dirty,
  output logic [SLOTS-1:0]                status_read_pinned,
  output logic [SLOTS-1:0]                status_write_pinned
);

  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_FILLING = 2'd1;
  localparam logic [1:0] ST_RESIDENT = 2'd2;
  localparam logic [1:0] ST_WRITEBACK = 2'd3;

  logic [SLOTS-1:0][1:0]            state;
  logic [SLOTS-1:0][TILE_BITS-1:0]  tag;
  logic [SLOTS-1:0][BLOCKS-1:0]     clean;
  logic [1:0][SLOTS-1:0][2:0]       pins;
  logic [SLOTS-1:0]                 fill_failed;
  logic [SLOTS-1:0]                 fill_ended;
  logic [SLOTS-1:0]                 cleaning;
  logic [SLOTS-1:0]                 wb_failed;
  logic [SLOTS-1:0]                 dirty_any;

  // slot views
  logic [SLOTS-1:0] invalid;
  logic [SLOTS-1:0] filling;
  logic [SLOTS-1:0] resident;
  logic [SLOTS-1:0] matchable;
  logic [SLOTS-1:0] pinned;
  logic [SLOTS-1:0] clean_candidate;
  logic [SLOTS-1:0] resident_clean;
  logic [SLOTS-1:0] dirty_candidate;
  logic [SLOTS-1:0] preclean_candidate;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      invalid[s] = state[s] == ST_INVALID;
      filling[s] = state[s] == ST_FILLING;
      resident[s] = state[s] == ST_RESIDENT;
      matchable[s] = !invalid[s] && !fill_failed[s];
      pinned[s] = (|pins[0][s]) || (|pins[1][s]);
      resident_clean[s] = resident[s] && !dirty_any[s] && !pinned[s] && !cleaning[s] && !maint_hold[s];
      clean_candidate[s] = (invalid[s] && !maint_hold[s]) || resident_clean[s];
      dirty_candidate[s] = resident[s] && dirty_any[s] && !pinned[s] && !cleaning[s] && !maint_hold[s];
      preclean_candidate[s] = dirty_candidate[s] && !wb_failed[s];
    end
  end

  assign slot_ready = resident;
  assign slot_error = filling & fill_failed;

  // writeback choice, from registers only
  logic [SLOTS-1:0]     dirty_victim;
  logic [SLOTS-1:0]     preclean_victim;
  logic [1:0]           miss_waiting;
  logic                 no_clean_victim;
  logic                 evict_busy;
  logic                 evict_request;
  logic                 preclean_request;
  logic [SLOTS-1:0]     wb_select;

  // The present clean candidates also gate the request, because in the cycle
  // in which an eviction ends the registered no_clean_victim is still set.
  assign evict_request = (|miss_waiting) && no_clean_victim && !(|clean_candidate) && !evict_busy
                         && !(|cleaning) && (|(dirty_victim & dirty_candidate));
  assign preclean_request = fill_busy && (|(preclean_victim & preclean_candidate));

  always_comb begin
    if (maint_wb_valid) begin
      wb_select = maint_hold;
    end else if (evict_request) begin
      wb_select = dirty_victim;
    end else if (preclean_request) begin
      wb_select = preclean_victim;
    end else begin
      wb_select = '0;
    end
  end

  assign wb_start_valid = wb_start_ready && (maint_wb_valid || evict_request || preclean_request);
  assign wb_start_evict = maint_wb_valid ? maint_wb_evict : evict_request;
  assign wb_start_maint = maint_wb_valid;
  assign maint_wb_accept = wb_start_ready && maint_wb_valid;

  always_comb begin
    wb_start_slot = '0;
    wb_start_tile = '0;
    wb_start_dirty = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (wb_select[s]) begin
        wb_start_slot = wb_start_slot | SLOT_BITS'(s);
        wb_start_tile = wb_start_tile | tag[s];
        wb_start_dirty = wb_start_dirty | ~clean[s];
      end
    end
  end

  // lookup compare and slot select
  logic [1:0][SLOTS-1:0]     match;
  logic [1:0][SLOTS-1:0]     grantable;
  logic [1:0]                hit_any;
  logic [1:0]                hit_ok;
  logic [1:0]                miss;
  logic [1:0]                other_takes_victim;
  logic [1:0]                alloc;
  logic [1:0][SLOT_BITS-1:0] hit_slot;
  logic [SLOTS-1:0]          victim;
  logic [SLOT_BITS-1:0]      victim_index;
  logic                      victim_usable;
  logic                      alloc_priority;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        match[c][s] = matchable[s] && tag[s] == lkp_tile[c];
      end
    end
  end

  // a slot that starts a writeback in this cycle takes no new pin
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      grantable[0][s] = !maint_hold[s] && !(wb_start_valid && wb_select[s]) && (filling[s] || resident[s]);
      grantable[1][s] = !maint_hold[s] && !(wb_start_valid && wb_select[s]) && (filling[s] || (resident[s] && !cleaning[s]));
    end
  end

  assign victim_usable = (|(victim & clean_candidate)) && fill_free;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      hit_any[c] = |match[c];
      hit_ok[c] = |(match[c] & grantable[c]);
      miss[c] = lkp_valid[c] && !hit_any[c];
      other_takes_victim[c] = lkp_valid[1 - c] && (|(match[1 - c] & victim));
      hit_slot[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (match[c][s]) begin
          hit_slot[c] = hit_slot[c] | SLOT_BITS'(s);
        end
      end
    end
  end

  // one allocation per cycle, priority alternating between the contexts
  assign alloc[0] = miss[0] && victim_usable && !other_takes_victim[0] && !(miss[1] && alloc_priority);
  assign alloc[1] = miss[1] && victim_usable && !other_takes_victim[1] && !(miss[0] && !alloc_priority);

  logic [1:0] granted;

  assign granted = lkp_valid & (hit_ok | alloc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_ready <= '0;
    end else begin
      lkp_ready <= granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      lkp_slot[c] <= hit_any[c] ? hit_slot[c] : victim_index;
    end
  end

  assign fill_start_valid = |alloc;
  assign fill_start_slot = victim_index;
  assign fill_start_tile = alloc[1] ? lkp_tile[1] : lkp_tile[0];

  // pins taken in this cycle
  logic [1:0][SLOTS-1:0] grant;
  logic [1:0][SLOTS-1:0] release_pin;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        grant[c][s] = (lkp_valid[c] && match[c][s] && grantable[c][s]) || (alloc[c] && victim[s]);
        release_pin[c][s] = unpin_valid[c] && unpin_slot[c] == SLOT_BITS'(s);
      end
    end
  end

  // victim choice for the next cycle
  logic [SLOTS-1:0] clean_oldest;
  logic [SLOTS-1:0] dirty_oldest;
  logic [SLOTS-1:0] preclean_oldest;
  logic [SLOTS-1:0] first_invalid;
  logic [SLOTS-1:0] victim_next;
  logic [1:0][SLOTS-1:0] touch;

  always_comb begin
    first_invalid = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (invalid[s] && !maint_hold[s]) begin
        first_invalid = '0;
        first_invalid[s] = 1'b1;
      end
    end
  end

  assign victim_next = (|first_invalid) ? first_invalid : clean_oldest;

  mf_dir_lru u_lru (
    .clk                (clk),
    .rst_n              (rst_n),
    .touch              (touch),
    .clean_candidate    (resident_clean),
    .dirty_candidate    (dirty_candidate),
    .preclean_candidate (preclean_candidate),
    .clean_oldest       (clean_oldest),
    .dirty_oldest       (dirty_oldest),
    .preclean_oldest    (preclean_oldest)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
      victim_index <= '0;
      dirty_victim <= '0;
      preclean_victim <= '0;
      miss_waiting <= '0;
      no_clean_victim <= 1'b0;
      touch <= '0;
      alloc_priority <= 1'b0;
    end else begin
      victim <= victim_next;
      victim_index <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (victim_next[s]) begin
          victim_index <= SLOT_BITS'(s);
        end
      end
      dirty_victim <= dirty_oldest;
      preclean_victim <= preclean_oldest;
      miss_waiting <= miss & ~granted;
      no_clean_victim <= !(|clean_candidate);
      touch <= grant;
      if (|alloc) begin
        alloc_priority <= alloc[0];
      end
    end
  end

  // eviction for a waiting miss, one at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_busy <= 1'b0;
    end else if (wb_start_valid && !maint_wb_valid && evict_request) begin
      evict_busy <= 1'b1;
    end else if (wb_done_valid && wb_done_evict && !wb_done_maint) begin
      evict_busy <= 1'b0;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        state[s] <= ST_INVALID;
        dirty_any[s] <= 1'b0;
        fill_failed[s] <= 1'b0;
        fill_ended[s] <= 1'b0;
        cleaning[s] <= 1'b0;
        wb_failed[s] <= 1'b0;
      end else begin
        // a slot is taken only while invalid or resident and clean, so its flags are already clear
        if ((|alloc) && victim[s]) begin
          state[s] <= ST_FILLING;
        end

        if (fill_fail_valid && fill_fail_slot == SLOT_BITS'(s)) begin
          fill_failed[s] <= 1'b1;
        end

        if (fill_done_valid && fill_done_slot == SLOT_BITS'(s)) begin
          if (fill_done_failed) begin
            fill_failed[s] <= 1'b1;
            fill_ended[s] <= 1'b1;
          end else begin
            state[s] <= ST_RESIDENT;
          end
        end

        // a failed fill leaves once its engine has finished and its last pin is gone
        if (filling[s] && fill_ended[s] && !pinned[s]) begin
          state[s] <= ST_INVALID;
          fill_failed[s] <= 1'b0;
          fill_ended[s] <= 1'b0;
        end

        if ((|dirty_valid) && dirty_slot == SLOT_BITS'(s)) begin
          dirty_any[s] <= 1'b1;
        end

        if (wb_start_valid && wb_select[s]) begin
          if (wb_start_evict) begin
            state[s] <= ST_WRITEBACK;
          end else begin
            cleaning[s] <= 1'b1;
          end
        end

        if (wb_done_valid && wb_done_slot == SLOT_BITS'(s)) begin
          cleaning[s] <= 1'b0;
          if (wb_done_failed) begin
            state[s] <= ST_RESIDENT;
            wb_failed[s] <= 1'b1;
          end else begin
            dirty_any[s] <= 1'b0;
            wb_failed[s] <= 1'b0;
            if (wb_done_evict) begin
              state[s] <= ST_INVALID;
            end
          end
        end

        // maintenance acts only on the one slot that it holds
        if (maint_drop_valid && maint_hold[s]) begin
          state[s] <= ST_INVALID;
          dirty_any[s] <= 1'b0;
          wb_failed[s] <= 1'b0;
          fill_failed[s] <= 1'b0;
          fill_ended[s] <= 1'b0;
        end
      end
    end
  end

  // Dirty blocks load through one clock gate per slot. A mark sets the two
  // blocks of one beat, and a successful writeback or a drop clears them all.
  // The flops hold clean bits, so that their inverting outputs give the dirty
  // mask for the writeback select without an inverter on each of 1,024 bits.
  logic [BLOCKS-1:0] mark;
  logic [SLOTS-1:0]  dirty_set;
  logic [SLOTS-1:0]  dirty_clear;

  always_comb begin
    mark = '0;
    for (int h = 0; h < 2; h++) begin
      mark[{dirty_block, 1'(h)}] = dirty_valid[h];
    end
    for (int s = 0; s < SLOTS; s++) begin
      dirty_set[s] = (|dirty_valid) && dirty_slot == SLOT_BITS'(s);
      dirty_clear[s] = !rst_n || (wb_done_valid && wb_done_slot == SLOT_BITS'(s) && !wb_done_failed)
                       || (maint_drop_valid && maint_hold[s]);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_dirty
    logic dirty_clk;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (dirty_set[s] || dirty_clear[s]),
      .test_enable (scan_en),
      .gated_clk   (dirty_clk)
    );

    always_ff @(posedge dirty_clk) begin
      clean[s] <= dirty_clear[s] ? '1 : clean[s] & ~mark;
    end
  end

  // tags load through clock gates; an invalid slot never matches, so they need no reset
  logic [SLOTS-1:0] tag_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_tag
    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|alloc) && victim[s]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[s])
    );

    always_ff @(posedge tag_clk[s]) begin
      tag[s] <= fill_start_tile;
    end
  end

  // pin counters, at most 6 per context
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!rst_n) begin
          pins[c][s] <= '0;
        end else if (grant[c][s] && !release_pin[c][s]) begin
          pins[c][s] <= pins[c][s] + 3'd1;
        end else if (release_pin[c][s] && !grant[c][s]) begin
          pins[c][s] <= pins[c][s] - 3'd1;
        end
      end
    end
  end

  // status for maintenance
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      status_tag[s] = tag[s];
      status_live[s] = matchable[s];
      status_settled[s] = resident[s] && !cleaning[s];
      status_dirty[s] = dirty_any[s];
      status_read_pinned[s] = |pins[0][s];
      status_write_pinned[s] = |pins[1][s];
    end
  end

endmodule
