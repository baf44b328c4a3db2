// Gold sequence jump engine
module rsm_gold_jump
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [30:0] seed,
  input  logic [8:0] quarters,
  output logic busy,
  output logic [30:0] state
);

  logic [8:0] remaining;

  // x2 recurrence run forward by a fixed number of steps
  function automatic logic [30:0] x2_advance(logic [30:0] value, int steps);
    logic [30:0] x;
    x = value;
    for (int n = 0; n < steps; n++) begin
      x = {x[0] ^ x[1] ^ x[2] ^ x[3], x[30:1]};
    end
    return x;
  endfunction

  // count down in units of four steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= quarters;
    end else if (remaining >= 9'd16) begin
      remaining <= remaining - 9'd16;
    end else if (remaining != '0) begin
      remaining <= remaining - 9'd1;
    end
  end

  // 64 steps while at least 64 remain, then 4 at a time
  always_ff @(posedge clk) begin
    if (start) begin
      state <= seed;
    end else if (remaining >= 9'd16) begin
      state <= x2_advance(state, 64);
    end else if (remaining != '0) begin
      state <= x2_advance(state, 4);
    end
  end

  assign busy = remaining != '0;

endmodule
