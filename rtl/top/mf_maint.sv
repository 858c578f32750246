// Maintenance sequencer: clean, invalidate or clean and invalidate, of every tile or of one descriptor's tiles.
// We visit the slots in order and hold each one against new pins while we look
// at it. For a descriptor command a serial divider splits the tile's offset
// from the base by the row pitch, and the tile is a member when the quotient is
// below the height and the remainder below the width. The command ends after
// the last writeback that it started has had its last B.
module mf_maint
  import milkfish_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // command from the register block
  input  logic                            maint_valid,
  input  logic [1:0]                      maint_op,
  input  logic                            maint_all,
  input  logic [TILE_BITS-1:0]            maint_base_tile,
  input  logic [TILE_BITS-1:0]            maint_row_pitch_tiles,
  input  logic [15:0]                     maint_width_tiles,
  input  logic [15:0]                     maint_height_tiles,
  output logic                            maint_done,
  output logic                            maint_failed,
  output logic                            busy,

  // directory
  input  logic [SLOTS-1:0][TILE_BITS-1:0] status_tag,
  input  logic [SLOTS-1:0]                status_live,
  input  logic [SLOTS-1:0]                status_settled,
  input  logic [SLOTS-1:0]                status_dirty,
  input  logic [SLOTS-1:0]                status_read_pinned,
  input  logic [SLOTS-1:0]                status_write_pinned,
  output logic [SLOTS-1:0]                hold,
  output logic                            wb_valid,
  output logic                            wb_evict,
  input  logic                            wb_accept,
  output logic                            drop_valid,
  input  logic                            wb_done_valid,
  input  logic                            wb_done_maint,
  input  logic                            wb_done_failed
);

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    FETCH,
    OFFSET,
    DIVIDE,
    WAIT,
    WRITEBACK,
    NEXT,
    DRAIN
  } step_t;

  step_t                step;
  logic [1:0]           op;
  logic                 all;
  logic [TILE_BITS-1:0] base;
  logic [TILE_BITS-1:0] pitch;
  logic [15:0]          width;
  logic [15:0]          height;
  logic [SLOT_BITS-1:0] index;
  logic [4:0]           divide_count;
  logic [TILE_BITS:0]   remainder;
  logic [TILE_BITS-1:0] quotient;
  logic [TILE_BITS:0]   trial;
  logic                 divide_phase;
  logic                 member;
  logic [4:0]           pending;
  logic                 failed;

  // status of the current slot, registered because the slot select has a wide fanout.
  // A held slot only moves towards a state that maintenance accepts, so a value one
  // cycle old is safe to act on.
  logic                 live;
  logic                 settled;
  logic                 dirty;
  logic                 read_pinned;
  logic                 write_pinned;
  logic [TILE_BITS-1:0] tag;
  logic                 can_act;

  always_ff @(posedge clk) begin
    live <= status_live[index];
    settled <= status_settled[index];
    dirty <= status_dirty[index];
    read_pinned <= status_read_pinned[index];
    write_pinned <= status_write_pinned[index];
    tag <= status_tag[index];
  end

  assign can_act = settled && !write_pinned && (op == MAINT_CLEAN || !read_pinned);

  // restoring division, one step every two cycles: subtract, then select
  assign member = quotient[TILE_BITS-1:16] == '0 && quotient[15:0] < height
                  && remainder[TILE_BITS:16] == '0 && remainder[15:0] < width;

  assign busy = step != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      op <= '0;
      all <= 1'b0;
      base <= '0;
      pitch <= '0;
      width <= '0;
      height <= '0;
      index <= '0;
      divide_count <= '0;
      divide_phase <= 1'b0;
      trial <= '0;
      remainder <= '0;
      quotient <= '0;
      hold <= '0;
      wb_valid <= 1'b0;
      wb_evict <= 1'b0;
      drop_valid <= 1'b0;
      maint_done <= 1'b0;
      maint_failed <= 1'b0;
    end else begin
      drop_valid <= 1'b0;
      maint_done <= 1'b0;
      case (step)
        IDLE: begin
          if (maint_valid) begin
            op <= maint_op;
            all <= maint_all;
            base <= maint_base_tile;
            pitch <= maint_row_pitch_tiles;
            width <= maint_width_tiles;
            height <= maint_height_tiles;
            index <= '0;
            hold <= SLOTS'(1);
            step <= SELECT;
          end
        end

        SELECT: begin
          step <= FETCH;
        end

        // the slot is held from here on, so its tag stays put
        FETCH: begin
          if (!live) begin
            step <= NEXT;
          end else if (all) begin
            step <= WAIT;
          end else begin
            quotient <= tag;
            step <= OFFSET;
          end
        end

        OFFSET: begin
          remainder <= '0;
          quotient <= quotient - base;
          divide_count <= '0;
          divide_phase <= 1'b0;
          step <= DIVIDE;
        end

        DIVIDE: begin
          divide_phase <= !divide_phase;
          if (!divide_phase) begin
            trial <= {remainder[TILE_BITS-1:0], quotient[TILE_BITS-1]} - {1'b0, pitch};
          end else begin
            remainder <= trial[TILE_BITS] ? {remainder[TILE_BITS-1:0], quotient[TILE_BITS-1]} : trial;
            quotient <= {quotient[TILE_BITS-2:0], !trial[TILE_BITS]};
            divide_count <= divide_count + 5'd1;
            if (divide_count == 5'(TILE_BITS - 1)) begin
              step <= WAIT;
            end
          end
        end

        WAIT: begin
          if (!live || (!all && !member)) begin
            step <= NEXT;
          end else if (can_act) begin
            if (op == MAINT_INVALIDATE || (op == MAINT_CLEAN_INVALIDATE && !dirty)) begin
              drop_valid <= 1'b1;
              step <= NEXT;
            end else if (dirty) begin
              wb_valid <= 1'b1;
              wb_evict <= op == MAINT_CLEAN_INVALIDATE;
              step <= WRITEBACK;
            end else begin
              step <= NEXT;
            end
          end
        end

        WRITEBACK: begin
          if (wb_accept) begin
            wb_valid <= 1'b0;
            step <= NEXT;
          end
        end

        NEXT: begin
          hold <= hold << 1;
          index <= index + SLOT_BITS'(1);
          step <= index == SLOT_BITS'(SLOTS - 1) ? DRAIN : SELECT;
        end

        DRAIN: begin
          if (pending == '0) begin
            maint_done <= 1'b1;
            maint_failed <= failed;
            step <= IDLE;
          end
        end

      endcase
    end
  end

  // writebacks of this command still waiting for their last B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      failed <= 1'b0;
    end else begin
      pending <= pending + 5'(wb_valid && wb_accept) - 5'(wb_done_valid && wb_done_maint);
      if (step == IDLE) begin
        failed <= 1'b0;
      end else if (wb_done_valid && wb_done_maint && wb_done_failed) begin
        failed <= 1'b1;
      end
    end
  end

endmodule
