// Register slice of one valid-ready channel, built as a two-entry skid buffer.
// The output register drives the far side, and the skid register catches the
// one transfer that arrives in the cycle the output stalls. in_ready is the
// registered emptiness of the skid register, so out_ready only selects the
// output register's load and sets the valid flops, and a transfer passes in
// every cycle while out_ready stays high.
module mf_axi_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The flops that drive the outputs hold their inverse. The flop's inverting
  // output then drives the pin with no inverter, and the flop keeps a name
  // under this instance, where it would otherwise take the name of the port.
  logic             in_ready_n;
  logic             out_valid_n;
  logic [WIDTH-1:0] out_data_n;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;

  assign in_ready = !in_ready_n;
  assign out_valid = !out_valid_n;
  assign out_data = ~out_data_n;

  assign take = in_valid && in_ready;
  assign advance = out_ready || !out_valid;

  // valid and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_n <= 1'b1;
      skid_valid <= 1'b0;
      in_ready_n <= 1'b1;
    end else if (advance) begin
      out_valid_n <= !(skid_valid || take);
      skid_valid <= 1'b0;
      in_ready_n <= 1'b0;
    end else begin
      skid_valid <= skid_valid || take;
      in_ready_n <= skid_valid || take;
    end
  end

  // The skid register is empty whenever in_ready is high, so it loads on
  // in_ready alone and in_valid, which may arrive late, stays off its select.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
    end
  end

  // out_ready may arrive late, so it selects last
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data_n <= ~(skid_valid ? skid_data : in_data);
    end
  end

endmodule
