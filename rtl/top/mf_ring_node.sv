// Register ring node. Packets for other nodes pass through the output register one cycle later.
// A request for this node is taken off the ring, raised to the core by a four-phase handshake
// and answered with one response packet. While the response goes out, arriving packets run
// through a seven-byte delay line and leave behind it, so a held packet follows the response.
module mf_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [3:0]  node_id,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  // handshake, request fields held while request is high
  output logic        request,
  input  logic        acknowledge,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_data,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    REQUEST,
    RESPOND
  } state_t;

  state_t       state;
  logic [2:0]   in_index;
  logic         in_first;
  logic         in_last;
  logic [1:0]   in_type;
  logic         consume;
  logic         forward;
  logic         error;
  logic [2:0]   send_index;
  logic         send_start;
  logic         sending;
  logic [7:0]   send_byte;
  logic [6:0]   line_valid;
  logic [7:0]   line_data [7];
  logic         line_empty;
  logic         holding;
  logic         out_valid_q;

  // input framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_index <= '0;
    end else if (!in_valid || in_last) begin
      in_index <= '0;
    end else begin
      in_index <= in_index + 3'd1;
    end
  end

  assign in_first = in_valid && (in_index == 3'd0);
  assign in_last = in_index == 3'd6;
  assign in_type = in_data[7:6];

  // take requests for this node only when free
  assign consume = in_first
                && (state == IDLE)
                && ((in_type == 2'd1) || (in_type == 2'd2))
                && (in_data[5:2] == node_id);

  assign forward = in_valid && !consume && (state != CAPTURE);

  // request and response sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      send_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (consume) begin
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (!in_valid) begin
            state <= IDLE;
          end else if (in_last && !core_rst_n) begin
            state <= RESPOND;
          end else if (in_last) begin
            state <= REQUEST;
            request <= !acknowledge;
          end
        end

        REQUEST: begin
          if (!core_rst_n) begin
            state <= RESPOND;
            request <= 1'b0;
          end else if (request && acknowledge) begin
            state <= RESPOND;
            request <= 1'b0;
          end else if (!acknowledge) begin
            request <= 1'b1;
          end
        end

        RESPOND: begin
          if (sending && (send_index == 3'd6)) begin
            state <= IDLE;
            send_index <= '0;
          end else if (sending) begin
            send_index <= send_index + 3'd1;
          end
        end
      endcase
    end
  end

  // request fields and answer
  always_ff @(posedge clk) begin
    if (consume) begin
      request_write <= in_type == 2'd1;
    end

    if ((state == CAPTURE) && in_valid) begin
      request_addr <= {request_addr[7:0], request_data[31:24]};
      request_data <= {request_data[23:0], in_data};
    end

    if ((state == CAPTURE) && in_last) begin
      error <= !core_rst_n;
    end else if ((state == REQUEST) && !core_rst_n) begin
      error <= 1'b1;
    end else if ((state == REQUEST) && request && acknowledge) begin
      error <= response_error;
      if (!request_write) begin
        request_data <= response_data;
      end
    end
  end

  // response bytes
  always_comb begin
    case (send_index)
      3'd0: send_byte = {2'b11, node_id, error, 1'b0};
      3'd1: send_byte = request_addr[15:8];
      3'd2: send_byte = request_addr[7:0];
      3'd3: send_byte = error ? 8'h00 : request_data[31:24];
      3'd4: send_byte = error ? 8'h00 : request_data[23:16];
      3'd5: send_byte = error ? 8'h00 : request_data[15:8];
      default: send_byte = error ? 8'h00 : request_data[7:0];
    endcase
  end

  // The response may start only between packets on the output, so it waits for an empty
  // delay line and an input that is idle or at the first byte of a packet.
  assign line_empty = line_valid == '0;
  assign send_start = (state == RESPOND) && (send_index == 3'd0) && line_empty && (in_index == 3'd0);
  assign sending = send_start || ((state == RESPOND) && (send_index != 3'd0));
  assign holding = sending || !line_empty;

  // delay line for packets held behind the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[5:0], holding && forward};
    end
  end

  always_ff @(posedge clk) begin
    line_data[0] <= in_data;
    for (int i = 1; i < 7; i++) begin
      line_data[i] <= line_data[i-1];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data <= '0;
    end else if (sending) begin
      out_valid_q <= 1'b1;
      out_data <= send_byte;
    end else if (!line_empty) begin
      out_valid_q <= line_valid[6];
      out_data <= line_data[6];
    end else begin
      out_valid_q <= forward;
      out_data <= in_data;
    end
  end

  // Gate valid with the reset so that it drops as soon as the synchronized reset asserts,
  // not one edge later.
  assign out_valid = out_valid_q && rst_n;

endmodule
