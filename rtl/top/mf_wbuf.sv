// W buffer. W beats are taken only for bursts whose AW has been accepted. The
// entry of the beat issued last stays selected for a cycle and drives the bank
// write data, so the banks need no data register of their own at the top.
module mf_wbuf
  import milkfish_pkg::*;
  import mf_front_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    aw_accept,

  input  logic [S_DATA_BITS-1:0]  s_axi_wdata,
  input  logic [S_STRB_BITS-1:0]  s_axi_wstrb,
  input  logic                    s_axi_wlast,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,

  output logic                    head_valid,
  output logic [1:0]              head_halves,
  input  logic                    pop,
  output logic [S_DATA_BITS-1:0]  sent_data,
  output logic [S_STRB_BITS-1:0]  sent_strb,

  output logic                    idle
);

  localparam int PTR_BITS = $clog2(WBUF_DEPTH);

  logic [S_DATA_BITS-1:0] data [WBUF_DEPTH];
  logic [S_STRB_BITS-1:0] strb [WBUF_DEPTH];
  logic [1:0]             halves [WBUF_DEPTH];
  logic [WBUF_DEPTH-1:0]  head;
  logic [PTR_BITS-1:0]    tail;
  logic [PTR_BITS:0]      count;
  logic [PTR_BITS:0]      count_next;
  logic [8:0]             bursts;
  logic [8:0]             bursts_next;
  logic                   push;

  assign push = s_axi_wvalid & s_axi_wready;
  assign count_next = count + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(pop);
  assign bursts_next = bursts + 9'(aw_accept) - 9'(push & s_axi_wlast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= WBUF_DEPTH'(1);
      tail <= '0;
      count <= '0;
      bursts <= '0;
      s_axi_wready <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == PTR_BITS'(WBUF_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= {head[WBUF_DEPTH-2:0], head[WBUF_DEPTH-1]};
      end
      count <= count_next;
      bursts <= bursts_next;
      s_axi_wready <= (count_next != (PTR_BITS + 1)'(WBUF_DEPTH)) & (bursts_next != '0);
    end
  end

  // one clock gate per entry instead of a load mux on every bit
  for (genvar i = 0; i < WBUF_DEPTH; i++) begin : g_entry
    logic entry_clk;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [S_DATA_BITS-1:0] entry_data;
    logic [S_STRB_BITS-1:0] entry_strb;
    logic [1:0]             entry_halves;

    always_ff @(posedge entry_clk) begin
      entry_data <= s_axi_wdata;
      entry_strb <= s_axi_wstrb;
      entry_halves <= {|s_axi_wstrb[S_STRB_BITS-1:WORD_BYTES], |s_axi_wstrb[WORD_BYTES-1:0]};
    end

    assign data[i] = entry_data;
    assign strb[i] = entry_strb;
    assign halves[i] = entry_halves;
  end

  // A popped entry cannot be written again in the next cycle, because wready
  // was low if the buffer was full. Head and sent are one-hot, so the reads
  // are flat AND-OR over the entries.
  logic [WBUF_DEPTH-1:0] sent;

  always_ff @(posedge clk) begin
    if (pop) begin
      sent <= head;
    end
  end

  always_comb begin
    sent_data = '0;
    sent_strb = '0;
    head_halves = '0;
    for (int i = 0; i < WBUF_DEPTH; i++) begin
      sent_data |= data[i] & {S_DATA_BITS{sent[i]}};
      sent_strb |= strb[i] & {S_STRB_BITS{sent[i]}};
      head_halves |= halves[i] & {2{head[i]}};
    end
  end

  assign head_valid = count != '0;
  assign idle = (count == '0) & (bursts == '0);

endmodule
