// Writeback engine: up to four victim slots in flight, awid = writeback context.
// A planner walks the dirty mask of a newly started slot one block per cycle
// and emits every run of consecutive dirty blocks as one write burst, then a
// streamer reads the burst's beats in stored order through the bank read
// ports into the W buffer. The slot is reported done after its last B.
module mf_wb_engine
  import milkfish_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // from the directory
  input  logic                            start_valid,
  input  logic [SLOT_BITS-1:0]            start_slot,
  input  logic [TILE_BITS-1:0]            start_tile,
  input  logic [BLOCKS-1:0]               start_dirty,
  input  logic                            start_evict,
  input  logic                            start_maint,
  output logic                            start_ready,
  output logic                            done_valid,
  output logic [SLOT_BITS-1:0]            done_slot,
  output logic                            done_evict,
  output logic                            done_maint,
  output logic                            done_failed,
  output logic                            error_valid,
  output logic [TILE_BITS-1:0]            error_tile,
  output logic                            idle,

  // memory write channels
  output logic [M_ID_BITS-1:0]            m_axi_awid,
  output logic [M_ADDR_BITS-1:0]          m_axi_awaddr,
  output logic [7:0]                      m_axi_awlen,
  output logic                            m_axi_awvalid,
  input  logic                            m_axi_awready,
  output logic [M_DATA_BITS-1:0]          m_axi_wdata,
  output logic                            m_axi_wlast,
  output logic                            m_axi_wvalid,
  input  logic                            m_axi_wready,
  input  logic [M_ID_BITS-1:0]            m_axi_bid,
  input  logic [1:0]                      m_axi_bresp,
  input  logic                            m_axi_bvalid,
  output logic                            m_axi_bready,

  // bank reads for writeback data
  output logic                            wb_rd_valid,
  output logic [1:0]                      wb_rd_bank,
  output logic [WORD_ADDR_BITS-1:0]       wb_rd_addr,
  input  logic                            wb_rd_ready,
  input  logic                            wb_rd_data_valid,
  input  logic [WORD_BITS-1:0]            wb_rd_data
);

  localparam int CONTEXTS = 4;
  localparam int AW_LIMIT = 32;
  localparam int JOB_DEPTH = 4;
  // A beat's entry is reserved from its request until it leaves for the W
  // channel, 7 cycles when the bank is free, so 7 entries keep one beat a cycle.
  localparam int W_DEPTH = 7;

  // contexts
  logic [CONTEXTS-1:0]                 busy;
  logic [CONTEXTS-1:0]                 planned;
  logic [CONTEXTS-1:0][SLOT_BITS-1:0]  slot;
  logic [CONTEXTS-1:0][TILE_BITS-1:0]  tile;
  logic [CONTEXTS-1:0]                 evict;
  logic [CONTEXTS-1:0]                 maint;
  logic [CONTEXTS-1:0]                 failed;
  logic [CONTEXTS-1:0][5:0]            outstanding;
  logic [CONTEXTS-1:0]                 free_pick;
  logic [CONTEXTS-1:0]                 start_onehot;
  logic [CONTEXTS-1:0]                 finish;
  logic [CONTEXTS-1:0]                 finish_pick;

  always_comb begin
    free_pick = '0;
    finish_pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!busy[c]) begin
        free_pick = '0;
        free_pick[c] = 1'b1;
      end
      if (finish[c]) begin
        finish_pick = '0;
        finish_pick[c] = 1'b1;
      end
    end
  end

  assign start_onehot = start_valid && start_ready ? free_pick : '0;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      finish[c] = busy[c] && planned[c] && outstanding[c] == 6'd0;
    end
  end

  // planner state
  logic                   plan_busy;
  logic [1:0]             plan_context;
  logic [BLOCKS-1:0]      plan_mask;
  logic [5:0]             plan_block;
  logic                   run_open;
  logic [5:0]             run_start;
  logic [6:0]             run_length;
  logic                   plan_end;
  logic                   emit;
  logic                   emit_room;
  logic                   plan_step;

  // job queue from planner to streamer
  logic [JOB_DEPTH-1:0][SLOT_BITS-1:0]  job_slot;
  logic [JOB_DEPTH-1:0][5:0]            job_start;
  logic [JOB_DEPTH-1:0][6:0]            job_length;
  logic [1:0]                           job_head;
  logic [1:0]                           job_tail;
  logic [2:0]                           job_count;
  logic                                 job_pop;

  logic [5:0]  aw_count;
  logic        b_seen;
  logic [1:0]  b_id;
  logic        b_error;

  // Nothing dirty is left beyond the pointer, so the walk can stop. The flag
  // is a register beside the mask, which keeps the wide reduction off the step.
  // a burst goes out only into an empty AW register, which keeps awready off the planner path
  assign emit_room = !m_axi_awvalid && job_count != 3'(JOB_DEPTH) && aw_count != 6'(AW_LIMIT);
  assign emit = plan_busy && run_open && (!plan_mask[0] || plan_end) && emit_room;
  assign plan_step = plan_busy && !(run_open && (!plan_mask[0] || plan_end) && !emit_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_busy <= 1'b0;
      plan_context <= '0;
      plan_mask <= '0;
      plan_end <= 1'b1;
      plan_block <= '0;
      run_open <= 1'b0;
      run_start <= '0;
      run_length <= '0;
    end else if (|start_onehot) begin
      plan_busy <= 1'b1;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (free_pick[c]) begin
          plan_context <= 2'(c);
        end
      end
      plan_mask <= start_dirty;
      plan_end <= start_dirty == '0;
      plan_block <= '0;
      run_open <= 1'b0;
    end else if (plan_step) begin
      plan_mask <= plan_mask >> 1;
      plan_end <= plan_mask[BLOCKS-1:1] == '0;
      plan_block <= plan_block + 6'd1;
      if (plan_end && !run_open) begin
        plan_busy <= 1'b0;
      end else if (plan_mask[0]) begin
        if (!run_open) begin
          run_start <= plan_block;
          run_length <= 7'd1;
        end else begin
          run_length <= run_length + 7'd1;
        end
        run_open <= 1'b1;
      end else begin
        run_open <= 1'b0;
      end
    end
  end

  // write address channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_awid <= '0;
      m_axi_awaddr <= '0;
      m_axi_awlen <= '0;
    end else if (emit) begin
      m_axi_awvalid <= 1'b1;
      m_axi_awid <= plan_context;
      m_axi_awaddr <= {tile[plan_context], run_start, 6'h00};
      m_axi_awlen <= {run_length, 1'b0} - 8'd1;
    end else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
    end else begin
      job_count <= job_count + 3'(emit) - 3'(job_pop);
      if (emit) begin
        job_slot[job_tail] <= slot[plan_context];
        job_start[job_tail] <= run_start;
        job_length[job_tail] <= run_length;
        job_tail <= job_tail + 2'd1;
      end
      if (job_pop) begin
        job_head <= job_head + 2'd1;
      end
    end
  end

  // W buffer occupancy as thermometer codes, bit i set above i entries. The
  // code after a pop and the code without one are formed from early signals,
  // so the late m_axi_wready only picks one of them.
  function automatic logic [W_DEPTH-1:0] occupancy_hold(logic [W_DEPTH-1:0] code, logic up);
    return up ? {code[W_DEPTH-2:0], 1'b1} : code;
  endfunction

  function automatic logic [W_DEPTH-1:0] occupancy_pop(logic [W_DEPTH-1:0] code, logic up);
    return up ? code : {1'b0, code[W_DEPTH-1:1]};
  endfunction

  // streamer: two beats per block, beat k = {block, y[0]}
  logic [7:0]  stream_beat;
  logic [6:0]  beat;
  logic        beat_last;
  logic        request_load;
  logic [W_DEPTH-1:0] reserved;
  logic        w_pop;

  assign beat = {job_start[job_head], 1'b0} + stream_beat[6:0];
  assign beat_last = stream_beat == {job_length[job_head], 1'b0} - 8'd1;
  assign request_load = job_count != 3'd0 && (!wb_rd_valid || wb_rd_ready) && !reserved[W_DEPTH-1];
  assign job_pop = request_load && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_beat <= '0;
      wb_rd_valid <= 1'b0;
      wb_rd_bank <= '0;
      wb_rd_addr <= '0;
      reserved <= '0;
    end else begin
      reserved <= w_pop ? occupancy_pop(reserved, request_load) : occupancy_hold(reserved, request_load);
      if (request_load) begin
        stream_beat <= beat_last ? 8'd0 : stream_beat + 8'd1;
        wb_rd_valid <= 1'b1;
        wb_rd_bank <= {beat[3] ^ beat[2], beat[1]};
        wb_rd_addr <= {job_slot[job_head], beat[6:4], beat[2], beat[0]};
      end else if (wb_rd_ready) begin
        wb_rd_valid <= 1'b0;
      end
    end
  end

  // W buffer and the wlast of each requested beat, both in request order
  logic [W_DEPTH-1:0][WORD_BITS-1:0] w_data;
  logic [W_DEPTH-1:0]                w_last;
  logic [2:0]                        data_tail;
  logic [2:0]                        last_tail;
  logic [W_DEPTH-1:0]                w_head;
  logic [WORD_BITS-1:0]              w_head_data;
  logic [W_DEPTH-1:0]                w_count;

  function automatic logic [2:0] w_next(logic [2:0] pointer);
    return (pointer == 3'(W_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign w_pop = w_count[0] && (!m_axi_wvalid || m_axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_tail <= '0;
      last_tail <= '0;
      w_head <= W_DEPTH'(1);
      w_count <= '0;
    end else begin
      w_count <= w_pop ? occupancy_pop(w_count, wb_rd_data_valid) : occupancy_hold(w_count, wb_rd_data_valid);
      if (wb_rd_data_valid) begin
        data_tail <= w_next(data_tail);
      end
      if (request_load) begin
        last_tail <= w_next(last_tail);
      end
      if (w_pop) begin
        w_head <= {w_head[W_DEPTH-2:0], w_head[W_DEPTH-1]};
      end
    end
  end

  // the wide entries load through clock gates instead of enable muxes
  logic [W_DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < W_DEPTH; i++) begin : g_entry
    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (wb_rd_data_valid && data_tail == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      w_data[i] <= wb_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      w_last[last_tail] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wlast <= 1'b0;
    end else if (w_pop) begin
      m_axi_wvalid <= 1'b1;
      m_axi_wlast <= |(w_last & w_head);
    end else if (m_axi_wready) begin
      m_axi_wvalid <= 1'b0;
    end
  end

  // one-hot head, so the read is a flat AND-OR over the entries
  always_comb begin
    w_head_data = '0;
    for (int i = 0; i < W_DEPTH; i++) begin
      w_head_data |= w_data[i] & {WORD_BITS{w_head[i]}};
    end
  end

  // The register loads through an enable and not a clock gate, because w_pop
  // follows the ready of the W slice at the south edge, and a clock gate is
  // clocked about 190 ps ahead of the registers.
  always_ff @(posedge clk) begin
    if (w_pop) begin
      m_axi_wdata <= w_head_data;
    end
  end

  // write responses, registered at the port; bready is low only in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      b_seen <= 1'b0;
      b_id <= '0;
      b_error <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_seen <= m_axi_bvalid && m_axi_bready;
      b_id <= m_axi_bid;
      b_error <= m_axi_bresp[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_count <= '0;
    end else begin
      aw_count <= aw_count + 6'(emit) - 6'(b_seen);
    end
  end

  // slot and tile of each context, through clock gates
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic context_clk;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      slot[i] <= start_slot;
      tile[i] <= start_tile;
    end
  end

  // context bookkeeping
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rst_n) begin
        busy[c] <= 1'b0;
        planned[c] <= 1'b0;
        evict[c] <= 1'b0;
        maint[c] <= 1'b0;
        failed[c] <= 1'b0;
        outstanding[c] <= '0;
      end else if (start_onehot[c]) begin
        busy[c] <= 1'b1;
        planned[c] <= 1'b0;
        evict[c] <= start_evict;
        maint[c] <= start_maint;
        failed[c] <= 1'b0;
        outstanding[c] <= '0;
      end else begin
        if (finish_pick[c]) begin
          busy[c] <= 1'b0;
        end
        if (plan_busy && plan_context == 2'(c) && plan_step && plan_end && !run_open) begin
          planned[c] <= 1'b1;
        end
        outstanding[c] <= outstanding[c] + 6'(emit && plan_context == 2'(c)) - 6'(b_seen && b_id == 2'(c));
        if (b_seen && b_id == 2'(c) && b_error) begin
          failed[c] <= 1'b1;
        end
      end
    end
  end

  // the next start waits for the planner, which takes one cycle per block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
      done_valid <= 1'b0;
      done_slot <= '0;
      done_evict <= 1'b0;
      done_maint <= 1'b0;
      done_failed <= 1'b0;
      error_valid <= 1'b0;
      error_tile <= '0;
      idle <= 1'b1;
    end else begin
      start_ready <= !(|start_onehot) && !(plan_busy && !(plan_step && plan_end && !run_open))
                     && (|(~busy | finish_pick));
      done_valid <= |finish_pick;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (finish_pick[c]) begin
          done_slot <= slot[c];
          done_evict <= evict[c];
          done_maint <= maint[c];
          done_failed <= failed[c];
        end
      end
      error_valid <= b_seen && b_error;
      error_tile <= tile[b_id];
      idle <= !(|busy) && !m_axi_awvalid && job_count == 3'd0 && !reserved[0]
              && !m_axi_wvalid && aw_count == 6'd0;
    end
  end

endmodule
