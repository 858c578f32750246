// R return buffer, written by the crossbar and read by the R channel. The
// head beat sits in the R output register and the others wait in a queue
// behind it, so the port is driven straight from flops.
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

  localparam int QUEUE_DEPTH = RBUF_DEPTH - 1;
  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);
  localparam int BEAT_BITS = S_DATA_BITS + S_ID_BITS + 3;

  typedef logic [BEAT_BITS-1:0] beat_t;

  beat_t [QUEUE_DEPTH-1:0] queue;
  beat_t               push_beat;
  beat_t               out_beat;
  beat_t               out_next;
  logic [QUEUE_DEPTH-1:0] head;
  logic [PTR_BITS-1:0] tail;
  logic [PTR_BITS:0]   count;
  logic                out_load;
  logic                out_from_push;
  logic                queue_push;
  logic                queue_pop;

  function automatic logic [PTR_BITS-1:0] next(logic [PTR_BITS-1:0] pointer);
    return (pointer == PTR_BITS'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign push_beat = {push_data, push_id, push_resp, push_last};
  assign pop = s_axi_rvalid & s_axi_rready;

  // output register refills from the queue, or from the crossbar when the queue is empty
  assign out_load = ~s_axi_rvalid | pop;
  assign out_from_push = count == '0;
  assign queue_pop = out_load & ~out_from_push;
  assign queue_push = push & ~(out_load & out_from_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= QUEUE_DEPTH'(1);
      tail <= '0;
      count <= '0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (queue_push) begin
        tail <= next(tail);
      end
      if (queue_pop) begin
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      end
      count <= count + (PTR_BITS + 1)'(queue_push) - (PTR_BITS + 1)'(queue_pop);
      if (out_load) begin
        s_axi_rvalid <= out_from_push ? push : 1'b1;
      end
    end
  end

  // one clock gate per entry instead of a load mux on every bit
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (tail == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[i] <= push_beat;
    end
  end

  logic out_clk;

  mf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (~rst_n | (out_load & (push | ~out_from_push))),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The head pointer is one-hot, so the refill is a flat AND-OR over the
  // entries rather than a tree of multiplexers on every bit.
  always_comb begin
    out_next = push_beat & {BEAT_BITS{out_from_push}};
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      out_next |= queue[i] & {BEAT_BITS{~out_from_push & head[i]}};
    end
  end

  // The output register holds the beat inverted, so the flops' inverting
  // outputs drive the port with no inverter on the way. Only the response and
  // last bits are reset, as they count as control.
  beat_t out_inverted;

  always_ff @(posedge out_clk) begin
    out_inverted <= ~out_next;
    if (!rst_n) begin
      out_inverted[2:0] <= 3'b111;
    end
  end

  assign out_beat = ~out_inverted;
  assign {s_axi_rdata, s_axi_rid, s_axi_rresp, s_axi_rlast} = out_beat;
  assign empty = ~s_axi_rvalid & (count == '0);

endmodule
