// Two-entry address channel queue with a registered ready
module mf_front_addr_queue
  import mf_front_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       in_valid,
  input  addr_req_t  in_data,
  output logic       in_ready,
  input  logic       block,

  output logic       out_valid,
  output addr_req_t  out_data,
  input  logic       out_pop
);

  addr_req_t [1:0] entry;
  logic [1:0] count;
  logic       head;
  logic       ready_q;
  logic       push;
  logic [1:0] count_next;

  assign in_ready = ready_q & ~block;
  assign push = in_valid & in_ready;
  assign count_next = count + {1'b0, push} - {1'b0, out_pop};

  assign out_valid = count != 2'd0;
  assign out_data = entry[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= count_next != 2'd2;
      if (out_pop) begin
        head <= ~head;
      end
    end
  end

  // tail is head plus count, and each entry loads through a clock gate
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & ((head ^ count[0]) == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= in_data;
    end
  end

endmodule
