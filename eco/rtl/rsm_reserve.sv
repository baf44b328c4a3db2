// NR coexistence reservation patterns
module rsm_reserve
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // pattern loads from ingest
  input  logic load,
  input  logic [2:0] load_cell,
  input  logic [13:0] load_symbols,
  input  logic load_period,
  input  logic [39:0] load_subframes,

  // stepping cell and its subframe, from ingest and the scheduler
  input  logic [2:0] step_cell,
  input  logic [3:0] step_sf10,
  input  logic [5:0] step_sf40,

  // reservation of the stepping subframe
  // Bit k of step_full is set when symbols k + 1 to 13 are all reserved, which makes the subframe
  // fully reserved for a timeline whose start_sym is k + 1.
  output logic [3:0] step_full,
  output logic [13:0] step_symbols
);

  // patterns of the cells
  logic [CELLS-1:0][39:0] subframes;
  logic [CELLS-1:0] period;
  logic [CELLS-1:0][13:0] symbols;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subframes <= '0;
      period <= '0;
      symbols <= '0;
    end else if (load) begin
      for (int c = 0; c < CELLS; c++) begin
        if (load_cell == 3'(c)) begin
          subframes[c] <= load_subframes;
          period[c] <= load_period;
          symbols[c] <= load_symbols;
        end
      end
    end
  end

  // pattern of the stepping cell
  logic [39:0] cell_subframes;
  logic cell_period;
  logic [13:0] cell_symbols;

  always_ff @(posedge clk) begin
    cell_subframes <= '0;
    cell_period <= 1'b0;
    cell_symbols <= '0;
    for (int c = 0; c < CELLS; c++) begin
      if (step_cell == 3'(c)) begin
        cell_subframes <= subframes[c];
        cell_period <= period[c];
        cell_symbols <= symbols[c];
      end
    end
  end

  // The parser takes no packet from a SUBFRAME until its step is done, so the pattern and the cell stay put for
  // the whole step. Each stage is therefore registered every cycle without an enable. Its outputs settle two
  // cycles after step_sf10 and are sampled 16 cycles later.
  logic marked;

  assign marked = cell_period ? cell_subframes[step_sf40] : cell_subframes[{2'b00, step_sf10}];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      step_full[k] <= marked & (&(cell_symbols | 14'((1 << (k + 1)) - 1)));
    end
    step_symbols <= marked ? cell_symbols : '0;
  end

endmodule
