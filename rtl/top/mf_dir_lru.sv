// Least recently used order of the directory slots.
// We keep one age bit per pair of slots and pick, for each candidate set, the
// slot that is older than every other candidate. Slots touched in one cycle by
// both contexts are ordered context 0 first.
module mf_dir_lru
  import milkfish_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0][SLOTS-1:0] touch,

  input  logic [SLOTS-1:0]     clean_candidate,
  input  logic [SLOTS-1:0]     dirty_candidate,
  input  logic [SLOTS-1:0]     preclean_candidate,
  output logic [SLOTS-1:0]     clean_oldest,
  output logic [SLOTS-1:0]     dirty_oldest,
  output logic [SLOTS-1:0]     preclean_oldest
);

  // older[i][j] for i < j: slot i was used before slot j
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0]            touched;

  assign touched = touch[0] | touch[1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (!rst_n) begin
          older[i][j] <= 1'b1;
        end else if (touched[i] && touched[j]) begin
          older[i][j] <= touch[0][i] && touch[1][j];
        end else if (touched[j]) begin
          older[i][j] <= 1'b1;
        end else if (touched[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  function automatic logic [SLOTS-1:0] oldest(input logic [SLOTS-1:0] candidate,
                                               input logic [SLOTS-1:0][SLOTS-1:0] age);
    logic [SLOTS-1:0] pick;
    for (int i = 0; i < SLOTS; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i) begin
          pick[i] = pick[i] && (!candidate[j] || !age[j][i]);
        end else if (j > i) begin
          pick[i] = pick[i] && (!candidate[j] || age[i][j]);
        end
      end
    end
    return pick;
  endfunction

  assign clean_oldest = oldest(clean_candidate, older);
  assign dirty_oldest = oldest(dirty_candidate, older);
  assign preclean_oldest = oldest(preclean_candidate, older);

endmodule
