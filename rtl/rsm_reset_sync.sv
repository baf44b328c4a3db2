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

  // shift in ones after release
  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = scan_mode | stage2;

  // The raw reset gates the port output so that ready and valid fall without
  // waiting for a clock edge. Release still comes from the second stage.
  assign port_rst_n = scan_mode | (stage2 & rst_in_n);

endmodule
