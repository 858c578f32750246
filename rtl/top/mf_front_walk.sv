// Burst walker of one context. Bursts from the address generator are cut
// into runs, one per tile. The run register asks the directory for its tile
// and moves on into the flight register, which takes the registered answer in
// the next cycle, so a context can look up one run every cycle. A denied run
// asks again from the flight register. Pinned runs wait in the run queue and
// the head register walks the beats of the oldest. With an empty queue a
// granted run issues its first beat in its answer cycle when the context has
// the bypass. Read contexts reserve R buffer entries from a pool before they pin.
module mf_front_walk
  import milkfish_pkg::*;
  import mf_front_pkg::*;
#(
  parameter int RESERVE = 0,
  parameter bit BYPASS = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // bursts from the address generator
  input  logic                  in_valid,
  input  burst_t                in_burst,
  output logic                  release_burst,

  // directory
  output logic                  lkp_valid,
  output logic [TILE_BITS-1:0]  lkp_tile,
  input  logic                  lkp_ready,
  input  logic [SLOT_BITS-1:0]  lkp_slot,
  input  logic [SLOTS-1:0]      slot_ready,
  input  logic [SLOTS-1:0]      slot_error,
  input  logic                  unpin_done,

  // R buffer entries freed
  input  logic                  pool_return,

  // current beat
  output logic                  beat_valid,
  output logic                  beat_go,
  output logic                  beat_credit,
  output logic                  beat_error,
  output logic [1:0]            beat_resp,
  output logic                  beat_pinned,
  output logic [SLOT_BITS-1:0]  beat_slot,
  output logic [4:0]            beat_y,
  output logic                  beat_x6,
  output logic                  beat_side,
  output logic                  beat_run_end,
  output logic                  beat_last,
  output logic [S_ID_BITS-1:0]  beat_id,
  input  logic                  beat_issue,
  output logic                  beat_maybe,

  output logic                  idle
);

  localparam int BQ_BITS = $clog2(BURST_QUEUE_DEPTH);
  localparam int RQ_BITS = $clog2(RUN_QUEUE_DEPTH);
  localparam int POOL_BITS = $clog2(RBUF_DEPTH + 1);

  // beats of a run starting at addr, before the remaining count
  function automatic logic [8:0] chunk_beats(logic [11:0] addr, logic [2:0] size);
    logic [6:0] low;
    low = addr[6:0] & ~(7'h7f >> (3'd7 - size));
    return ({2'b00, ~low} + 9'd1) >> size;
  endfunction

  function automatic logic [11:0] next_beat(logic [11:0] addr, logic [2:0] size);
    logic [11:0] mask;
    mask = ~(12'hfff << size);
    return (addr & ~mask) + (12'd1 << size);
  endfunction

  // burst queue
  burst_t [BURST_QUEUE_DEPTH-1:0] bq_entry;
  logic [BQ_BITS-1:0]  bq_head;
  logic [BQ_BITS-1:0]  bq_tail;
  logic [BQ_BITS:0]    bq_count;
  logic                bq_empty;
  logic                bq_push;
  logic                bq_pop;
  burst_t              new_burst;

  assign bq_empty = bq_count == '0;
  assign new_burst = bq_empty ? in_burst : bq_entry[bq_head];

  // Run generator. It holds the start and the beats left of the next run, and
  // the tile, column and row of the run loaded last, which it steps as it
  // gives the next run. A new burst thus loads its second run's start at once,
  // with no adder behind the tile sum of the address generator.
  logic                 gen_valid;
  logic [TILE_BITS-1:0] gen_tile;
  logic [18:0]          gen_tx;
  logic [4:0]           gen_y;
  logic [11:0]          gen_addr;
  logic [8:0]           gen_left;
  logic [2:0]           gen_size;
  logic [4:0]           gen_pitch_log2;
  logic [S_ID_BITS-1:0] gen_id;
  logic [1:0]           gen_resp;
  logic                 gen_single;
  logic [TILE_BITS-1:0] gen_limit;
  logic [15:0]          gen_width;

  logic [8:0]           gen_beats;
  logic                 gen_run_wrap;
  logic [TILE_BITS-1:0] gen_run_tile;
  logic [18:0]          gen_run_tx;
  logic [4:0]           gen_run_y;
  logic [11:0]          step_addr;
  logic [1:0]           gen_run_resp;

  always_comb begin
    gen_beats = chunk_beats(gen_addr, gen_size);
    if (gen_single | (gen_left < gen_beats)) begin
      gen_beats = gen_left;
    end
  end

  // next run starts a new surface row when the pitch is under a page
  always_comb begin
    gen_run_wrap = 1'b0;
    if (gen_pitch_log2 < 5'd12) begin
      gen_run_wrap = (gen_addr[10:7] & ~(4'hf << (gen_pitch_log2 - 5'd7))) == 4'd0;
    end
  end
  assign gen_run_tile = gen_tile + TILE_BITS'(1) - (gen_run_wrap ? (TILE_BITS'(1) << (gen_pitch_log2 - 5'd7)) : '0);
  assign gen_run_tx = gen_run_wrap ? '0 : gen_tx + 19'd1;
  assign gen_run_y = gen_y + 5'(gen_run_wrap);
  assign step_addr = {gen_addr[11:7] + 5'd1, 7'd0};

  always_comb begin
    if (gen_resp != RESP_OKAY) begin
      gen_run_resp = gen_resp;
    end else if ((gen_run_tx < 19'(gen_width)) & (gen_run_tile < gen_limit)) begin
      gen_run_resp = RESP_OKAY;
    end else begin
      gen_run_resp = RESP_SLVERR;
    end
  end

  // run register, looked up in its first cycle
  logic                 run_valid;
  logic [TILE_BITS-1:0] run_tile;
  logic [1:0]           run_base_resp;
  logic                 run_limit_sum;
  logic                 run_limit_wrap;
  logic [8:0]           run_beats;
  logic [11:0]          run_addr;
  logic [4:0]           run_y;
  logic                 run_row_per_chunk;
  logic [2:0]           run_size;
  logic [S_ID_BITS-1:0] run_id;
  logic                 run_last;
  run_t                 run_fields;
  logic                 run_ok;
  logic [1:0]           run_resp;
  logic [1:0]           run_need;

  assign run_ok = (run_base_resp == RESP_OKAY) & (run_limit_sum == run_limit_wrap);
  assign run_resp = (run_base_resp != RESP_OKAY) ? run_base_resp : (run_ok ? RESP_OKAY : RESP_SLVERR);

  always_comb begin
    run_need = '0;
    if ((RESERVE > 0) & run_ok) begin
      run_need = (run_beats < 9'(RESERVE)) ? run_beats[1:0] : 2'(RESERVE);
    end
  end

  // run queue
  run_t [RUN_QUEUE_DEPTH-1:0] rq_entry;
  logic [RQ_BITS-1:0]  rq_head;
  logic [RQ_BITS-1:0]  rq_tail;
  logic [RQ_BITS:0]    rq_count;
  logic                rq_empty;
  logic                rq_space;
  logic                rq_push;
  logic                rq_pop;

  assign rq_empty = rq_count == '0;
  assign rq_space = rq_count < (RQ_BITS + 1)'(RUN_QUEUE_DEPTH - 1);

  // head register
  logic                 head_valid;
  run_t                 head;

  // flight register, answered by the directory one cycle after its request
  logic                 flight_valid;
  logic                 flight_retry;
  logic [TILE_BITS-1:0] flight_tile;
  run_t                 flight;
  run_t                 flight_fields;
  logic                 flight_answer;
  logic                 flight_done;
  logic                 flight_denied;
  logic                 flight_free;

  assign flight_answer = flight_valid & ~flight_retry;
  assign flight_done = flight_answer & (~flight.pinned | lkp_ready);
  assign flight_denied = flight_answer & flight.pinned & ~lkp_ready;
  assign flight_free = ~flight_valid | flight_done;

  always_comb begin
    flight_fields = flight;
    flight_fields.slot = lkp_slot;
  end

  // pins and R buffer pool
  logic [2:0]           pins;
  logic                 pins_ok;
  logic [POOL_BITS-1:0] pool;
  logic                 pool_ok;
  logic [9:0]           owed;
  logic [1:0]           take_lookup;
  logic                 take_beat;

  // a run in flight holds a pin once granted, so it counts already
  assign pins_ok = (pins + 3'(flight_valid & flight.pinned)) < 3'(CONTEXT_PINS);

  // Owed counts the beats of earlier runs that still take pool entries one by
  // one. A new run reserves only when those beats fit into the pool beside its
  // own reservation, so that lookahead never starves the run in front.
  assign pool_ok = (RESERVE == 0) | ((owed < 10'd2) & ({1'b0, pool} >= (POOL_BITS + 1)'(run_need) + (POOL_BITS + 1)'(owed)));

  // lookup: a retry first, else the run register moving into flight
  logic run_move;

  assign run_move = run_valid & flight_free & rq_space & (~run_ok | (pins_ok & pool_ok));
  assign lkp_valid = flight_retry | (run_move & run_ok);
  assign lkp_tile = flight_retry ? flight_tile : run_tile;

  // current beat: head register, else queue head, else the run just granted
  logic        from_head;
  logic        from_queue;
  logic        from_flight;
  run_t        current;
  logic        current_ready;
  logic        current_error;

  assign from_head = head_valid;
  assign from_queue = ~head_valid & ~rq_empty;
  assign from_flight = BYPASS & ~head_valid & rq_empty & flight_done;

  always_comb begin
    if (head_valid) begin
      current = head;
    end else if (!rq_empty) begin
      current = rq_entry[rq_head];
    end else begin
      current = flight_fields;
    end
  end

  assign current_ready = slot_ready[current.slot];
  assign current_error = slot_error[current.slot];

  assign beat_valid = from_head | from_queue | from_flight;
  assign beat_maybe = head_valid | ~rq_empty | flight_valid;
  assign beat_go = ~current.pinned | current_ready | current_error;
  assign beat_credit = (RESERVE == 0) | (current.reserved != 2'd0) | (pool != '0);
  assign beat_error = ~current.pinned | current_error;
  assign beat_resp = ~current.pinned ? current.resp : (current_error ? RESP_SLVERR : RESP_OKAY);
  assign beat_pinned = current.pinned;
  assign beat_slot = current.slot;
  assign beat_y = current.row_per_chunk ? current.addr[11:7] : current.y;
  assign beat_x6 = current.addr[6];
  assign beat_side = beat_x6 ^ beat_y[1];
  assign beat_run_end = current.beats == 9'd1;
  assign beat_last = beat_run_end & current.last_run;
  assign beat_id = current.id;

  // advanced beat
  run_t advanced;

  always_comb begin
    advanced = current;
    advanced.beats = current.beats - 9'd1;
    advanced.addr = next_beat(current.addr, current.size);
    if (current.reserved != 2'd0) begin
      advanced.reserved = current.reserved - 2'd1;
    end
  end

  // run register load
  logic run_free;
  logic load_from_gen;
  logic load_new;

  assign run_free = ~run_valid | run_move;
  assign load_from_gen = run_free & gen_valid;
  assign load_new = run_free & ~gen_valid & (~bq_empty | in_valid);

  assign rq_push = flight_done & ~from_flight;
  assign rq_pop = from_queue;
  assign bq_pop = load_new & ~bq_empty;
  assign bq_push = in_valid & ~(load_new & bq_empty);
  assign release_burst = load_new;

  // first run of a new burst
  logic [8:0] new_chunk;
  logic [8:0] new_beats;

  assign new_chunk = chunk_beats(new_burst.start, new_burst.size);

  always_comb begin
    new_beats = new_chunk;
    if (new_burst.single | (new_burst.beats < new_chunk)) begin
      new_beats = new_burst.beats;
    end
  end

  // The next values are chosen by registered state only, and the late lookup
  // answer just enables the load, so that no arithmetic sits behind it.
  logic                 gen_load;
  logic [TILE_BITS-1:0] gen_tile_next;
  logic [18:0]          gen_tx_next;
  logic [4:0]           gen_y_next;
  logic [11:0]          gen_addr_next;
  logic [8:0]           gen_left_next;

  assign gen_load = load_new | load_from_gen;

  // The beats left after the first run count only when there is a second
  // run, so they skip the clamp of new_beats.
  always_comb begin
    if (!gen_valid) begin
      gen_tile_next = new_burst.tile;
      gen_tx_next = new_burst.tx;
      gen_y_next = new_burst.y;
      gen_addr_next = {new_burst.start[11:7] + 5'd1, 7'd0};
      gen_left_next = new_burst.beats - new_chunk;
    end else begin
      gen_tile_next = gen_run_tile;
      gen_tx_next = gen_run_tx;
      gen_y_next = gen_run_y;
      gen_addr_next = step_addr;
      gen_left_next = gen_left - gen_beats;
    end
  end

  // run register fields, from the generator while it has runs left
  logic [TILE_BITS-1:0] run_tile_next;
  logic [1:0]           run_base_resp_next;
  logic                 run_limit_sum_next;
  logic                 run_limit_wrap_next;
  logic [8:0]           run_beats_next;
  logic [11:0]          run_addr_next;
  logic [4:0]           run_y_next;
  logic                 run_row_per_chunk_next;
  logic [2:0]           run_size_next;
  logic [S_ID_BITS-1:0] run_id_next;
  logic                 run_last_next;

  always_comb begin
    if (!gen_valid) begin
      run_tile_next = new_burst.tile;
      run_base_resp_next = (new_burst.resp != RESP_OKAY) ? new_burst.resp : (new_burst.tx_ok ? RESP_OKAY : RESP_SLVERR);
      run_limit_sum_next = new_burst.limit_sum;
      run_limit_wrap_next = new_burst.limit_wrap;
      run_beats_next = new_beats;
      run_addr_next = new_burst.start;
      run_y_next = new_burst.y;
      run_row_per_chunk_next = new_burst.pitch_log2 == 5'd7;
      run_size_next = new_burst.size;
      run_id_next = new_burst.id;
      run_last_next = new_burst.single | (new_burst.beats == new_beats);
    end else begin
      run_tile_next = gen_run_tile;
      run_base_resp_next = gen_run_resp;
      run_limit_sum_next = 1'b0;
      run_limit_wrap_next = 1'b0;
      run_beats_next = gen_beats;
      run_addr_next = gen_addr;
      run_y_next = gen_run_y;
      run_row_per_chunk_next = gen_pitch_log2 == 5'd7;
      run_size_next = gen_size;
      run_id_next = gen_id;
      run_last_next = gen_left == gen_beats;
    end
  end

  assign take_lookup = run_move ? run_need : 2'd0;
  assign take_beat = beat_issue & (current.reserved == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bq_head <= '0;
      bq_tail <= '0;
      bq_count <= '0;
      rq_head <= '0;
      rq_tail <= '0;
      rq_count <= '0;
      gen_valid <= 1'b0;
      run_valid <= 1'b0;
      flight_valid <= 1'b0;
      flight_retry <= 1'b0;
      head_valid <= 1'b0;
      pins <= '0;
      pool <= POOL_BITS'(RBUF_DEPTH);
      owed <= '0;
    end else begin
      // burst queue
      if (bq_push) begin
        bq_tail <= (bq_tail == BQ_BITS'(BURST_QUEUE_DEPTH - 1)) ? '0 : bq_tail + 1'b1;
      end
      if (bq_pop) begin
        bq_head <= (bq_head == BQ_BITS'(BURST_QUEUE_DEPTH - 1)) ? '0 : bq_head + 1'b1;
      end
      bq_count <= bq_count + (BQ_BITS + 1)'(bq_push) - (BQ_BITS + 1)'(bq_pop);

      // run queue
      if (rq_push) begin
        rq_tail <= rq_tail + 1'b1;
      end
      if (rq_pop) begin
        rq_head <= rq_head + 1'b1;
      end
      rq_count <= rq_count + (RQ_BITS + 1)'(rq_push) - (RQ_BITS + 1)'(rq_pop);

      // generator
      if (load_new | load_from_gen) begin
        gen_valid <= ~run_last_next;
      end

      // run register
      if (load_new | load_from_gen) begin
        run_valid <= 1'b1;
      end else if (run_move) begin
        run_valid <= 1'b0;
      end

      // flight register
      if (run_move) begin
        flight_valid <= 1'b1;
        flight_retry <= 1'b0;
      end else if (flight_done) begin
        flight_valid <= 1'b0;
      end else if (flight_denied) begin
        flight_retry <= 1'b1;
      end else begin
        flight_retry <= 1'b0;
      end

      // head
      head_valid <= beat_valid & ~(beat_issue & beat_run_end);

      pins <= pins + 3'(flight_done & flight.pinned) - 3'(unpin_done);
      if (RESERVE > 0) begin
        pool <= pool - POOL_BITS'(take_lookup) - POOL_BITS'(take_beat) + POOL_BITS'(pool_return);
        owed <= owed + (run_move ? 10'(run_beats) - 10'(run_need) : 10'd0) - 10'(take_beat);
      end
    end
  end

  // The wide queue entries and walk registers load through clock gates
  // instead of enable muxes.
  for (genvar i = 0; i < BURST_QUEUE_DEPTH; i++) begin : g_burst
    logic entry_clk;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (bq_push & (bq_tail == BQ_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bq_entry[i] <= in_burst;
    end
  end

  for (genvar i = 0; i < RUN_QUEUE_DEPTH; i++) begin : g_run
    logic entry_clk;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (rq_push & (rq_tail == RQ_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      rq_entry[i] <= flight_fields;
    end
  end

  logic flight_clk;
  logic gen_clk;
  logic burst_clk;
  logic run_clk;

  mf_clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (run_move),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  // The generator's tile equals run_tile, but run_tile drives the directory
  // compare, so the tile step reads a copy on a gate of its own.
  mf_clock_gate u_gen_gate (
    .clk         (clk),
    .enable      (gen_load),
    .test_enable (scan_en),
    .gated_clk   (gen_clk)
  );

  mf_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (load_new),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  mf_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (load_new | load_from_gen),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight <= run_fields;
    flight_tile <= run_tile;
  end

  // generator fields
  always_ff @(posedge gen_clk) begin
    gen_tile <= gen_tile_next;
    gen_tx <= gen_tx_next;
    gen_y <= gen_y_next;
    gen_addr <= gen_addr_next;
    gen_left <= gen_left_next;
  end

  always_ff @(posedge burst_clk) begin
    gen_size <= new_burst.size;
    gen_pitch_log2 <= new_burst.pitch_log2;
    gen_id <= new_burst.id;
    gen_resp <= new_burst.resp;
    gen_single <= new_burst.single;
    gen_limit <= new_burst.limit;
    gen_width <= new_burst.width;
  end

  // run register fields
  always_ff @(posedge run_clk) begin
    run_tile <= run_tile_next;
    run_base_resp <= run_base_resp_next;
    run_limit_sum <= run_limit_sum_next;
    run_limit_wrap <= run_limit_wrap_next;
    run_beats <= run_beats_next;
    run_addr <= run_addr_next;
    run_y <= run_y_next;
    run_row_per_chunk <= run_row_per_chunk_next;
    run_size <= run_size_next;
    run_id <= run_id_next;
    run_last <= run_last_next;
  end

  always_comb begin
    run_fields.resp = run_resp;
    run_fields.pinned = run_ok;
    run_fields.slot = '0;
    run_fields.beats = run_beats;
    run_fields.addr = run_addr;
    run_fields.y = run_y;
    run_fields.row_per_chunk = run_row_per_chunk;
    run_fields.size = run_size;
    run_fields.id = run_id;
    run_fields.last_run = run_last;
    run_fields.reserved = run_need;
  end

  // head fields
  always_ff @(posedge clk) begin
    head <= beat_issue ? advanced : current;
  end

  assign idle = bq_empty & ~gen_valid & ~run_valid & ~flight_valid & rq_empty & ~head_valid & (pins == 3'd0);

endmodule
