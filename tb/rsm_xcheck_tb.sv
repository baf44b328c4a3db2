// Four-state reset check
`timescale 1ns/1ps
module rsm_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_coder = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_coder_n = 1'b0;
  logic cmd_ready;
  logic cw_ready;
  logic re_valid;
  logic re_last;
  logic [127:0] re_data;
  logic [29:0] re_tag;
  logic [15:0] scan_out;
  logic checking = 1'b0;
  int errors = 0;
  int checked = 0;

  always #0.5086265 clk_core = !clk_core;

  initial begin
    #0.291;
    forever #0.6781685 clk_coder = !clk_coder;
  end

  rsm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_coder(clk_coder),
    .rst_coder_n(rst_coder_n),
    .cmd_valid(1'b0),
    .cmd_data(64'd0),
    .cmd_last(1'b0),
    .cmd_ready(cmd_ready),
    .cw_valid(1'b0),
    .cw_data(64'd0),
    .cw_last(1'b0),
    .cw_ready(cw_ready),
    .re_valid(re_valid),
    .re_data(re_data),
    .re_last(re_last),
    .re_tag(re_tag),
    .re_ready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // check every control output on every core edge once armed
  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown(cmd_ready) || $isunknown(cw_ready) || $isunknown(re_valid) || $isunknown(scan_out)) begin
        errors++;
        if (errors <= 5) begin
          $display("XCHECK ERROR at %0t: cmd_ready=%b cw_ready=%b re_valid=%b scan_out=%h", $time, cmd_ready, cw_ready,
            re_valid, scan_out);
        end
      end
    end
  end

  // apply each reset, then each alone
  initial begin
    $display("four-state reset check: both resets for 10 cycles");
    repeat (10) @(posedge clk_coder);
    rst_core_n = 1'b1;
    rst_coder_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    repeat (200) @(posedge clk_core);

    $display("core reset alone");
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (200) @(posedge clk_core);

    $display("coder reset alone");
    rst_coder_n = 1'b0;
    repeat (10) @(posedge clk_coder);
    rst_coder_n = 1'b1;
    repeat (200) @(posedge clk_core);

    if (errors == 0 && checked > 500) begin
      $display("XCHECK PASS: %0d cycles checked", checked);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d cycles", errors, checked);
    end
    $finish;
  end

endmodule
