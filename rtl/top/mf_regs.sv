// Register block in the core domain. A synchronized request from the ring node is captured,
// decoded and executed, and the acknowledge is raised with the response held until the
// request drops. Descriptor reads and maintenance starts on one descriptor first read the
// descriptor store, which grants the read within two cycles.
module mf_regs
  import milkfish_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // handshake from the ring node, request fields held while request is high
  input  logic                       request,
  output logic                       acknowledge,
  input  logic                       request_write,
  input  logic [15:0]                request_addr,
  input  logic [31:0]                request_data,
  output logic                       response_error,
  output logic [31:0]                response_data,

  // descriptor store
  output logic                       store_rd_request,
  output logic [DESC_INDEX_BITS-1:0] store_rd_index,
  input  logic                       store_rd_grant,
  input  descriptor_t                store_rd_data,
  output logic                       store_wr_request,
  input  logic                       store_wr_hold,
  output logic                       store_wr_valid,
  output logic [DESC_INDEX_BITS-1:0] store_wr_index,
  output descriptor_t                store_wr_mask,
  output descriptor_t                store_wr_data,

  // quiesce
  output logic                       quiesce_req,
  input  logic                       front_idle,

  // maintenance
  output logic                       maint_valid,
  output logic [1:0]                 maint_op,
  output logic                       maint_all,
  output logic [TILE_BITS-1:0]       maint_base_tile,
  output logic [TILE_BITS-1:0]       maint_row_pitch_tiles,
  output logic [15:0]                maint_width_tiles,
  output logic [15:0]                maint_height_tiles,
  input  logic                       maint_done,
  input  logic                       maint_failed,

  // status
  input  logic                       mem_idle,
  input  logic                       wb_error_valid,
  input  logic [TILE_BITS-1:0]       wb_error_tile,
  input  logic                       fill_error_valid,
  input  logic [TILE_BITS-1:0]       fill_error_tile
);

  localparam logic [31:0] ID_VALUE = 32'h4D465401;

  // control registers by addr[4:2]
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CONTROL = 3'd1;
  localparam logic [2:0] REG_MAINT = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_WB_ERROR_TILE = 3'd4;
  localparam logic [2:0] REG_FILL_ERROR_TILE = 3'd5;

  // descriptor registers by addr[4:2]
  localparam logic [2:0] DESC_BASE = 3'd0;
  localparam logic [2:0] DESC_LIMIT = 3'd1;
  localparam logic [2:0] DESC_ROW_PITCH = 3'd2;
  localparam logic [2:0] DESC_SIZE = 3'd3;
  localparam logic [2:0] DESC_CONFIG = 3'd4;

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    EXECUTE,
    READ,
    DATA,
    ACKNOWLEDGE
  } state_t;

  state_t                     state;
  logic [1:0]                 settle_count;
  logic [15:0]                addr;
  logic                       write;
  logic [2:0]                 register;
  logic                       control_space;
  logic                       desc_space;
  logic                       control_hit;
  logic                       desc_hit;
  logic                       read_only;
  logic                       maint_reject;
  logic                       error;
  logic                       maint_start;
  logic                       control_write;
  logic [31:0]                control_read;
  logic [31:0]                desc_read;
  logic                       clear_wb_error;
  logic                       clear_fill_error;
  logic                       request_cut;

  logic                       quiesce;
  logic [1:0]                 maint_op_q;
  logic                       maint_by_descriptor;
  logic [DESC_INDEX_BITS-1:0] maint_descriptor;
  logic                       maint_busy;
  logic                       maint_done_q;
  logic                       maint_failed_q;
  logic                       wb_error;
  logic [TILE_BITS-1:0]       wb_error_tile_q;
  logic                       fill_error;
  logic [TILE_BITS-1:0]       fill_error_tile_q;

  // decode
  assign register = addr[4:2];
  assign control_space = (addr[15:5] == '0) && (addr[1:0] == 2'b00);
  assign desc_space = (addr[15:10] == 6'b000100) && (addr[1:0] == 2'b00);
  assign control_hit = control_space && (register <= REG_FILL_ERROR_TILE);
  assign desc_hit = desc_space && (register <= DESC_CONFIG);
  assign read_only = (register == REG_ID) || (register == REG_WB_ERROR_TILE) || (register == REG_FILL_ERROR_TILE);
  assign maint_reject = (register == REG_MAINT) && maint_busy;
  assign error = !(control_hit || desc_hit) || (write && control_hit && (read_only || maint_reject));
  assign maint_start = write && control_hit && (register == REG_MAINT) && (response_data[1:0] != 2'd0);
  assign control_write = (state == EXECUTE) && write && control_hit && !error;

  // After a core reset the request synchronizer restarts from zero, so a request that the ring
  // raised before the reset would look new. We wait until the synchronizer holds real samples
  // and shows the request low, to avoid executing a write twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // The ring node holds its request until the acknowledge, so the request falls before it only
  // when a ring reset drops it. An access already under way then completes, and its effect
  // stands, but it is not acknowledged: the node may by then have raised its next request, and
  // an acknowledge would answer that one with this access's response. Once seen low, the cut
  // is held to the end of the access, because the next request may rise again before it.
  always_ff @(posedge clk) begin
    if (!rst_n || (state == IDLE)) begin
      request_cut <= 1'b0;
    end else if (!request) begin
      request_cut <= 1'b1;
    end
  end

  // request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      acknowledge <= 1'b0;
      maint_valid <= 1'b0;
    end else begin
      maint_valid <= 1'b0;
      case (state)
        SETTLE: begin
          if ((settle_count == 2'd3) && !request) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (store_wr_request && store_wr_hold) begin
            state <= EXECUTE;
          end else if (!error && !write && desc_hit) begin
            state <= READ;
          end else if (!error && maint_start && response_data[8]) begin
            state <= READ;
          end else if (!error && maint_start) begin
            state <= DATA;
            maint_valid <= 1'b1;
          end else if (!request) begin
            state <= IDLE;
          end else begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        READ: begin
          if (store_rd_grant) begin
            state <= DATA;
            maint_valid <= write;
          end
        end

        DATA: begin
          if (request_cut || !request) begin
            state <= IDLE;
          end else begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        ACKNOWLEDGE: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields are captured once, so the decode runs from core registers. The data
  // register then carries the read data back, held while acknowledge is high. Neither is
  // reset, because a response that the ring takes across a core reset must keep its data.
  always_ff @(posedge clk) begin
    if ((state == IDLE) && request) begin
      addr <= request_addr;
      write <= request_write;
      response_data <= request_data;
    end else if ((state == EXECUTE) && !write) begin
      response_data <= control_read;
    end else if ((state == DATA) && !write) begin
      response_data <= desc_read;
    end

    if (state == EXECUTE) begin
      response_error <= error;
    end
  end

  // control register reads
  always_comb begin
    case (register)
      REG_ID: control_read = ID_VALUE;
      REG_CONTROL: control_read = {31'd0, quiesce};
      REG_MAINT: control_read = {11'd0, maint_descriptor, 7'd0, maint_by_descriptor, 6'd0, maint_op_q};
      REG_STATUS: control_read = {22'd0, fill_error, wb_error, 4'd0, quiesce && front_idle && mem_idle, maint_failed_q, maint_done_q, maint_busy};
      REG_WB_ERROR_TILE: control_read = {4'd0, wb_error_tile_q};
      default: control_read = {4'd0, fill_error_tile_q};
    endcase
  end

  // descriptor register reads
  always_comb begin
    case (register)
      DESC_BASE: desc_read = {4'd0, store_rd_data.base_tile};
      DESC_LIMIT: desc_read = {4'd0, store_rd_data.limit_tile};
      DESC_ROW_PITCH: desc_read = {4'd0, store_rd_data.row_pitch_tiles};
      DESC_SIZE: desc_read = {store_rd_data.height_tiles, store_rd_data.width_tiles};
      default: desc_read = {21'd0, store_rd_data.write_enable, store_rd_data.read_enable, store_rd_data.valid, 3'd0, store_rd_data.pitch_log2};
    endcase
  end

  // control and maintenance registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesce <= 1'b0;
      maint_op_q <= '0;
      maint_by_descriptor <= 1'b0;
      maint_descriptor <= '0;
      maint_busy <= 1'b0;
      maint_done_q <= 1'b0;
      maint_failed_q <= 1'b0;
    end else begin
      if (maint_done) begin
        maint_busy <= 1'b0;
        maint_done_q <= 1'b1;
        maint_failed_q <= maint_failed;
      end

      if (control_write && (register == REG_CONTROL)) begin
        quiesce <= response_data[0];
      end

      if (control_write && (register == REG_MAINT)) begin
        maint_op_q <= response_data[1:0];
        maint_by_descriptor <= response_data[8];
        maint_descriptor <= response_data[20:16];
        maint_done_q <= 1'b0;
        maint_failed_q <= 1'b0;
        maint_busy <= maint_start;
      end
    end
  end

  assign quiesce_req = quiesce;

  // sticky error status, the tile of the first error since the clear
  assign clear_wb_error = control_write && (register == REG_STATUS) && response_data[8];
  assign clear_fill_error = control_write && (register == REG_STATUS) && response_data[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_error <= 1'b0;
      wb_error_tile_q <= '0;
      fill_error <= 1'b0;
      fill_error_tile_q <= '0;
    end else begin
      wb_error <= wb_error_valid || (wb_error && !clear_wb_error);
      fill_error <= fill_error_valid || (fill_error && !clear_fill_error);

      if (wb_error_valid && (!wb_error || clear_wb_error)) begin
        wb_error_tile_q <= wb_error_tile;
      end

      if (fill_error_valid && (!fill_error || clear_fill_error)) begin
        fill_error_tile_q <= fill_error_tile;
      end
    end
  end

  // maintenance start, fields straight from the store output in the cycle after the read
  assign maint_op = maint_op_q;
  assign maint_all = !maint_by_descriptor;
  assign maint_base_tile = store_rd_data.base_tile;
  assign maint_row_pitch_tiles = store_rd_data.row_pitch_tiles;
  assign maint_width_tiles = store_rd_data.width_tiles;
  assign maint_height_tiles = store_rd_data.height_tiles;

  // descriptor store read, for a register read or a maintenance start on one descriptor
  assign store_rd_request = state == READ;
  assign store_rd_index = write ? maint_descriptor : addr[9:5];

  // Descriptor store write, one field per register. It waits in EXECUTE while the front still
  // has bursts accepted before it whose descriptor is unread.
  assign store_wr_request = (state == EXECUTE) && write && desc_hit;
  assign store_wr_valid = store_wr_request && !store_wr_hold;
  assign store_wr_index = addr[9:5];

  always_comb begin
    store_wr_data = '0;
    store_wr_data.base_tile = response_data[27:0];
    store_wr_data.limit_tile = response_data[27:0];
    store_wr_data.row_pitch_tiles = response_data[27:0];
    store_wr_data.width_tiles = response_data[15:0];
    store_wr_data.height_tiles = response_data[31:16];
    store_wr_data.pitch_log2 = response_data[4:0];
    store_wr_data.valid = response_data[8];
    store_wr_data.read_enable = response_data[9];
    store_wr_data.write_enable = response_data[10];

    store_wr_mask = '0;
    case (register)
      DESC_BASE: store_wr_mask.base_tile = '1;
      DESC_LIMIT: store_wr_mask.limit_tile = '1;
      DESC_ROW_PITCH: store_wr_mask.row_pitch_tiles = '1;
      DESC_SIZE: begin
        store_wr_mask.width_tiles = '1;
        store_wr_mask.height_tiles = '1;
      end
      default: begin
        store_wr_mask.pitch_log2 = '1;
        store_wr_mask.valid = 1'b1;
        store_wr_mask.read_enable = 1'b1;
        store_wr_mask.write_enable = 1'b1;
      end
    endcase
  end

endmodule
