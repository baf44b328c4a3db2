// First-RE latency checker
`timescale 1ns / 1ps

module rsm_first_re_check #(
  parameter int TAG_BITS = 30,
  parameter int LIMIT_CYCLES = 12
) (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic re_valid,
  input logic [TAG_BITS-1:0] re_tag,
  input logic re_ready
);

  int unsigned cycle = 0;
  int unsigned start_cycle [$];
  bit ready_held [$];
  bit beat_held = 1'b0;
  int starts_seen = 0;
  int starts_measured = 0;
  int worst_cycles = 0;
  int late_starts = 0;
  int orphan_beats = 0;

  // Count from the start (cycle 0) to the first cycle with beat 0 valid on the RE bus. Every input
  // is sampled at the edge that ends its cycle. A core reset drops the starts that it cuts off.
  always @(posedge clk) begin
    int unsigned latency;

    cycle++;
    if (!rst_n) begin
      start_cycle.delete();
      ready_held.delete();
      beat_held = 1'b0;
    end else begin
      // match a new beat 0 with the oldest start
      if (re_valid && re_tag[4:0] == 5'd0 && !beat_held) begin
        if (start_cycle.size() == 0) begin
          orphan_beats++;
          $display("first-RE check: beat 0 on the RE bus with no narrowband-symbol started (tag %h)",
                   re_tag);
        end else begin
          latency = cycle - start_cycle[0];
          // only a start with re_ready high from cycle 0 to its beat is held to the limit
          if (ready_held[0]) begin
            starts_measured++;
            if (int'(latency) > worst_cycles)
              worst_cycles = int'(latency);
          end
          void'(start_cycle.pop_front());
          void'(ready_held.pop_front());
        end
      end

      // track re_ready of the waiting starts
      foreach (ready_held[index])
        ready_held[index] = ready_held[index] && re_ready;

      // queue the new start
      if (start) begin
        starts_seen++;
        start_cycle.push_back(cycle);
        ready_held.push_back(re_ready);
      end

      // Count a start at the limit while its beat is still missing, so that a lost beat counts too
      foreach (start_cycle[index]) begin
        if (ready_held[index] && int'(cycle - start_cycle[index]) == LIMIT_CYCLES) begin
          late_starts++;
          $display("first-RE check: no beat 0 on the RE bus %0d cycles after the start in cycle %0d",
                   LIMIT_CYCLES, start_cycle[index]);
        end
      end

      beat_held = re_valid && !re_ready;
    end
  end

  // One line for scripts/first_re_check.py; a start still waiting at the end never got its beat
  final
    $display("FIRST_RE starts %0d measured %0d worst %0d late %0d orphan %0d unfinished %0d limit %0d",
             starts_seen, starts_measured, worst_cycles, late_starts, orphan_beats, start_cycle.size(),
             LIMIT_CYCLES);

endmodule

// Take the start from the mapper's launch, and the RE bus and reset from the ports of the top.
bind rsm_mapper rsm_first_re_check u_first_re_check (
  .clk(clk),
  .rst_n(rst_n && rsm.rst_core_n),
  .start(launch),
  .re_valid(rsm.re_valid),
  .re_tag(rsm.re_tag),
  .re_ready(rsm.re_ready)
);
