// First-RE latency checker
`timescale 1ns / 1ps

package rsm_first_re_pkg;

  int limit_cycles = 12;
  bit bound = 1'b0;
  int starts_measured = 0;
  int worst_cycles = 0;
  int late_starts = 0;

endpackage

module rsm_first_re_check #(
  parameter int TAG_BITS = 30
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

  initial rsm_first_re_pkg::bound = 1'b1;

  // Count from the start (cycle 0) to the first cycle with beat 0 valid on the RE bus. Every input
  // is sampled at the edge that ends its cycle.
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
          $error("first-RE latency: beat 0 on the RE bus with no narrowband-symbol started (tag %h)",
                 re_tag);
        end else begin
          latency = cycle - start_cycle[0];
          if (ready_held[0]) begin
            rsm_first_re_pkg::starts_measured++;
            if (int'(latency) > rsm_first_re_pkg::worst_cycles)
              rsm_first_re_pkg::worst_cycles = int'(latency);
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
        start_cycle.push_back(cycle);
        ready_held.push_back(re_ready);
      end

      // Fail a start at the limit while its beat is still missing, so a lost beat fails here too
      foreach (start_cycle[index]) begin
        if (ready_held[index] && int'(cycle - start_cycle[index]) == rsm_first_re_pkg::limit_cycles) begin
          rsm_first_re_pkg::late_starts++;
          $error("first-RE latency: no beat 0 on the RE bus %0d cycles after the start in cycle %0d",
                 rsm_first_re_pkg::limit_cycles, start_cycle[index]);
        end
      end

      beat_held = re_valid && !re_ready;
    end
  end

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
