// Fill engine: up to four tile fills, each one 128-beat read burst with arid = engine.
// R beats pass a two-entry input queue and go to their bank as fill words while
// that bank has a fill credit. Each bank remembers which engine sent each
// outstanding word, so an engine finishes only when every credit of its 128
// beats has come back.
module mf_fill_engine
  import milkfish_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // from the directory
  input  logic                                 start_valid,
  input  logic [SLOT_BITS-1:0]                 start_slot,
  input  logic [TILE_BITS-1:0]                 start_tile,
  output logic                                 fill_free,
  output logic                                 fill_busy,
  output logic                                 done_valid,
  output logic [SLOT_BITS-1:0]                 done_slot,
  output logic                                 done_failed,
  output logic                                 fail_valid,
  output logic [SLOT_BITS-1:0]                 fail_slot,
  output logic                                 error_valid,
  output logic [TILE_BITS-1:0]                 error_tile,
  output logic                                 idle,

  // memory read channels
  output logic [M_ID_BITS-1:0]                 m_axi_arid,
  output logic [M_ADDR_BITS-1:0]               m_axi_araddr,
  output logic                                 m_axi_arvalid,
  input  logic                                 m_axi_arready,
  input  logic [M_ID_BITS-1:0]                 m_axi_rid,
  input  logic [M_DATA_BITS-1:0]               m_axi_rdata,
  input  logic [1:0]                           m_axi_rresp,
  input  logic                                 m_axi_rvalid,
  output logic                                 m_axi_rready,

  // bank fill ports
  output logic [BANKS-1:0]                     bank_fill_valid,
  output logic [BANKS-1:0][WORD_ADDR_BITS-1:0] bank_fill_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]      bank_fill_data,
  input  logic [BANKS-1:0]                     bank_fill_credit
);

  localparam int ENGINES = 4;
  localparam int BEATS = 128;

  // engine state
  logic [ENGINES-1:0]                 busy;
  logic [ENGINES-1:0]                 ar_pending;
  logic [ENGINES-1:0][SLOT_BITS-1:0]  slot;
  logic [ENGINES-1:0][TILE_BITS-1:0]  tile;
  logic [ENGINES-1:0][7:0]            received;
  logic [ENGINES-1:0][7:0]            written;
  logic [ENGINES-1:0]                 failed;
  logic [ENGINES-1:0]                 free_pick;
  logic [ENGINES-1:0]                 start_onehot;
  logic [ENGINES-1:0]                 finish;

  always_comb begin
    free_pick = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_pick = '0;
        free_pick[e] = 1'b1;
      end
    end
  end

  assign start_onehot = start_valid ? free_pick : '0;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      finish[e] = busy[e] && !ar_pending[e] && received[e] == 8'(BEATS) && written[e] == 8'(BEATS);
    end
  end

  logic [ENGINES-1:0] finish_pick;

  always_comb begin
    finish_pick = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (finish[e]) begin
        finish_pick = '0;
        finish_pick[e] = 1'b1;
      end
    end
  end

  // read address channel
  logic [ENGINES-1:0] ar_pick;
  logic               ar_load;

  always_comb begin
    ar_pick = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (ar_pending[e]) begin
        ar_pick = '0;
        ar_pick[e] = 1'b1;
      end
    end
  end

  assign ar_load = (|ar_pending) && !m_axi_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_arid <= '0;
      m_axi_araddr <= '0;
    end else if (ar_load) begin
      m_axi_arvalid <= 1'b1;
      for (int e = 0; e < ENGINES; e++) begin
        if (ar_pick[e]) begin
          m_axi_arid <= M_ID_BITS'(e);
          m_axi_araddr <= {tile[e], 12'h000};
        end
      end
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  // R input queue, with rready from a register
  logic [1:0][M_ID_BITS-1:0]    queue_id;
  logic [1:0][M_DATA_BITS-1:0]  queue_data;
  logic [1:0]                   queue_error;
  logic [1:0]                   queue_count;
  logic                         queue_read;
  logic                         queue_write_pointer;
  logic                         push;
  logic                         pop;
  logic [1:0]                   count_next;

  assign push = m_axi_rvalid && m_axi_rready;
  assign count_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write_pointer <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      queue_count <= count_next;
      m_axi_rready <= count_next < 2'd2;
      if (push) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  // The wide registers load through clock gates instead of enable muxes.
  // The entry under the write pointer is free whenever rready is high, so
  // its gate opens on rready alone and m_axi_rvalid, which arrives late from
  // the R slice at the south edge, stays off the gate's enable. A load
  // without rvalid is overwritten by the next beat.
  logic [1:0] entry_clk;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (m_axi_rready && (|busy) && queue_write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      queue_id[i] <= m_axi_rid;
      queue_data[i] <= m_axi_rdata;
      queue_error[i] <= m_axi_rresp[1];
    end
  end

  // route the head beat: beat k goes to bank {k[3]^k[2], k[1]}, word {slot, k[6:4], k[2], k[0]}
  logic [M_ID_BITS-1:0]       head_id;
  logic [6:0]                 head_beat;
  logic [1:0]                 head_bank;
  logic [BANKS-1:0][2:0]      credits;
  logic [BANKS-1:0]           credit_available;

  assign head_id = queue_id[queue_read];
  assign head_beat = received[head_id][6:0];
  assign head_bank = {head_beat[3] ^ head_beat[2], head_beat[1]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_available[b] = credits[b] != 3'd0;
    end
  end

  assign pop = queue_count != 2'd0 && credit_available[head_bank];

  logic [WORD_ADDR_BITS-1:0] fill_addr;
  logic [1:0]                fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fill_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_fill_valid[b] <= pop && head_bank == 2'(b);
      end
    end
  end

  logic fill_clk;

  mf_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_addr <= {slot[head_id], head_beat[6:4], head_beat[2], head_beat[0]};
    fill_entry <= {queue_read, !queue_read};
  end

  // One fill bus drives all four banks. The data comes straight from the queue
  // entry that was popped, selected one-hot, and no beat can overwrite that
  // entry in the next cycle because rready was low if the queue was full.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_fill_addr[b] = fill_addr;
      bank_fill_data[b] = (queue_data[0] & {WORD_BITS{fill_entry[0]}}) | (queue_data[1] & {WORD_BITS{fill_entry[1]}});
    end
  end

  // credits per bank, with the engine of every outstanding word in order
  logic [BANKS-1:0][FILL_DEPTH-1:0][M_ID_BITS-1:0] owner;
  logic [BANKS-1:0][1:0]                           owner_head;
  logic [BANKS-1:0][1:0]                           owner_tail;
  logic [BANKS-1:0]                                send;
  logic [BANKS-1:0]                                credit;
  logic [ENGINES-1:0][BANKS-1:0]                   returned;

  // credits cross from the far banks, so they are registered before use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= bank_fill_credit;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      send[b] = pop && head_bank == 2'(b);
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        returned[e][b] = credit[b] && owner[b][owner_head[b]] == M_ID_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        credits[b] <= 3'(FILL_DEPTH);
        owner_head[b] <= '0;
        owner_tail[b] <= '0;
      end else begin
        credits[b] <= credits[b] - 3'(send[b]) + 3'(credit[b]);
        if (send[b]) begin
          owner[b][owner_tail[b]] <= head_id;
          owner_tail[b] <= owner_tail[b] + 2'd1;
        end
        if (credit[b]) begin
          owner_head[b] <= owner_head[b] + 2'd1;
        end
      end
    end
  end

  // slot and tile of each engine, through clock gates
  for (genvar i = 0; i < ENGINES; i++) begin : g_engine
    logic engine_clk;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (engine_clk)
    );

    always_ff @(posedge engine_clk) begin
      slot[i] <= start_slot;
      tile[i] <= start_tile;
    end
  end

  // engine bookkeeping
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!rst_n) begin
        busy[e] <= 1'b0;
        ar_pending[e] <= 1'b0;
        received[e] <= '0;
        written[e] <= '0;
        failed[e] <= 1'b0;
      end else if (start_onehot[e]) begin
        busy[e] <= 1'b1;
        ar_pending[e] <= 1'b1;
        received[e] <= '0;
        written[e] <= '0;
        failed[e] <= 1'b0;
      end else begin
        if (finish_pick[e]) begin
          busy[e] <= 1'b0;
        end
        if (ar_load && ar_pick[e]) begin
          ar_pending[e] <= 1'b0;
        end
        if (pop && head_id == M_ID_BITS'(e)) begin
          received[e] <= received[e] + 8'd1;
          if (queue_error[queue_read]) begin
            failed[e] <= 1'b1;
          end
        end
        written[e] <= written[e] + 8'($countones(returned[e]));
      end
    end
  end

  // A failing beat is reported to the directory as it enters the queue, so
  // that its slot stops matching at once and no access waits for the rest of
  // the burst. The slot still stays filling until the engine finishes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_valid <= 1'b0;
      fail_slot <= '0;
    end else begin
      fail_valid <= push && m_axi_rresp[1];
      fail_slot <= slot[m_axi_rid];
    end
  end

  // completion, at most one engine per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_slot <= '0;
      done_failed <= 1'b0;
      error_valid <= 1'b0;
      error_tile <= '0;
      fill_free <= 1'b1;
      fill_busy <= 1'b0;
      idle <= 1'b1;
    end else begin
      done_valid <= |finish_pick;
      error_valid <= 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (finish_pick[e]) begin
          done_slot <= slot[e];
          done_failed <= failed[e];
          error_valid <= failed[e];
          error_tile <= tile[e];
        end
      end
      fill_free <= |(~busy & ~start_onehot | finish_pick);
      fill_busy <= |busy;
      idle <= !(|busy) && queue_count == 2'd0 && !m_axi_arvalid;
    end
  end

endmodule
