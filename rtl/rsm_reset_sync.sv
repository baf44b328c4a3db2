// Reset synchronizer
module rsm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic port_rst_n
);

  logic stage1;
  logic stage2;
  logic tree;

  // clear at once, shift in ones after release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The register tree takes its reset from a plain flop one cycle behind the ports. A word that a port
  // accepted just before the reset is still passed on, and the wide fanout starts at a full-cycle path.
  always_ff @(posedge clk) begin
    tree <= stage2;
  end

  assign port_rst_n = scan_mode | stage2;
  assign rst_n = scan_mode | tree;

endmodule
