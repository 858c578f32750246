// Address generator shared by the read and write contexts. A queued AR or AW
// burst pops with the descriptor that its queue entry read after the
// handshake, or reads it in the cycle of the pop, then the split stage shifts
// the offset into x, y, tx and ty and starts the ty * row_pitch_tiles tree,
// and the multiply stage finishes the tile address of the first run with its
// checks. The result is registered by the owning context, so that its
// directory lookup starts three edges after the pop.
module mf_addr_gen
  import milkfish_pkg::*;
  import mf_front_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        ar_valid,
  input  addr_req_t                   ar_data,
  input  logic                        ar_stored,
  output logic                        ar_pop,
  input  burst_desc_t                 ar_popped_desc,
  input  logic                        ar_read_valid,
  input  logic                        ar_read_more,
  input  logic [DESC_INDEX_BITS-1:0]  ar_read_index,
  output logic                        ar_read_grant,
  input  logic                        aw_valid,
  input  addr_req_t                   aw_data,
  input  logic                        aw_stored,
  output logic                        aw_pop,
  input  burst_desc_t                 aw_popped_desc,
  input  logic                        aw_read_valid,
  input  logic                        aw_read_more,
  input  logic [DESC_INDEX_BITS-1:0]  aw_read_index,
  output logic                        aw_read_grant,

  output logic                        desc_rd_valid,
  output logic [DESC_INDEX_BITS-1:0]  desc_rd_index,
  input  logic [DESC_BITS-1:0]        desc_rd_data,
  input  logic                        desc_rd_hold,
  output logic                        desc_wr_hold,

  input  logic [1:0]                  context_release,

  output logic                        out_valid,
  output logic                        out_write,
  output burst_t                      out_burst,
  output logic                        busy
);

  localparam int W = TILE_BITS + 1;

  function automatic logic [W-1:0] csa_sum(logic [W-1:0] a, logic [W-1:0] b, logic [W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [W-1:0] csa_carry(logic [W-1:0] a, logic [W-1:0] b, logic [W-1:0] c);
    return W'({((a & b) | (a & c) | (b & c)), 1'b0});
  endfunction

  // context credits for the burst queues
  logic [1:0] credit [2];
  logic       last_write;
  logic       grant_read;
  logic       grant_write;
  logic       read_ok;
  logic       write_ok;
  logic       pop;
  logic       pop_read;
  logic       read_port;

  // A head that has not read its descriptor reads it as it pops, so it waits while the store
  // gives the read port to the register block.
  assign read_ok = ar_valid & (credit[0] != 2'd0) & (ar_stored | ~desc_rd_hold);
  assign write_ok = aw_valid & (credit[1] != 2'd0) & (aw_stored | ~desc_rd_hold);
  assign grant_read = read_ok & (~write_ok | last_write);
  assign grant_write = write_ok & ~grant_read;
  assign ar_pop = grant_read;
  assign aw_pop = grant_write;
  assign pop = grant_read | grant_write;

  // otherwise the port reads for the oldest unread entry, AR first
  assign pop_read = (grant_read & ~ar_stored) | (grant_write & ~aw_stored);
  assign read_port = ~pop_read & ~desc_rd_hold;
  assign ar_read_grant = (grant_read & ~ar_stored) | (read_port & ar_read_valid);
  assign aw_read_grant = (grant_write & ~aw_stored) | (read_port & ~ar_read_valid & aw_read_valid);

  assign desc_rd_valid = ar_read_grant | aw_read_grant;
  assign desc_rd_index = ar_read_grant ? ar_read_index : aw_read_index;

  // A descriptor write waits while an entry that was accepted before it is left unread,
  // since that burst must keep the old fields. The front stops accepting bursts meanwhile.
  assign desc_wr_hold = ar_read_more | aw_read_more | (ar_read_valid & aw_read_valid)
                      | ((ar_read_valid | aw_read_valid) & ~desc_rd_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit[0] <= 2'(BURST_QUEUE_DEPTH);
      credit[1] <= 2'(BURST_QUEUE_DEPTH);
      last_write <= 1'b0;
    end else begin
      credit[0] <= credit[0] - {1'b0, grant_read} + {1'b0, context_release[0]};
      credit[1] <= credit[1] - {1'b0, grant_write} + {1'b0, context_release[1]};
      if (grant_read | grant_write) begin
        last_write <= grant_write;
      end
    end
  end

  // descriptor read stage
  logic      s1_valid;
  logic      s1_write;
  logic      s1_stored;
  addr_req_t s1_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pop;
    end
  end

  // stage registers load through clock gates
  logic s1_clk;
  logic s2_clk;

  mf_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  mf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_write <= grant_write;
    s1_stored <= grant_read ? ar_stored : aw_stored;
    s1_req <= grant_read ? ar_data : aw_data;
  end

  // split stage
  burst_desc_t desc;
  logic [25:0] offset;
  logic [4:0]  pitch_log2;
  logic [13:0] ty;
  logic [18:0] tx;
  logic [18:0] tx_mask;
  logic [4:0]  y;
  logic        pitch_ok;
  logic [1:0]  resp;
  logic [W-1:0] operand [16];
  logic [W-1:0] level1 [11];
  logic [W-1:0] level2 [8];
  logic [W-1:0] level3 [6];

  always_comb begin
    if (!s1_stored) begin
      desc = burst_desc(descriptor_t'(desc_rd_data), s1_write);
    end else if (s1_write) begin
      desc = aw_popped_desc;
    end else begin
      desc = ar_popped_desc;
    end
  end

  assign offset = s1_req.addr[25:0];
  assign pitch_log2 = desc.pitch_log2;

  assign ty = 14'(offset[25:5] >> pitch_log2);
  assign y = 5'(offset >> pitch_log2);

  always_comb begin
    for (int j = 0; j < 19; j++) begin
      tx_mask[j] = 5'(j + 7) < pitch_log2;
    end
  end
  assign tx = offset[25:7] & tx_mask;

  assign pitch_ok = (pitch_log2 >= 5'd7) & (pitch_log2 <= 5'd26);

  // first failing check wins, DECERR ahead of SLVERR
  always_comb begin
    if (s1_req.addr[31] | ~desc.valid) begin
      resp = RESP_DECERR;
    end else if (~pitch_ok | ~desc.enable | (s1_req.burst != 2'b01) | (s1_req.size > 3'd6)) begin
      resp = RESP_SLVERR;
    end else begin
      resp = RESP_OKAY;
    end
  end

  // partial products, base and tx, three carry-save levels
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      operand[i] = ty[i] ? (W'(desc.row_pitch_tiles) << i) : '0;
    end
    operand[14] = W'(desc.base_tile);
    operand[15] = W'(tx);
    for (int i = 0; i < 5; i++) begin
      level1[2 * i] = csa_sum(operand[3 * i], operand[3 * i + 1], operand[3 * i + 2]);
      level1[2 * i + 1] = csa_carry(operand[3 * i], operand[3 * i + 1], operand[3 * i + 2]);
    end
    level1[10] = operand[15];
    for (int i = 0; i < 3; i++) begin
      level2[2 * i] = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int i = 0; i < 2; i++) begin
      level3[2 * i] = csa_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      level3[2 * i + 1] = csa_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
  end

  logic        s2_valid;
  logic        s2_write;
  logic [S_ID_BITS-1:0] s2_id;
  logic [8:0]  s2_beats;
  logic [2:0]  s2_size;
  logic [11:0] s2_start;
  logic [1:0]  s2_resp;
  logic [4:0]  s2_pitch_log2;
  logic [13:0] s2_ty;
  logic [18:0] s2_tx;
  logic [4:0]  s2_y;
  logic [15:0] s2_width;
  logic [15:0] s2_height;
  logic [TILE_BITS-1:0] s2_limit;
  logic [W-1:0] s2_tree [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_write <= s1_write;
    s2_id <= s1_req.id;
    s2_beats <= {1'b0, s1_req.len} + 9'd1;
    s2_size <= s1_req.size;
    s2_start <= s1_req.addr[11:0];
    s2_resp <= resp;
    s2_pitch_log2 <= pitch_log2;
    s2_ty <= ty;
    s2_tx <= tx;
    s2_y <= y;
    s2_width <= desc.width_tiles;
    s2_height <= desc.height_tiles;
    s2_limit <= desc.limit_tile;
    s2_tree <= level3;
  end

  // multiply stage
  logic [W-1:0] main4 [4];
  logic [W-1:0] main5 [3];
  logic [W-1:0] main6 [2];
  logic [W-1:0] limit_operand;
  logic [W-1:0] limit4 [5];
  logic [W-1:0] limit5 [4];
  logic [W-1:0] limit6 [3];
  logic [W-1:0] limit7 [2];
  logic [W-1:0] tile_sum;
  logic [W-1:0] limit_diff;

  // The limit tree adds 2^28 - limit_tile to the same operands, so that its
  // bit 28 and the main sum's bit 28 compare the wrapped tile with the limit
  // without a second carry chain behind the adder.
  assign limit_operand = {1'b0, ~s2_limit};

  always_comb begin
    main4[0] = csa_sum(s2_tree[0], s2_tree[1], s2_tree[2]);
    main4[1] = csa_carry(s2_tree[0], s2_tree[1], s2_tree[2]);
    main4[2] = csa_sum(s2_tree[3], s2_tree[4], s2_tree[5]);
    main4[3] = csa_carry(s2_tree[3], s2_tree[4], s2_tree[5]);
    main5[0] = csa_sum(main4[0], main4[1], main4[2]);
    main5[1] = csa_carry(main4[0], main4[1], main4[2]);
    main5[2] = main4[3];
    main6[0] = csa_sum(main5[0], main5[1], main5[2]);
    main6[1] = csa_carry(main5[0], main5[1], main5[2]);

    limit4[0] = csa_sum(s2_tree[0], s2_tree[1], s2_tree[2]);
    limit4[1] = csa_carry(s2_tree[0], s2_tree[1], s2_tree[2]);
    limit4[2] = csa_sum(s2_tree[3], s2_tree[4], s2_tree[5]);
    limit4[3] = csa_carry(s2_tree[3], s2_tree[4], s2_tree[5]);
    limit4[4] = limit_operand;
    limit5[0] = csa_sum(limit4[0], limit4[1], limit4[2]);
    limit5[1] = csa_carry(limit4[0], limit4[1], limit4[2]);
    limit5[2] = limit4[3];
    limit5[3] = limit4[4];
    limit6[0] = csa_sum(limit5[0], limit5[1], limit5[2]);
    limit6[1] = csa_carry(limit5[0], limit5[1], limit5[2]);
    limit6[2] = limit5[3];
    limit7[0] = csa_sum(limit6[0], limit6[1], limit6[2]);
    limit7[1] = csa_carry(limit6[0], limit6[1], limit6[2]);
  end

  assign tile_sum = main6[0] + main6[1];
  assign limit_diff = limit7[0] + limit7[1] + W'(1);

  // first run of the burst
  logic [1:0] burst_resp;

  always_comb begin
    if (s2_resp != RESP_OKAY) begin
      burst_resp = s2_resp;
    end else if ({2'b00, s2_ty} >= s2_height) begin
      burst_resp = RESP_SLVERR;
    end else begin
      burst_resp = RESP_OKAY;
    end
  end

  assign out_valid = s2_valid;
  assign out_write = s2_write;
  assign out_burst.id = s2_id;
  assign out_burst.beats = s2_beats;
  assign out_burst.size = s2_size;
  assign out_burst.start = s2_start;
  assign out_burst.resp = burst_resp;
  assign out_burst.single = (burst_resp != RESP_OKAY) | (s2_pitch_log2 == 5'd7);
  assign out_burst.pitch_log2 = s2_pitch_log2;
  assign out_burst.tile = tile_sum[TILE_BITS-1:0];
  assign out_burst.tx = s2_tx;
  assign out_burst.y = s2_y;
  assign out_burst.limit = s2_limit;
  assign out_burst.width = s2_width;
  assign out_burst.tx_ok = s2_tx < 19'(s2_width);
  assign out_burst.limit_sum = tile_sum[TILE_BITS];
  assign out_burst.limit_wrap = limit_diff[TILE_BITS];

  assign busy = s1_valid | s2_valid;

endmodule
