// DMRS sequence generator
module rsm_dmrs
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic [3:0] load_nb,
  input  logic [3:0] load_symbol,
  input  logic [30:0] load_seed,
  output logic busy,
  input  logic first,
  input  logic advance,
  output logic [31:0] re
);

  localparam logic [15:0] PLUS = 16'd11585;
  localparam logic [15:0] MINUS = 16'hd2bf;

  function automatic logic [30:0] x1_step(logic [30:0] x);
    return {x[0] ^ x[3], x[30:1]};
  endfunction

  // x1 at c(660 l' + 6 p0) of every DMRS symbol and narrowband, 1612 + 660 l' + 36 nb steps from x1(0) = 1
  function automatic logic [64 * 31 - 1:0] x1_by_symbol();
    logic [64 * 31 - 1:0] table_x1;
    logic [30:0] symbol_x;
    logic [30:0] x;
    symbol_x = 31'd1;
    for (int n = 0; n < 1612; n++) begin
      symbol_x = x1_step(symbol_x);
    end
    for (int l = 0; l < 4; l++) begin
      x = symbol_x;
      for (int k = 0; k < 16; k++) begin
        table_x1[31 * (16 * l + k) +: 31] = x;
        for (int n = 0; n < 36; n++) begin
          x = x1_step(x);
        end
      end
      for (int n = 0; n < 660; n++) begin
        symbol_x = x1_step(symbol_x);
      end
    end
    return table_x1;
  endfunction

  // x2 660 steps on, as one mask of state bits for each bit
  function automatic logic [31 * 31 - 1:0] x2_jump_masks();
    logic [31 * 31 - 1:0] masks;
    logic [30:0] feedback;
    for (int i = 0; i < 31; i++) begin
      masks[31 * i +: 31] = 31'd1 << i;
    end
    for (int n = 0; n < 660; n++) begin
      feedback = masks[0 +: 31] ^ masks[31 +: 31] ^ masks[62 +: 31] ^ masks[93 +: 31];
      masks = {feedback, masks[31 * 31 - 1:31]};
    end
    return masks;
  endfunction

  localparam logic [64 * 31 - 1:0] X1_START = x1_by_symbol();
  localparam logic [31 * 31 - 1:0] X2_JUMP = x2_jump_masks();

  // start of the next DMRS symbol
  logic [1:0] load_index;
  logic [30:0] start_x1;
  logic [30:0] start_x2;
  logic [30:0] jumped_x2;
  logic [1:0] jumps;

  // symbols 5, 6, 12 and 13 are l' = 0 to 3
  assign load_index = {load_symbol[3], load_symbol[3] == load_symbol[0]};

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      jumped_x2[i] = ^(start_x2 & X2_JUMP[31 * i +: 31]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      start_x1 <= X1_START[31 * {load_index, load_nb} +: 31];
    end
  end

  // Move x2 from c(6 p0) to c(660 l' + 6 p0) one jump a cycle after the load. The mapper asserts that the jumps
  // are done before beat 0 of the symbol is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jumps <= '0;
    end else if (load) begin
      jumps <= load_index;
    end else if (jumps != '0) begin
      jumps <= jumps - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      start_x2 <= load_seed;
    end else if (jumps != '0) begin
      start_x2 <= jumped_x2;
    end
  end

  assign busy = jumps != '0;

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_now;
  logic [30:0] x2_now;
  logic [1:0] bits;

  // restart from the start of the symbol on beat 0
  assign x1_now = first ? start_x1 : x1;
  assign x2_now = first ? start_x2 : x2;

  // two sequence bits per beat
  assign bits = x1_now[1:0] ^ x2_now[1:0];
  assign re = {bits[0] ? MINUS : PLUS, bits[1] ? MINUS : PLUS};

  always_ff @(posedge clk) begin
    if (advance) begin
      x1 <= {x1_now[1] ^ x1_now[4], x1_now[0] ^ x1_now[3], x1_now[30:2]};
      x2 <= {x2_now[1] ^ x2_now[2] ^ x2_now[3] ^ x2_now[4], x2_now[0] ^ x2_now[1] ^ x2_now[2] ^ x2_now[3], x2_now[30:2]};
    end
  end

endmodule
