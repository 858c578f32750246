// Reference model of the aperture as seen from its ports
package milkfish_ref_pkg;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  localparam bit [31:0] ID_VALUE = 32'h4D46_5401;

  // register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_MAINT = 16'h0008;
  localparam bit [15:0] REG_STATUS = 16'h000C;
  localparam bit [15:0] REG_WB_ERROR_TILE = 16'h0010;
  localparam bit [15:0] REG_FILL_ERROR_TILE = 16'h0014;
  localparam bit [15:0] REG_DESC = 16'h1000;

  typedef struct {
    bit [27:0] base_tile;
    bit [27:0] limit_tile;
    bit [27:0] row_pitch_tiles;
    bit [15:0] width_tiles;
    bit [15:0] height_tiles;
    bit [4:0] pitch_log2;
    bit valid;
    bit read_enable;
    bit write_enable;
  } desc_t;

  // one linear beat: response and the memory word of its low half
  typedef struct {
    bit [1:0] resp;
    bit [27:0] tile;
    bit [34:0] key;
  } beat_decode_t;

  // model state
  desc_t desc [32];
  bit [255:0] memory [longint];
  bit [255:0] visible [longint];
  int unsigned pending [longint];
  bit written_block [longint];
  bit poisoned [longint];
  int unsigned errors;
  int unsigned error_limit = 20;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH FAIL: %s", text);
    end
  endfunction

  // initial memory image
  function automatic bit [255:0] init_word(longint key);
    bit [255:0] word;
    bit [31:0] h;
    for (int i = 0; i < 8; i++) begin
      h = 32'(key) * 32'h9E37_79B1 + 32'(key >> 32) * 32'h7FEB_352D + 32'(i) * 32'h85EB_CA77;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B_3C6D;
      h = h ^ (h >> 12);
      word[i*32 +: 32] = h;
    end
    return word;
  endfunction

  function automatic bit [255:0] memory_word(longint key);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return init_word(key);
  endfunction

  function automatic bit [255:0] visible_word(longint key);
    if (visible.exists(key)) begin
      return visible[key];
    end
    return init_word(key);
  endfunction

  // stored tile layout
  function automatic bit [11:0] stored_offset(bit [6:0] x, bit [4:0] y);
    return {y[4:2], x[6], y[1], x[5], y[0], x[4:0]};
  endfunction

  function automatic bit [1:0] bank_of(bit [6:0] x, bit [4:0] y);
    return {x[6] ^ y[1], x[5]};
  endfunction

  function automatic bit sub_bank_of(bit [4:0] y);
    return y[0];
  endfunction

  // self-check of the mapping table over a whole tile
  function automatic int check_mapping();
    int bad = 0;
    bit seen [bit [11:0]];
    for (int y = 0; y < 32; y++) begin
      bit [3:0] banks_used = '0;
      for (int x = 0; x < 128; x++) begin
        bit [11:0] off = stored_offset(7'(x), 5'(y));
        if (seen.exists(off)) begin
          bad++;
        end
        seen[off] = 1'b1;
      end

      // each bank holds one half of every row, word y of the slot
      for (int half = 0; half < 4; half++) begin
        bit [1:0] bank = bank_of(7'(half * 32), 5'(y));
        banks_used[bank] = 1'b1;
        if (bank[0] != half[0]) begin
          bad++;
        end
      end
      if (banks_used != 4'hF) begin
        bad++;
      end

      // the two halves of an aligned line use one pair
      for (int x6 = 0; x6 < 2; x6++) begin
        bit [1:0] low = bank_of({1'(x6), 6'd0}, 5'(y));
        bit [1:0] high = bank_of({1'(x6), 6'd32}, 5'(y));
        if (low[1] != high[1] || low[0] == high[0] || low[1] != (1'(x6) ^ 1'(y >> 1))) begin
          bad++;
        end
      end
    end

    // a fill sends two beats to one bank and then moves on
    for (int k = 0; k + 2 < 128; k += 2) begin
      bit [6:0] first = 7'(k);
      bit [6:0] next = 7'(k + 2);
      if ({first[3] ^ first[2], first[1]} == {next[3] ^ next[2], next[1]}) begin
        bad++;
      end
    end
    if (seen.num() != 4096) begin
      bad++;
    end
    return bad;
  endfunction

  // address decode and checks of one beat
  function automatic beat_decode_t decode(desc_t d, bit [31:0] addr, bit write, bit incr);
    beat_decode_t r;
    longint o, x, y, tx, ty, index;
    int p;
    r.resp = OKAY;
    r.tile = '0;
    r.key = '0;
    if (addr[31] || !d.valid) begin
      r.resp = DECERR;
      return r;
    end
    p = int'(d.pitch_log2);
    if (!incr || p < 7 || p > 26 || (write ? !d.write_enable : !d.read_enable)) begin
      r.resp = SLVERR;
      return r;
    end
    o = longint'(addr[25:0]);
    y = o >> p;
    x = o & ((64'd1 << p) - 1);
    tx = x >> 7;
    ty = y >> 5;
    if (tx >= longint'(d.width_tiles) || ty >= longint'(d.height_tiles)) begin
      r.resp = SLVERR;
      return r;
    end
    index = ty * longint'(d.row_pitch_tiles) + tx;
    r.tile = 28'(longint'(d.base_tile) + index);
    if (r.tile >= d.limit_tile) begin
      r.resp = SLVERR;
      return r;
    end
    if (poisoned.exists(longint'(r.tile))) begin
      r.resp = SLVERR;
    end
    r.key = {r.tile, 3'(y >> 2), 1'(x >> 6), 1'(y >> 1), 1'b0, 1'(y)};
    return r;
  endfunction

  // byte lanes of beat n of an INCR burst
  function automatic bit [31:0] beat_address(bit [31:0] start, int size, int n);
    bit [31:0] aligned = start & ~((32'd1 << size) - 1);
    return (n == 0) ? start : aligned + 32'(n << size);
  endfunction

  function automatic bit [63:0] beat_lanes(bit [31:0] start, int size, int n);
    bit [31:0] a = beat_address(start, size, n);
    bit [31:0] aligned = a & ~((32'd1 << size) - 1);
    int low = int'(a[5:0]);
    int high = int'(aligned[5:0]) + (1 << size) - 1;
    bit [63:0] lanes = '0;
    for (int i = low; i <= high; i++) begin
      lanes[i] = 1'b1;
    end
    return lanes;
  endfunction

  // descriptor membership by address
  function automatic bit member(desc_t d, bit [27:0] tile);
    bit [27:0] off = tile - d.base_tile;
    longint q, r;
    if (d.row_pitch_tiles == 0) begin
      return off < 28'(d.width_tiles) && d.height_tiles != 0;
    end
    q = longint'(off) / longint'(d.row_pitch_tiles);
    r = longint'(off) % longint'(d.row_pitch_tiles);
    return q < longint'(d.height_tiles) && r < longint'(d.width_tiles);
  endfunction

  function automatic bit selected(bit all, int d, bit [27:0] tile);
    return all || member(desc[d], tile);
  endfunction

  // linear writes land at their B response
  function automatic void write_half(longint key, bit [255:0] data, bit [31:0] strobes);
    bit [255:0] word = visible_word(key);
    for (int i = 0; i < 32; i++) begin
      if (strobes[i]) begin
        word[i*8 +: 8] = data[i*8 +: 8];
      end
    end
    visible[key] = word;
  endfunction

  function automatic void pend(longint key, int delta);
    if (delta > 0) begin
      if (pending.exists(key)) begin
        pending[key] += 1;
      end else begin
        pending[key] = 1;
      end
    end else if (pending.exists(key)) begin
      if (pending[key] <= 1) begin
        pending.delete(key);
      end else begin
        pending[key] -= 1;
      end
    end
  endfunction

  function automatic bit is_pending(longint key);
    return pending.exists(key);
  endfunction

  // maintenance: an invalidate drops resident data, so the client sees memory
  function automatic void invalidate(bit all, int d);
    longint keys [$];
    if (all) begin
      visible = memory;
      written_block.delete();
      return;
    end
    foreach (visible[key]) begin
      if (selected(all, d, 28'(key >> 7))) begin
        keys.push_back(key);
      end
    end
    foreach (memory[key]) begin
      if (selected(all, d, 28'(key >> 7))) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      if (memory.exists(keys[i])) begin
        visible[keys[i]] = memory[keys[i]];
      end else begin
        visible.delete(keys[i]);
      end
    end
    keys.delete();
    foreach (written_block[block]) begin
      if (selected(all, d, 28'(block >> 6))) begin
        keys.push_back(block);
      end
    end
    foreach (keys[i]) begin
      written_block.delete(keys[i]);
    end
  endfunction

  // a core reset drops every tile and clears the valid bits
  function automatic void core_reset();
    invalidate(1'b1, 0);
    pending.delete();
    for (int d = 0; d < 32; d++) begin
      desc[d].valid = 1'b0;
    end
  endfunction

  // after a clean, memory holds what a client reads
  function automatic int check_clean(bit all, int d, bit skip_tiles [longint]);
    int bad = 0;
    foreach (visible[key]) begin
      bit [27:0] tile = 28'(key >> 7);
      if (selected(all, d, tile) && !skip_tiles.exists(longint'(tile))) begin
        if (memory_word(key) != visible[key]) begin
          bad++;
          if (bad <= 4) begin
            fail($sformatf("memory after clean: tile %07h word %0d differs: memory %064h client %064h",
              tile, key & 127, memory_word(key), visible[key]));
          end
        end
      end
    end
    return bad;
  endfunction

  // register fields as read back
  function automatic bit [31:0] field_value(desc_t d, int field);
    case (field)
      0: return {4'd0, d.base_tile};
      1: return {4'd0, d.limit_tile};
      2: return {4'd0, d.row_pitch_tiles};
      3: return {d.height_tiles, d.width_tiles};
      4: return {21'd0, d.write_enable, d.read_enable, d.valid, 3'd0, d.pitch_log2};
      default: return 32'd0;
    endcase
  endfunction

  function automatic desc_t with_field(desc_t d, int field, bit [31:0] value);
    case (field)
      0: d.base_tile = value[27:0];
      1: d.limit_tile = value[27:0];
      2: d.row_pitch_tiles = value[27:0];
      3: begin
        d.width_tiles = value[15:0];
        d.height_tiles = value[31:16];
      end
      4: begin
        d.pitch_log2 = value[4:0];
        d.valid = value[8];
        d.read_enable = value[9];
        d.write_enable = value[10];
      end
      default: ;
    endcase
    return d;
  endfunction

  function automatic bit [31:0] desc_register(int d, int field);
    return field_value(desc[d], field);
  endfunction

  function automatic void set_desc_register(int d, int field, bit [31:0] value);
    desc[d] = with_field(desc[d], field, value);
  endfunction

endpackage
