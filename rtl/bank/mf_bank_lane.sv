// One 64-bit lane of the bank: its two macros, write-merge and fill data, forwarding and output.
// The lane holds the data and byte masks of every write-merge entry and fill slot for its eight
// bytes, and the control block tells it which entry to load, merge or send to a macro. Forwarded
// bytes are chosen while the macro samples the read address and applied after it by a byte mux.
module mf_bank_lane
  import milkfish_pkg::*;
#(
  parameter int ENTRIES = WMB_DEPTH,
  parameter int FILLS = FILL_DEPTH
)
(
  input  logic                     core_clk,

  // port data, straight from the pins
  input  logic [LANE_BITS-1:0]     wr_data,
  input  logic [LANE_BITS/8-1:0]   wr_strb,
  input  logic [LANE_BITS-1:0]     fill_data,
  output logic [LANE_BITS-1:0]     rd_data,

  // write-merge entries
  input  logic [ENTRIES-1:0]       entry_load,
  input  logic                     entry_alloc,
  input  logic [ENTRIES-1:0]       entry_rmw,
  input  logic [ENTRIES-1:0]       entry_sub,
  output logic [ENTRIES-1:0]       entry_full,

  // fill slots
  input  logic [FILLS-1:0]         fill_load,

  // forwarding and read return
  input  logic [ENTRIES-1:0]       forward_open,
  input  logic [ENTRIES-1:0]       forward_closed,
  input  logic                     read_sub,
  input  logic                     read_return,

  // macro access per sub-bank
  input  logic [1:0]               macro_enable,
  input  logic [1:0]               macro_write,
  input  logic [1:0][7:0]          macro_addr,
  input  logic [1:0][ENTRIES-1:0]  source_entry,
  input  logic [1:0][FILLS-1:0]    source_fill
);

  localparam int BYTES = LANE_BITS / 8;

  // port input registers
  logic [LANE_BITS-1:0] wr_data_q;
  logic [BYTES-1:0]     wr_strb_q;
  logic [LANE_BITS-1:0] fill_data_q;

  always_ff @(posedge core_clk) begin
    wr_data_q <= wr_data;
    wr_strb_q <= wr_strb;
    fill_data_q <= fill_data;
  end

  // macros
  logic [1:0][LANE_BITS-1:0] macro_wdata;
  logic [1:0][LANE_BITS-1:0] macro_rdata;

  for (genvar s = 0; s < 2; s++) begin : g_macro
    mf_sram_256x64 u_sram (
      .clk    (core_clk),
      .enable (macro_enable[s]),
      .write  (macro_write[s]),
      .addr   (macro_addr[s]),
      .wdata  (macro_wdata[s]),
      .rdata  (macro_rdata[s])
    );
  end

  // write-merge entries
  logic [ENTRIES-1:0][LANE_BITS-1:0] entry_data;
  logic [ENTRIES-1:0][BYTES-1:0]     entry_mask;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [LANE_BITS-1:0] old_word;

    assign old_word = macro_rdata[entry_sub[e]];
    assign entry_full[e] = &entry_mask[e];

    for (genvar b = 0; b < BYTES; b++) begin : g_byte
      logic take_write;
      logic take_old;

      assign take_write = entry_load[e] & wr_strb_q[b];
      assign take_old = entry_rmw[e] & ~entry_mask[e][b];

      always_ff @(posedge core_clk) begin
        if (take_write) begin
          entry_data[e][8*b +: 8] <= wr_data_q[8*b +: 8];
        end else if (take_old) begin
          entry_data[e][8*b +: 8] <= old_word[8*b +: 8];
        end
      end

      // The mask has no reset because the control block ignores it while the entry is free.
      always_ff @(posedge core_clk) begin
        if (entry_load[e]) begin
          entry_mask[e][b] <= wr_strb_q[b] | (entry_mask[e][b] & ~entry_alloc);
        end else if (entry_rmw[e]) begin
          entry_mask[e][b] <= 1'b1;
        end
      end
    end
  end

  // fill slots
  logic [FILLS-1:0][LANE_BITS-1:0] fill_slot;

  for (genvar i = 0; i < FILLS; i++) begin : g_fill
    always_ff @(posedge core_clk) begin
      if (fill_load[i]) begin
        fill_slot[i] <= fill_data_q;
      end
    end
  end

  // macro write data
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      macro_wdata[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        macro_wdata[s] = macro_wdata[s] | (entry_data[e] & {LANE_BITS{source_entry[s][e]}});
      end
      for (int i = 0; i < FILLS; i++) begin
        macro_wdata[s] = macro_wdata[s] | (fill_slot[i] & {LANE_BITS{source_fill[s][i]}});
      end
    end
  end

  // forward select, newest entry first
  logic [BYTES-1:0]     forward_valid;
  logic [LANE_BITS-1:0] forward_data;
  logic [BYTES-1:0]     forward_valid_q;
  logic [LANE_BITS-1:0] forward_data_q;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      logic open_hit;
      logic closed_hit;
      logic [7:0] open_byte;
      logic [7:0] closed_byte;
      open_hit = 1'b0;
      closed_hit = 1'b0;
      open_byte = '0;
      closed_byte = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        open_hit = open_hit | (forward_open[e] & entry_mask[e][b]);
        closed_hit = closed_hit | (forward_closed[e] & entry_mask[e][b]);
        open_byte = open_byte | (entry_data[e][8*b +: 8] & {8{forward_open[e]}});
        closed_byte = closed_byte | (entry_data[e][8*b +: 8] & {8{forward_closed[e]}});
      end
      forward_valid[b] = open_hit | closed_hit;
      forward_data[8*b +: 8] = open_hit ? open_byte : closed_byte;
    end
  end

  always_ff @(posedge core_clk) begin
    forward_valid_q <= forward_valid;
    forward_data_q <= forward_data;
  end

  // output register, forwarded bytes over the macro word
  logic [LANE_BITS-1:0] read_word;

  assign read_word = macro_rdata[read_sub];

  for (genvar b = 0; b < BYTES; b++) begin : g_out
    always_ff @(posedge core_clk) begin
      if (read_return) begin
        rd_data[8*b +: 8] <= forward_valid_q[b] ? forward_data_q[8*b +: 8] : read_word[8*b +: 8];
      end
    end
  end

endmodule
