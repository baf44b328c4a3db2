// RE bus output stage
module rsm_re_out
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_async_n,
  input  logic beat_valid,
  input  logic [127:0] beat_data,
  input  logic beat_last,
  input  logic [TAG_BITS-1:0] beat_tag,
  output logic beat_ready,
  output logic re_valid,
  output logic [127:0] re_data,
  output logic re_last,
  output logic [TAG_BITS-1:0] re_tag,
  input  logic re_ready,
  output logic idle
);

  logic out_valid;
  logic skid_valid;
  logic [127:0] skid_data;
  logic skid_last;
  logic [TAG_BITS-1:0] skid_tag;
  logic accept;
  logic out_free;

  // Gate the registered valid with the port reset, which asserts without a clock edge
  assign re_valid = out_valid & rst_async_n;

  assign beat_ready = !skid_valid;
  assign idle = !out_valid & !skid_valid;
  assign accept = beat_valid & !skid_valid;
  // Advance on the registered valid and re_ready alone, so that the port
  // reset reaches no register. A beat that leaves in the cycle before the
  // register reset acts belongs to a narrowband-symbol that the reset cuts
  // anyway.
  assign out_free = !out_valid | (out_valid & re_ready);

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Load the output register on out_free alone and the skid register
  // whenever it is empty, so that re_ready passes one gate and the load
  // multiplexer. re_data can change while re_valid is low.
  always_ff @(posedge clk) begin
    if (out_free) begin
      re_data <= skid_valid ? skid_data : beat_data;
      re_last <= skid_valid ? skid_last : beat_last;
      re_tag <= skid_valid ? skid_tag : beat_tag;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
      skid_tag <= beat_tag;
    end
  end

endmodule
