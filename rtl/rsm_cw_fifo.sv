// Codeword FIFO
module rsm_cw_fifo
  import rsm_pkg::*;
(
  input  logic clk_coder,
  input  logic coder_rst_n,
  input  logic coder_port_rst_n,
  input  logic core_port_rst_n,
  input  logic cw_valid,
  input  logic [63:0] cw_data,
  input  logic cw_last,
  output logic cw_ready,

  input  logic clk_core,
  input  logic core_rst_n,
  output logic fifo_valid,
  output fifo_word_t fifo_word,
  input  logic fifo_ready,
  output logic coder_rst_core,

  input  logic scan_en
);

  localparam int DEPTH = 16;
  localparam int PTR_BITS = 5;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic wr_running;
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_gray;
  logic rd_running;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_gray;
  fifo_word_t storage [DEPTH];

  // coder side

  logic rd_running_coder;
  logic [PTR_BITS-1:0] rd_gray_coder;
  logic [PTR_BITS-1:0] fill;
  logic port_valid;
  logic [63:0] port_data;
  logic port_last;
  logic ready_seen;
  logic ready_q;
  logic core_restart;
  logic accept;
  logic store_word;
  logic in_codeword;
  logic dropping;
  fifo_word_t word_in;

  // take the codeword port in plain flops
  always_ff @(posedge clk_coder) begin
    port_valid <= cw_valid;
    port_data <= cw_data;
    port_last <= cw_last;
    ready_seen <= cw_ready;
  end

  // This synchronizer has no reset. The write side must see the read side
  // stop before it clears its pointer, and its own reset must not fake that.
  rsm_sync u_rd_running_sync (
    .clk(clk_coder),
    .rst_n(1'b1),
    .d(rd_running),
    .q(rd_running_coder)
  );

  rsm_sync #(
    .WIDTH(PTR_BITS)
  ) u_rd_gray_sync (
    .clk(clk_coder),
    .rst_n(coder_rst_n),
    .d(rd_gray),
    .q(rd_gray_coder)
  );

  // restart once the read side has stopped
  always_ff @(posedge clk_coder) begin
    if (!coder_rst_n) begin
      wr_running <= 1'b0;
    end else if (!rd_running_coder) begin
      wr_running <= 1'b1;
    end
  end

  // The core reset reaches this side through its own synchronizer, which can release before the stopped
  // read side shows here. Hold the port closed until the stop has been seen, so that the tail of a cut
  // codeword is dropped and no new header is flushed. The reset closes the port only through this flop and
  // ready_q, so cw_ready changes at clk_coder edges alone and the coder and the pin register agree on every
  // word, the one taken at the closing edge included.
  always_ff @(posedge clk_coder) begin
    if (!core_port_rst_n) begin
      core_restart <= 1'b1;
    end else if (!rd_running_coder) begin
      core_restart <= 1'b0;
    end
  end

  // Keep a credit for the word in the pin register and the one that can arrive at this edge
  assign fill = wr_ptr - from_gray(rd_gray_coder);

  always_ff @(posedge clk_coder) begin
    if (!coder_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= wr_running & rd_running_coder & !core_restart
                 & ((PTR_BITS + 1)'(fill) + (PTR_BITS + 1)'(accept) + (PTR_BITS + 1)'(ready_q) < (PTR_BITS + 1)'(DEPTH));
    end
  end

  // port handshake
  assign cw_ready = ready_q & coder_port_rst_n;
  assign accept = port_valid & ready_seen;
  assign store_word = accept & !dropping;

  // track codeword framing
  always_ff @(posedge clk_coder) begin
    if (!coder_rst_n) begin
      in_codeword <= 1'b0;
    end else if (accept) begin
      in_codeword <= !port_last;
    end
  end

  // drop the tail cut by a core reset
  always_ff @(posedge clk_coder) begin
    if (!coder_rst_n) begin
      dropping <= 1'b0;
    end else if (accept && port_last) begin
      dropping <= 1'b0;
    end else if (in_codeword && !rd_running_coder) begin
      dropping <= 1'b1;
    end
  end

  // The pointer is cleared only in the write side's own reset and only once
  // the read side has stopped, so the read side never sees it jump. A short
  // reset that ends earlier keeps the pointer, and the read side flushes up
  // to it instead.
  always_ff @(posedge clk_coder) begin
    if (!coder_rst_n && !rd_running_coder) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (store_word) begin
      wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  // storage entries
  assign word_in.header = !in_codeword;
  assign word_in.last = port_last;
  assign word_in.data = port_data;

  // The entry gates leave the reset out of their enables. The read side can
  // still take words for a few cycles after a coder reset asserts, and those
  // entries must not change under it.
  for (genvar i = 0; i < DEPTH; i++) begin : u_entry
    logic entry_clk;
    fifo_word_t entry_word;

    rsm_clock_gate u_gate (
      .clk(clk_coder),
      .enable(store_word && wr_ptr[PTR_BITS-2:0] == (PTR_BITS - 1)'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= word_in;
    end

    assign storage[i] = entry_word;
  end

  // core side

  logic wr_running_core;
  logic [PTR_BITS-1:0] wr_gray_core;
  logic read_enable;
  logic empty;
  logic load;
  logic out_clk;

  rsm_sync u_wr_running_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(wr_running),
    .q(wr_running_core)
  );

  rsm_sync #(
    .WIDTH(PTR_BITS)
  ) u_wr_gray_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(wr_gray),
    .q(wr_gray_core)
  );

  assign coder_rst_core = !wr_running_core;

  // follow the write side
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rd_running <= 1'b0;
    end else begin
      rd_running <= wr_running_core;
    end
  end

  // read control
  assign read_enable = rd_running & wr_running_core;
  assign empty = rd_gray == wr_gray_core;
  assign load = read_enable & !empty & (!fifo_valid | fifo_ready);

  // While stopped the read pointer follows the synchronized write pointer,
  // which flushes every word still in the FIFO.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !rd_running) begin
      rd_ptr <= from_gray(wr_gray_core);
      rd_gray <= wr_gray_core;
    end else if (load) begin
      rd_ptr <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

  // output register
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !read_enable) begin
      fifo_valid <= 1'b0;
    end else if (load) begin
      fifo_valid <= 1'b1;
    end else if (fifo_ready) begin
      fifo_valid <= 1'b0;
    end
  end

  rsm_clock_gate u_out_gate (
    .clk(clk_core),
    .enable(load || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    fifo_word <= storage[rd_ptr[PTR_BITS-2:0]];
  end

endmodule
