// Narrowband claim
module rsm_nb_claim #(
  parameter int ENTRIES = 64
) (
  input  logic clk,
  input  logic claim,
  input  logic [ENTRIES-1:0] request,
  input  logic [ENTRIES-1:0][3:0] narrowband,
  output logic [ENTRIES-1:0] win
);

  logic [15:0][ENTRIES-1:0] wants;
  logic [ENTRIES-1:0] win_next;

  // decode requests per narrowband
  for (genvar n = 0; n < 16; n++) begin : g_narrowband
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign wants[n][e] = request[e] & (narrowband[e] == 4'(n));
    end
  end

  // lowest requesting entry wins each narrowband
  always_comb begin
    win_next = '0;
    for (int n = 0; n < 16; n++) begin
      win_next = win_next | (wants[n] & (~wants[n] + ENTRIES'(1)));
    end
  end

  // write every grant in the claim cycle
  always_ff @(posedge clk) begin
    if (claim) begin
      win <= win_next;
    end
  end

endmodule
