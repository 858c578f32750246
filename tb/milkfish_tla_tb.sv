// Self-checking testbench of milkfish_tla against the reference model

module milkfish_tla_tb;
  import milkfish_pkg::*;
  import milkfish_ref_pkg::*;
  import mf_tb_pkg::*;

  // run options
  string test_name = "workload";
  int seed = 1;
  int node_id = 6;
  real period_ns = 1.0;
  longint cycle_limit = 300000;
  longint trace_tile = -1;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  // linear port
  logic [5:0] s_axi_awid = '0;
  logic [31:0] s_axi_awaddr = '0;
  logic [7:0] s_axi_awlen = '0;
  logic [2:0] s_axi_awsize = '0;
  logic [1:0] s_axi_awburst = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [511:0] s_axi_wdata = '0;
  logic [63:0] s_axi_wstrb = '0;
  logic s_axi_wlast = 1'b0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [5:0] s_axi_bid;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [5:0] s_axi_arid = '0;
  logic [31:0] s_axi_araddr = '0;
  logic [7:0] s_axi_arlen = '0;
  logic [2:0] s_axi_arsize = '0;
  logic [1:0] s_axi_arburst = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [5:0] s_axi_rid;
  logic [511:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rlast;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // memory port
  logic [1:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [1:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [1:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [1:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;

  // register ring
  logic [3:0] ring_node_id;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // scan held off
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  assign ring_node_id = 4'(node_id);

  milkfish_tla dut (.*);

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  always #5.0 ring_clk = ~ring_clk;

  longint cyc = 0;
  longint ring_cyc = 0;
  longint last_progress = 0;
  longint master_hold_until = 0;
  longint ring_release_at = 0;

  // reset drivers: released on a clock edge, asserted on an edge or at any time
  bit core_reset_want = 1'b1;
  bit core_async_low = 1'b0;
  logic core_rst_drive = 1'b0;
  bit ring_reset_want = 1'b1;
  bit ring_async_low = 1'b0;
  logic ring_rst_drive = 1'b0;

  assign core_rst_n = core_rst_drive & ~core_async_low;
  assign ring_rst_n = ring_rst_drive & ~ring_async_low;

  longint core_release_cyc = 0;

  // a held master presents its first request in the first cycle after the synchronized reset ends
  always @(posedge core_clk) begin
    if (core_reset_want) begin
      core_rst_drive <= 1'b0;
    end else if (!core_rst_drive) begin
      core_rst_drive <= 1'b1;
      core_release_cyc = cyc;
      if (master_hold_until > cyc + 2) begin
        master_hold_until = cyc + 2;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset_want) begin
      ring_rst_drive <= 1'b0;
    end else if (!ring_rst_drive) begin
      ring_rst_drive <= 1'b1;
      ring_release_at = ring_cyc + 2;
    end
  end

  always @(posedge core_clk) begin
    cyc <= cyc + 1;
  end

  always @(posedge ring_clk) begin
    ring_cyc <= ring_cyc + 1;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cyc > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d core cycles in test %s", cycle_limit, test_name));
      finish_run();
    end
    if (cyc - last_progress > 20000 && outstanding() != 0) begin
      fail($sformatf("watchdog: no progress for 20000 cycles at cycle %0d with %0d bursts outstanding", cyc, outstanding()));
      $display("waiting: %0d AR, %0d AW, %0d W, %0d reads, %0d writes; memory %0d fills, %0d AW, %0d B",
        ar_q.size() + (ar_cur != null), aw_q.size() + (aw_cur != null), w_q.size(), rd_q.size(), wr_q.size(),
        fills.size() + (r_sel != null), aws.size(), bs.size() + (b_sel != null));
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("test %s ran %0d core cycles with %0d model errors", test_name, cyc, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // reset checks seen from the ports

  int core_low_edges = 0;
  int core_high_edges = 100;
  int ring_low_edges = 0;
  int ring_high_edges = 100;
  longint ring_low_first = 0;

  // Outputs are unknown until the power-on reset has acted, so only a later ring reset is
  // checked from its first edge. The reset test checks the first edge of a core reset.
  bit ring_was_released = 1'b0;

  function automatic string high_output(string name, logic value, logic partner);
    if (value === 1'b0) return "";
    if (value === 1'b1 && partner === 1'b1) return {" ", name, " (handshake)"};
    return {" ", name};
  endfunction

  // AXI valid and ready outputs left high
  function automatic string busy_outputs();
    return {high_output("s_axi_arready", s_axi_arready, s_axi_arvalid),
            high_output("s_axi_awready", s_axi_awready, s_axi_awvalid),
            high_output("s_axi_wready", s_axi_wready, s_axi_wvalid),
            high_output("s_axi_rvalid", s_axi_rvalid, s_axi_rready),
            high_output("s_axi_bvalid", s_axi_bvalid, s_axi_bready),
            high_output("m_axi_arvalid", m_axi_arvalid, m_axi_arready),
            high_output("m_axi_awvalid", m_axi_awvalid, m_axi_awready),
            high_output("m_axi_wvalid", m_axi_wvalid, m_axi_wready),
            high_output("m_axi_rready", m_axi_rready, m_axi_rvalid),
            high_output("m_axi_bready", m_axi_bready, m_axi_bvalid)};
  endfunction

  always @(posedge core_clk) begin
    string busy;
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 100) begin
      core_high_edges++;
    end
    if ((core_rst_n === 1'b0 && core_low_edges >= 2) || (core_rst_n === 1'b1 && core_high_edges <= 3)) begin
      busy = busy_outputs();
      if (busy != "") begin
        if (core_rst_n === 1'b0) begin
          fail($sformatf("AXI output high at cycle %0d, edge %0d of the core reset:%s", cyc, core_low_edges, busy));
        end else begin
          fail($sformatf("AXI output high at cycle %0d, edge %0d after the core reset pin rose:%s", cyc,
            core_high_edges, busy));
        end
      end
    end
    if (core_rst_n === 1'b1) begin
      core_low_edges = 0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == 1) begin
        ring_low_first = ring_cyc;
      end
    end else if (ring_high_edges < 100) begin
      ring_high_edges++;
    end
    if ((ring_rst_n === 1'b0 && ring_low_edges >= (ring_was_released ? 1 : 2))
        || (ring_rst_n === 1'b1 && ring_high_edges <= 2)) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid high at ring cycle %0d, edge %0d %s the ring reset", ring_cyc,
          ring_rst_n === 1'b0 ? ring_low_edges : ring_high_edges, ring_rst_n === 1'b0 ? "of" : "after"));
      end
    end
    if (ring_rst_n === 1'b1) begin
      ring_low_edges = 0;
      ring_was_released = 1'b1;
    end
  end

  // handshake counts per port
  longint linear_handshakes = 0;
  longint memory_handshakes = 0;
  longint paired_handshakes = 0;

  always @(posedge core_clk) begin
    linear_handshakes <= linear_handshakes + longint'(s_axi_arvalid && s_axi_arready) + longint'(s_axi_awvalid && s_axi_awready)
                       + longint'(s_axi_wvalid && s_axi_wready) + longint'(s_axi_rvalid && s_axi_rready)
                       + longint'(s_axi_bvalid && s_axi_bready);
    memory_handshakes <= memory_handshakes + longint'(m_axi_arvalid && m_axi_arready) + longint'(m_axi_awvalid && m_axi_awready)
                       + longint'(m_axi_wvalid && m_axi_wready) + longint'(m_axi_rvalid && m_axi_rready)
                       + longint'(m_axi_bvalid && m_axi_bready);
    paired_handshakes <= paired_handshakes + longint'(s_axi_arvalid && s_axi_arready && s_axi_awvalid && s_axi_awready);
  end

  // After a core reset the directory is empty, so the memory port stays idle until an access can miss.
  bit memory_quiet = 1'b0;

  always @(posedge core_clk) begin
    if (memory_quiet && (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)) begin
      fail($sformatf("memory port request at cycle %0d after a core reset, before any access could miss", cyc));
      memory_quiet = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // linear-port master

  burst_c ar_q [$];
  burst_c aw_q [$];
  burst_c w_q [$];
  burst_c rd_q [$];
  burst_c wr_q [$];
  burst_c ar_cur;
  burst_c aw_cur;
  bit [511:0] copy_fifo [$];
  int burst_count = 0;
  bit master_reset = 1'b0;
  bit accept_forbidden = 1'b0;

  // Both AXI models keep driving through a core reset and take no handshake, so every
  // channel into the aperture stays offered while it is in reset.
  bit offer_in_reset = 1'b0;

  // ready and gap patterns
  int rready_mode = 0;
  int rready_pct = 100;
  int bready_pct = 100;
  int gap_pct = 0;
  int copy_window = 16;

  // W beats held back while AW is still offered
  bit w_hold = 1'b0;

  // Address requests are raised in every cycle (0), AR in even cycles and AW in odd ones (1),
  // or both in even cycles only (2). A raised request stays offered until its handshake.
  int offer_pattern = 0;

  // measurement
  bit measure_hit = 1'b0;
  longint hit_first = -1;
  longint hit_last = -1;
  longint hit_beats = 0;
  int hit_gaps = 0;
  longint r_beats_total = 0;
  longint w_beats_total = 0;

  // R beats watched for hold gaps
  bit watch_gaps = 1'b0;
  longint gap_beats [$];

  function automatic int outstanding();
    return ar_q.size() + aw_q.size() + w_q.size() + rd_q.size() + wr_q.size()
         + (ar_cur != null ? 1 : 0) + (aw_cur != null ? 1 : 0) + mem_outstanding();
  endfunction

  function automatic bit [511:0] byte_mask(bit [63:0] lanes);
    bit [511:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i*8 +: 8] = {8{lanes[i]}};
    end
    return mask;
  endfunction

  function automatic bit [1:0] worst(bit [1:0] a, bit [1:0] b);
    return (a > b) ? a : b;
  endfunction

  // expectations of a write at its AW handshake
  function automatic void accept_write(burst_c b);
    desc_t d = desc[b.addr[30:26]];
    bit incr = b.kind == 2'b01;
    b.accepted = 1'b1;
    b.t_accept = cyc;
    b.bresp = OKAY;
    for (int n = 0; n < b.len; n++) begin
      bit [31:0] a = incr ? beat_address(b.addr, b.size, n) : b.addr;
      beat_decode_t dec = decode(d, a, 1'b1, incr);
      bit [63:0] lanes = beat_lanes(b.addr, b.size, n);
      b.resp.push_back(dec.resp);
      b.key.push_back(dec.key);
      b.lanes.push_back(lanes);
      b.bresp = worst(b.bresp, dec.resp);
      if (dec.resp == OKAY) begin
        memory_quiet = 1'b0;
      end
      if (longint'(dec.tile) == trace_tile && dec.resp == OKAY) begin
        $display("trace %0d: write %0d beat %0d accepted, word %0d, strobes %016h", cyc, b.number, n,
          dec.key[6:0], lanes & (b.copy_target ? '1 : b.wstrb[n]));
      end
      if (dec.resp == OKAY) begin
        bit [63:0] strobes = lanes & (b.copy_target ? '1 : b.wstrb[n]);
        for (int h = 0; h < 2; h++) begin
          longint key = longint'(dec.key) | (h << 1);
          if (strobes[h*32 +: 32] != 0) begin
            pend(key, 1);
            written_block[key >> 1] = 1'b1;
            // an outstanding read of these bytes may see either value
            foreach (rd_q[i]) begin
              for (int m = rd_q[i].beats_done; m < rd_q[i].len; m++) begin
                for (int g = 0; g < 2; g++) begin
                  if ((longint'(rd_q[i].key[m]) | (g << 1)) == key) begin
                    rd_q[i].lanes[m][g*32 +: 32] = '0;
                  end
                end
              end
            end
          end
        end
      end
    end
  endfunction

  // expectations of a read at its AR handshake
  function automatic void accept_read(burst_c b);
    desc_t d = desc[b.addr[30:26]];
    bit incr = b.kind == 2'b01;
    b.accepted = 1'b1;
    b.t_accept = cyc;
    for (int n = 0; n < b.len; n++) begin
      bit [31:0] a = incr ? beat_address(b.addr, b.size, n) : b.addr;
      beat_decode_t dec = decode(d, a, 1'b0, incr);
      bit [63:0] lanes = beat_lanes(b.addr, b.size, n);
      bit [511:0] data = '0;
      if (dec.resp == OKAY) begin
        for (int h = 0; h < 2; h++) begin
          longint key = longint'(dec.key) | (h << 1);
          data[h*256 +: 256] = visible_word(key);
          if (is_pending(key)) begin
            lanes[h*32 +: 32] = '0;
          end
        end
      end
      b.resp.push_back(dec.resp);
      b.key.push_back(dec.key);
      b.lanes.push_back(lanes);
      b.expect_data.push_back(data);
      if (dec.resp == OKAY) begin
        memory_quiet = 1'b0;
      end
      if (longint'(dec.tile) == trace_tile && dec.resp == OKAY) begin
        $display("trace %0d: read %0d beat %0d accepted, word %0d, compared lanes %016h", cyc, b.number, n,
          dec.key[6:0], lanes);
      end
    end
  endfunction

  // a write lands in the model at its B response
  function automatic void apply_write(burst_c b);
    for (int n = 0; n < b.len; n++) begin
      if (b.resp[n] == OKAY) begin
        bit [63:0] strobes = b.lanes[n] & b.wstrb[n];
        for (int h = 0; h < 2; h++) begin
          longint key = longint'(b.key[n]) | (h << 1);
          if (strobes[h*32 +: 32] != 0) begin
            write_half(key, b.wdata[n][h*256 +: 256], strobes[h*32 +: 32]);
            pend(key, -1);
          end
        end
      end
    end
  endfunction

  function automatic void check_r_beat(burst_c b);
    int n = b.beats_done;
    if (s_axi_rid !== b.id) begin
      fail($sformatf("R beat %0d of read %0d: rid %0h, expected %0h", n, b.number, s_axi_rid, b.id));
    end
    if (s_axi_rlast !== (n == b.len - 1)) begin
      fail($sformatf("R beat %0d of read %0d (len %0d): rlast %0b", n, b.number, b.len, s_axi_rlast));
    end
    if (s_axi_rresp !== b.resp[n]) begin
      fail($sformatf("R beat %0d of read %0d at %08h: rresp %0d, expected %0d", n, b.number,
        b.kind == 2'b01 ? beat_address(b.addr, b.size, n) : b.addr, s_axi_rresp, b.resp[n]));
    end else if (b.resp[n] == OKAY) begin
      bit [511:0] mask = byte_mask(b.lanes[n]);
      if (((s_axi_rdata ^ b.expect_data[n]) & mask) != 0) begin
        int lane = 0;
        for (int i = 63; i >= 0; i--) begin
          if (((s_axi_rdata[i*8 +: 8] ^ b.expect_data[n][i*8 +: 8]) & mask[i*8 +: 8]) != 0) begin
            lane = i;
          end
        end
        fail($sformatf("R beat %0d of read %0d at %08h (size %0d): byte lane %0d is %02h, expected %02h (tile %07h)",
          n, b.number, beat_address(b.addr, b.size, n), b.size, lane, s_axi_rdata[lane*8 +: 8],
          b.expect_data[n][lane*8 +: 8], b.key[n] >> 7));
      end
    end
  endfunction

  function automatic void master_clear();
    foreach (ar_q[i]) ar_q[i].abandoned = 1'b1;
    foreach (aw_q[i]) aw_q[i].abandoned = 1'b1;
    foreach (rd_q[i]) rd_q[i].abandoned = 1'b1;
    foreach (wr_q[i]) wr_q[i].abandoned = 1'b1;
    if (ar_cur != null) ar_cur.abandoned = 1'b1;
    if (aw_cur != null) aw_cur.abandoned = 1'b1;
    ar_q.delete();
    aw_q.delete();
    w_q.delete();
    rd_q.delete();
    wr_q.delete();
    copy_fifo.delete();
    ar_cur = null;
    aw_cur = null;
  endfunction

  // accepted bursts abandoned, waiting requests kept
  function automatic void master_abandon();
    burst_c waiting [$];
    foreach (rd_q[i]) rd_q[i].abandoned = 1'b1;
    foreach (wr_q[i]) wr_q[i].abandoned = 1'b1;
    foreach (w_q[i]) begin
      if (!w_q[i].accepted) begin
        waiting.push_back(w_q[i]);
      end
    end
    rd_q.delete();
    wr_q.delete();
    copy_fifo.delete();
    w_q = waiting;
  endfunction

  always @(posedge core_clk) begin
    burst_c b;
    if (master_reset) begin
      master_clear();
      s_axi_arvalid <= 1'b0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      s_axi_bready <= 1'b0;
    end else begin
      // handshakes: AW ahead of AR so that a read accepted in the same cycle sees the write pending
      if (s_axi_awvalid && s_axi_awready && !offer_in_reset) begin
        if (accept_forbidden) begin
          fail($sformatf("AW accepted at cycle %0d while quiesced", cyc));
        end
        accept_write(aw_cur);
        wr_q.push_back(aw_cur);
        aw_cur = null;
        last_progress = cyc;
      end
      if (s_axi_arvalid && s_axi_arready && !offer_in_reset) begin
        if (accept_forbidden) begin
          fail($sformatf("AR accepted at cycle %0d while quiesced", cyc));
        end
        accept_read(ar_cur);
        rd_q.push_back(ar_cur);
        ar_cur = null;
        last_progress = cyc;
      end

      if (s_axi_wvalid && s_axi_wready && !offer_in_reset) begin
        b = w_q[0];
        if (!b.accepted) begin
          fail($sformatf("W beat of write %0d accepted at cycle %0d before its AW handshake", b.number, cyc));
        end
        if (b.w_beats == 0) begin
          b.t_w_first = cyc;
        end
        if (b.copy_target) begin
          b.wdata.push_back(copy_fifo.pop_front());
          b.wstrb.push_back('1);
        end
        b.w_beats++;
        b.t_w.push_back(cyc);
        w_beats_total++;
        if (b.w_beats == b.len) begin
          b.t_w_last = cyc;
          void'(w_q.pop_front());
        end
        last_progress = cyc;
      end

      if (s_axi_rvalid && s_axi_rready && !offer_in_reset) begin
        if (rd_q.size() == 0) begin
          fail($sformatf("R beat at cycle %0d with no read outstanding", cyc));
        end else begin
          b = rd_q[0];
          b.rresp_seen = worst(b.rresp_seen, s_axi_rresp);
          check_r_beat(b);
          if (b.beats_done == 0) begin
            b.t_first = cyc;
          end
          if (b.copy_source) begin
            copy_fifo.push_back(s_axi_rdata);
          end
          b.beats_done++;
          b.t_r.push_back(cyc);
          r_beats_total++;
          if (watch_gaps) begin
            gap_beats.push_back(cyc);
          end
          if (measure_hit) begin
            if (hit_first < 0) begin
              hit_first = cyc;
            end else if (cyc != hit_last + 1) begin
              if (hit_gaps < 4) begin
                $display("hit stream: %0d idle cycles before beat %0d of read %0d (beat %0d of the stream)",
                  cyc - hit_last - 1, b.beats_done, b.number, hit_beats);
              end
              hit_gaps++;
            end
            hit_last = cyc;
            hit_beats++;
          end
          if (b.beats_done == b.len) begin
            b.t_last = cyc;
            b.done = 1'b1;
            void'(rd_q.pop_front());
          end
        end
        last_progress = cyc;
      end

      if (s_axi_bvalid && s_axi_bready && !offer_in_reset) begin
        if (wr_q.size() == 0) begin
          fail($sformatf("B at cycle %0d with no write outstanding", cyc));
        end else begin
          b = wr_q[0];
          if (b.w_beats != b.len) begin
            fail($sformatf("B of write %0d at cycle %0d before its last W beat", b.number, cyc));
          end
          if (s_axi_bid !== b.id || s_axi_bresp !== b.bresp) begin
            fail($sformatf("B of write %0d at %08h: bid %0h bresp %0d, expected %0h %0d%s", b.number, b.addr,
              s_axi_bid, s_axi_bresp, b.id, b.bresp, b.rule));
          end
          b.bresp_seen = s_axi_bresp;
          apply_write(b);
          if (trace_tile >= 0) begin
            for (int n = 0; n < b.len; n++) begin
              if (longint'(b.key[n] >> 7) == trace_tile && b.resp[n] == OKAY) begin
                $display("trace %0d: write %0d B, beat %0d lands in word %0d", cyc, b.number, n, b.key[n][6:0]);
              end
            end
          end
          b.t_last = cyc;
          b.done = 1'b1;
          void'(wr_q.pop_front());
        end
        last_progress = cyc;
      end

      // next requests
      if (cyc >= master_hold_until) begin
        if (ar_cur == null && ar_q.size() > 0 && ($urandom % 100) >= gap_pct && (offer_pattern == 0 || cyc % 2 == 0)) begin
          ar_cur = ar_q.pop_front();
        end
        if (aw_cur == null && aw_q.size() > 0 && ($urandom % 100) >= gap_pct && (offer_pattern == 0 || cyc % 2 == longint'(offer_pattern == 1))) begin
          aw_cur = aw_q.pop_front();
          w_q.push_back(aw_cur);
        end
      end
      s_axi_arvalid <= ar_cur != null;
      if (ar_cur != null) begin
        s_axi_arid <= ar_cur.id;
        s_axi_araddr <= ar_cur.addr;
        s_axi_arlen <= 8'(ar_cur.len - 1);
        s_axi_arsize <= 3'(ar_cur.size);
        s_axi_arburst <= ar_cur.kind;
      end
      s_axi_awvalid <= aw_cur != null;
      if (aw_cur != null) begin
        s_axi_awid <= aw_cur.id;
        s_axi_awaddr <= aw_cur.addr;
        s_axi_awlen <= 8'(aw_cur.len - 1);
        s_axi_awsize <= 3'(aw_cur.size);
        s_axi_awburst <= aw_cur.kind;
      end

      // W beats follow their AW request; a copy waits for read data
      if (w_q.size() > 0 && cyc >= master_hold_until && !w_hold) begin
        b = w_q[0];
        if (b.copy_target) begin
          s_axi_wvalid <= copy_fifo.size() > 0;
          if (copy_fifo.size() > 0) begin
            s_axi_wdata <= copy_fifo[0];
          end
          s_axi_wstrb <= '1;
        end else begin
          s_axi_wvalid <= ($urandom % 100) >= gap_pct || s_axi_wvalid;
          s_axi_wdata <= b.wdata[b.w_beats];
          s_axi_wstrb <= b.wstrb[b.w_beats];
        end
        s_axi_wlast <= b.w_beats == b.len - 1;
      end else begin
        s_axi_wvalid <= 1'b0;
      end

      case (rready_mode)
        0: s_axi_rready <= 1'b1;
        1: s_axi_rready <= ($urandom % 100) < rready_pct;
        default: s_axi_rready <= copy_fifo.size() < copy_window;
      endcase
      s_axi_bready <= ($urandom % 100) < bready_pct;
    end
  end

  // R payload held between beats, and response and last cleared by a core reset
  localparam int R_HOLD_FROM = 6;

  logic [520:0] r_payload;
  logic [520:0] r_payload_last;
  int r_settled = 0;

  assign r_payload = {s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast};

  always @(posedge core_clk) begin
    string rdata_note;
    if (core_rst_n !== 1'b1) begin
      r_settled = 0;
    end else begin
      if (r_settled == R_HOLD_FROM && (s_axi_rresp !== 2'b00 || s_axi_rlast !== 1'b0)) begin
        fail($sformatf("rresp %0d and rlast %0b at cycle %0d after a core reset, before any R beat", s_axi_rresp,
          s_axi_rlast, cyc));
      end
      if (r_settled > R_HOLD_FROM && s_axi_rvalid === 1'b0 && r_payload !== r_payload_last) begin
        rdata_note = (r_payload_last[514:3] === s_axi_rdata) ? "held" : "changed";
        fail($sformatf("R payload changed at cycle %0d while rvalid was low: rid %0h to %0h, rresp %0d to %0d, rlast %0b to %0b, rdata %s",
          cyc, r_payload_last[520:515], s_axi_rid, r_payload_last[2:1], s_axi_rresp, r_payload_last[0], s_axi_rlast,
          rdata_note));
      end
      if (r_settled <= R_HOLD_FROM) begin
        r_settled++;
      end
    end
    r_payload_last = r_payload;
  end

  // burst requests
  function automatic burst_c new_burst(bit write, bit [31:0] addr, int len, int size, bit [1:0] kind = 2'b01);
    burst_c b = new();
    b.number = burst_count++;
    b.write = write;
    b.id = 6'($urandom);
    b.addr = addr;
    b.len = len;
    b.size = size;
    b.kind = kind;
    return b;
  endfunction

  function automatic burst_c read(bit [31:0] addr, int len, int size = 6, bit [1:0] kind = 2'b01);
    burst_c b = new_burst(1'b0, addr, len, size, kind);
    ar_q.push_back(b);
    return b;
  endfunction

  // strobe patterns: 0 full, 1 random, 2 low 32 lanes, 3 one lane in eight, 4 partial in both halves,
  // 5 partial in the low half only, 6 partial in the high half only
  function automatic burst_c write(bit [31:0] addr, int len, int size = 6, int strobe_mode = 0,
                                   bit [1:0] kind = 2'b01, int data_mode = 0);
    burst_c b = new_burst(1'b1, addr, len, size, kind);
    for (int n = 0; n < len; n++) begin
      bit [63:0] lanes = (kind == 2'b01) ? beat_lanes(addr, size, n) : '1;
      bit [63:0] strobes;
      bit [511:0] data;
      for (int i = 0; i < 16; i++) begin
        data[i*32 +: 32] = $urandom;
      end
      if (data_mode == 1) data = '1;
      if (data_mode == 2) data = '0;
      case (strobe_mode)
        0: strobes = lanes;
        1: strobes = lanes & {$urandom, $urandom};
        2: strobes = lanes & 64'h0000_0000_FFFF_FFFF;
        4: strobes = lanes & ({$urandom, $urandom} | 64'h0000_0001_0000_0001) & 64'h7FFF_FFFF_7FFF_FFFF;
        5: strobes = lanes & ({32'hFFFF_FFFF, $urandom} | 64'h1) & 64'hFFFF_FFFF_7FFF_FFFF;
        6: strobes = lanes & ({$urandom, 32'hFFFF_FFFF} | 64'h0000_0001_0000_0000) & 64'h7FFF_FFFF_FFFF_FFFF;
        default: strobes = lanes & (64'h0101_0101_0101_0101 << (n % 8));
      endcase
      b.wdata.push_back(data);
      b.wstrb.push_back(strobes);
    end
    aw_q.push_back(b);
    return b;
  endfunction

  task automatic wait_burst(burst_c b);
    while (!b.done && !b.abandoned) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_idle(int settle = 0);
    while (outstanding() != 0) begin
      @(posedge core_clk);
    end
    repeat (settle) @(posedge core_clk);
  endtask

  // linear address of byte (x, y) of descriptor d
  function automatic bit [31:0] lin(int d, longint x, longint y);
    return {1'b0, 5'(d), 26'((y << desc[d].pitch_log2) + x)};
  endfunction

  // ------------------------------------------------------------------
  // memory-port slave

  fill_c fills [$];
  fill_c r_sel;
  wb_c aws [$];
  wb_c bs [$];
  wb_c b_sel;
  int wb_out [longint];
  bit slave_reset = 1'b0;
  int read_latency = 8;
  int write_latency = 8;
  bit latency_random = 1'b0;
  int mem_ready_pct = 100;
  bit aw_stall = 1'b0;
  int r_gap_pct = 0;
  bit interleave = 1'b0;
  bit fills_in_flight [4];
  int fill_error_beat [longint];
  bit [1:0] fill_error_resp = SLVERR;
  bit wb_error_tiles [longint];
  bit check_full_victims = 1'b0;
  bit check_written_blocks = 1'b1;
  longint fill_done [$];
  longint fill_start [$];
  longint fill_ar [$];
  longint fill_failed [$];
  int fills_total = 0;
  int writebacks_total = 0;
  bit track_allocation = 1'b0;
  longint last_b [longint];
  int refills_after_b = 0;
  bit allowed_tiles [longint];
  bit must_hit [longint];
  string resident_rule = "";
  string allocation_rule = "";
  bit [27:0] fill_order [$];

  function automatic int mem_outstanding();
    return fills.size() + aws.size() + bs.size() + (r_sel != null ? 1 : 0);
  endfunction

  function automatic int pick_latency(int base);
    return latency_random ? 1 + int'($urandom % 64) : base;
  endfunction

  function automatic void slave_clear();
    fills.delete();
    aws.delete();
    bs.delete();
    r_sel = null;
    b_sel = null;
    wb_out.delete();
    for (int i = 0; i < 4; i++) fills_in_flight[i] = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    fill_c f;
    wb_c w;
    longint tile;
    int first;
    int blocks;
    int pick;
    bit w_open;
    if (slave_reset) begin
      slave_clear();
      m_axi_arready <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin
      // AR: one fill per ID, whole tile, never ahead of that tile's writeback
      if (m_axi_arvalid && m_axi_arready && !offer_in_reset) begin
        f = new();
        f.id = m_axi_arid;
        f.tile = m_axi_araddr[39:12];
        f.t_ready = cyc + pick_latency(read_latency);
        f.beat = 0;
        f.error_beat = -1;
        if (m_axi_araddr[11:0] != 0) begin
          fail($sformatf("fill address %010h is not a tile base", m_axi_araddr));
        end
        if (fills_in_flight[f.id]) begin
          fail($sformatf("fill of tile %07h reuses ARID %0d while it is outstanding", f.tile, f.id));
        end
        if (wb_out.exists(longint'(f.tile))) begin
          fail($sformatf("fill of tile %07h requested at cycle %0d before the last B of its writeback", f.tile, cyc));
        end else if (last_b.exists(longint'(f.tile)) && cyc - last_b[longint'(f.tile)] < 16) begin
          refills_after_b++;
        end
        if (must_hit.exists(longint'(f.tile))) begin
          fail($sformatf("fill of tile %07h at cycle %0d, which must still be resident%s", f.tile, cyc, resident_rule));
        end
        if (track_allocation && !allowed_tiles.exists(longint'(f.tile))) begin
          fail($sformatf("fill of tile %07h, which no access may allocate%s", f.tile, allocation_rule));
        end
        if (fill_error_beat.exists(longint'(f.tile))) begin
          f.error_beat = fill_error_beat[longint'(f.tile)];
          fill_error_beat.delete(longint'(f.tile));
        end
        fills_in_flight[f.id] = 1'b1;
        if (longint'(f.tile) == trace_tile) begin
          $display("trace %0d: fill AR, ARID %0d", cyc, f.id);
        end
        fills.push_back(f);
        fill_ar.push_back(cyc);
        fill_order.push_back(f.tile);
        fills_total++;
        last_progress = cyc;
      end

      if (m_axi_rvalid && m_axi_rready && !offer_in_reset) begin
        if (r_sel.beat == 0) begin
          r_sel.t_first = cyc;
          fill_start.push_back(cyc);
        end
        if (r_sel.beat == r_sel.error_beat) begin
          fill_failed.push_back(cyc);
        end
        r_sel.beat++;
        if (r_sel.beat == 128) begin
          if (longint'(r_sel.tile) == trace_tile) begin
            $display("trace %0d: fill last beat", cyc);
          end
          fill_done.push_back(cyc);
          fills_in_flight[r_sel.id] = 1'b0;
          r_sel = null;
        end else if (interleave) begin
          fills.push_back(r_sel);
          r_sel = null;
        end
        last_progress = cyc;
      end

      // AW: writebacks of dirty blocks inside one tile
      if (m_axi_awvalid && m_axi_awready && !offer_in_reset) begin
        tile = longint'(m_axi_awaddr[39:12]);
        first = int'(m_axi_awaddr[11:6]);
        blocks = (int'(m_axi_awlen) + 1) / 2;
        w = new();
        w.id = m_axi_awid;
        w.addr = m_axi_awaddr;
        w.len = int'(m_axi_awlen) + 1;
        w.beats = 0;
        w.error = wb_error_tiles.exists(tile);
        if (m_axi_awaddr[5:0] != 0 || m_axi_awlen[0] != 1'b1 || first + blocks > 64) begin
          fail($sformatf("writeback burst at %010h with awlen %0d is not a run of whole blocks in one tile",
            m_axi_awaddr, m_axi_awlen));
        end
        if (check_full_victims && m_axi_awlen != 8'd127) begin
          fail($sformatf("writeback of a fully dirty tile %07h sent as a burst of %0d beats", tile, w.len));
        end
        if (check_written_blocks) begin
          for (int k = 0; k < blocks; k++) begin
            if (!written_block.exists((tile << 6) | (first + k))) begin
              fail($sformatf("writeback of block %0d of tile %07h, which no write has touched", first + k, tile));
              break;
            end
          end
        end
        if (wb_out.exists(tile)) begin
          wb_out[tile]++;
        end else begin
          wb_out[tile] = 1;
        end
        if (aws.size() + bs.size() >= 32) begin
          fail("more than 32 writeback bursts outstanding");
        end
        aws.push_back(w);
        writebacks_total++;
        if (tile == trace_tile) begin
          $display("trace %0d: writeback AW blocks %0d to %0d, AWID %0d", cyc, first, first + blocks - 1, w.id);
        end
        last_progress = cyc;
      end

      if (m_axi_wvalid && m_axi_wready && !offer_in_reset) begin
        w = aws[0];
        w.data.push_back(m_axi_wdata);
        w.beats++;
        if (m_axi_wlast !== (w.beats == w.len)) begin
          fail($sformatf("wlast %0b on beat %0d of a %0d-beat writeback", m_axi_wlast, w.beats, w.len));
        end
        if (w.beats == w.len) begin
          w.t_ready = cyc + pick_latency(write_latency);
          bs.push_back(w);
          void'(aws.pop_front());
        end
        last_progress = cyc;
      end

      if (m_axi_bvalid && m_axi_bready && !offer_in_reset) begin
        tile = longint'(b_sel.addr[39:12]);
        last_b[tile] = cyc;
        if (wb_out[tile] <= 1) begin
          wb_out.delete(tile);
        end else begin
          wb_out[tile]--;
        end
        b_sel = null;
        last_progress = cyc;
      end

      // next R beat
      if (r_sel == null) begin
        pick = -1;
        foreach (fills[i]) begin
          if (fills[i].t_ready <= cyc && (pick < 0 || (interleave && ($urandom % 2) == 0))) begin
            pick = i;
          end
          if (!interleave && pick >= 0) break;
        end
        if (pick >= 0 && ($urandom % 100) >= r_gap_pct) begin
          r_sel = fills[pick];
          fills.delete(pick);
        end
      end
      m_axi_rvalid <= r_sel != null;
      if (r_sel != null) begin
        m_axi_rid <= r_sel.id;
        m_axi_rdata <= memory_word({r_sel.tile, 7'(r_sel.beat)});
        m_axi_rresp <= (r_sel.error_beat == r_sel.beat) ? fill_error_resp : OKAY;
        m_axi_rlast <= r_sel.beat == 127;
      end

      // next B: the data lands in memory when the response is sent
      if (b_sel == null && bs.size() > 0 && bs[0].t_ready <= cyc) begin
        b_sel = bs.pop_front();
        if (longint'(b_sel.addr[39:12]) == trace_tile) begin
          $display("trace %0d: writeback B, %0d beats land in memory", cyc, b_sel.len);
        end
        if (!b_sel.error) begin
          for (int k = 0; k < b_sel.len; k++) begin
            memory[longint'(b_sel.addr[39:5]) + longint'(k)] = b_sel.data[k];
          end
        end
      end
      m_axi_bvalid <= b_sel != null;
      if (b_sel != null) begin
        m_axi_bid <= b_sel.id;
        m_axi_bresp <= b_sel.error ? SLVERR : OKAY;
      end

      m_axi_arready <= ($urandom % 100) < mem_ready_pct;
      m_axi_awready <= !aw_stall && ($urandom % 100) < mem_ready_pct;
      begin
        w_open = 1'b0;
        foreach (aws[i]) begin
          if (aws[i].beats < aws[i].len) w_open = 1'b1;
        end
        // one beat may arrive on the edge that completes the last open burst
        m_axi_wready <= w_open && (($urandom % 100) < mem_ready_pct);
      end
    end
  end

  // ------------------------------------------------------------------
  // register-ring controller, which also plays the other nodes

  bit [55:0] ring_tx_q [$];
  bit [55:0] ring_rx_q [$];
  longint ring_tx_time [$];
  longint ring_rx_time [$];
  bit [55:0] ring_tx_cur;
  int ring_tx_byte = -1;
  bit [55:0] ring_rx_cur;
  int ring_rx_count = 0;
  longint ring_rx_first;
  bit ring_bench_reset = 1'b0;

  // controller sends through a ring reset
  bit ring_offer = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_bench_reset && !ring_offer) begin
      ring_tx_q.delete();
      ring_tx_byte = -1;
      ring_rx_count = 0;
      ring_in_valid <= 1'b0;
    end else begin
      if (ring_bench_reset) begin
        ring_rx_count = 0;
      end else if (ring_out_valid === 1'b1) begin
        if (ring_rx_count == 0) begin
          ring_rx_first = ring_cyc;
        end
        ring_rx_cur = {ring_rx_cur[47:0], ring_out_data};
        ring_rx_count++;
        if (ring_rx_count == 7) begin
          ring_rx_q.push_back(ring_rx_cur);
          ring_rx_time.push_back(ring_rx_first);
          ring_rx_count = 0;
        end
      end

      if (ring_tx_byte < 0 && ring_tx_q.size() > 0 && ring_cyc >= ring_release_at) begin
        ring_tx_cur = ring_tx_q.pop_front();
        ring_tx_byte = 0;
        ring_tx_time.push_back(ring_cyc);
      end
      if (ring_tx_byte >= 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_tx_cur[55 - 8*ring_tx_byte -: 8];
        ring_tx_byte++;
        if (ring_tx_byte == 7) begin
          ring_tx_byte = -1;
        end
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

  function automatic bit [55:0] packet(int kind, int node, bit [15:0] addr, bit [31:0] data, int status = 0);
    return {2'(kind), 4'(node), 2'(status), addr, data};
  endfunction

  // waits for the next packet to come round, up to a number of ring cycles
  task automatic ring_receive(int timeout, output bit got, output bit [55:0] pkt, output longint t);
    int waited = 0;
    got = 1'b0;
    while (ring_rx_q.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_rx_q.size() > 0) begin
      got = 1'b1;
      pkt = ring_rx_q.pop_front();
      t = ring_rx_time.pop_front();
    end
  endtask

  // one request to this node and its response
  task automatic ring_access(bit write, bit [15:0] addr, bit [31:0] data, output bit got,
                             output bit [1:0] status, output bit [31:0] rdata, input int timeout = 400);
    bit [55:0] pkt;
    longint t;
    ring_tx_q.push_back(packet(write ? 1 : 2, node_id, addr, data));
    ring_receive(timeout, got, pkt, t);
    status = 2'b10;
    rdata = '0;
    if (got) begin
      if (pkt[55:54] != 2'b11 || pkt[53:50] != 4'(node_id) || pkt[47:32] != addr) begin
        fail($sformatf("ring response %014h to request at %04h is malformed", pkt, addr));
      end
      status = pkt[49:48];
      rdata = pkt[31:0];
      if (status != 2'b00 && rdata != 0) begin
        fail($sformatf("ring error response at %04h carries data %08h", addr, rdata));
      end
      if (status == 2'b00 && write && rdata != data) begin
        fail($sformatf("ring write response at %04h echoes %08h, expected %08h", addr, rdata, data));
      end
      last_progress = cyc;
    end
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data, bit expect_error = 1'b0);
    bit got;
    bit [1:0] status;
    bit [31:0] rdata;
    ring_access(1'b1, addr, data, got, status, rdata);
    if (!got) begin
      fail($sformatf("no ring response to a write at %04h", addr));
    end else if ((status != 0) != expect_error) begin
      fail($sformatf("ring write at %04h: status %0d, expected %s", addr, status, expect_error ? "error" : "OKAY"));
    end
    if (got && status == 0 && addr >= REG_DESC && addr < REG_DESC + 16'h400 && addr[4:2] < 5) begin
      set_desc_register(int'((addr - REG_DESC) >> 5), int'(addr[4:2]), data);
    end
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] rdata, input bit expect_error = 1'b0);
    bit got;
    bit [1:0] status;
    ring_access(1'b0, addr, 32'h0, got, status, rdata);
    if (!got) begin
      fail($sformatf("no ring response to a read at %04h", addr));
    end else if ((status != 0) != expect_error) begin
      fail($sformatf("ring read at %04h: status %0d, expected %s", addr, status, expect_error ? "error" : "OKAY"));
    end
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", addr, rdata, value, mask));
    end
  endtask

  function automatic bit [15:0] desc_addr(int d, int field);
    return REG_DESC + 16'(d * 32) + 16'(field * 4);
  endfunction

  task automatic set_desc(int d, bit [27:0] base, bit [27:0] limit, bit [27:0] row_pitch, int width, int height,
                          int pitch_log2, bit re = 1'b1, bit we = 1'b1, bit valid = 1'b1);
    reg_write(desc_addr(d, 0), {4'd0, base});
    reg_write(desc_addr(d, 1), {4'd0, limit});
    reg_write(desc_addr(d, 2), {4'd0, row_pitch});
    reg_write(desc_addr(d, 3), {16'(height), 16'(width)});
    reg_write(desc_addr(d, 4), {21'd0, we, re, valid, 3'd0, 5'(pitch_log2)});
  endtask

  // maintenance and its completion
  bit maint_skip [longint];

  function automatic bit [31:0] maint_value(int op, bit all, int d);
    return {11'd0, 5'(d), 7'd0, !all, 6'd0, 2'(op)};
  endfunction

  task automatic maint(int op, bit all, int d, bit expect_failed = 1'b0, bit check_memory = 1'b1);
    reg_write(REG_MAINT, maint_value(op, all, d));
    maint_wait(op, all, d, expect_failed, check_memory);
  endtask

  task automatic maint_wait(int op, bit all, int d, bit expect_failed = 1'b0, bit check_memory = 1'b1);
    bit [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[1] && polls < 400);
    if (!status[1]) begin
      fail($sformatf("maintenance op %0d did not finish", op));
    end
    if (status[0]) begin
      fail("maint_busy still set with maint_done");
    end
    if (status[2] != expect_failed) begin
      fail($sformatf("maintenance op %0d: maint_failed %0b, expected %0b", op, status[2], expect_failed));
    end
    if (op[0] && check_memory) begin
      void'(check_clean(all, d, maint_skip));
    end
    if (op[1]) begin
      invalidate(all, d);
    end
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic core_reset(int cycles, bit reset_models);
    @(posedge core_clk);
    core_reset_want = 1'b1;
    if (reset_models) begin
      master_hold_until = 64'h7FFF_FFFF_FFFF;
      master_reset = 1'b1;
      slave_reset = 1'b1;
    end
    while (core_rst_n !== 1'b0) @(posedge core_clk);
    repeat (cycles) @(posedge core_clk);
    milkfish_ref_pkg::core_reset();
    master_reset = 1'b0;
    slave_reset = 1'b0;
    core_reset_want = 1'b0;
    while (core_rst_n !== 1'b1) @(posedge core_clk);
    memory_quiet = 1'b1;
  endtask

  // The pin falls part-way through a cycle, as an asynchronous reset may, and the driver
  // holds it low from the next edge.
  task automatic core_reset_assert(bit offered, real offset_ns);
    string busy;
    @(posedge core_clk);
    #(offset_ns);
    core_async_low = 1'b1;
    core_reset_want = 1'b1;
    if (offered) begin
      offer_in_reset = 1'b1;
    end else begin
      master_hold_until = 64'h7FFF_FFFF_FFFF;
      master_reset = 1'b1;
      slave_reset = 1'b1;
    end

    // first edge of the reset
    @(posedge core_clk);
    busy = busy_outputs();
    if (busy != "") begin
      fail($sformatf("AXI output high at cycle %0d, edge 1 of the core reset, %0.1f ns after the pin fell:%s", cyc,
        period_ns - offset_ns, busy));
    end
  endtask

  task automatic core_reset_release(bit offered);
    while (core_rst_drive !== 1'b0) @(posedge core_clk);
    @(posedge core_clk);
    milkfish_ref_pkg::core_reset();
    core_async_low = 1'b0;
    if (offered) begin
      master_abandon();
      slave_clear();
      offer_in_reset = 1'b0;
    end
    master_reset = 1'b0;
    slave_reset = 1'b0;
    core_reset_want = 1'b0;
    while (core_rst_n !== 1'b1) @(posedge core_clk);
    memory_quiet = 1'b1;
  endtask

  // the first byte after a ring reset goes out in the first cycle after the synchronized reset ends
  task automatic ring_release();
    ring_reset_want = 1'b1;
    @(posedge ring_clk);
    ring_async_low = 1'b0;
    ring_bench_reset = 1'b0;
    ring_rx_q.delete();
    ring_rx_time.delete();
    ring_tx_time.delete();
    ring_reset_want = 1'b0;
    while (ring_rst_n !== 1'b1) @(posedge ring_clk);
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    ring_reset_want = 1'b1;
    ring_bench_reset = 1'b1;
    ring_release_at = 64'h7FFF_FFFF_FFFF;
    while (ring_rst_n !== 1'b0) @(posedge ring_clk);
    repeat (cycles) @(posedge ring_clk);
    ring_release();
  endtask

  // ------------------------------------------------------------------
  // common pieces of the tests

  // one tile of a surface whose rows are 128 B (pitch_log2 7): 64 full beats
  function automatic bit [31:0] tile_addr(int d, int ty);
    return lin(d, 0, ty * 32);
  endfunction

  function automatic void read_tile(int d, int ty);
    void'(read(tile_addr(d, ty), 64));
  endfunction

  function automatic void write_tile(int d, int ty, int strobe_mode = 0, int data_mode = 0);
    void'(write(tile_addr(d, ty), 64, 6, strobe_mode, 2'b01, data_mode));
  endfunction

  function automatic longint ceil_div(longint a, longint b);
    return (a + b - 1) / b;
  endfunction

  // steady-state fill spacing over the fills from index first on
  function automatic longint fill_spacing(int first);
    int last = fill_done.size() - 1;
    if (last - first < 2) return -1;
    return ceil_div(fill_done[last] - fill_done[first], longint'(last - first));
  endfunction

  // uncontended hit latency, AR handshake edge to first R handshake edge
  localparam int HIT_LATENCY = 10;

  // beat spacing of bursts and streams
  localparam string RATE_SECTION = "the interface, Hit latency and throughput";

  function automatic string beat_times(burst_c b, bit write, output int slip);
    longint times [$] = write ? b.t_w : b.t_r;
    slip = 0;
    for (int n = 1; n < times.size(); n++) begin
      if (times[n] != times[n - 1] + 1) begin
        slip = n;
        return $sformatf("beat %0d taken %0d cycles after beat %0d", n, times[n] - times[n - 1], n - 1);
      end
    end
    return "";
  endfunction

  // one line for all bursts of a set whose beats did not follow one per cycle
  function automatic void check_bursts(string rule, string what, burst_c bursts [$], bit write);
    int slipped = 0;
    string first = "";
    foreach (bursts[i]) begin
      int slip;
      string text = beat_times(bursts[i], write, slip);
      if (slip != 0) begin
        if (slipped == 0) begin
          first = $sformatf("burst %0d at %08h (%0d beats of size %0d): %s", bursts[i].number, bursts[i].addr,
            bursts[i].len, bursts[i].size, text);
        end
        slipped++;
      end
    end
    $display("%s: %0d of %0d bursts with a lost cycle", what, slipped, bursts.size());
    if (slipped != 0) begin
      fail($sformatf("%s (%s): %0d of %0d %s did not, first %s", rule, RATE_SECTION, slipped, bursts.size(), what,
        first));
    end
  endfunction

  // uncontended hit latency of isolated reads
  function automatic void check_first_beats(string what, burst_c bursts [$]);
    foreach (bursts[i]) begin
      if (bursts[i].t_first - bursts[i].t_accept != HIT_LATENCY) begin
        fail($sformatf("the hit latency is exactly %0d cycles (%s): %s, burst %0d at %08h took %0d", HIT_LATENCY,
          RATE_SECTION, what, bursts[i].number, bursts[i].addr, bursts[i].t_first - bursts[i].t_accept));
        return;
      end
    end
  endfunction

  // Every beat of a stream of bursts from its first beat to its last, one per cycle
  function automatic void check_stream(string rule, string what, burst_c bursts [$], bit write, string figure = "");
    longint times [$];
    longint cycles;
    real rate;
    int gaps = 0;
    longint first_gap = 0;
    foreach (bursts[i]) begin
      if (write) begin
        foreach (bursts[i].t_w[n]) times.push_back(bursts[i].t_w[n]);
      end else begin
        foreach (bursts[i].t_r[n]) times.push_back(bursts[i].t_r[n]);
      end
    end
    if (times.size() == 0) begin
      fail($sformatf("%s: no beats", what));
      return;
    end
    times.sort();
    for (int n = 1; n < times.size(); n++) begin
      if (times[n] != times[n - 1] + 1) begin
        if (gaps == 0) first_gap = n;
        gaps++;
      end
    end
    cycles = times[times.size() - 1] - times[0] + 1;
    rate = real'(times.size()) / real'(cycles);
    if (figure != "") begin
      $display("FIGURE %s %0.3f", figure, rate);
    end
    $display("%s: %0d %s beats in %0d cycles, %0.3f a cycle", what, times.size(), write ? "W" : "R", cycles, rate);
    if (gaps != 0) begin
      fail($sformatf("%s (%s): %s took %0d beats in %0d cycles, %0.3f beats a cycle, with %0d gaps, the first after beat %0d",
        rule, RATE_SECTION, what, times.size(), cycles, rate, gaps, first_gap - 1));
    end
  endfunction

  // ------------------------------------------------------------------
  // tests

  longint latency_min = 1000;
  longint latency_max = -1;

  task automatic hit_latency(bit [31:0] addr, int size);
    burst_c b;
    longint latency;
    b = read(addr, 1, size);
    wait_burst(b);
    latency = b.t_first - b.t_accept;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != HIT_LATENCY) begin
      fail($sformatf("hit latency %0d cycles at %08h (size %0d), expected %0d", latency, addr, size, HIT_LATENCY));
    end
    repeat (12) @(posedge core_clk);
  endtask

  // rows of a surface, one burst per row
  task automatic read_surface(int d);
    int beats = int'(desc[d].width_tiles) * 2;
    for (int y = 0; y < int'(desc[d].height_tiles) * 32; y++) begin
      void'(read(lin(d, 0, y), beats));
    end
  endtask

  task automatic write_surface(int d, int strobe_mode);
    int beats = int'(desc[d].width_tiles) * 2;
    for (int y = 0; y < int'(desc[d].height_tiles) * 32; y++) begin
      void'(write(lin(d, 0, y), beats, 6, strobe_mode));
      while (outstanding() > 24) @(posedge core_clk);
    end
  endtask

  task automatic throttle(int limit);
    while (outstanding() > limit) @(posedge core_clk);
  endtask

  // random INCR burst inside one 4 KiB page, now and then past the surface
  function automatic burst_c random_burst(int d, bit is_write);
    int size = ($urandom % 3 == 0) ? int'($urandom % 7) : 6;
    int rows = int'(desc[d].height_tiles) * 32 + (($urandom % 16 == 0) ? 2 : 0);
    int width = int'(desc[d].width_tiles) * 128 + (($urandom % 16 == 0) ? 64 : 0);
    longint x = longint'($urandom % width);
    longint y = longint'($urandom % rows);
    bit [31:0] a = lin(d, x, y);
    bit [31:0] aligned = a & ~((32'd1 << size) - 1);
    int room = int'((((a | 32'hFFF) + 1) - aligned) >> size);
    int len;
    if ($urandom % 4 == 0) begin
      a = aligned;
    end
    len = ($urandom % 8 == 0) ? 1 + int'($urandom % 256) : 1 + int'($urandom % 8);
    if (len > room) len = room;
    if (is_write) begin
      return write(a, len, size, int'($urandom % 4));
    end
    return read(a, len, size);
  endfunction

  localparam string RULE_READ_BURST = "beats of a burst on resident tiles follow one per cycle";
  localparam string RULE_READ_STREAM = "a stream of bursts on resident tiles keeps one beat per cycle";
  localparam string RULE_WRITE_BURST = "a write burst on resident tiles accepts one W beat per cycle with any strobes";
  localparam string RULE_WRITE_STREAM = {"a stream of full-strobe write bursts with no reads beside it keeps one W beat ",
    "per cycle whatever banks it reaches"};
  localparam string RULE_PARTIAL_STREAM = {"a stream of writes with partial words keeps one W beat per cycle while no ",
    "bank receives more than six words in eight cycles, no sub-bank more than three macro accesses in four cycles ",
    "(a partial word counts two), and no word is written again within three cycles of its last write"};

  // bounds of a write stream with partial words
  localparam int BANK_WORDS = 6;
  localparam int BANK_WINDOW = 8;
  localparam int SUB_BANK_ACCESSES = 3;
  localparam int SUB_BANK_WINDOW = 4;
  localparam int REWRITE_CYCLES = 3;

  // A full beat of the row surface on bank pair x[6] ^ y[1], in a row that y_mask allows. A word of
  // the last 16 beats is not taken again, so that every beat takes an entry of its own instead of
  // merging into an open one, which hands its credit straight back.
  function automatic bit [31:0] stream_beat(int d, int pair, int y_mask, ref bit [31:0] recent [$]);
    bit [31:0] a;
    bit again;
    do begin
      int tx = int'($urandom % 8);
      int y = int'($urandom % 64) & y_mask;
      int half = pair ^ ((y >> 1) & 1);
      a = lin(d, 128 * tx + 64 * half, y);
      again = 1'b0;
      foreach (recent[i]) begin
        if (recent[i] == a) again = 1'b1;
      end
    end while (again);
    recent.push_back(a);
    if (recent.size() > 16) void'(recent.pop_front());
    return a;
  endfunction

  // W beats of a stream in time order
  function automatic void w_times(burst_c bursts [$], ref longint times [$]);
    foreach (bursts[i]) begin
      foreach (bursts[i].t_w[n]) times.push_back(bursts[i].t_w[n]);
    end
    times.sort();
  endfunction

  // Single beats of the row surface with full and partial words, each drawn so that the stream stays
  // within the bounds for partial words when beat n reaches the banks in cycle n. The low half of a
  // beat goes to bank {x[6] ^ y[1], 0} and the high half to bank {x[6] ^ y[1], 1}, both in sub-bank
  // y[0]. A quarter of the draws repeat the address of a beat 4 to 11 beats back, the earliest that
  // the bounds allow. When 64 draws miss the bounds, full beats are drawn until one fits.
  function automatic void bounded_partial_beats(int d, int beats, ref burst_c bursts [$]);
    int modes [4] = '{0, 4, 5, 6};
    int access [];
    bit [31:0] addr [];
    int partial_words = 0;
    int full_words = 0;
    int repeats = 0;
    access = new[beats * 8];
    addr = new[beats];
    foreach (access[i]) access[i] = 0;
    for (int n = 0; n < beats; n++) begin
      bit placed = 1'b0;
      for (int attempt = 0; attempt < 1000 && !placed; attempt++) begin
        int pick = int'($urandom % 4);
        int back = 4 + int'($urandom % 8);
        int mode = (attempt < 64) ? modes[pick] : 0;
        bit [31:0] a;
        int y;
        int pair;
        int sub;
        bit fits = 1'b1;
        if (n >= 12 && $urandom % 4 == 0) begin
          a = addr[n - back];
        end else begin
          a = lin(d, 128 * ($urandom % 8) + 64 * ($urandom % 2), $urandom % 64);
        end
        y = int'(a[25:0] >> desc[d].pitch_log2);
        pair = a[6] ^ ((y >> 1) & 1);
        sub = y & 1;
        for (int h = 0; h < 2; h++) begin
          int bank = 2 * pair + h;
          bit partial = (mode == 4) || (mode == 5 && h == 0) || (mode == 6 && h == 1);
          int words = 1;
          int used = partial ? 2 : 1;
          for (int m = n - BANK_WINDOW + 1; m < n; m++) begin
            if (m >= 0 && access[(m * 4 + bank) * 2] + access[(m * 4 + bank) * 2 + 1] != 0) words++;
          end
          for (int m = n - SUB_BANK_WINDOW + 1; m < n; m++) begin
            if (m >= 0) used += access[(m * 4 + bank) * 2 + sub];
          end
          if (words > BANK_WORDS || used > SUB_BANK_ACCESSES) fits = 1'b0;
        end
        for (int m = n - REWRITE_CYCLES; m < n; m++) begin
          if (m >= 0 && addr[m] == a) fits = 1'b0;
        end
        if (fits) begin
          for (int h = 0; h < 2; h++) begin
            bit partial = (mode == 4) || (mode == 5 && h == 0) || (mode == 6 && h == 1);
            access[(n * 4 + 2 * pair + h) * 2 + sub] = partial ? 2 : 1;
            if (partial) partial_words++;
            else full_words++;
          end
          for (int m = n - 16; m < n; m++) begin
            if (m >= 0 && addr[m] == a) begin
              repeats++;
              break;
            end
          end
          addr[n] = a;
          bursts.push_back(write(a, 1, 6, mode));
          placed = 1'b1;
        end
      end
      if (!placed) begin
        fail($sformatf("no beat within the bounds for partial words found for beat %0d", n));
        return;
      end
    end
    $display("bounded partial stream: %0d beats, %0d partial and %0d full words, %0d beats again within 16",
      beats, partial_words, full_words, repeats);
  endfunction

  // rate of a stream that no rule bounds
  function automatic void report_stream(string what, burst_c bursts [$], string figure);
    longint times [$];
    longint cycles;
    w_times(bursts, times);
    cycles = times[times.size() - 1] - times[0] + 1;
    $display("FIGURE %s %0.3f", figure, real'(times.size()) / real'(cycles));
    $display("%s: %0d W beats in %0d cycles", what, times.size(), cycles);
  endfunction

  // A surface of 8 by 2 tiles with 1 KiB rows, all 16 tiles resident and nothing else
  task automatic row_surface(int d, bit [27:0] base);
    set_desc(d, base, base + 16, 8, 8, 2, 10);
    maint(3, 1'b1, 0);
    void'(read(lin(d, 0, 0), 16));
    void'(read(lin(d, 0, 32), 16));
    wait_idle(20);
  endtask

  // Bursts whose first beat is the last beat of its tile row and that go on into the next tile
  task automatic tile_edge_bursts(int d);
    int sizes [3] = '{6, 5, 3};
    burst_c isolated [$];
    burst_c stream [$];
    burst_c b;
    foreach (sizes[k]) begin
      int size = sizes[k];
      int x = 128 - (1 << size);
      string shape = $sformatf("2-beat reads of size %0d at x = %0d + 128 tx", 1 << size, x);
      isolated.delete();
      for (int i = 0; i < 8; i++) begin
        b = read(lin(d, x + 128 * (i % 7), (5 + 9 * i) % 64), 2, size);
        wait_burst(b);
        isolated.push_back(b);
        repeat (12) @(posedge core_clk);
      end
      check_first_beats({"isolated ", shape}, isolated);
      check_bursts(RULE_READ_BURST, {"isolated ", shape}, isolated, 1'b0);
      stream.delete();
      for (int i = 0; i < 48; i++) begin
        stream.push_back(read(lin(d, x + 128 * (i % 7), (5 + 3 * i) % 64), 2, size));
      end
      wait_idle(10);
      check_stream(RULE_READ_STREAM, {"back-to-back ", shape}, stream, 1'b0);
    end

    // eight full beats from the middle of a tile row
    isolated.delete();
    for (int i = 0; i < 8; i++) begin
      b = write(lin(d, 64 + 128 * (i % 4), (5 + 9 * i) % 64), 8, 6, 0);
      wait_burst(b);
      isolated.push_back(b);
      repeat (12) @(posedge core_clk);
    end
    check_bursts(RULE_WRITE_BURST, "isolated 8-beat full-strobe writes at x = 64 + 128 tx", isolated, 1'b1);
  endtask

  // W beats of write bursts on resident tiles
  task automatic write_bursts(int d);
    burst_c bursts [$];
    burst_c b;

    // whole rows back to back
    for (int y = 0; y < 64; y++) begin
      bursts.push_back(write(lin(d, 0, y), 16, 6, 0));
    end
    wait_idle(10);
    check_bursts(RULE_WRITE_BURST, "back-to-back 16-beat full-strobe writes of whole rows", bursts, 1'b1);
    check_stream(RULE_WRITE_STREAM, "back-to-back 16-beat full-strobe writes of whole rows", bursts, 1'b1,
      "write_stream_rows_beats_per_cycle");

    // The same with partial strobes in both halves of every beat. Each bank takes a partial word every
    // second cycle on one sub-bank, four accesses in four cycles, so the rate is only reported.
    bursts.delete();
    for (int y = 0; y < 64; y++) begin
      bursts.push_back(write(lin(d, 0, y), 16, 6, 4));
    end
    wait_idle(10);
    report_stream("back-to-back 16-beat partial writes of whole rows", bursts,
      "write_stream_rows_partial_beats_per_cycle");

    // partial strobes in both halves of every beat, from a tile boundary
    bursts.delete();
    for (int len = 2; len <= 16; len++) begin
      int last_tx = 8 - (len + 1) / 2;
      for (int k = 0; k < (last_tx > 0 ? 2 : 1); k++) begin
        int tx = k * last_tx;
        b = write(lin(d, 128 * tx, (len * 7 + tx) % 64), len, 6, 4);
        wait_burst(b);
        bursts.push_back(b);
        repeat (12) @(posedge core_clk);
      end
    end
    check_bursts(RULE_WRITE_BURST, "isolated writes of 2 to 16 beats with partial strobes in both halves", bursts,
      1'b1);
  endtask

  // W beat rates of streams of short write bursts, with reads of the same shapes after them
  task automatic write_stream_rates(int d);
    burst_c bursts [$];
    burst_c reads [$];
    bit [31:0] recent [$];

    // single full beats that take turns between the bank pairs
    for (int i = 0; i < 256; i++) begin
      bit [31:0] a = stream_beat(d, i % 2, 63, recent);
      bursts.push_back(write(a, 1, 6, 0));
      reads.push_back(new_burst(1'b0, a, 1, 6));
    end
    wait_idle(10);
    foreach (reads[i]) begin
      ar_q.push_back(reads[i]);
    end
    wait_idle(10);
    check_stream(RULE_WRITE_STREAM, "back-to-back single-beat full-strobe writes on alternate bank pairs", bursts,
      1'b1, "write_stream_alternate_pairs_beats_per_cycle");
    check_stream(RULE_READ_STREAM, "back-to-back single-beat reads on alternate bank pairs", reads, 1'b0);

    // The same with partial strobes in both halves. Two partial words of one bank in four cycles often
    // share a sub-bank, beyond the bounds, so only the data is checked and the rate reported.
    bursts.delete();
    reads.delete();
    recent.delete();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] a = stream_beat(d, i % 2, 63, recent);
      bursts.push_back(write(a, 1, 6, 4));
      reads.push_back(new_burst(1'b0, a, 1, 6));
    end
    wait_idle(10);
    foreach (reads[i]) begin
      ar_q.push_back(reads[i]);
    end
    wait_idle(10);
    report_stream("back-to-back single-beat partial writes on alternate bank pairs", bursts,
      "write_stream_alternate_pairs_partial_beats_per_cycle");

    // single full beats that all reach bank pair 0
    bursts.delete();
    reads.delete();
    recent.delete();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] a = stream_beat(d, 0, 63, recent);
      bursts.push_back(write(a, 1, 6, 0));
      reads.push_back(new_burst(1'b0, a, 1, 6));
    end
    wait_idle(10);
    foreach (reads[i]) begin
      ar_q.push_back(reads[i]);
    end
    wait_idle(10);
    check_stream(RULE_WRITE_STREAM, "back-to-back single-beat full-strobe writes on one bank pair", bursts, 1'b1,
      "write_stream_one_pair_beats_per_cycle");
    check_stream(RULE_READ_STREAM, "back-to-back single-beat reads on one bank pair", reads, 1'b0);

    // 400 single full beats at x[6] = 0 in rows with y[1] = 0, so every beat takes banks 0 and 1
    bursts.delete();
    reads.delete();
    recent.delete();
    for (int i = 0; i < 400; i++) begin
      bit [31:0] a = stream_beat(d, 0, 61, recent);
      bursts.push_back(write(a, 1, 6, 0));
      reads.push_back(new_burst(1'b0, a, 1, 6));
    end
    wait_idle(10);
    foreach (reads[i]) begin
      ar_q.push_back(reads[i]);
    end
    wait_idle(10);
    check_stream(RULE_WRITE_STREAM, "back-to-back single-beat full-strobe writes on banks 0 and 1", bursts, 1'b1,
      "write_stream_banks_0_1_beats_per_cycle");
    check_stream(RULE_READ_STREAM, "back-to-back single-beat reads on banks 0 and 1", reads, 1'b0);

    // Partial words on one bank pair, where the bank's entries would overrun without the write
    // credits. Each word reads and writes its sub-bank, and the sub-banks are shared unevenly, so
    // only the data is checked and the rate reported.
    bursts.delete();
    reads.delete();
    recent.delete();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] a = stream_beat(d, 0, 63, recent);
      bursts.push_back(write(a, 1, 6, 4));
      reads.push_back(new_burst(1'b0, a, 1, 6));
    end
    wait_idle(10);
    foreach (reads[i]) begin
      ar_q.push_back(reads[i]);
    end
    wait_idle(10);
    report_stream("back-to-back single-beat partial writes on one bank pair", bursts,
      "write_stream_one_pair_partial_beats_per_cycle");

    // full and partial words drawn within the bounds for partial words
    bursts.delete();
    reads.delete();
    bounded_partial_beats(d, 400, bursts);
    foreach (bursts[i]) begin
      reads.push_back(new_burst(1'b0, bursts[i].addr, 1, 6));
    end
    wait_idle(10);
    foreach (reads[i]) begin
      ar_q.push_back(reads[i]);
    end
    wait_idle(10);
    check_stream(RULE_PARTIAL_STREAM, "back-to-back single-beat writes with partial words within the bounds", bursts,
      1'b1, "write_stream_bounded_partial_beats_per_cycle");
    check_stream(RULE_READ_STREAM, "back-to-back single-beat reads after partial words within the bounds", reads,
      1'b0);

    // single full beats back to back, at random on the surface
    bursts.delete();
    reads.delete();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] a = lin(d, 64 * ($urandom % 16), $urandom % 64);
      bursts.push_back(write(a, 1, 6, 0));
      reads.push_back(new_burst(1'b0, a, 1, 6));
    end
    wait_idle(10);
    foreach (reads[i]) begin
      ar_q.push_back(reads[i]);
    end
    wait_idle(10);
    check_stream(RULE_WRITE_STREAM, "back-to-back single-beat full-strobe writes at random", bursts, 1'b1,
      "write_stream_single_beats_per_cycle");
    check_stream(RULE_READ_STREAM, "back-to-back single-beat reads at random", reads, 1'b0);

    // random runs of whole tiles back to back
    bursts.delete();
    reads.delete();
    for (int i = 0; i < 64; i++) begin
      int tx = int'($urandom % 8);
      int tiles = 1 + int'($urandom % (8 - tx));
      int y = int'($urandom % 64);
      bursts.push_back(write(lin(d, 128 * tx, y), 2 * tiles, 6, 0));
      reads.push_back(new_burst(1'b0, lin(d, 128 * tx, y), 2 * tiles, 6));
    end
    wait_idle(10);
    foreach (reads[i]) begin
      ar_q.push_back(reads[i]);
    end
    wait_idle(10);
    check_stream(RULE_WRITE_STREAM, "back-to-back full-strobe writes of random runs of whole tiles", bursts, 1'b1,
      "write_stream_tile_runs_beats_per_cycle");
    check_stream(RULE_READ_STREAM, "back-to-back reads of random runs of whole tiles", reads, 1'b0);
  endtask

  task automatic test_workload();
    longint spacing;
    bit [31:0] status;
    set_desc(0, 28'h0100, 28'h0140, 1, 1, 64, 7);
    set_desc(1, 28'h0800, 28'h0840, 8, 8, 2, 12);
    read_latency = 16;
    write_latency = 16;

    // hit latency for every bank, half and sub-bank
    read_tile(0, 0);
    read_tile(0, 1);
    wait_idle(30);
    for (int ty = 0; ty < 2; ty++) begin
      for (int combo = 0; combo < 16; combo++) begin
        int x = ((combo >> 3) & 1) * 64 + ((combo >> 2) & 1) * 32;
        int y = ty * 32 + ((combo >> 1) & 1) * 2 + (combo & 1);
        hit_latency(lin(0, x, y), 5);
      end
      for (int combo = 0; combo < 8; combo++) begin
        hit_latency(lin(0, ((combo >> 2) & 1) * 64, ty * 32 + ((combo >> 1) & 1) * 2 + (combo & 1)), 6);
      end
    end
    $display("FIGURE hit_latency_min_cycles %0d", latency_min);
    $display("FIGURE hit_latency_max_cycles %0d", latency_max);

    // full-strobe write bursts on resident tiles take one W beat per cycle
    for (int ty = 2; ty < 8; ty++) begin
      read_tile(0, ty);
    end
    wait_idle(20);
    for (int ty = 0; ty < 8; ty++) begin
      burst_c b = write(tile_addr(0, ty), 64, 6, 0);
      wait_burst(b);
      if (b.t_w_last - b.t_w_first + 1 != 64) begin
        fail($sformatf("full-strobe write burst on a resident tile took %0d cycles for 64 W beats",
          b.t_w_last - b.t_w_first + 1));
      end
    end
    wait_idle(20);

    // sustained hits over eight resident tiles
    begin
      int fills_before = fills_total;
      int writebacks_before = writebacks_total;
      measure_hit = 1'b1;
      for (int i = 0; i < 32; i++) begin
        read_tile(0, (i * 3) % 8);
      end
      wait_idle();
      measure_hit = 1'b0;
      $display("hit window: %0d fills and %0d writeback bursts on the memory port",
        fills_total - fills_before, writebacks_total - writebacks_before);
    end
    $display("FIGURE hit_beats %0d", hit_beats);
    $display("FIGURE hit_cycles %0d", hit_last - hit_first + 1);
    if (hit_last - hit_first + 1 != hit_beats) begin
      fail($sformatf("hit stream of %0d beats took %0d cycles", hit_beats, hit_last - hit_first + 1));
    end

    // miss stream whose victims are fully dirty, memory answering in 64 cycles
    maint(3, 1'b1, 0);
    read_latency = 64;
    write_latency = 64;
    for (int ty = 8; ty < 24; ty++) begin
      write_tile(0, ty);
    end
    wait_idle(10);
    begin
      int first = fill_done.size();
      check_full_victims = 1'b1;
      for (int ty = 24; ty < 56; ty++) begin
        write_tile(0, ty);
      end
      wait_idle(10);
      check_full_victims = 1'b0;
      spacing = fill_spacing(first + 8);
      $display("FIGURE fill_cycles_per_tile %0d", spacing);
    end

    // victims with alternate blocks dirty
    maint(3, 1'b1, 0);
    for (int ty = 0; ty < 16; ty++) begin
      write_tile(0, ty, 2);
    end
    wait_idle(10);
    begin
      int first = fill_done.size();
      longint alternate;
      for (int ty = 16; ty < 40; ty++) begin
        write_tile(0, ty, 2);
      end
      wait_idle(10);
      alternate = fill_spacing(first + 8);
      $display("FIGURE fill_cycles_per_tile_alternate %0d", alternate);
      if (alternate > 128) begin
        fail($sformatf("alternate-block dirty victims: %0d cycles per tile fill, more than 128", alternate));
      end
    end

    // mixed traffic: reads over misses and hits, narrow writes on a second surface
    read_latency = 24;
    write_latency = 24;
    for (int i = 0; i < 48; i++) begin
      read_tile(0, (i * 7) % 48);
      void'(random_burst(1, 1'b1));
      void'(random_burst(1, 1'b0));
      throttle(12);
    end
    wait_idle(10);
    maint(1, 1'b1, 0);
    reg_read(REG_STATUS, status);

    // rates on a surface of 1 KiB rows
    row_surface(2, 28'h0900);
    tile_edge_bursts(2);
    write_bursts(2);
    maint(1, 1'b1, 0);
  endtask

  task automatic test_maint();
    bit [31:0] value;
    read_latency = 12;
    write_latency = 20;
    set_desc(2, 28'h2000, 28'h2008, 4, 4, 2, 9);
    set_desc(3, 28'h2000, 28'h2008, 4, 2, 2, 8);
    set_desc(4, 28'h2002, 28'h2008, 4, 2, 2, 8);
    set_desc(5, 28'h2000, 28'h2008, 4, 4, 2, 10);
    set_desc(6, 28'h3000, 28'h3004, 2, 2, 2, 8);

    // a clean of the descriptor puts the surface in memory
    write_surface(2, 1);
    wait_idle(5);
    maint(1, 1'b0, 2);
    write_surface(2, 3);
    wait_idle(5);
    maint(3, 1'b0, 2);
    read_surface(2);
    wait_idle(5);

    // an invalidate drops dirty data, and reads come back from memory
    write_surface(2, 1);
    wait_idle(5);
    maint(2, 1'b0, 2);
    read_surface(2);
    wait_idle(5);

    // halves of one buffer: invalidating the left leaves the right dirty
    write_surface(3, 0);
    write_surface(4, 1);
    wait_idle(5);
    maint(2, 1'b0, 3);
    read_surface(2);
    wait_idle(5);
    maint(1, 1'b0, 4);
    maint(3, 1'b0, 3);
    read_surface(4);
    wait_idle(5);

    // aliased descriptors share tiles by address
    write_surface(5, 1);
    wait_idle(5);
    maint(1, 1'b0, 2);
    read_surface(5);
    wait_idle(5);

    // another surface is left alone by a descriptor's operation
    write_surface(6, 1);
    write_surface(2, 3);
    wait_idle(5);
    maint(2, 1'b0, 2);
    read_surface(6);
    read_surface(2);
    wait_idle(5);
    maint(1, 1'b1, 0);
    maint(2, 1'b1, 0);
    read_surface(6);
    wait_idle(5);

    // accesses continue during a clean of everything
    write_surface(6, 0);
    write_surface(3, 1);
    wait_idle(5);
    for (int i = 0; i < 40; i++) begin
      void'(random_burst(6, 1'b0));
    end
    maint(1, 1'b1, 0, 1'b0, 1'b0);
    wait_idle(5);
    maint(1, 1'b1, 0);

    // a MAINT write while maintenance is busy is refused; writebacks are held off so that the clean has work
    set_desc(7, 28'h4000, 28'h4010, 1, 1, 16, 7);
    aw_stall = 1'b1;
    for (int ty = 0; ty < 16; ty++) begin
      write_tile(7, ty);
    end
    while (wr_q.size() + aw_q.size() + w_q.size() != 0 || aw_cur != null) @(posedge core_clk);
    read_latency = 64;
    write_latency = 64;
    reg_write(REG_MAINT, 32'h0000_0001);
    reg_write(REG_MAINT, 32'h0000_0003, 1'b1);
    reg_read(REG_STATUS, value);
    if (!value[0] || value[1]) begin
      fail($sformatf("STATUS %08h during a clean held by the memory, expected maint_busy", value));
    end
    aw_stall = 1'b0;
    do begin
      reg_read(REG_STATUS, value);
    end while (!value[1] && cyc < cycle_limit - 1000);
    void'(check_clean(1'b1, 0, maint_skip));

    // the next MAINT write clears maint_done, and MAINT reads back
    reg_write(REG_MAINT, 32'h001F_0100);
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    reg_expect(REG_MAINT, 32'h001F_0100, 32'h001F_0103);
    read_latency = 12;
    write_latency = 12;
    for (int ty = 0; ty < 16; ty++) begin
      read_tile(7, ty);
    end
    wait_idle(5);
    maint(3, 1'b0, 7);
    read_surface(3);
    read_surface(4);
    wait_idle(5);
  endtask

  task automatic test_copy();
    burst_c b;
    read_latency = 16;
    write_latency = 16;
    set_desc(8, 28'h5000, 28'h5020, 16, 16, 2, 11);
    set_desc(9, 28'h5100, 28'h5110, 8, 8, 2, 10);

    // each read touches 16 tiles while its R beats wait for the writes
    rready_mode = 2;
    copy_window = 16;
    for (int r = 0; r < 2; r++) begin
      b = read(lin(8, 0, r), 32);
      b.copy_source = 1'b1;
      b = new_burst(1'b1, lin(8, 0, 32 + r), 32, 6);
      b.copy_target = 1'b1;
      aw_q.push_back(b);
    end
    wait_idle(5);

    // eight tiles a burst, more than a context may pin
    copy_window = 4;
    for (int r = 0; r < 8; r++) begin
      b = read(lin(9, 0, r * 3), 16);
      b.copy_source = 1'b1;
      b = new_burst(1'b1, lin(9, 0, 32 + r * 3), 16, 6);
      b.copy_target = 1'b1;
      aw_q.push_back(b);
    end
    wait_idle(5);
    rready_mode = 0;
    for (int r = 0; r < 2; r++) begin
      void'(read(lin(8, 0, 32 + r), 32));
    end
    for (int r = 0; r < 8; r++) begin
      void'(read(lin(9, 0, 32 + r * 3), 16));
    end
    wait_idle(5);
    maint(1, 1'b1, 0);

    // streams of writes on resident tiles
    row_surface(10, 28'h5200);
    write_stream_rates(10);
    maint(1, 1'b1, 0);
  endtask

  // a fill beside a read stream on one sub-bank completes within 160 cycles
  task automatic stream_fill(int first);
    longint beats_before;
    longint span;
    longint kept;
    while (fill_start.size() == first) @(posedge core_clk);
    beats_before = r_beats_total;
    while (fill_done.size() == first) @(posedge core_clk);
    span = fill_done[first] - fill_start[first] + 1;
    kept = r_beats_total - beats_before;
    $display("fill beside a one-sub-bank read stream: %0d cycles, stream kept %0d beats", span, kept);
    if (span > 160) begin
      fail($sformatf("fill took %0d cycles beside a read stream on one sub-bank", span));
    end
    if (kept * 4 < span * 3) begin
      fail($sformatf("read stream kept only %0d beats in the %0d cycles of a fill", kept, span));
    end
  endtask

  // Bank 0, sub-bank 0 holds x[5] = 0, x[6] = y[1] and y even. A read stream there holds the sub-bank,
  // so the entries of its words leave only at gaps and in their age order.
  task automatic bank0_stream(int d, int x, int y, int reads);
    for (int i = 0; i < reads; i++) begin
      void'(read(lin(d, x, y), 1));
    end
    repeat (20) @(posedge core_clk);
  endtask

  // A refill of the slot of a write that still waits in the last write-merge entry, on a surface 16 tiles
  // wide. A burst along row 0 puts partial words of tiles 10 to 15 into bank 0, behind a read stream on
  // tile 1. The first of them leaves at a gap that the burst makes, and the other five hold entries 0 to
  // 4. The next burst writes a partial word to row 0 of tile 0, which takes entry 5, and then bank 2
  // words of every other tile, so tile 0 is the oldest dirty tile when a write miss needs a slot. The
  // refill's first bank 0 word is the word of entry 5 and must wait for it.
  task automatic refill_behind_entry(int d);
    burst_c b;
    maint(3, 1'b1, 0);
    read_latency = 1;
    write_latency = 1;
    b = write(lin(d, 0, 2), 32, 6, 0);
    wait_idle(5);
    bank0_stream(d, 128, 0, 300);
    b = write(lin(d, 10 * 128, 0), 12, 6, 0);
    for (int n = 0; n < 12; n++) begin
      b.wstrb[n] = (n % 2 == 0) ? 64'h0000_0000_0101_0101 : 64'h0;
    end
    b = write(lin(d, 0, 0), 32, 6, 0);
    for (int n = 0; n < 32; n++) begin
      b.wstrb[n] = (n == 0) ? 64'h0000_0000_0F0F_0F0F : (n % 2 == 1) ? 64'h0000_0000_FFFF_FFFF : 64'h0;
    end
    void'(write(lin(d, 64, 32), 1, 5, 0));
    wait_idle(5);
    read_latency = 8;
    write_latency = 8;
    for (int y = 0; y < 2; y++) begin
      void'(read(lin(d, 0, 32 + y), 2));
      void'(read(lin(d, 0, y), 32));
    end
    wait_idle(5);
  endtask

  // Entry 3 taken again while entry 5 waits, on the surface of refill_behind_entry. A read stream holds
  // bank 0, sub-bank 1. The first burst opens with four beats without strobes, so that its partial words
  // of tiles 5 to 7 in row 1 take entries 0 to 2 after the gaps that both bursts make as they start, and
  // each of them needs two hold gaps to leave. The second burst puts partial words of tiles 14 and 15 in
  // row 0 into entries 3 and 4 on the free sub-bank 0 and a word of tile 0 in row 1 into entry 5. Its beat
  // 6 writes tile 1 in row 1 after entry 3 has drained and before entry 0 has, so it takes entry 3. Entries
  // 5 and 3 then wait together on sub-bank 1 and must be written one at a time, oldest first.
  task automatic entry_reuse_order(int d);
    burst_c b;
    maint(3, 1'b1, 0);
    b = write(lin(d, 0, 2), 32, 6, 0);
    wait_idle(5);
    bank0_stream(d, 9 * 128, 1, 300);
    b = write(lin(d, 5 * 128 - 4 * 64, 1), 9, 6, 0);
    for (int n = 0; n < 9; n++) begin
      b.wstrb[n] = (n >= 4 && n % 2 == 0) ? 64'h0000_0000_0101_0101 : 64'h0;
    end
    b = write(lin(d, 14 * 128, 0), 7, 6, 0);
    for (int n = 0; n < 7; n++) begin
      b.wstrb[n] = (n < 4 && n % 2 == 0) ? 64'h0000_0000_0101_0101 : (n == 4 || n == 6) ? 64'h0000_0000_FFFF_FFFF : 64'h0;
    end
    wait_idle(5);
    void'(read(lin(d, 5 * 128, 1), 5));
    void'(read(lin(d, 14 * 128, 0), 7));
    wait_idle(5);
  endtask

  task automatic test_hazard();
    int first;
    set_desc(10, 28'h6000, 28'h6040, 1, 1, 64, 7);
    set_desc(11, 28'h6032, 28'h6033, 1, 1, 1, 9);

    // a refill waits for the last B of its writeback: victims stay dirty while AW is held, then writebacks
    // go with a slow B while the victims are read again
    read_latency = 2;
    write_latency = 64;
    aw_stall = 1'b1;
    for (int ty = 0; ty < 16; ty++) begin
      write_tile(10, ty, 1);
    end
    while (wr_q.size() + aw_q.size() + w_q.size() != 0 || aw_cur != null) @(posedge core_clk);
    for (int i = 0; i < 8; i++) begin
      void'(write(tile_addr(10, 16 + i), 1, 6, 1));
      read_tile(10, i);
    end
    repeat (100) @(posedge core_clk);
    aw_stall = 1'b0;
    wait_idle(5);
    for (int i = 0; i < 16; i++) begin
      read_tile(10, 24 + i);
      read_tile(10, i);
    end
    wait_idle(5);
    $display("refills requested within 16 cycles of their writeback's last B: %0d", refills_after_b);
    read_latency = 8;
    write_latency = 8;

    // ones overwritten by zeros in every lane, on a resident and on a refilled tile
    for (int ty = 40; ty < 42; ty++) begin
      write_tile(10, ty, 0, 1);
      read_tile(10, ty);
      write_tile(10, ty, 0, 2);
      read_tile(10, ty);
      write_tile(10, ty, 0, 1);
      write_tile(10, ty, 3, 2);
      read_tile(10, ty);
      for (int lane = 0; lane < 64; lane++) begin
        void'(write(lin(10, 64 * (lane % 2) + lane, ty * 32 + lane % 32), 1, 0, 0, 2'b01, 2));
      end
      read_tile(10, ty);
    end
    wait_idle(5);
    write_tile(10, 42, 0, 1);
    wait_idle(5);
    maint(3, 1'b1, 0);
    write_tile(10, 42, 3, 2);
    read_tile(10, 42);
    wait_idle(5);

    // a whole tile through two pitches, then from memory
    write_tile(10, 50, 0);
    wait_idle(5);
    for (int y = 0; y < 32; y++) begin
      void'(read(lin(11, 0, y), 2));
    end
    wait_idle(5);
    maint(3, 1'b1, 0);
    for (int y = 0; y < 32; y++) begin
      void'(read(lin(11, 0, y), 2));
    end
    read_tile(10, 50);
    wait_idle(5);

    // a fill while reads hit one sub-bank every cycle
    maint(3, 1'b1, 0);
    read_tile(10, 0);
    wait_idle(5);
    for (int i = 0; i < 700; i++) begin
      void'(read(lin(10, 0, 0), 1));
    end
    repeat (150) @(posedge core_clk);
    first = fill_done.size();
    void'(write(tile_addr(10, 60), 1, 6, 1));
    stream_fill(first);
    wait_idle(5);
    read_tile(10, 60);
    wait_idle(5);

    // the same with the fill first and the stream starting on top of it
    for (int i = 0; i < 400; i++) begin
      void'(read(lin(10, 32, 1), 1));
    end
    first = fill_done.size();
    void'(write(tile_addr(10, 61), 1, 6, 1));
    stream_fill(first);
    wait_idle(5);

    // a write-merge entry against a refill of its slot
    set_desc(12, 28'h7000, 28'h7020, 16, 16, 2, 11);
    refill_behind_entry(12);

    // two entries of one sub-bank whose age order is set when the younger takes a lower entry
    entry_reuse_order(12);
    maint(1, 1'b1, 0);
  endtask

  // Row pitches that are not powers of two, on tile rows with several low bits set, so that the
  // partial products of ty * row_pitch_tiles overlap and carry. Each beat is read from memory,
  // written, and read back through its own descriptor and through a one-tile descriptor at the
  // tile that the model decodes.
  task automatic odd_pitch_tiles();
    int surface [4] = '{24, 24, 24, 25};
    longint x [4] = '{64, 0, 64, 448};
    longint y [4] = '{7 * 32 + 5, 56 * 32 + 18, 16382 * 32 + 31, 4095 * 32 + 2};
    bit [31:0] addr [4];
    bit [27:0] tile [4];
    set_desc(24, 28'h20000, 28'hCBFD5, 28'h2B, 1, 16384, 7);
    set_desc(25, 28'h30000, 28'h100000, 28'h6D, 4, 4096, 9);
    foreach (addr[k]) begin
      addr[k] = lin(surface[k], x[k], y[k]);
      tile[k] = beat_tile(desc[surface[k]], addr[k]);
    end

    // fills of the decoded tiles only
    track_allocation = 1'b1;
    allowed_tiles.delete();
    foreach (tile[k]) allowed_tiles[longint'(tile[k])] = 1'b1;
    allocation_rule = ", since the scene reaches only the tiles base_tile + ty * row_pitch_tiles + tx of its beats";
    foreach (addr[k]) void'(read(addr[k], 1));
    wait_idle(5);

    // written, then read back through both mappings
    foreach (addr[k]) void'(write(addr[k], 1, 6, 1));
    wait_idle(5);
    foreach (addr[k]) begin
      set_desc(26 + k, tile[k], tile[k] + 28'd1, 1, 1, 1, 7);
      void'(read(addr[k], 1));
      void'(read(lin(26 + k, x[k] % 128, y[k] % 32), 1));
    end

    // tile row 16383 is the limit tile
    void'(read(lin(24, 64, 16383 * 32), 1));
    void'(write(lin(24, 0, 16383 * 32 + 9), 1, 6, 1));
    wait_idle(5);
    track_allocation = 1'b0;
    allocation_rule = "";
  endtask

  task automatic test_bounds();
    int lengths [$];
    bit [31:0] value;
    read_latency = 10;
    write_latency = 10;
    set_desc(12, 28'h7000, 28'h7100, 4, 3, 2, 9);
    set_desc(13, 28'h7000, 28'h7005, 4, 3, 2, 9);
    set_desc(14, 28'h7000, 28'h7100, 4, 3, 2, 9, 1'b1, 1'b0);
    set_desc(15, 28'h7000, 28'h7100, 4, 3, 2, 9, 1'b0, 1'b1);
    set_desc(16, 28'h7200, 28'h7201, 1, 1, 1, 26);
    set_desc(17, 28'h7300, 28'h7310, 1, 1, 16, 7);
    set_desc(18, 28'h7000, 28'h7100, 4, 3, 2, 6);
    set_desc(19, 28'h7000, 28'h7100, 4, 3, 2, 27);

    // edges of the surface, reads and writes, with no allocation outside
    track_allocation = 1'b1;
    for (int ty = 0; ty < 2; ty++) begin
      for (int tx = 0; tx < 3; tx++) begin
        allowed_tiles[longint'(28'h7000 + ty * 4 + tx)] = 1'b1;
      end
    end
    allowed_tiles[longint'(28'h7200)] = 1'b1;
    for (int i = 0; i < 16; i++) begin
      allowed_tiles[longint'(28'h7300 + i)] = 1'b1;
    end
    void'(write(lin(12, 383, 63), 1, 0, 0));
    void'(write(lin(12, 384, 63), 1, 0, 0));
    void'(write(lin(12, 384, 0), 1, 0, 0));
    void'(write(lin(12, 0, 64), 1, 0, 0));
    void'(write(lin(12, 383, 64), 1, 0, 0));
    void'(write(lin(12, 320, 63), 1, 6, 1));
    void'(write(lin(12, 384, 62), 1, 6, 1));
    void'(write(lin(12, 256, 5), 4, 6, 0));
    void'(read(lin(12, 383, 63), 1, 0));
    void'(read(lin(12, 384, 63), 1, 0));
    void'(read(lin(12, 384, 0), 1, 0));
    void'(read(lin(12, 0, 64), 1, 0));
    void'(read(lin(12, 383, 64), 1, 0));
    void'(read(lin(12, 320, 63), 1, 6));
    void'(read(lin(12, 384, 62), 1, 6));
    void'(read(lin(12, 256, 5), 4, 6));
    void'(read(lin(12, 448, 30), 3, 6));

    // limit, DECERR, enables, pitch range
    void'(read(lin(13, 128, 32), 2, 6));
    void'(read(lin(13, 0, 32), 2, 6));
    void'(write(lin(13, 256, 40), 1, 6, 1));
    void'(read(lin(12, 0, 0) | 32'h8000_0000, 2, 6));
    void'(write(lin(12, 0, 0) | 32'h8000_0000, 2, 6, 1));
    void'(read(lin(20, 0, 0), 2, 6));
    void'(write(lin(20, 0, 0), 2, 6, 1));
    void'(write(lin(14, 0, 1), 2, 6, 1));
    void'(read(lin(14, 0, 1), 2, 6));
    void'(read(lin(15, 0, 2), 2, 6));
    void'(write(lin(15, 0, 2), 2, 6, 1));
    void'(read(lin(12, 0, 2), 2, 6));
    void'(read(lin(18, 0, 0), 2, 6));
    void'(write(lin(18, 0, 0), 2, 6, 1));
    void'(read(lin(19, 0, 0), 2, 6));
    void'(write(lin(19, 0, 0), 2, 6, 1));
    void'(write(lin(16, 64, 0), 1, 6, 1));
    void'(read(lin(16, 0, 0), 2, 6));
    void'(read(lin(16, 128, 0), 1, 6));

    // FIXED and WRAP bursts move no data
    void'(write(lin(12, 0, 3), 4, 6, 0, 2'b00));
    void'(write(lin(12, 0, 4), 4, 6, 0, 2'b10));
    void'(read(lin(12, 0, 3), 4, 6, 2'b00));
    void'(read(lin(12, 0, 4), 4, 6, 2'b10));
    void'(read(lin(12, 0, 3), 2, 6));
    void'(read(lin(12, 0, 4), 2, 6));
    wait_idle(5);
    track_allocation = 1'b0;

    odd_pitch_tiles();

    // lengths, sizes and starts inside one 4 KiB page of a 128 B pitch surface
    for (int l = 1; l <= 16; l++) lengths.push_back(l);
    lengths.push_back(31);
    lengths.push_back(32);
    lengths.push_back(33);
    lengths.push_back(63);
    lengths.push_back(64);
    lengths.push_back(65);
    lengths.push_back(127);
    lengths.push_back(128);
    lengths.push_back(129);
    lengths.push_back(255);
    lengths.push_back(256);
    for (int i = 0; i < 24; i++) lengths.push_back(17 + int'($urandom % 240));
    foreach (lengths[i]) begin
      int len = lengths[i];
      int size_max = 6;
      int size;
      int page = int'($urandom % 16);
      int start;
      while ((len << size_max) > 4096) size_max--;
      size = size_max - int'($urandom % (size_max + 1 > 3 ? 3 : size_max + 1));
      start = int'($urandom % (4096 - (len << size) + 1));
      if (($urandom % 2) == 0) start = start & ~((1 << size) - 1);
      void'(write(lin(17, start, page * 32), len, size, int'($urandom % 4)));
      void'(read(lin(17, start & ~63, page * 32), len, size));
      void'(read(lin(17, start, page * 32), len, size));
      throttle(8);
    end

    // 256-beat narrow bursts
    void'(write(lin(17, 0, 5 * 32), 256, 4, 1));
    void'(read(lin(17, 0, 5 * 32), 256, 4));
    void'(write(lin(17, 1000, 6 * 32), 256, 0, 0));
    void'(read(lin(17, 990, 6 * 32), 256, 1));
    void'(read(lin(17, 3, 6 * 32), 256, 2));
    wait_idle(5);
    for (int ty = 0; ty < 16; ty++) begin
      read_tile(17, ty);
    end
    read_surface(12);
    wait_idle(5);
    maint(1, 1'b1, 0);
    reg_read(REG_STATUS, value);
    if (value[9:8] != 0) begin
      fail($sformatf("STATUS %08h shows a memory error with none injected", value));
    end
  endtask

  // An access whose AR or AW handshake comes this many cycles after the R handshake of the failing
  // beat of a fill, or later, misses and starts a new fill. The value is negative because the
  // access looks its tile up a few cycles after its handshake, and the failed fill stops matching
  // by then. One accepted two cycles before the beat may still get SLVERR.
  localparam int REFILL_DELAY = -1;

  // A read miss whose fill fails on one beat, then a write or read of the tile with its handshake
  // placed a number of cycles after that beat's R handshake. An undisturbed fill takes beat n
  // read_latency + 1 + n cycles after its AR.
  task automatic refill_after_failure(int ty, int beat, bit is_write, int delay);
    longint tile = longint'(desc[21].base_tile) + ty;
    int request = fill_ar.size();
    int failure = fill_failed.size();
    int refills = 0;
    longint failed_at;
    longint placed;
    bit [1:0] response;
    burst_c later;
    fill_error_beat[tile] = beat;
    poisoned[tile] = 1'b1;
    void'(read(tile_addr(21, ty), 1));
    while (fill_ar.size() == request) @(posedge core_clk);
    while (cyc < fill_ar[request] + read_latency + beat + delay) @(posedge core_clk);
    poisoned.delete();
    if (is_write) begin
      later = write(lin(21, 64, ty * 32 + 5), 1, 6, 0);
      later.rule = $sformatf(", since an access %0d cycles after a failing fill beat misses and starts a new fill (the interface, Memory port)",
        delay);
    end else begin
      later = read(lin(21, 64, ty * 32 + 5), 1);
    end
    wait_burst(later);
    if (fill_failed.size() == failure) begin
      fail($sformatf("fill of tile %07h did not take its failing beat %0d", tile, beat));
      return;
    end
    failed_at = fill_failed[failure];
    placed = later.t_accept - failed_at;
    response = is_write ? later.bresp_seen : later.rresp_seen;
    for (int i = request + 1; i < fill_order.size(); i++) begin
      if (longint'(fill_order[i]) == tile) refills++;
    end
    $display("%s of a tile accepted %0d cycles after its fill failed on beat %0d: response %0d, %0d new fills",
      is_write ? "write" : "read", placed, beat, response, refills);
    if (placed != delay) begin
      fail($sformatf("%s of tile %07h accepted %0d cycles after its failing fill beat, where the test places it at %0d",
        is_write ? "write" : "read", tile, placed, delay));
    end else if (response != OKAY || refills == 0) begin
      fail($sformatf({"an access whose AR or AW handshake comes %0d or more cycles after the R handshake of the failing ",
        "beat misses and starts a new fill (the interface, Memory port): a %s of tile %07h accepted %0d cycles after ",
        "fill beat %0d failed got response %0d with %0d new fills of the tile"},
        REFILL_DELAY, is_write ? "write" : "read", tile, placed, beat, response, refills));
    end
    wait_idle(5);
    read_tile(21, ty);
    wait_idle(5);
  endtask

  task automatic test_errors();
    read_latency = 40;
    write_latency = 16;
    set_desc(21, 28'h8000, 28'h8020, 1, 1, 32, 7);

    // reads and a write waiting on a failed fill get SLVERR
    fill_error_beat[longint'(28'h8000)] = 50;
    poisoned[longint'(28'h8000)] = 1'b1;
    read_tile(21, 0);
    void'(write(lin(21, 0, 5), 2, 6, 0));
    wait_idle(5);
    poisoned.delete();
    reg_expect(REG_STATUS, 32'h200, 32'h300);
    reg_expect(REG_FILL_ERROR_TILE, 32'h8000);

    // a second failure keeps the first tile, and later reads refill
    fill_error_resp = DECERR;
    fill_error_beat[longint'(28'h8001)] = 0;
    poisoned[longint'(28'h8001)] = 1'b1;
    read_tile(21, 1);
    wait_idle(5);
    poisoned.delete();
    reg_expect(REG_FILL_ERROR_TILE, 32'h8000);
    read_tile(21, 0);
    read_tile(21, 1);
    void'(write(lin(21, 0, 5), 2, 6, 0));
    wait_idle(5);
    read_tile(21, 0);
    wait_idle(5);
    reg_write(REG_STATUS, 32'h200);
    reg_expect(REG_STATUS, 32'h0, 32'h300);
    fill_error_resp = SLVERR;
    fill_error_beat[longint'(28'h8002)] = 127;
    poisoned[longint'(28'h8002)] = 1'b1;
    void'(write(lin(21, 0, 64), 64, 6, 1));
    wait_idle(5);
    poisoned.delete();
    reg_expect(REG_STATUS, 32'h200, 32'h300);
    reg_expect(REG_FILL_ERROR_TILE, 32'h8002);
    read_tile(21, 2);
    wait_idle(5);

    // a writeback error fails the clean and records the tile; writebacks wait until the clean has started
    wb_error_tiles[longint'(28'h8004)] = 1'b1;
    maint_skip[longint'(28'h8004)] = 1'b1;
    aw_stall = 1'b1;
    write_tile(21, 4, 1);
    write_tile(21, 5, 0);
    while (wr_q.size() + aw_q.size() + w_q.size() != 0 || aw_cur != null) @(posedge core_clk);
    fork
      begin
        repeat (400) @(posedge core_clk);
        aw_stall = 1'b0;
      end
    join_none
    maint(1, 1'b0, 21, 1'b1);
    reg_expect(REG_STATUS, 32'h100, 32'h100);
    reg_expect(REG_WB_ERROR_TILE, 32'h8004);
    wb_error_tiles.delete();
    write_tile(21, 6, 1);
    wait_idle(5);
    maint(1, 1'b0, 21, 1'b0);
    reg_expect(REG_WB_ERROR_TILE, 32'h8004);
    reg_write(REG_STATUS, 32'h100);
    reg_expect(REG_STATUS, 32'h200, 32'h300);
    read_tile(21, 5);
    read_tile(21, 6);
    wait_idle(5);

    // Accesses from the first cycle at which a failed fill no longer serves them, and one
    // accepted 40 cycles after the failing first beat, with most of the failed burst still to come
    refill_after_failure(16, 0, 1'b1, 40);
    refill_after_failure(20, 0, 1'b1, REFILL_DELAY);
    refill_after_failure(21, 0, 1'b1, REFILL_DELAY + 1);
    refill_after_failure(22, 0, 1'b0, REFILL_DELAY);
    refill_after_failure(23, 0, 1'b0, REFILL_DELAY + 1);
    refill_after_failure(24, 127, 1'b1, REFILL_DELAY);
    refill_after_failure(25, 127, 1'b1, REFILL_DELAY + 1);
    refill_after_failure(26, 127, 1'b0, REFILL_DELAY);
    refill_after_failure(27, 127, 1'b0, REFILL_DELAY + 1);

    // A failed fill on each slot in turn: 16 resident tiles in an empty directory, then for each a
    // failing miss that replaces the least recently used of them and a good tile that takes the
    // slot once it is free. The slot is freed only after the banks have taken the rest of the
    // failed burst, so the good tile waits 40 cycles after the last R beat.
    set_desc(22, 28'h8100, 28'h8140, 1, 1, 64, 7);
    maint(3, 1'b1, 0);
    for (int ty = 0; ty < 16; ty++) begin
      void'(read(tile_addr(22, ty), 1));
    end
    wait_idle(5);
    for (int i = 0; i < 16; i++) begin
      fill_error_beat[longint'(28'h8110 + i)] = 8 * i;
      poisoned[longint'(28'h8110 + i)] = 1'b1;
      void'(read(tile_addr(22, 16 + i), 1));
      wait_idle(40);
      poisoned.delete();
      void'(read(tile_addr(22, 32 + i), 1));
      wait_idle(5);
    end

    // every slot is free again, so 16 new tiles all stay resident
    for (int ty = 48; ty < 64; ty++) begin
      void'(read(tile_addr(22, ty), 1));
    end
    wait_idle(5);
    resident_rule = {", since a slot whose fill failed becomes invalid once its accesses have completed ",
      "(the specification, Memory errors) and 16 tiles fit in the directory"};
    for (int ty = 48; ty < 64; ty++) begin
      must_hit[longint'(28'h8100 + ty)] = 1'b1;
    end
    for (int ty = 48; ty < 64; ty++) begin
      void'(read(tile_addr(22, ty), 1));
    end
    wait_idle(5);
    must_hit.delete();
    resident_rule = "";
  endtask

  // one packet of another node passes through unchanged
  task automatic ring_forward(bit [55:0] pkt);
    bit got;
    bit [55:0] seen;
    longint t;
    longint t_sent;
    int sent_index = ring_tx_time.size();
    ring_tx_q.push_back(pkt);
    ring_receive(100, got, seen, t);
    t_sent = ring_tx_time[sent_index];
    if (!got) begin
      fail($sformatf("packet %014h for another node was not forwarded", pkt));
    end else begin
      if (seen != pkt) begin
        fail($sformatf("packet %014h forwarded as %014h", pkt, seen));
      end
      if (t - t_sent != 2) begin
        fail($sformatf("packet forwarded %0d ring cycles after it arrived, expected one", t - t_sent - 1));
      end
    end
  endtask

  // Single-beat read hits on tile 0 of a surface, offered back to back until stream_on falls.
  // Every AR reads its descriptor, so the stream competes with register reads for the descriptor
  // read port.
  bit stream_on = 1'b0;
  longint stream_end = 0;

  task automatic hit_stream(int d);
    int n = 0;
    stream_on = 1'b1;
    while (stream_on) begin
      if (ar_q.size() < 4) begin
        void'(read(lin(d, 64 * (n % 2), n % 32), 1));
        n++;
      end
      @(posedge core_clk);
    end
  endtask

  // stream_end is the ring cycle of the last AR handshake
  task automatic stop_stream();
    stream_on = 1'b0;
    while (ar_q.size() != 0 || ar_cur != null) @(posedge core_clk);
    stream_end = ring_cyc;
  endtask

  // A ring access 300 cycles into a stream of 3,000 single-beat hits offered in every cycle over
  // tiles 0 to 7 of descriptor 8. Its answer must not wait for the stream to end.
  localparam int RING_ANSWER_BOUND = 1000;
  bit [31:0] stream_value;

  task automatic ring_in_stream(bit write, bit [15:0] addr, bit [31:0] data, string what);
    burst_c first;
    burst_c last;
    bit got;
    bit [1:0] status;
    longint sent;
    longint latency;
    for (int n = 0; n < 3000; n++) begin
      last = read(lin(8, 64 * (n % 2), (n / 2) % 256), 1);
      if (n == 0) first = last;
    end
    while (!first.accepted) @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    sent = cyc;
    ring_access(write, addr, data, got, status, stream_value, 600);
    latency = cyc - sent;
    $display("%s 300 cycles into a stream of 3000 single-beat hits: answered after %0d core cycles, with %0d reads of the stream still to be accepted",
      what, latency, ar_q.size() + (ar_cur != null ? 1 : 0));
    if (!got) begin
      fail($sformatf("%s in a stream of single-beat hits got no response", what));
    end else if (status != 2'b00) begin
      fail($sformatf("%s in a stream of single-beat hits: status %0d", what, status));
    end else if (latency > RING_ANSWER_BOUND || last.accepted) begin
      fail($sformatf("the node answers each consumed request, and the ring holds one request at a time, so the answer must not wait for a stream on the linear port to end (the interface, Register ring): %s 300 cycles into a stream of 3000 single-beat hits was answered after %0d core cycles (bound %0d), %0s",
        what, latency, RING_ANSWER_BOUND, last.accepted ? "after the stream's last AR" : "before the stream's last AR"));
    end
    wait_idle(5);
  endtask

  // beat k of tiles 0 to 7 of descriptor 8
  function automatic bit [31:0] mix_addr(int k);
    return lin(8, 64 * (k % 2), (k / 2) % 256);
  endfunction

  // A ring access 300 cycles into a stream of single-beat reads and full-strobe single-beat writes
  // on tiles 0 to 7 of descriptor 8. The bursts are queued at once, so each channel is offered as
  // often as offer_pattern allows. Write n lands on beat n and read n takes beat n + 256, so most
  // reads return data of a write whose B has already been seen.
  task automatic ring_in_mix(int reads, int writes, string mix, bit ring_write, bit [15:0] addr, bit [31:0] data,
                             string what);
    burst_c first;
    burst_c last_read;
    burst_c last_write;
    bit got;
    bit [1:0] status;
    bit [31:0] value;
    bit finished;
    longint sent;
    longint latency;
    longint paired_before = paired_handshakes;
    int fills_before = fills_total;
    int d = int'((addr - REG_DESC) >> 5);
    int field = int'(addr[4:2]);
    string stream = reads == 0 ? $sformatf("a stream of %0d single-beat writes", writes)
                  : $sformatf("a stream of %0d single-beat reads and %0d single-beat writes %s", reads, writes, mix);

    for (int n = 0; n < reads || n < writes; n++) begin
      if (n < writes) begin
        last_write = write(mix_addr(n), 1);
        if (n == 0) first = last_write;
      end
      if (n < reads) begin
        last_read = read(mix_addr(n + 256), 1);
        if (n == 0 && writes == 0) first = last_read;
      end
    end
    while (!first.accepted) @(posedge core_clk);
    repeat (300) @(posedge core_clk);

    sent = cyc;
    ring_access(ring_write, addr, data, got, status, value, 600);
    latency = cyc - sent;
    finished = (reads == 0 || last_read.accepted) && (writes == 0 || last_write.accepted);
    $display("%s 300 cycles into %s: answered after %0d core cycles, with %0d reads and %0d writes still to be accepted",
      what, stream, latency, ar_q.size() + (ar_cur != null ? 1 : 0), aw_q.size() + (aw_cur != null ? 1 : 0));
    if (!got) begin
      fail($sformatf("%s in %s got no response", what, stream));
    end else if (status != 2'b00) begin
      fail($sformatf("%s in %s: status %0d", what, stream, status));
    end else if (latency > RING_ANSWER_BOUND || finished) begin
      fail($sformatf("the node answers each consumed request, and the ring holds one request at a time, so the answer must not wait for a stream on the linear port to end (the interface, Register ring): %s 300 cycles into %s was answered after %0d core cycles (bound %0d), %0s",
        what, stream, latency, RING_ANSWER_BOUND, finished ? "after the stream's last address handshake" : "before the stream's last address handshake"));
    end
    if (got && status == 2'b00 && ring_write) begin
      set_desc_register(d, field, data);
    end
    wait_idle(5);
    $display("%s: %0d cycles with AR and AW handshakes together", stream, paired_handshakes - paired_before);

    // register value
    if (got && status == 2'b00 && !ring_write && value != desc_register(d, field)) begin
      fail($sformatf("%s in %s returned %08h, expected %08h", what, stream, value, desc_register(d, field)));
    end
    if (ring_write) begin
      reg_read(addr, value);
      if (value != desc_register(d, field)) begin
        fail($sformatf("%s in %s: the register reads %08h afterwards, expected %08h", what, stream, value,
          desc_register(d, field)));
      end
    end

    // written beats read back
    for (int ty = 0; ty < 8; ty++) begin
      read_tile(8, ty);
    end
    wait_idle(5);
    if (fills_total != fills_before) begin
      fail($sformatf("%s made %0d fills, though its tiles were resident and nothing evicts them", stream,
        fills_total - fills_before));
    end
  endtask

  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] held = 32'h0A5A_1234;
    bit [31:0] other = 32'h0C3C_5678;
    bit got;
    bit [1:0] status;
    bit [55:0] pkt;
    longint t;
    burst_c b;
    read_latency = 10;
    write_latency = 10;

    // register map
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_ID, 32'h1234_5678, 1'b1);
    reg_write(REG_WB_ERROR_TILE, 32'h1, 1'b1);
    reg_write(REG_FILL_ERROR_TILE, 32'h1, 1'b1);
    reg_read(16'h0018, value, 1'b1);
    reg_read(16'h0002, value, 1'b1);
    reg_read(16'h0FFC, value, 1'b1);
    reg_read(16'h1014, value, 1'b1);
    reg_read(16'h101C, value, 1'b1);
    reg_read(16'h1400, value, 1'b1);
    reg_read(16'hFFFC, value, 1'b1);
    reg_write(16'h0018, 32'h1, 1'b1);
    reg_write(16'h1014, 32'h1, 1'b1);
    reg_write(16'h1401, 32'h1, 1'b1);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    for (int field = 0; field < 5; field++) begin
      reg_write(desc_addr(31, field), 32'hFFFF_FFFF);
      reg_expect(desc_addr(31, field), desc_register(31, field));
      reg_write(desc_addr(30, field), 32'hA5C3_5A3C ^ (field << 4));
      reg_expect(desc_addr(30, field), desc_register(30, field));
    end
    reg_expect(desc_addr(31, 4), 32'h0000_071F);
    reg_write(desc_addr(31, 4), 32'h0);
    reg_write(desc_addr(30, 4), 32'h0);
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h1);
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0);

    // packets of other nodes pass unchanged, and so do responses bearing this node's number
    for (int i = 0; i < 3; i++) begin
      int other = (i == 0) ? (node_id ^ 1) : (i == 1) ? (node_id ^ 8) : ((node_id + 3) % 16);
      ring_forward(packet(2, other, REG_ID, 32'h0));
      ring_forward(packet(3, other, REG_ID, ID_VALUE, 0));
      ring_forward(packet(1, other, REG_CONTROL, 32'h1));
      ring_forward(packet(3, other, REG_CONTROL, 32'h1, 0));
    end
    ring_forward(packet(3, node_id, REG_CONTROL, 32'h1, 2));
    reg_expect(REG_CONTROL, 32'h0);

    // two foreign packets with no gap
    ring_tx_q.push_back(packet(2, node_id ^ 2, 16'h0004, 32'h0));
    ring_tx_q.push_back(packet(3, node_id ^ 2, 16'h0004, 32'h0, 0));
    for (int i = 0; i < 2; i++) begin
      ring_receive(100, got, pkt, t);
      if (!got || pkt[53:50] != 4'(node_id ^ 2)) begin
        fail($sformatf("back-to-back packet %0d for another node lost or changed: %014h", i, pkt));
      end
    end

    // a packet arriving while the node sends its response is held and forwarded after it
    for (int gap = 0; gap < 40; gap += 3) begin
      bit seen_response = 1'b0;
      bit seen_forward = 1'b0;
      bit [55:0] foreign = packet(3, node_id ^ 4, 16'(gap), 32'hC0DE_0000 | gap, 0);
      ring_tx_q.push_back(packet(2, node_id, REG_ID, 32'h0));
      repeat (7 + gap) @(posedge ring_clk);
      ring_tx_q.push_back(foreign);
      for (int i = 0; i < 2; i++) begin
        ring_receive(200, got, pkt, t);
        if (!got) begin
          fail($sformatf("packet lost when a foreign packet arrived %0d cycles after a request", gap));
        end else if (pkt == foreign) begin
          seen_forward = 1'b1;
        end else if (pkt == packet(3, node_id, REG_ID, ID_VALUE, 0)) begin
          seen_response = 1'b1;
        end else begin
          fail($sformatf("packet %014h corrupted when a foreign packet arrived %0d cycles after a request", pkt, gap));
        end
      end
      if (!seen_response || !seen_forward) begin
        fail($sformatf("response or forwarded packet missing with a gap of %0d", gap));
      end
    end

    // a ring reset in mid-traffic leaves AXI running, and the next request is answered
    set_desc(0, 28'h9000, 28'h9010, 1, 1, 16, 7);
    for (int i = 0; i < 12; i++) begin
      void'(random_burst(0, i % 2 == 0));
      read_tile(0, i);
    end
    repeat (300) @(posedge core_clk);
    ring_reset(4);
    reg_expect(REG_ID, ID_VALUE);
    wait_idle(5);

    // a descriptor rewritten while a burst uses it
    read_tile(0, 0);
    wait_idle(5);
    rready_mode = 1;
    rready_pct = 10;
    b = read(lin(0, 0, 0), 256, 4);
    while (!b.accepted) @(posedge core_clk);
    reg_write(desc_addr(0, 0), 32'h9008);
    reg_write(desc_addr(0, 4), {21'd0, 1'b1, 1'b0, 1'b1, 3'd0, 5'd7});
    wait_burst(b);
    rready_mode = 0;
    void'(read(lin(0, 0, 0), 4));
    reg_write(desc_addr(0, 4), {21'd0, 1'b1, 1'b1, 1'b1, 3'd0, 5'd7});
    void'(read(lin(0, 0, 0), 4));
    wait_idle(5);

    // core reset at each phase of a ring read
    for (int k = 0; k < 36; k++) begin
      bit done = 1'b0;
      bit [1:0] rstatus;
      bit [31:0] rdata;
      bit rgot;
      reg_write(desc_addr(3, 4), {21'd0, 1'b1, 1'b1, 1'b1, 3'd0, 5'd7});
      @(posedge ring_clk);
      fork
        begin
          ring_access(1'b0, desc_addr(3, 4), 32'h0, rgot, rstatus, rdata, 600);
          done = 1'b1;
        end
      join_none
      #(7.0 * k + 0.3);
      master_hold_until = 64'h7FFF_FFFF_FFFF;
      core_async_low = 1'b1;
      #(400.0);
      milkfish_ref_pkg::core_reset();
      core_async_low = 1'b0;
      master_hold_until = 0;
      while (!done) @(posedge ring_clk);
      if (!rgot) begin
        fail($sformatf("no response to a ring read cut by a core reset %0d ns in", 7 * k));
      end else if (rstatus == 2'b00 && rdata[8] != 1'b1) begin
        fail($sformatf("ring read cut by a core reset %0d ns in returned OKAY with cleared data %08h", 7 * k, rdata));
      end
      repeat (4) @(posedge ring_clk);
    end
    reg_expect(desc_addr(3, 4), {21'd0, 1'b1, 1'b1, 1'b0, 3'd0, 5'd7});

    // during a core reset the node forwards, and answers its own requests with an error
    master_hold_until = 64'h7FFF_FFFF_FFFF;
    core_async_low = 1'b1;
    repeat (10) @(posedge ring_clk);
    ring_forward(packet(2, node_id ^ 5, REG_ID, 32'h0));
    ring_forward(packet(3, node_id ^ 5, REG_ID, ID_VALUE, 0));
    reg_read(REG_ID, value, 1'b1);
    reg_write(REG_CONTROL, 32'h1, 1'b1);
    milkfish_ref_pkg::core_reset();
    core_async_low = 1'b0;
    master_hold_until = 0;
    repeat (4) @(posedge ring_clk);
    reg_expect(REG_CONTROL, 32'h0);

    // ring reset at each phase of a ring write
    for (int k = 0; k < 36; k++) begin
      bit [31:0] old_value = 32'h0123_4000 + k;
      bit [31:0] new_value = 32'h0ABC_8000 + k;
      bit responded = 1'b0;
      bit [31:0] first_read;
      reg_write(desc_addr(2, 0), old_value);
      @(posedge ring_clk);
      ring_tx_q.push_back(packet(1, node_id, desc_addr(2, 0), new_value));
      fork
        begin
          #(7.0 * k + 0.7);
          ring_async_low = 1'b1;
          ring_bench_reset = 1'b1;
          ring_release_at = 64'h7FFF_FFFF_FFFF;
        end
      join_none
      while (ring_rst_n === 1'b1) begin
        @(posedge ring_clk);
        if (ring_rx_q.size() > 0) begin
          pkt = ring_rx_q.pop_front();
          void'(ring_rx_time.pop_front());
          if (pkt[49:48] == 2'b00 && pkt[31:0] == new_value) begin
            responded = 1'b1;
          end else begin
            fail($sformatf("unexpected packet %014h before a ring reset", pkt));
          end
        end
      end
      repeat (3) @(posedge ring_clk);
      ring_release();
      reg_read(desc_addr(2, 0), first_read);
      if (first_read != old_value && first_read != new_value) begin
        fail($sformatf("DESC_BASE %08h after a ring reset cut its write, expected %08h or %08h",
          first_read, old_value, new_value));
      end
      if (responded && first_read != new_value) begin
        fail("ring write answered OKAY before a ring reset is not in the register");
      end
      reg_expect(desc_addr(2, 0), first_read);
      set_desc_register(2, 0, first_read);
    end

    // register accesses that need the descriptor port, in a stream of single-beat hits
    set_desc(8, 28'h9400, 28'h9410, 1, 1, 16, 7);
    reg_write(desc_addr(9, 1), held);
    reg_write(desc_addr(10, 2), other);
    for (int ty = 0; ty < 8; ty++) begin
      read_tile(8, ty);
    end
    wait_idle(5);
    maint(1, 1'b1, 0);
    ring_in_stream(1'b0, desc_addr(0, 0), 32'h0, "read of DESC_BASE of descriptor 0");
    if (stream_value != desc_register(0, 0)) begin
      fail($sformatf("DESC_BASE of descriptor 0 read %08h in a stream of hits, expected %08h", stream_value,
        desc_register(0, 0)));
    end
    ring_in_stream(1'b1, REG_MAINT, maint_value(1, 1'b0, 8), "MAINT write of a clean of descriptor 8");
    maint_wait(1, 1'b0, 8);
    ring_in_stream(1'b1, REG_MAINT, maint_value(1, 1'b1, 0), "MAINT write of a clean of all tiles");
    maint_wait(1, 1'b1, 0);

    // Ring resets cut a descriptor read sent into a stream of hits. The core finishes the cut
    // read without a response, so the first request after the release must be answered with its
    // own data and never with the cut read's. Even steps read REG_ID next and odd steps another
    // descriptor field, and the last step writes.
    for (int k = 0; k < 7; k++) begin
      real cut_ns = 6.3 + 7.0 * k;
      bit write_next = k == 6;
      bit [15:0] next_addr = (k % 2 == 0 && !write_next) ? REG_ID : desc_addr(10, 2);
      bit [31:0] next_value = write_next ? 32'h0E1E_9ABC : (k % 2 == 0) ? ID_VALUE : other;
      longint answered;
      fork
        hit_stream(8);
      join_none
      repeat (20) @(posedge core_clk);
      @(posedge ring_clk);
      #1;
      ring_tx_q.push_back(packet(2, node_id, desc_addr(9, 1), 32'h0));

      // the request rises at the node 70 ns after the first byte leaves
      @(posedge ring_clk);
      #(70.0 + cut_ns);
      if (ring_rx_q.size() != 0) begin
        fail($sformatf("descriptor read answered within %0.1f ns of its request, before the ring reset", cut_ns));
      end
      ring_async_low = 1'b1;
      ring_bench_reset = 1'b1;
      ring_release_at = 64'h7FFF_FFFF_FFFF;
      repeat (3) @(posedge ring_clk);
      ring_release();

      // first request, sent while the stream still holds the port
      fork
        begin
          repeat (30) @(posedge ring_clk);
          stop_stream();
        end
      join_none
      ring_access(write_next, next_addr, next_value, got, status, value, 200);
      answered = ring_cyc;
      wait_idle(5);
      if (!got) begin
        fail($sformatf("no response to the %s of %04h after a ring reset %0.1f ns into a descriptor read",
          write_next ? string'("write") : string'("read"), next_addr, cut_ns));
      end else if (status != 2'b00) begin
        fail($sformatf("%s of %04h after a ring reset %0.1f ns into a descriptor read: status %0d",
          write_next ? string'("write") : string'("read"), next_addr, cut_ns, status));
      end else if (!write_next && value == held) begin
        fail($sformatf("read of %04h after a ring reset %0.1f ns into a descriptor read returned %08h, the cut read's value",
          next_addr, cut_ns, value));
      end else if (!write_next && value != next_value) begin
        fail($sformatf("read of %04h after a ring reset %0.1f ns into a descriptor read returned %08h, expected %08h",
          next_addr, cut_ns, value, next_value));
      end
      if (write_next) begin
        reg_read(next_addr, value);
        if (value != next_value) begin
          fail($sformatf("write of %08h to %04h after a ring reset %0.1f ns into a descriptor read was lost, the register reads %08h",
            next_value, next_addr, cut_ns, value));
        end
        set_desc_register(10, 2, value);
      end
      $display("ring reset %0.1f ns into a descriptor read: %s of %04h answered at ring cycle %0d, the stream's last AR at %0d",
        cut_ns, write_next ? string'("write") : string'("read"), next_addr, answered, stream_end);
      repeat (20) @(posedge ring_clk);
      if (ring_rx_q.size() != 0) begin
        fail($sformatf("packet %014h after a ring reset %0.1f ns into a descriptor read, which no request asked for",
          ring_rx_q[0], cut_ns));
      end
    end
    reg_expect(REG_ID, ID_VALUE);

    // Descriptor accesses in mixed streams. The stream uses descriptor 8 and the ring accesses
    // others, so the check is on the answer time and the values alone.
    ring_in_mix(1500, 1500, "offered together", 1'b0, desc_addr(0, 0), 32'h0, "read of DESC_BASE of descriptor 0");
    ring_in_mix(1500, 1500, "offered together", 1'b1, desc_addr(11, 0), 32'h0123_4567,
      "write of DESC_BASE of descriptor 11");
    offer_pattern = 1;
    ring_in_mix(1500, 1500, "offered in alternate cycles", 1'b0, desc_addr(9, 1), 32'h0,
      "read of DESC_LIMIT of descriptor 9");
    ring_in_mix(1500, 1500, "offered in alternate cycles", 1'b1, desc_addr(11, 1), 32'h0765_4321,
      "write of DESC_LIMIT of descriptor 11");
    offer_pattern = 2;
    ring_in_mix(1500, 1500, "raised together in every other cycle", 1'b0, desc_addr(0, 2), 32'h0,
      "read of DESC_ROW_PITCH of descriptor 0");
    ring_in_mix(1500, 1500, "raised together in every other cycle", 1'b1, desc_addr(11, 2), 32'h0ACE_0123,
      "write of DESC_ROW_PITCH of descriptor 11");
    offer_pattern = 0;
    ring_in_mix(0, 2500, "", 1'b0, desc_addr(10, 2), 32'h0, "read of DESC_ROW_PITCH of descriptor 10");
    ring_in_mix(0, 2500, "", 1'b1, desc_addr(11, 3), 32'h0030_0050, "write of DESC_SIZE of descriptor 11");
  endtask

  task automatic revalidate(int d);
    reg_write(desc_addr(d, 4), {21'd0, desc[d].write_enable, desc[d].read_enable, 1'b1, 3'd0, desc[d].pitch_log2});
  endtask

  task automatic test_reset();
    bit [31:0] value;
    burst_c early_read;
    burst_c early_write;
    read_latency = 20;
    write_latency = 20;
    set_desc(0, 28'hA000, 28'hA040, 1, 1, 64, 7);
    set_desc(1, 28'hA100, 28'hA110, 2, 2, 8, 8);

    // quiesce completes accepted bursts and stops new ones
    reg_expect(REG_STATUS, 32'h0, 32'h8);
    for (int i = 0; i < 30; i++) begin
      void'(random_burst(i % 2, i % 3 == 0));
      read_tile(0, i);
    end
    repeat (200) @(posedge core_clk);
    reg_write(REG_CONTROL, 32'h1);
    accept_forbidden = 1'b1;
    do begin
      reg_read(REG_STATUS, value);
    end while (!value[3] && cyc < cycle_limit - 1000);
    if (rd_q.size() != 0 || wr_q.size() != 0 || mem_outstanding() != 0) begin
      fail($sformatf("quiesced with %0d reads, %0d writes and %0d memory bursts outstanding",
        rd_q.size(), wr_q.size(), mem_outstanding()));
    end
    repeat (300) @(posedge core_clk);
    reg_expect(REG_STATUS, 32'h8, 32'h8);
    accept_forbidden = 1'b0;
    reg_write(REG_CONTROL, 32'h0);
    wait_idle(5);
    reg_expect(REG_STATUS, 32'h0, 32'h8);

    // quiesce, then a core reset with the waiting requests presented through it
    for (int i = 0; i < 20; i++) begin
      void'(random_burst(i % 2, i % 2 == 0));
    end
    repeat (100) @(posedge core_clk);
    reg_write(REG_CONTROL, 32'h1);
    accept_forbidden = 1'b1;
    do begin
      reg_read(REG_STATUS, value);
    end while (!value[3] && cyc < cycle_limit - 1000);
    void'(read(lin(0, 0, 0), 2));
    void'(write(lin(0, 0, 1), 2, 6, 1));
    repeat (20) @(posedge core_clk);
    accept_forbidden = 1'b0;
    core_reset(8, 1'b0);
    wait_idle(5);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(desc_addr(0, 0), 32'hA000);
    reg_expect(desc_addr(0, 4), 32'h0000_0607);
    revalidate(0);
    revalidate(1);
    read_surface(1);
    for (int ty = 0; ty < 8; ty++) read_tile(0, ty);
    wait_idle(5);

    // Core resets in mid-traffic on all three ports. In even rounds the AXI models are reset
    // with the core, and in odd rounds they keep every channel offered through the reset.
    for (int k = 0; k < 5; k++) begin
      bit offered = k % 2 == 1;
      bit rdone = 1'b0;
      bit rgot;
      bit [1:0] rstatus;
      bit [31:0] rdata;
      burst_c first_read;
      burst_c first_write;
      for (int i = 0; i < 24; i++) begin
        void'(random_burst(i % 2, i % 2 == 1));
        if (i % 4 == 0) read_tile(0, 8 * k + i / 4);
      end
      repeat (100 + 97 * k) @(posedge core_clk);
      fork
        begin
          ring_access(1'b0, desc_addr(1, 4), 32'h0, rgot, rstatus, rdata, 600);
          rdone = 1'b1;
        end
      join_none
      repeat (38 * k) @(posedge core_clk);
      if (rd_q.size() + wr_q.size() == 0 || mem_outstanding() == 0 || rdone) begin
        fail($sformatf("core reset %0d met no traffic on some port: %0d bursts, %0d memory transfers, ring read %s",
          k, rd_q.size() + wr_q.size(), mem_outstanding(), rdone ? "answered" : "pending"));
      end
      core_reset_assert(offered, 0.1 + 0.2 * k);
      if (offered) begin
        void'(read(lin(0, 64, 2), 1));
        void'(write(lin(1, 0, 2), 1, 6, 1));
      end

      // the node answers the cut read, forwards, and refuses requests while the core is in reset
      while (!rdone) @(posedge ring_clk);
      if (!rgot) begin
        fail("no ring response to a read cut by a core reset");
      end else if (rstatus == 2'b00 && rdata[8] != 1'b1) begin
        fail($sformatf("ring read cut by a core reset returned OKAY with cleared data %08h", rdata));
      end
      ring_forward(packet(2, node_id ^ 9, REG_CONTROL, 32'h0));
      reg_write(REG_CONTROL, 32'h1, 1'b1);

      // the first accesses come in the first cycle in which the port may take them
      if (offered) begin
        if (s_axi_arvalid !== 1'b1 || s_axi_awvalid !== 1'b1 || s_axi_wvalid !== 1'b1) begin
          fail($sformatf("core reset %0d: AR, AW and W were not all offered through the reset", k));
        end
        first_read = ar_cur;
        first_write = aw_cur;
      end
      core_reset_release(offered);
      if (!offered) begin
        first_read = read(lin(0, 64, 2), 1);
        first_write = write(lin(1, 0, 2), 1, 6, 1);
      end
      repeat (2) @(posedge core_clk);
      reg_expect(desc_addr(0, 0), 32'hA000);
      reg_expect(REG_CONTROL, 32'h0);
      wait_idle(5);
      if (first_read != null && first_write != null) begin
        $display("core reset %0d: first AR taken %0d and first AW %0d edges after the release edge (4 at the earliest)",
          k, first_read.t_accept - core_release_cyc, first_write.t_accept - core_release_cyc);
      end
      revalidate(0);
      revalidate(1);
      for (int ty = 0; ty < 4; ty++) read_tile(0, 8 * k + ty);
      read_surface(1);
      wait_idle(5);
    end

    // Ring resets in mid-traffic, each cutting a ring write at another phase. The controller
    // goes on sending through the reset, and what it sends then must be dropped.
    for (int k = 0; k < 5; k++) begin
      bit [31:0] old_value = 32'h0155_0000 + k;
      bit [31:0] new_value = 32'h02AA_0000 + k;
      bit [31:0] kept = 32'h0033_0000 + k;
      bit responded = 1'b0;
      bit [55:0] pkt;
      longint linear_before;
      longint memory_before;
      longint sent;
      int sent_index;
      reg_write(desc_addr(5, 0), old_value);
      reg_write(desc_addr(5, 1), kept);
      for (int i = 0; i < 16; i++) begin
        void'(random_burst(i % 2, i % 2 == 1));
        if (i % 4 == 0) read_tile(0, 40 + 5 * k + i / 4);
      end
      repeat (150) @(posedge core_clk);
      @(posedge ring_clk);
      sent_index = ring_tx_time.size();
      ring_tx_q.push_back(packet(1, node_id, desc_addr(5, 0), new_value));
      #(35.0 * k + 0.7);
      if (rd_q.size() + wr_q.size() == 0 || mem_outstanding() == 0) begin
        fail($sformatf("ring reset %0d met no AXI traffic: %0d bursts, %0d memory transfers",
          k, rd_q.size() + wr_q.size(), mem_outstanding()));
      end
      ring_async_low = 1'b1;
      ring_reset_want = 1'b1;
      ring_bench_reset = 1'b1;
      ring_offer = 1'b1;
      linear_before = linear_handshakes;
      memory_before = memory_handshakes;

      // a foreign packet and a request for this node, both wholly inside the reset
      ring_tx_q.push_back(packet(2, node_id ^ 3, REG_ID, 32'h0));
      ring_tx_q.push_back(packet(1, node_id, desc_addr(5, 1), ~kept));
      do begin
        @(posedge ring_clk);
      end while (ring_tx_q.size() > 0 || ring_tx_byte >= 0);
      ring_release_at = 64'h7FFF_FFFF_FFFF;
      repeat (2) @(posedge ring_clk);
      if (linear_handshakes == linear_before || memory_handshakes == memory_before) begin
        fail($sformatf("ring reset %0d: %0d linear and %0d memory handshakes during the reset", k,
          linear_handshakes - linear_before, memory_handshakes - memory_before));
      end
      while (ring_rx_q.size() > 0) begin
        pkt = ring_rx_q.pop_front();
        void'(ring_rx_time.pop_front());
        if (pkt == packet(3, node_id, desc_addr(5, 0), new_value, 0)) begin
          responded = 1'b1;
        end else begin
          fail($sformatf("unexpected packet %014h before ring reset %0d", pkt, k));
        end
      end
      sent = ring_tx_time[sent_index];
      ring_offer = 1'b0;
      ring_release();

      // first request in the first cycle after the synchronized ring reset ends
      void'(read(lin(1, 0, 5), 2));
      void'(write(lin(1, 128, 5), 2, 6, 1));
      reg_read(desc_addr(5, 1), value);
      if (value != kept) begin
        fail($sformatf("DESC_LIMIT of descriptor 5 is %08h after a write sent during ring reset %0d, expected %08h",
          value, k, kept));
      end
      reg_read(desc_addr(5, 0), value);
      if (value != old_value && value != new_value) begin
        fail($sformatf("DESC_BASE %08h after ring reset %0d cut its write, expected %08h or %08h",
          value, k, old_value, new_value));
      end
      if (responded && value != new_value) begin
        fail($sformatf("ring write answered OKAY before ring reset %0d is not in the register", k));
      end
      if (ring_low_first <= sent + 7 && value != old_value) begin
        fail($sformatf("ring write whose last byte met ring reset %0d changed the register", k));
      end
      $display("ring reset %0d: pin low %0d ring edges after the cut write's first byte, %s, %s", k,
        ring_low_first - sent - 1, responded ? string'("response received") : string'("no response"),
        value == new_value ? string'("register written") : string'("register unchanged"));
      set_desc_register(5, 0, value);
      repeat (30) @(posedge ring_clk);
      if (ring_rx_q.size() != 0) begin
        fail($sformatf("packet %014h after ring reset %0d, which no request asked for", ring_rx_q[0], k));
      end
      wait_idle(5);
    end

    // a quiesced port accepts nothing until quiesce is cleared
    reg_write(REG_CONTROL, 32'h1);
    accept_forbidden = 1'b1;
    do begin
      reg_read(REG_STATUS, value);
    end while (!value[3] && cyc < cycle_limit - 1000);
    early_read = read(lin(0, 0, 3), 2);
    early_write = write(lin(0, 0, 4), 2, 6, 1);
    repeat (300) @(posedge core_clk);
    accept_forbidden = 1'b0;
    reg_write(REG_CONTROL, 32'h0);
    wait_idle(5);
    maint(1, 1'b1, 0);
  endtask

  task automatic test_random();
    int ops = 600;
    void'($value$plusargs("ops=%d", ops));
    set_desc(5, 28'hB200, 28'hB208, 4, 4, 2, 11);
    set_desc(0, 28'hB000, 28'hB008, 2, 2, 4, 8);
    set_desc(1, 28'hB000, 28'hB008, 2, 2, 4, 9);
    set_desc(2, 28'hB000, 28'hB008, 2, 1, 4, 7);
    set_desc(3, 28'hB100, 28'hB108, 4, 4, 2, 10);
    set_desc(4, 28'hB001, 28'hB008, 2, 1, 4, 7);
    latency_random = 1'b1;
    interleave = seed % 2 == 1;
    mem_ready_pct = 60 + int'($urandom % 40);
    r_gap_pct = int'($urandom % 20);
    rready_mode = 1;
    rready_pct = 50 + int'($urandom % 50);
    bready_pct = 50 + int'($urandom % 50);
    gap_pct = int'($urandom % 30);
    for (int i = 0; i < ops; i++) begin
      int d = int'($urandom % 6);
      int pick = int'($urandom % 100);
      if (pick < 46) begin
        void'(random_burst(d, 1'b0));
      end else if (pick < 94) begin
        void'(random_burst(d, 1'b1));
      end else if (pick < 97) begin
        maint(1, $urandom % 2 == 0, d, 1'b0, 1'b0);
      end else begin
        int op = 1 + int'($urandom % 3);
        bit all = $urandom % 3 == 0;
        wait_idle(2);
        maint(op, all, d);
      end
      throttle(10);
    end
    wait_idle(5);
    maint(1, 1'b1, 0);
    maint(2, 1'b1, 0);
    rready_mode = 0;
    read_surface(0);
    read_surface(3);
    read_surface(5);
    wait_idle(5);
  endtask

  // partial writes wait behind a read stream on their own sub-bank, and reads of the same words follow their B
  task automatic forward_round(int d, int ty, int x6, int low, int size);
    int words [4];
    int lanes = 64 >> size;
    for (int k = 0; k < 4; k++) begin
      words[k] = ty * 32 + low + 4 * k;
    end
    for (int i = 0; i < 200; i++) begin
      void'(read(lin(d, x6 * 64, words[i % 4]), 1));
    end
    repeat (20) @(posedge core_clk);
    for (int k = 0; k < 4; k++) begin
      void'(write(lin(d, x6 * 64 + (k % lanes) * (1 << size), words[k]), 1, size, 1));
    end
    repeat (40) @(posedge core_clk);
    for (int k = 3; k >= 0; k--) begin
      void'(write(lin(d, x6 * 64 + ((k + 1) % lanes) * (1 << size), words[k]), 1, size, 3));
    end
    repeat (30) @(posedge core_clk);
    for (int k = 0; k < 8; k++) begin
      void'(write(lin(d, x6 * 64 + ((k + 2) % lanes) * (1 << size), words[(k * 3) % 4]), 1, size, 1));
    end
    wait_idle(5);
  endtask

  // A drain behind reads on its sub-bank loses 4 cycles in a row before the bank pulses bank_hold.
  // The pulse leaves a register, and the gap that the top makes then passes its request register
  // and the bank's input register, so two more reads reach the sub-bank and hold gaps in the
  // stream are at least 6 beats apart. Idle cycles in a row count as one gap.
  localparam int HOLD_SPACING = 6;

  task automatic watch_start();
    gap_beats.delete();
    watch_gaps = 1'b1;
  endtask

  task automatic watch_end(string where);
    int run = 1;
    int gaps = 0;
    int shortest = -1;
    longint shortest_at = 0;
    watch_gaps = 1'b0;
    for (int i = 1; i < gap_beats.size(); i++) begin
      if (gap_beats[i] == gap_beats[i - 1] + 1) begin
        run++;
      end else begin
        if (gaps > 0 && (shortest < 0 || run < shortest)) begin
          shortest = run;
          shortest_at = gap_beats[i - 1];
        end
        gaps++;
        run = 1;
      end
    end
    $display("%s: %0d gaps in %0d beats, fewest beats between two gaps %0d", where, gaps, gap_beats.size(), shortest);
    if (shortest < 0) begin
      fail($sformatf("%s: the read stream showed no two hold gaps", where));
    end else if (shortest < HOLD_SPACING) begin
      fail($sformatf("%s: only %0d beats between two gaps of the read stream, ending at cycle %0d", where,
        shortest, shortest_at));
    end
  endtask

  // Partial writes to the low half of a beat reach bank 0 alone, so while they wait behind a read
  // stream on their sub-bank every gap in the stream is one of bank 0's. Their AWs take the address
  // generator from the single-beat reads for a cycle each, so the watch starts after those gaps.
  task automatic hold_round(int d, int ty, int low);
    int words [4];
    burst_c last;
    for (int k = 0; k < 4; k++) begin
      words[k] = ty * 32 + low + 4 * k;
    end
    for (int i = 0; i < 320; i++) begin
      void'(read(lin(d, 0, words[i % 4]), 1));
    end
    for (int batch = 0; batch < 2; batch++) begin
      repeat (20) @(posedge core_clk);
      for (int k = 0; k < 4; k++) begin
        last = write(lin(d, 0, words[k]), 1, 5, 1);
      end
      while (!last.accepted) @(posedge core_clk);
      repeat (24) @(posedge core_clk);
      watch_start();
      repeat (70) @(posedge core_clk);
      watch_end($sformatf("partial writes in bank 0 behind reads of tile %0d, rows %0d mod 4, batch %0d", ty, low,
        batch));
    end
    wait_idle(5);
  endtask

  // A write burst along a row of a wide surface sends each bank of a pair one word every second cycle,
  // all on one sub-bank. Behind a read stream on that sub-bank, which lets a drain through only at a
  // hold gap, its partial words fill all six write-merge entries of both banks before the first one
  // is written. The burst is read back once its B has returned.
  task automatic depth_round(int d, int x, int y);
    for (int i = 0; i < 120; i++) begin
      void'(read(lin(d, x, y), 1));
    end
    repeat (20) @(posedge core_clk);
    void'(write(lin(d, 128, y), 16, 6, 4));
    wait_idle(5);
    void'(read(lin(d, 128, y), 16));
    wait_idle(5);
  endtask

  task automatic test_forward();
    set_desc(22, 28'hC000, 28'hC040, 1, 1, 64, 7);
    read_latency = 8;
    write_latency = 8;
    for (int ty = 0; ty < 2; ty++) begin
      read_tile(22, ty);
    end
    wait_idle(5);

    // every bank pair, sub-bank and lane, full beats then single lanes
    for (int ty = 0; ty < 2; ty++) begin
      for (int x6 = 0; x6 < 2; x6++) begin
        for (int low = 0; low < 4; low++) begin
          forward_round(22, ty, x6, low, 6);
        end
      end
    end
    for (int x6 = 0; x6 < 2; x6++) begin
      for (int low = 0; low < 4; low++) begin
        forward_round(22, 1, x6, low, 3);
      end
    end

    // hold gaps of one bank, on each sub-bank
    for (int low = 0; low < 2; low++) begin
      hold_round(22, 0, low);
    end

    // every write-merge entry in use, on each bank and sub-bank
    set_desc(23, 28'hC100, 28'hC120, 32, 32, 1, 12);
    for (int tx = 0; tx < 9; tx++) begin
      void'(read(lin(23, tx * 128, 0), 1));
    end
    wait_idle(5);
    for (int x = 0; x < 128; x += 64) begin
      for (int y = 0; y < 4; y++) begin
        depth_round(23, x, y);
      end
    end

    maint(1, 1'b1, 0);
  endtask

  // replacement order, clean victims, quiesce during maintenance, channel arbitration and descriptor reset
  task automatic test_policy();
    bit [27:0] resident [16];
    int next_tile = 16;
    int order [$];
    int fills_before;
    int polls;
    int busy_seen = 0;
    burst_c b;
    burst_c last_write;
    bit [31:0] value;
    set_desc(23, 28'hD000, 28'hD100, 1, 1, 256, 7);
    set_desc(24, 28'hD200, 28'hD210, 1, 1, 16, 7);
    read_latency = 8;
    write_latency = 8;
    maint(2, 1'b1, 0);
    for (int i = 0; i < 16; i++) begin
      resident[i] = 28'(i);
      b = read(tile_addr(23, i), 1);
      wait_burst(b);
    end

    // each slot in turn is made least recently used by reads, then by writes and a clean
    for (int r = 0; r < 32; r++) begin
      int p = r % 16;
      bit by_write = r >= 16;
      order.delete();
      for (int i = 0; i < 16; i++) begin
        if (i != p) order.push_back(i);
      end
      order.shuffle();
      order.push_front(p);
      foreach (resident[i]) begin
        must_hit[longint'(28'hD000 + resident[i])] = 1'b1;
      end
      foreach (order[i]) begin
        if (by_write) begin
          b = write(tile_addr(23, int'(resident[order[i]])) + 32'(64 * (r % 64)), 1, 6, 1);
        end else begin
          b = read(tile_addr(23, int'(resident[order[i]])), 1);
        end
        wait_burst(b);
      end
      if (by_write) begin
        maint(1, 1'b1, 0);
      end
      must_hit.delete(longint'(28'hD000 + resident[p]));
      fills_before = fills_total;
      b = read(tile_addr(23, next_tile), 1);
      wait_burst(b);
      if (fills_total != fills_before + 1) begin
        fail($sformatf("miss on tile %07h made %0d fills", 28'hD000 + next_tile, fills_total - fills_before));
      end
      resident[p] = 28'(next_tile);
      next_tile++;
    end
    foreach (resident[i]) begin
      void'(read(tile_addr(23, int'(resident[i])), 1));
    end
    wait_idle(5);

    // misses that wait for a free fill engine take the oldest clean tiles and leave the dirty one, whose
    // failed writeback keeps it out of early cleaning
    foreach (resident[i]) begin
      must_hit[longint'(28'hD000 + resident[i])] = 1'b1;
      b = read(tile_addr(23, int'(resident[i])), 1);
      wait_burst(b);
    end
    b = write(tile_addr(23, int'(resident[15])), 64, 6, 0);
    wait_burst(b);
    wb_error_tiles[longint'(28'hD000 + resident[15])] = 1'b1;
    maint_skip[longint'(28'hD000 + resident[15])] = 1'b1;
    maint(1, 1'b1, 0, 1'b1);
    wb_error_tiles.delete();
    maint_skip.delete();
    reg_write(REG_STATUS, 32'h100);
    read_latency = 300;
    for (int i = 0; i < 5; i++) begin
      must_hit.delete(longint'(28'hD000 + resident[i]));
      void'(read(tile_addr(23, next_tile + i), 1));
    end
    wait_idle(5);
    read_latency = 8;
    for (int i = 5; i < 16; i++) begin
      void'(read(tile_addr(23, int'(resident[i])), 2));
    end
    wait_idle(5);
    must_hit.delete();
    maint(1, 1'b1, 0);

    // a failed fill in each slot in turn: the next free slot takes the failing tile, then a good one
    maint(2, 1'b1, 0);
    for (int i = 0; i < 16; i++) begin
      fill_error_beat[longint'(28'hD0C0 + i)] = 5 * i;
      poisoned[longint'(28'hD0C0 + i)] = 1'b1;
      b = read(tile_addr(23, 192 + i), 2);
      wait_burst(b);
      poisoned.delete();
      b = read(tile_addr(23, 208 + i), 1);
      wait_burst(b);
    end
    reg_write(REG_STATUS, 32'h200);
    for (int i = 0; i < 16; i++) begin
      void'(read(tile_addr(23, 192 + i), 1));
    end
    wait_idle(5);

    // quiesced waits for the end of a maintenance operation
    for (int i = 0; i < 16; i++) begin
      void'(read(tile_addr(23, 64 + i), 1));
    end
    wait_idle(5);
    reg_write(REG_CONTROL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (!value[3] && polls < 400);
    if (!value[3]) begin
      fail("quiesced not set on an idle aperture");
    end
    reg_write(REG_MAINT, {11'd0, 5'd23, 7'd0, 1'b1, 6'd0, 2'd2});
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      if (value[0]) busy_seen++;
      if (value[0] && value[3]) begin
        fail($sformatf("STATUS %08h: quiesced with maintenance in progress", value));
      end
      polls++;
    end while (!value[1] && polls < 400);
    invalidate(1'b0, 23);
    $display("invalidate while quiesced: maint_busy read %0d times", busy_seen);
    if (!value[3]) begin
      fail($sformatf("STATUS %08h: quiesced not set after the maintenance operation ended", value));
    end
    reg_write(REG_CONTROL, 32'h0);

    // a read among a stream of writes is answered before the stream ends, and each uses its own descriptor
    for (int i = 0; i < 4; i++) begin
      read_tile(23, 80 + i);
      read_tile(24, i);
    end
    wait_idle(5);
    for (int i = 0; i < 400; i++) begin
      last_write = write(lin(24, 64 * (i % 2), (i / 2) % 128), 1, 6, 1);
    end
    repeat (40) @(posedge core_clk);
    for (int i = 0; i < 6; i++) begin
      b = read(lin(23, 64 * (i % 2), 80 * 32 + i), 1);
      wait_burst(b);
      if (last_write.done) begin
        fail($sformatf("read %0d waited %0d cycles for a stream of writes to end", b.number, b.t_first - b.t_accept));
      end
      repeat (20) @(posedge core_clk);
    end
    wait_idle(5);

    // Full-strobe single-beat writes on resident tiles offer the address generator a burst in
    // every cycle, so a read that only went when no write was waiting would wait for the last AW.
    for (int i = 0; i < 400; i++) begin
      last_write = write(lin(24, 64 * (i % 2), (i / 2) % 128), 1, 6, 0);
    end
    repeat (40) @(posedge core_clk);
    for (int i = 0; i < 6; i++) begin
      b = read(lin(23, 64 * (i % 2), 80 * 32 + 8 + i), 1);
      wait_burst(b);
      $display("read %0d among full-strobe writes: %0d cycles to its first beat", b.number, b.t_first - b.t_accept);
      if (last_write.accepted) begin
        fail($sformatf("read %0d was answered only after the last AW of a stream of writes, %0d cycles after its AR",
          b.number, b.t_first - b.t_accept));
        break;
      end
      repeat (20) @(posedge core_clk);
    end
    wait_idle(5);
    for (int i = 0; i < 64; i++) begin
      void'(read(lin(23, 64 * (i % 2), 80 * 32 + i % 128), 1));
      void'(write(lin(24, 64 * (i % 2), i % 128), 1, 6, 1));
      void'(read(lin(24, 64 * (i % 2), (i * 5) % 128), 1));
      void'(write(lin(23, 64 * (i % 2), 80 * 32 + (i * 3) % 128), 1, 6, 1));
    end
    wait_idle(5);

    // read and write misses that wait together for fills are served in turn
    maint(3, 1'b1, 0);
    read_latency = 120;
    fill_order.delete();
    for (int i = 0; i < 24; i++) begin
      void'(read(tile_addr(23, 128 + i), 1));
      void'(write(tile_addr(23, 160 + i), 1, 6, 1));
    end
    wait_idle(5);
    read_latency = 8;
    begin
      int run = 0;
      int runs = 0;
      int longest = 0;
      int reads_left = 24;
      int writes_left = 24;
      string trail = "";
      foreach (fill_order[i]) begin
        bit is_read = fill_order[i] < 28'hD000 + 160;
        if (i > 0 && is_read == (fill_order[i - 1] < 28'hD000 + 160)) begin
          run++;
        end else begin
          run = 1;
          runs++;
        end
        // the first run goes out before both contexts are waiting
        if (runs > 1 && reads_left > 0 && writes_left > 0 && run > longest) begin
          longest = run;
        end
        if (is_read) begin
          reads_left--;
        end else begin
          writes_left--;
        end
        trail = {trail, is_read ? "r" : "w"};
      end
      $display("fill order of read and write misses: %s", trail);
      if (longest > 3) begin
        fail($sformatf("one context took %0d fills in a row while the other waited", longest));
      end
    end

    // Sixteen dirty tiles in a known order of use, and one miss with no fill in flight. Only the
    // least recently used tile leaves. The next one may be cleaned ahead of need during the fill,
    // but it stays resident, so reads of the other 15 tiles must all hit.
    maint(3, 1'b1, 0);
    for (int i = 0; i < 16; i++) begin
      resident[i] = 28'(224 + i);
      b = read(tile_addr(23, 224 + i), 1);
      wait_burst(b);
    end
    resident_rule = ", since a miss with no clean victim writes back and replaces only the least recently used dirty tile (the interface, Memory port)";
    begin
      int rounds_refilled = 0;
      for (int r = 0; r < 12; r++) begin
        read_latency = 1 + r % 6;
        write_latency = 1 + (r * 5 + r / 6) % 6;
        foreach (resident[i]) begin
          b = write(tile_addr(23, int'(resident[i])) + 32'(64 * ((r + i) % 64)), 1, 6, 0);
          wait_burst(b);
        end
        wait_idle(2);
        for (int i = 1; i < 16; i++) begin
          must_hit[longint'(28'hD000 + resident[i])] = 1'b1;
        end
        fills_before = fills_total;
        void'(read(tile_addr(23, 240 + r), 1));
        wait_idle(5);
        for (int i = 1; i < 16; i++) begin
          void'(read(tile_addr(23, int'(resident[i])), 1));
        end
        wait_idle(5);
        if (fills_total != fills_before + 1) begin
          rounds_refilled++;
        end
        must_hit.delete();
        for (int i = 0; i < 15; i++) begin
          resident[i] = resident[i + 1];
        end
        resident[15] = 28'(240 + r);
      end
      $display("one miss over sixteen dirty tiles: a second tile refilled in %0d of 12 rounds", rounds_refilled);
    end
    resident_rule = "";
    read_latency = 8;
    write_latency = 8;
    maint(1, 1'b1, 0);

    // A core reset clears the valid bit of every descriptor. Words 0 to 3
    // are not reset and hold whatever the macros powered up with, so each
    // descriptor gets the model's values before it is made valid.
    for (int d = 0; d < 32; d++) begin
      for (int w = 0; w < 4; w++) begin
        reg_write(desc_addr(d, w), field_value(desc[d], w));
      end
      reg_write(desc_addr(d, 4), {21'd0, 1'b1, 1'b1, 1'b1, 3'd0, 5'd7});
      void'(read(lin(d, 0, 0), 1));
    end
    wait_idle(5);
    maint(1, 1'b1, 0);
    core_reset(8, 1'b0);
    for (int d = 0; d < 32; d++) begin
      reg_expect(desc_addr(d, 4), field_value(desc[d], 4));
      void'(read(lin(d, 0, 0), 1));
      void'(write(lin(d, 0, 1), 1, 6, 1));
    end
    wait_idle(5);
  endtask

  // Descriptor 0 and descriptor 1 cover the surface at SCENE_BASE, descriptor 2 the one SCENE_MOVE tiles above
  // and descriptor 3 the one 2 * SCENE_MOVE tiles above
  localparam bit [27:0] SCENE_BASE = 28'hE000;
  localparam bit [27:0] SCENE_MOVE = 28'h0800;
  localparam int SCENE_BURSTS = 14;
  localparam int SIDE_READS = 24;
  localparam int SIDE_OFFSETS = 6;
  localparam int SCENE_SETTLE = 100;
  localparam string RULE_DESCRIPTOR = {"a burst reads its descriptor once, when it is accepted, and keeps those fields ",
    "(the interface, Descriptors)"};

  // R data in completion order
  bit scene_watch = 1'b0;
  bit [511:0] scene_beats [$];

  always @(posedge core_clk) begin
    if (scene_watch && s_axi_rvalid && s_axi_rready && !offer_in_reset) begin
      scene_beats.push_back(s_axi_rdata);
    end
  end

  // distinct 64 B beats over the four tiles
  function automatic bit [31:0] scene_addr(int d, int n);
    return lin(d, 128 * (n % 2) + 64 * ((n / 4) % 2), 32 * ((n / 2) % 2) + n);
  endfunction

  // bytes that the model holds for a full beat decoded with descriptor d
  function automatic bit [511:0] beat_bytes(desc_t d, bit [31:0] addr);
    beat_decode_t dec = decode(d, addr, 1'b0, 1'b1);
    return {visible_word(longint'(dec.key) | 2), visible_word(longint'(dec.key))};
  endfunction

  function automatic bit [27:0] beat_tile(desc_t d, bit [31:0] addr);
    beat_decode_t dec = decode(d, addr, 1'b0, 1'b1);
    return dec.tile;
  endfunction

  function automatic int count_accepted(burst_c bursts [$], output longint latest);
    int accepted = 0;
    latest = -1;
    foreach (bursts[i]) begin
      if (bursts[i].accepted) begin
        accepted++;
        if (bursts[i].t_accept > latest) latest = bursts[i].t_accept;
      end
    end
    return accepted;
  endfunction

  // SCENE_SETTLE cycles after the port stopped taking the bursts
  task automatic wait_accept_stop(burst_c bursts [$]);
    longint latest;
    int accepted;
    do begin
      @(posedge core_clk);
      accepted = count_accepted(bursts, latest);
    end while (accepted == 0 || cyc - latest < SCENE_SETTLE);
  endtask

  // Descriptor 0 is moved to the second set by two ring writes. A burst accepted between them
  // could see either value of each field, so the scene needs the port to stay full until both
  // responses are back.
  task automatic move_descriptor(string what, burst_c bursts [$], output longint moved_at);
    longint latest;
    longint sent;
    longint base_answer;
    int accepted = count_accepted(bursts, latest);
    int waiting = 0;
    foreach (bursts[i]) begin
      if (bursts[i].accepted && !bursts[i].done) waiting++;
    end

    moved_at = cyc;
    reg_write(desc_addr(0, 0), {4'd0, SCENE_BASE + SCENE_MOVE});
    base_answer = cyc - moved_at;
    sent = cyc;
    reg_write(desc_addr(0, 1), {4'd0, SCENE_BASE + SCENE_MOVE + 28'd4});
    $display("descriptor %s: %0d of %0d handshakes before the DESC_BASE write at cycle %0d, the last at cycle %0d, %0d bursts unanswered; DESC_BASE answered after %0d and DESC_LIMIT after %0d core cycles",
      what, accepted, bursts.size(), moved_at, latest, waiting, base_answer, cyc - sent);

    if (waiting < 2) begin
      fail($sformatf("descriptor %s: only %0d bursts were unanswered at the DESC_BASE write, so the scene checks too little",
        what, waiting));
    end
    if (count_accepted(bursts, latest) != accepted) begin
      fail($sformatf("descriptor %s: a burst was accepted at cycle %0d between the two descriptor writes, so its fields cannot be judged",
        what, latest));
    end
  endtask

  task automatic restore_descriptor();
    reg_write(desc_addr(0, 0), {4'd0, SCENE_BASE});
    reg_write(desc_addr(0, 1), {4'd0, SCENE_BASE + 28'd4});
  endtask

  // bytes of the tile decoded at each AR handshake
  function automatic void check_scene_reads(string what, burst_c bursts [$], desc_t home, desc_t moved,
                                            longint moved_at);
    if (scene_beats.size() != bursts.size()) begin
      fail($sformatf("%s: %0d R beats for %0d reads", what, scene_beats.size(), bursts.size()));
    end
    foreach (bursts[n]) begin
      bit early = bursts[n].t_accept < moved_at;
      desc_t used = early ? home : moved;
      desc_t other = early ? moved : home;
      bit [31:0] a = bursts[n].addr;
      if (n >= scene_beats.size()) break;
      if (bursts[n].rresp_seen != OKAY) begin
        fail($sformatf("%s: read %0d at %08h, accepted at cycle %0d, got rresp %0d", what, n, a,
          bursts[n].t_accept, bursts[n].rresp_seen));
      end else if (scene_beats[n] != beat_bytes(used, a)) begin
        fail($sformatf("%s: read %0d of %0d at %08h (%s), accepted at cycle %0d %s the DESC_BASE write at cycle %0d, returned %s, expected the bytes of tile %07h",
          RULE_DESCRIPTOR, n, bursts.size(), a, what, bursts[n].t_accept, early ? "before" : "after", moved_at,
          scene_beats[n] == beat_bytes(other, a) ? $sformatf("the bytes of tile %07h", beat_tile(other, a))
                                                 : "bytes of neither tile", beat_tile(used, a)));
      end
    end
  endfunction

  // single-beat reads waiting behind s_axi_rready low
  task automatic descriptor_reads();
    burst_c bursts [$];
    desc_t home = desc[0];
    desc_t moved;
    longint moved_at;
    longint beats_before;
    rready_mode = 1;
    rready_pct = 0;
    repeat (2) @(posedge core_clk);
    scene_beats.delete();
    scene_watch = 1'b1;
    for (int n = 0; n < SCENE_BURSTS; n++) begin
      bursts.push_back(read(scene_addr(0, n), 1));
    end
    wait_accept_stop(bursts);

    beats_before = r_beats_total;
    move_descriptor("reads", bursts, moved_at);
    moved = desc[0];
    if (r_beats_total != beats_before || s_axi_rready !== 1'b0) begin
      fail("descriptor reads: an R beat was taken before both descriptor writes were answered");
    end

    rready_mode = 0;
    wait_idle(5);
    scene_watch = 1'b0;

    check_scene_reads("descriptor reads", bursts, home, moved, moved_at);
    restore_descriptor();
  endtask

  // single-beat writes whose W beats are held back
  task automatic descriptor_writes();
    burst_c bursts [$];
    bit [511:0] home_old [$];
    bit [511:0] moved_old [$];
    longint moved_at;
    longint beats_before;
    for (int n = 0; n < SCENE_BURSTS; n++) begin
      home_old.push_back(beat_bytes(desc[1], scene_addr(1, n)));
      moved_old.push_back(beat_bytes(desc[2], scene_addr(2, n)));
    end

    w_hold = 1'b1;
    for (int n = 0; n < SCENE_BURSTS; n++) begin
      bursts.push_back(write(scene_addr(0, n), 1));
    end
    wait_accept_stop(bursts);

    beats_before = w_beats_total;
    move_descriptor("writes", bursts, moved_at);
    if (w_beats_total != beats_before) begin
      fail("descriptor writes: a W beat was taken while they were held back");
    end

    w_hold = 1'b0;
    wait_idle(5);
    foreach (bursts[n]) begin
      if (bursts[n].bresp_seen != OKAY) begin
        fail($sformatf("descriptor writes: write %0d at %08h, accepted at cycle %0d, got bresp %0d", n,
          bursts[n].addr, bursts[n].t_accept, bursts[n].bresp_seen));
      end
    end

    // read back through descriptor 1 at SCENE_BASE and descriptor 2 above it
    scene_beats.delete();
    scene_watch = 1'b1;
    for (int n = 0; n < SCENE_BURSTS; n++) begin
      void'(read(scene_addr(1, n), 1));
    end
    for (int n = 0; n < SCENE_BURSTS; n++) begin
      void'(read(scene_addr(2, n), 1));
    end
    wait_idle(5);
    scene_watch = 1'b0;

    if (scene_beats.size() != 2 * SCENE_BURSTS) begin
      fail($sformatf("descriptor writes: %0d R beats for %0d reads", scene_beats.size(), 2 * SCENE_BURSTS));
    end else begin
      foreach (bursts[n]) begin
        bit early = bursts[n].t_accept < moved_at;
        bit [511:0] data = bursts[n].wdata[0];
        bit home_ok = scene_beats[n] == (early ? data : home_old[n]);
        bit moved_ok = scene_beats[SCENE_BURSTS + n] == (early ? moved_old[n] : data);
        if (!home_ok || !moved_ok) begin
          fail($sformatf("%s: write %0d of %0d at %08h, accepted at cycle %0d %s the DESC_BASE write at cycle %0d, landed %s, expected tile %07h",
            RULE_DESCRIPTOR, n, bursts.size(), bursts[n].addr, bursts[n].t_accept, early ? "before" : "after",
            moved_at, scene_beats[SCENE_BURSTS + n] == data ? $sformatf("in tile %07h", beat_tile(desc[2], scene_addr(2, n)))
                    : scene_beats[n] == data ? $sformatf("in tile %07h", beat_tile(desc[1], scene_addr(1, n)))
                    : "in neither tile", beat_tile(desc[early ? 1 : 2], scene_addr(early ? 1 : 2, n))));
        end
      end
    end

    maint(1, 1'b1, 0);
    restore_descriptor();
  endtask

  // Full-strobe single-beat writes over the four tiles of descriptor 3, kept queued until
  // side_stream_on falls, so that AW takes a burst in every cycle.
  bit side_stream_on = 1'b0;
  burst_c side_writes [$];

  task automatic side_write_stream();
    int n = 0;
    side_stream_on = 1'b1;
    while (side_stream_on) begin
      if (aw_q.size() < 4) begin
        side_writes.push_back(write(lin(3, 64 * (n % 4), (n / 4) % 64), 1));
        n++;
      end
      @(posedge core_clk);
    end
  endtask

  // Reads on descriptor 0 start a few cycles into the write stream. Each AW burst takes the
  // descriptor read port as it leaves the queue, so reads that arrive once the read side is full
  // wait in the AR queue with their descriptor still unread.
  task automatic descriptor_reads_beside_writes(int offset);
    burst_c bursts [$];
    desc_t home = desc[0];
    desc_t moved;
    longint moved_at;
    longint beats_before;
    longint latest;
    int writes_before;
    int writes_between;
    int early = 0;
    string what = $sformatf("reads %0d cycles into a write stream", offset);

    rready_mode = 1;
    rready_pct = 0;
    repeat (2) @(posedge core_clk);
    side_writes.delete();
    fork
      side_write_stream();
    join_none
    // two loops, because Verilator makes this || a bitwise OR and reads side_writes[0] when empty
    while (side_writes.size() == 0) @(posedge core_clk);
    while (!side_writes[0].accepted) @(posedge core_clk);
    repeat (offset) @(posedge core_clk);

    scene_beats.delete();
    scene_watch = 1'b1;
    for (int n = 0; n < SIDE_READS; n++) begin
      bursts.push_back(read(scene_addr(0, n), 1));
    end
    wait_accept_stop(bursts);

    // the stream must still be taking writes on both sides of the move
    writes_before = count_accepted(side_writes, latest);
    beats_before = r_beats_total;
    move_descriptor(what, bursts, moved_at);
    moved = desc[0];
    writes_between = count_accepted(side_writes, latest) - writes_before;
    foreach (bursts[n]) begin
      if (bursts[n].accepted && bursts[n].t_accept < moved_at) early++;
    end
    $display("descriptor %s: %0d reads accepted while the stream ran and before the DESC_BASE write, %0d writes accepted before it and %0d during the move",
      what, early, writes_before, writes_between);
    if (r_beats_total != beats_before || s_axi_rready !== 1'b0) begin
      fail($sformatf("descriptor %s: an R beat was taken before both descriptor writes were answered", what));
    end
    if (writes_between == 0 || cyc - latest > 2) begin
      fail($sformatf("descriptor %s: the write stream stopped at cycle %0d, before the move ended at cycle %0d, so the scene checks too little",
        what, latest, cyc));
    end

    side_stream_on = 1'b0;
    while (aw_q.size() != 0 || aw_cur != null) @(posedge core_clk);
    rready_mode = 0;
    wait_idle(5);
    scene_watch = 1'b0;

    check_scene_reads($sformatf("descriptor %s", what), bursts, home, moved, moved_at);
    foreach (side_writes[n]) begin
      if (side_writes[n].bresp_seen != OKAY) begin
        fail($sformatf("descriptor %s: write %0d at %08h, accepted at cycle %0d, got bresp %0d", what, n,
          side_writes[n].addr, side_writes[n].t_accept, side_writes[n].bresp_seen));
      end
    end
    restore_descriptor();
  endtask

  task automatic test_descriptor();
    set_desc(0, SCENE_BASE, SCENE_BASE + 28'd4, 2, 2, 2, 8);
    set_desc(1, SCENE_BASE, SCENE_BASE + 28'd4, 2, 2, 2, 8);
    set_desc(2, SCENE_BASE + SCENE_MOVE, SCENE_BASE + SCENE_MOVE + 28'd4, 2, 2, 2, 8);
    set_desc(3, SCENE_BASE + 2 * SCENE_MOVE, SCENE_BASE + 2 * SCENE_MOVE + 28'd4, 2, 2, 2, 8);

    // every set resident and clean
    read_surface(1);
    read_surface(2);
    read_surface(3);
    wait_idle(5);
    for (int n = 0; n < SCENE_BURSTS; n++) begin
      if (beat_bytes(desc[1], scene_addr(1, n)) == beat_bytes(desc[2], scene_addr(2, n))) begin
        fail($sformatf("descriptor scene: beat %0d holds the same bytes in both surfaces", n));
      end
    end
    for (int t = 0; t < 4; t++) begin
      must_hit[longint'(SCENE_BASE + 28'(t))] = 1'b1;
      must_hit[longint'(SCENE_BASE + SCENE_MOVE + 28'(t))] = 1'b1;
      must_hit[longint'(SCENE_BASE + 2 * SCENE_MOVE + 28'(t))] = 1'b1;
    end
    resident_rule = ", since every surface of the scene was made resident before it and nothing evicts them";

    descriptor_reads();
    descriptor_writes();
    for (int offset = 0; offset < SIDE_OFFSETS; offset++) begin
      descriptor_reads_beside_writes(offset);
    end

    // written beats read back, then cleaned
    read_surface(3);
    wait_idle(5);
    maint(1, 1'b1, 0);
    must_hit.delete();
    resident_rule = "";
  endtask

  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("node=%d", node_id));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("trace_tile=%h", trace_tile));
    void'($urandom(seed));
    for (int d = 0; d < 32; d++) begin
      desc[d] = '{default: '0};
    end
    if (check_mapping() != 0) begin
      fail("bank mapping table of the model is inconsistent");
    end

    // both domains start in reset
    master_reset = 1'b1;
    slave_reset = 1'b1;
    repeat (5) @(posedge ring_clk);
    master_reset = 1'b0;
    slave_reset = 1'b0;
    core_reset_want = 1'b0;
    ring_reset_want = 1'b0;
    repeat (4) @(posedge ring_clk);

    case (test_name)
      "workload": test_workload();
      "maint": test_maint();
      "copy": test_copy();
      "hazard": test_hazard();
      "bounds": begin
        test_bounds();
        test_descriptor();
      end
      "errors": test_errors();
      "ring": test_ring();
      "reset": test_reset();
      "random": test_random();
      "forward": test_forward();
      "policy": test_policy();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20);
    finish_run();
  end

endmodule
