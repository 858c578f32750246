// Descriptor store: three 32x46 register files and the valid bits in flops
module mf_desc_store
  import milkfish_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // front read port, data in the next cycle
  input  logic                       desc_rd_valid,
  input  logic [DESC_INDEX_BITS-1:0] desc_rd_index,
  output descriptor_t                desc_rd_data,
  output logic                       desc_rd_hold,

  // register block read, granted within two cycles
  input  logic                       reg_rd_request,
  input  logic [DESC_INDEX_BITS-1:0] reg_rd_index,
  output logic                       reg_rd_grant,

  // register block write
  input  logic                       wr_valid,
  input  logic [DESC_INDEX_BITS-1:0] wr_index,
  input  descriptor_t                wr_mask,
  input  descriptor_t                wr_data
);

  logic                                      read;
  logic [DESC_INDEX_BITS-1:0]                read_index;
  logic [2:0][DESC_WORD_BITS-1:0]            read_word;
  logic [2:0][DESC_WORD_BITS-1:0]            write_mask;
  logic [2:0][DESC_WORD_BITS-1:0]            write_data;
  logic [DESCRIPTORS-1:0]                    valid;
  logic                                      valid_read;

  // read port, front first
  assign read = desc_rd_valid || reg_rd_request;
  assign read_index = desc_rd_valid ? desc_rd_index : reg_rd_index;
  assign reg_rd_grant = reg_rd_request && !desc_rd_valid;

  // A register read that has lost the port once holds the front off in the next cycle, so that
  // a stream of bursts cannot keep it waiting. The register block keeps its request up until
  // the grant, so the hold always meets a request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_rd_hold <= 1'b0;
    end else begin
      desc_rd_hold <= reg_rd_request && !reg_rd_grant;
    end
  end

  assign write_mask = wr_mask;
  assign write_data = wr_data;

  for (genvar w = 0; w < 3; w++) begin : g_word
    mf_regfile_32x46 u_regfile (
      .clk        (clk),
      .read       (read),
      .read_addr  (read_index),
      .read_data  (read_word[w]),
      .write      (wr_valid && (write_mask[w] != '0)),
      .write_addr (wr_index),
      .write_mask (write_mask[w]),
      .write_data (write_data[w])
    );
  end

  // valid bits, cleared by core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (wr_valid && wr_mask.valid) begin
      valid[wr_index] <= wr_data.valid;
    end
  end

  // Read the valid bit into a flop on the same edge as the macros, so that it holds like the
  // macro output and a write in the read cycle returns the old value in both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_read <= 1'b0;
    end else if (read) begin
      valid_read <= valid[read_index];
    end
  end

  // reserved bits read as zero
  always_comb begin
    desc_rd_data = read_word;
    desc_rd_data.valid = valid_read;
    desc_rd_data.reserved1 = 1'b0;
    desc_rd_data.reserved2 = '0;
  end

endmodule
