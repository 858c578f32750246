// R return buffer, written by the crossbar and read by the R channel
module mf_rbuf
  import milkfish_pkg::*;
  import mf_front_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [S_DATA_BITS-1:0]  push_data,
  input  logic [S_ID_BITS-1:0]    push_id,
  input  logic [1:0]              push_resp,
  input  logic                    push_last,

  output logic [S_ID_BITS-1:0]    s_axi_rid,
  output logic [S_DATA_BITS-1:0]  s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rlast,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  output logic                    pop,
  output logic                    empty
);

  localparam int PTR_BITS = $clog2(RBUF_DEPTH);

  logic [S_DATA_BITS-1:0] data [RBUF_DEPTH];
  logic [S_ID_BITS-1:0]   id [RBUF_DEPTH];
  logic [1:0]             resp [RBUF_DEPTH];
  logic                   last [RBUF_DEPTH];
  logic [PTR_BITS-1:0]    head;
  logic [PTR_BITS-1:0]    tail;
  logic [PTR_BITS:0]      count;
  logic [PTR_BITS:0]      count_next;

  assign pop = s_axi_rvalid & s_axi_rready;
  assign count_next = count + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == PTR_BITS'(RBUF_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == PTR_BITS'(RBUF_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count_next;
      s_axi_rvalid <= count_next != '0;
    end
  end

  // one clock gate per entry instead of a load mux on every bit
  for (genvar i = 0; i < RBUF_DEPTH; i++) begin : g_entry
    logic entry_clk;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [S_DATA_BITS-1:0] entry_data;
    logic [S_ID_BITS-1:0]   entry_id;
    logic [1:0]             entry_resp;
    logic                   entry_last;

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
      entry_id <= push_id;
      entry_resp <= push_resp;
      entry_last <= push_last;
    end

    assign data[i] = entry_data;
    assign id[i] = entry_id;
    assign resp[i] = entry_resp;
    assign last[i] = entry_last;
  end

  assign s_axi_rdata = data[head];
  assign s_axi_rid = id[head];
  assign s_axi_rresp = resp[head];
  assign s_axi_rlast = last[head];
  assign empty = count == '0;

endmodule
