package mf_front_pkg;

  import milkfish_pkg::*;

  // linear port sizing
  localparam int RBUF_DEPTH = 8;
  localparam int WBUF_DEPTH = 5;
  localparam int BURST_QUEUE_DEPTH = 3;
  localparam int RUN_QUEUE_DEPTH = 4;
  localparam int CONTEXT_PINS = 6;

  // read runs reserve R buffer entries for up to this many beats at lookup
  localparam int READ_RESERVE = 2;

  // address channel as queued
  typedef struct packed {
    logic [S_ID_BITS-1:0] id;
    logic [S_ADDR_BITS-1:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
  } addr_req_t;

  // descriptor fields that a burst uses, with the enable of its direction
  typedef struct packed {
    logic valid;
    logic enable;
    logic [4:0] pitch_log2;
    logic [TILE_BITS-1:0] base_tile;
    logic [TILE_BITS-1:0] limit_tile;
    logic [TILE_BITS-1:0] row_pitch_tiles;
    logic [15:0] width_tiles;
    logic [15:0] height_tiles;
  } burst_desc_t;

  function automatic burst_desc_t burst_desc(descriptor_t desc, logic write);
    burst_desc_t fields;
    fields.valid = desc.valid;
    fields.enable = write ? desc.write_enable : desc.read_enable;
    fields.pitch_log2 = desc.pitch_log2;
    fields.base_tile = desc.base_tile;
    fields.limit_tile = desc.limit_tile;
    fields.row_pitch_tiles = desc.row_pitch_tiles;
    fields.width_tiles = desc.width_tiles;
    fields.height_tiles = desc.height_tiles;
    return fields;
  endfunction

  // burst after descriptor read, split and tile multiply
  typedef struct packed {
    logic [S_ID_BITS-1:0] id;
    logic [8:0] beats;
    logic [2:0] size;
    logic [11:0] start;
    logic [1:0] resp;
    logic single;
    logic [4:0] pitch_log2;
    logic [TILE_BITS-1:0] tile;
    logic [18:0] tx;
    logic [4:0] y;
    logic [TILE_BITS-1:0] limit;
    logic [15:0] width;
    logic tx_ok;
    logic limit_sum;
    logic limit_wrap;
  } burst_t;

  // run of beats of one burst in one tile
  typedef struct packed {
    logic [1:0] resp;
    logic pinned;
    logic [SLOT_BITS-1:0] slot;
    logic [8:0] beats;
    logic [11:0] addr;
    logic [4:0] y;
    logic row_per_chunk;
    logic [2:0] size;
    logic [S_ID_BITS-1:0] id;
    logic last_run;
    logic [1:0] reserved;
  } run_t;

endpackage
