// Single-port SRAM
module rsm_sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // select the macro
  if (DEPTH == 256) begin : g_macro
    fakeram_256x64 u_macro (
      .rd_out(rdata),
      .addr_in(addr),
      .we_in(we),
      .wd_in(wdata),
      .clk(clk),
      .ce_in(ce)
    );
  end else begin : g_macro
    fakeram7_128x64 u_macro (
      .rd_out(rdata),
      .addr_in(addr),
      .we_in(we),
      .wd_in(wdata),
      .clk(clk),
      .ce_in(ce)
    );
  end

endmodule
