// Control of the bank: port registers, write-merge entries, hazard table, fill queue and sub-bank arbiter.
// Reads always take their sub-bank. Drains and fills are chosen one cycle ahead per sub-bank, oldest
// entry first and alternating with fills, and are granted when no read needs that sub-bank. The hazard
// table keeps the age order of the entries and which of them hold the same word, so that a later entry
// of a word waits for the earlier one, and a fill waits for every write-merge entry of its word.
module mf_bank_control
  import milkfish_pkg::*;
#(
  parameter int ENTRIES = WMB_DEPTH,
  parameter int FILLS = FILL_DEPTH
)
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  // port control, straight from the pins
  input  logic                      rd_valid,
  input  logic [WORD_ADDR_BITS-1:0] rd_addr,
  input  logic                      wr_valid,
  input  logic [WORD_ADDR_BITS-1:0] wr_addr,
  input  logic                      fill_valid,
  input  logic [WORD_ADDR_BITS-1:0] fill_addr,
  output logic                      rd_data_valid,
  output logic                      wr_credit,
  output logic                      fill_credit,
  output logic                      bank_hold,

  // write-merge entries
  output logic [ENTRIES-1:0]        entry_load,
  output logic                      entry_alloc,
  output logic [ENTRIES-1:0]        entry_rmw,
  output logic [ENTRIES-1:0]        entry_sub,
  input  logic [LANES-1:0][ENTRIES-1:0] entry_full_lane,

  // fill slots
  output logic [FILLS-1:0]          fill_load,

  // forwarding and read return
  output logic [ENTRIES-1:0]        forward_open,
  output logic [ENTRIES-1:0]        forward_closed,
  output logic                      read_sub,
  output logic                      read_return,

  // macro access per sub-bank
  output logic [1:0]                macro_enable,
  output logic [1:0]                macro_write,
  output logic [1:0][7:0]           macro_addr,
  output logic [1:0][ENTRIES-1:0]   source_entry,
  output logic [1:0][FILLS-1:0]     source_fill
);

  localparam int OWED_BITS = $clog2(ENTRIES + 1);
  localparam int FILL_POINTER_BITS = (FILLS > 1) ? $clog2(FILLS) : 1;

  // port input registers
  logic                      rd1_valid;
  logic [WORD_ADDR_BITS-1:0] rd1_addr;
  logic                      wr1_valid;
  logic [WORD_ADDR_BITS-1:0] wr1_addr;
  logic                      fill1_valid;
  logic [WORD_ADDR_BITS-1:0] fill1_addr;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      wr1_valid <= 1'b0;
      fill1_valid <= 1'b0;
    end else begin
      rd1_valid <= rd_valid;
      wr1_valid <= wr_valid;
      fill1_valid <= fill_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rd1_addr <= rd_addr;
    wr1_addr <= wr_addr;
    fill1_addr <= fill_addr;
  end

  // entry state and hazard table
  logic [ENTRIES-1:0]                     entry_valid;
  logic [ENTRIES-1:0][WORD_ADDR_BITS-1:0] entry_addr;
  logic [ENTRIES-1:0]                     entry_closed;
  logic [ENTRIES-1:0]                     entry_full;
  logic [ENTRIES-1:0][ENTRIES-1:0]        older;
  logic [ENTRIES-1:0][ENTRIES-1:0]        same_word;
  logic [ENTRIES-1:0]                     blocked;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_full[e] = 1'b1;
      for (int p = 0; p < LANES; p++) begin
        entry_full[e] = entry_full[e] & entry_full_lane[p][e];
      end
      entry_sub[e] = entry_addr[e][0];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      blocked[e] = 1'b0;
      for (int f = 0; f < ENTRIES; f++) begin
        blocked[e] = blocked[e] | (entry_valid[f] & same_word[e][f] & older[f][e]);
      end
    end
  end

  // candidates registered in the previous cycle
  logic [1:0]                 cand_valid;
  logic [1:0]                 cand_fill;
  logic [1:0]                 cand_write;
  logic [1:0][ENTRIES-1:0]    cand_entry;
  logic [1:0][FILLS-1:0]      cand_slot;
  logic [1:0][7:0]            cand_addr;

  // grants, reads first
  logic [1:0]         read_here;
  logic [1:0]         grant;
  logic [ENTRIES-1:0] granted;
  logic [ENTRIES-1:0] drained;
  logic               fill_granted;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_here[s] = rd1_valid & (rd1_addr[0] == s[0]);
      grant[s] = cand_valid[s] & ~read_here[s];
      macro_enable[s] = read_here[s] | grant[s];
      macro_write[s] = grant[s] & (cand_fill[s] | cand_write[s]);
      macro_addr[s] = read_here[s] ? rd1_addr[8:1] : cand_addr[s];
      source_entry[s] = cand_entry[s];
      source_fill[s] = cand_slot[s];
    end
    granted = '0;
    drained = '0;
    fill_granted = 1'b0;
    for (int s = 0; s < 2; s++) begin
      granted = granted | (cand_entry[s] & {ENTRIES{grant[s] & ~cand_fill[s]}});
      drained = drained | (cand_entry[s] & {ENTRIES{grant[s] & ~cand_fill[s] & cand_write[s]}});
      fill_granted = fill_granted | (grant[s] & cand_fill[s]);
    end
  end

  // read-modify-write data arrives the cycle after the macro read
  logic [ENTRIES-1:0] rmw_issue;

  always_comb begin
    rmw_issue = '0;
    for (int s = 0; s < 2; s++) begin
      rmw_issue = rmw_issue | (cand_entry[s] & {ENTRIES{grant[s] & ~cand_fill[s] & ~cand_write[s]}});
    end
  end

  // write input: merge into the open entry of the word, else take a free entry
  logic [ENTRIES-1:0] addr_match;
  logic [ENTRIES-1:0] merge_hit;
  logic [ENTRIES-1:0] free_pick;
  logic               merged;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      addr_match[e] = entry_valid[e] & (entry_addr[e] == wr1_addr);
      merge_hit[e] = addr_match[e] & ~entry_closed[e] & ~drained[e];
    end
    free_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_pick = '0;
        free_pick[e] = 1'b1;
      end
    end
    merged = wr1_valid & (|merge_hit);
    entry_alloc = ~(|merge_hit);
    entry_load = (|merge_hit) ? merge_hit : free_pick;
    entry_load = entry_load & {ENTRIES{wr1_valid}};
  end

  logic [ENTRIES-1:0] allocate;

  assign allocate = entry_load & {ENTRIES{entry_alloc}};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_closed <= '0;
      entry_rmw <= '0;
    end else begin
      entry_valid <= (entry_valid & ~drained) | allocate;
      entry_closed <= (entry_closed | rmw_issue) & ~allocate;
      entry_rmw <= rmw_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        entry_addr[e] <= wr1_addr;
      end
    end
  end

  // a new entry is younger than every valid one and shares the word of any that matches
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        for (int f = 0; f < ENTRIES; f++) begin
          older[f][e] <= entry_valid[f] & (f != e);
          older[e][f] <= 1'b0;
          same_word[e][f] <= addr_match[f] & (f != e);
          same_word[f][e] <= addr_match[f] & (f != e);
        end
      end
    end
  end

  // fill queue
  logic [FILLS-1:0][WORD_ADDR_BITS-1:0] fill_slot_addr;
  logic [FILL_POINTER_BITS-1:0]         fill_head;
  logic [FILL_POINTER_BITS-1:0]         fill_tail;
  logic [FILL_POINTER_BITS:0]           fill_count;
  logic [WORD_ADDR_BITS-1:0]            head_addr;
  logic                                 head_blocked;

  always_comb begin
    fill_load = '0;
    fill_load[fill_tail] = fill1_valid;
    head_addr = fill_slot_addr[fill_head];
    head_blocked = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_blocked = head_blocked | (entry_valid[e] & (entry_addr[e] == head_addr));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_head <= '0;
      fill_tail <= '0;
      fill_count <= '0;
    end else begin
      if (fill1_valid) begin
        fill_tail <= (fill_tail == FILL_POINTER_BITS'(FILLS - 1)) ? '0 : fill_tail + 1'b1;
      end
      if (fill_granted) begin
        fill_head <= (fill_head == FILL_POINTER_BITS'(FILLS - 1)) ? '0 : fill_head + 1'b1;
      end
      fill_count <= fill_count + fill1_valid - fill_granted;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill1_valid) begin
      fill_slot_addr[fill_tail] <= fill1_addr;
    end
  end

  // candidates for the next cycle, per sub-bank
  logic [1:0] prefer_fill;
  logic [1:0] prefer_fill_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      prefer_fill_next[s] = grant[s] ? ~cand_fill[s] : prefer_fill[s];
    end
  end

  logic [1:0]              next_valid;
  logic [1:0]              next_fill;
  logic [1:0]              next_write;
  logic [1:0][ENTRIES-1:0] next_entry;
  logic [1:0][FILLS-1:0]   next_slot;
  logic [1:0][7:0]         next_addr;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [ENTRIES-1:0] eligible;
      logic [ENTRIES-1:0] pick;
      logic [ENTRIES-1:0] write_ok;
      logic               fill_ok;
      logic [7:0]         pick_addr;
      for (int e = 0; e < ENTRIES; e++) begin
        write_ok[e] = entry_full[e] | entry_rmw[e];
        eligible[e] = entry_valid[e] & (entry_addr[e][0] == s[0]) & ~granted[e] & ~blocked[e]
                      & (write_ok[e] | ~entry_closed[e]);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        pick[e] = eligible[e];
        for (int f = 0; f < ENTRIES; f++) begin
          pick[e] = pick[e] & ~(eligible[f] & older[f][e]);
        end
      end
      pick_addr = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        pick_addr = pick_addr | (entry_addr[e][8:1] & {8{pick[e]}});
      end
      fill_ok = (fill_count != 0) & (head_addr[0] == s[0]) & ~fill_granted & ~head_blocked;
      next_fill[s] = fill_ok & (~(|pick) | prefer_fill_next[s]);
      next_valid[s] = next_fill[s] | (|pick);
      next_entry[s] = next_fill[s] ? '0 : pick;
      next_write[s] = |(pick & write_ok);
      next_slot[s] = '0;
      next_slot[s][fill_head] = next_fill[s];
      next_addr[s] = next_fill[s] ? head_addr[8:1] : pick_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cand_valid <= '0;
      cand_fill <= '0;
      cand_entry <= '0;
      cand_slot <= '0;
      prefer_fill <= '0;
    end else begin
      cand_valid <= next_valid;
      cand_fill <= next_fill;
      cand_entry <= next_entry;
      cand_slot <= next_slot;
      prefer_fill <= prefer_fill_next;
    end
  end

  always_ff @(posedge core_clk) begin
    cand_write <= next_write;
    cand_addr <= next_addr;
  end

  // forward select for the read in the input register
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic read_match;
      read_match = rd1_valid & entry_valid[e] & (entry_addr[e] == rd1_addr);
      forward_open[e] = read_match & ~entry_closed[e];
      forward_closed[e] = read_match & entry_closed[e];
    end
  end

  // read return
  logic rd2_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd2_valid <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      rd2_valid <= rd1_valid;
      rd_data_valid <= rd2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_sub <= rd1_addr[0];
  end

  assign read_return = rd2_valid;

  // write credits, one per cycle
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] returned;

  always_comb begin
    returned = OWED_BITS'(merged);
    for (int e = 0; e < ENTRIES; e++) begin
      returned = returned + OWED_BITS'(drained[e]);
    end
  end

  // An entry freed in this cycle sends its credit at once. Only a second one in the same cycle waits in owed.
  logic credit_next;

  assign credit_next = (owed != 0) | (returned != 0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      owed <= '0;
      wr_credit <= 1'b0;
    end else begin
      owed <= owed + returned - OWED_BITS'(credit_next);
      wr_credit <= credit_next;
    end
  end

  // fill credit once the word is in the macro
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= fill_granted;
    end
  end

  // bank_hold once a drain or fill has lost 4 cycles to reads
  logic [1:0][2:0] wait_count;
  logic [1:0]      hold_start;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hold_start[s] = cand_valid[s] & read_here[s] & (wait_count[s] == 3'd3);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      bank_hold <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (cand_valid[s] & read_here[s]) begin
          if (wait_count[s] != 3'd4) begin
            wait_count[s] <= wait_count[s] + 1'b1;
          end
        end else begin
          wait_count[s] <= '0;
        end
      end
      bank_hold <= |hold_start;
    end
  end

endmodule
