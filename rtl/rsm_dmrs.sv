// DMRS sequence generator
module rsm_dmrs
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic first,
  input  logic advance,
  input  logic [3:0] nb,
  input  logic [30:0] seed,
  output logic [31:0] re
);

  localparam logic [15:0] PLUS = 16'd11585;
  localparam logic [15:0] MINUS = 16'hd2bf;

  // x1 run from x1(0) = 1 by a number of steps
  function automatic logic [30:0] x1_after(int steps);
    logic [30:0] x;
    x = 31'd1;
    for (int n = 0; n < steps; n++) begin
      x = {x[0] ^ x[3], x[30:1]};
    end
    return x;
  endfunction

  // x1 at c(6 p0) of every narrowband, 1600 + 36 nb + 12 steps
  function automatic logic [16 * 31 - 1:0] x1_by_narrowband();
    logic [16 * 31 - 1:0] table_x1;
    logic [30:0] x;
    x = x1_after(1612);
    for (int k = 0; k < 16; k++) begin
      table_x1[31 * k +: 31] = x;
      for (int n = 0; n < 36; n++) begin
        x = {x[0] ^ x[3], x[30:1]};
      end
    end
    return table_x1;
  endfunction

  localparam logic [16 * 31 - 1:0] X1_START = x1_by_narrowband();

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_now;
  logic [30:0] x2_now;
  logic [1:0] bits;

  // restart from the seed on beat 0
  assign x1_now = first ? X1_START[31 * nb +: 31] : x1;
  assign x2_now = first ? seed : x2;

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
