// Two-entry address channel queue with a registered ready. Each entry reads its
// descriptor in the cycle after its handshake, or as soon after it as the read
// port allows, and keeps the fields until it leaves, so that a descriptor write
// after the handshake never reaches a burst that is still waiting here.
module mf_front_addr_queue
  import milkfish_pkg::*;
  import mf_front_pkg::*;
#(
  parameter bit WRITE = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,
  input  addr_req_t                  in_data,
  output logic                       in_ready,
  input  logic                       block,

  output logic                       out_valid,
  output addr_req_t                  out_data,
  output logic                       out_stored,
  input  logic                       out_pop,
  output burst_desc_t                popped_desc,

  // descriptor reads, oldest unread entry first
  output logic                       read_valid,
  output logic                       read_more,
  output logic [DESC_INDEX_BITS-1:0] read_index,
  input  logic                       read_grant,
  input  descriptor_t                read_data
);

  addr_req_t [1:0]   entry;
  burst_desc_t [1:0] entry_desc;
  logic [1:0]        desc_read;
  logic [1:0]        desc_landing;
  logic [1:0]        count;
  logic              head;
  logic              tail;
  logic              ready_q;
  logic              push;
  logic [1:0]        count_next;
  logic              head_unread;
  logic              next_unread;
  logic              read_slot;

  assign in_ready = ready_q & ~block;
  assign push = in_valid & in_ready;
  assign count_next = count + {1'b0, push} - {1'b0, out_pop};
  assign tail = head ^ count[0];

  assign out_valid = count != 2'd0;
  assign out_data = entry[head];
  assign out_stored = desc_read[head];

  // the entry popped in the last cycle stays untouched for one more cycle
  assign popped_desc = entry_desc[~head];

  // unread entries are always the youngest ones
  assign head_unread = (count != 2'd0) & ~desc_read[head];
  assign next_unread = (count == 2'd2) & ~desc_read[~head];
  assign read_valid = head_unread | next_unread;
  assign read_more = head_unread & next_unread;
  assign read_slot = head_unread ? head : ~head;
  assign read_index = entry[read_slot].addr[30:26];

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

  // read state, and the data one cycle after the read unless the entry has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_read <= '0;
      desc_landing <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && (tail == 1'(i))) begin
          desc_read[i] <= 1'b0;
        end else if (read_grant && (read_slot == 1'(i))) begin
          desc_read[i] <= 1'b1;
        end
        desc_landing[i] <= read_grant && (read_slot == 1'(i)) && !(out_pop && (head == 1'(i)));
      end
    end
  end

  // each entry loads through clock gates
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;
    logic desc_clk;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= in_data;
    end

    mf_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (desc_landing[i]),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      entry_desc[i] <= burst_desc(read_data, WRITE);
    end
  end

endmodule
