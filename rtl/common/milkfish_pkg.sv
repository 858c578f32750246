package milkfish_pkg;

  // tiles and slots
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = 4;
  localparam int TILE_BITS = 28;
  localparam int BLOCKS = 64;

  // bank partition
  localparam int BANKS = 4;
  localparam int WORD_ADDR_BITS = 9;
  localparam int WORD_BITS = 256;
  localparam int WORD_BYTES = 32;
  localparam int LANES = 4;
  localparam int LANE_BITS = 64;
  localparam int WMB_DEPTH = 6;
  localparam int FILL_DEPTH = 4;
  localparam int BANK_READ_LATENCY = 3;

  // descriptors
  localparam int DESCRIPTORS = 32;
  localparam int DESC_INDEX_BITS = 5;
  localparam int DESC_WORD_BITS = 46;
  localparam int DESC_BITS = 138;

  // linear port
  localparam int S_ID_BITS = 6;
  localparam int S_ADDR_BITS = 32;
  localparam int S_DATA_BITS = 512;
  localparam int S_STRB_BITS = 64;

  // memory port
  localparam int M_ID_BITS = 2;
  localparam int M_ADDR_BITS = 40;
  localparam int M_DATA_BITS = 256;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // maintenance operations
  localparam logic [1:0] MAINT_CLEAN = 2'd1;
  localparam logic [1:0] MAINT_INVALIDATE = 2'd2;
  localparam logic [1:0] MAINT_CLEAN_INVALIDATE = 2'd3;

  // descriptor fields as stored
  typedef struct packed {
    logic [12:0] reserved2;
    logic [4:0] pitch_log2;
    logic [27:0] limit_tile;
    logic reserved1;
    logic write_enable;
    logic [15:0] height_tiles;
    logic [27:0] row_pitch_tiles;
    logic read_enable;
    logic valid;
    logic [15:0] width_tiles;
    logic [27:0] base_tile;
  } descriptor_t;

endpackage
