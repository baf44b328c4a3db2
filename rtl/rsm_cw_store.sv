// Codeword store
module rsm_cw_store
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic fifo_valid,
  input  fifo_word_t fifo_word,
  output logic fifo_ready,
  input  logic coder_rst_core,

  input  logic [5:0] query_slot,
  output logic [1:0] query_state,
  output logic [11:0] query_length,

  input  logic hold_admission,
  input  logic bind_valid,
  input  logic [5:0] bind_slot,
  input  logic release_valid,
  input  logic [5:0] release_slot,

  input  logic [LANES-1:0] lane_rd_req,
  input  logic [LANES-1:0][5:0] lane_rd_slot,
  input  logic [LANES-1:0][4:0] lane_rd_word,
  output logic [LANES-1:0] lane_rd_gnt,
  output logic [LANES-1:0] lane_rd_valid,
  output logic [LANES-1:0][63:0] lane_rd_data
);

  localparam int SLOT_WORDS = 32;
  localparam logic [11:0] MAX_LENGTH = 12'd2048;

  logic [1:0] slot_state [SLOTS];
  logic [11:0] slot_length [SLOTS];
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0][LANES-1:0] bank_grant;
  logic [BANKS-1:0] elbow_valid;
  logic [BANKS-1:0][1:0] elbow_lane;
  logic [BANKS-1:0][63:0] elbow_data;

  // input skid buffer

  logic head_valid;
  fifo_word_t head;
  logic spare_valid;
  fifo_word_t spare;
  logic head_done;
  logic fifo_take;

  assign fifo_ready = !spare_valid;
  assign fifo_take = fifo_valid & fifo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid || head_done) begin
      head_valid <= spare_valid | fifo_take;
      spare_valid <= 1'b0;
    end else if (fifo_take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_done) begin
      head <= spare_valid ? spare : fifo_word;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_take) begin
      spare <= fifo_word;
    end
  end

  // head word fields

  logic [5:0] head_slot;
  logic [11:0] head_length;
  logic slot_blocked;

  assign head_slot = head.data[5:0];
  assign head_length = head.data[27:16];

  // Register whether the slot of the head word is bound, looked up for the
  // word that will be the head in the next cycle. Only a bind makes a slot
  // bound, and the scheduler holds admission from its bind scan until a
  // cycle after its last bind, so the registered flag is never late.
  logic head_load;
  logic head_load_q;
  logic next_bound_q;
  logic current_bound_q;
  fifo_word_t head_next;

  assign head_load = !head_valid || head_done;
  assign head_next = spare_valid ? spare : fifo_word;

  always_ff @(posedge clk) begin
    head_load_q <= head_load;
    next_bound_q <= slot_state[head_next.data[5:0]] == SLOT_BOUND;
    current_bound_q <= slot_state[head_slot] == SLOT_BOUND;
  end

  assign slot_blocked = (head_load_q ? next_bound_q : current_bound_q) || hold_admission;

  // open codeword

  logic open;
  logic [5:0] open_slot;
  logic [5:0] word_count;
  logic length_ok;
  logic [4:0] last_index;
  logic write_wanted;
  logic write_granted;
  logic admit;
  logic finish;
  logic abandon;
  logic count_word;
  logic complete;

  assign write_granted = !bank_busy[open_slot[2:0]];
  assign complete = length_ok && word_count == {1'b0, last_index};

  // decide on the head word
  always_comb begin
    head_done = 1'b0;
    admit = 1'b0;
    finish = 1'b0;
    abandon = 1'b0;
    write_wanted = 1'b0;
    count_word = 1'b0;
    if (coder_rst_core) begin
      head_done = head_valid;
      abandon = open;
    end else if (head_valid && head.header) begin
      if (open) begin
        abandon = 1'b1;
      end else if (!slot_blocked) begin
        admit = 1'b1;
        head_done = 1'b1;
      end
    end else if (head_valid && !open) begin
      head_done = 1'b1;
    end else if (head_valid && word_count >= 6'(SLOT_WORDS)) begin
      head_done = 1'b1;
      count_word = 1'b1;
      finish = head.last;
    end else if (head_valid) begin
      write_wanted = 1'b1;
      head_done = write_granted;
      count_word = write_granted;
      finish = head.last & write_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (admit) begin
      open <= !head.last;
    end else if (finish || abandon) begin
      open <= 1'b0;
    end
  end

  // Count words past the slot size too, so that an overlong codeword fails
  // the length check. The count saturates.
  always_ff @(posedge clk) begin
    if (admit) begin
      open_slot <= head_slot;
      word_count <= '0;
      length_ok <= head_length != '0 && head_length <= MAX_LENGTH;
      last_index <= 5'((head_length - 1'b1) >> 6);
    end else if (count_word && word_count != '1) begin
      word_count <= word_count + 1'b1;
    end
  end

  // slot states

  logic update_valid;
  logic [5:0] update_slot;
  logic [1:0] update_state;

  always_comb begin
    update_valid = admit | finish | abandon;
    update_slot = open_slot;
    update_state = SLOT_EMPTY;
    if (admit) begin
      update_slot = head_slot;
      update_state = head.last ? SLOT_EMPTY : SLOT_WRITING;
    end else if (finish && complete) begin
      update_state = SLOT_FULL;
    end
  end

  // release, then bind, then the write side
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_EMPTY;
      end else if (release_valid && release_slot == 6'(s)) begin
        slot_state[s] <= SLOT_EMPTY;
      end else if (bind_valid && bind_slot == 6'(s) && slot_state[s] == SLOT_FULL) begin
        slot_state[s] <= SLOT_BOUND;
      end else if (update_valid && update_slot == 6'(s)) begin
        slot_state[s] <= update_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (admit && head_slot == 6'(s)) begin
        slot_length[s] <= head_length;
      end
    end
  end

  // Mark a slot that fills while admission is held, and show it to the bind scan as still writing until the
  // hold ends. The scan queries one entry at a time, so a codeword completing under it would otherwise go to a
  // higher entry that queries after a lower one on the same slot.
  logic [SLOTS-1:0] slot_fresh;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || !hold_admission) begin
        slot_fresh[s] <= 1'b0;
      end else if (update_valid && update_slot == 6'(s) && update_state == SLOT_FULL) begin
        slot_fresh[s] <= 1'b1;
      end
    end
  end

  // query port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_state <= SLOT_EMPTY;
    end else if (slot_fresh[query_slot] && slot_state[query_slot] == SLOT_FULL) begin
      query_state <= SLOT_WRITING;
    end else begin
      query_state <= slot_state[query_slot];
    end
  end

  always_ff @(posedge clk) begin
    query_length <= slot_length[query_slot];
  end

  // codeword banks

  for (genvar b = 0; b < BANKS; b++) begin : u_cw_bank
    logic [LANES-1:0] request;
    logic [LANES-1:0] grant;
    logic [1:0] grant_lane;
    logic [1:0] last_lane;
    logic read_issue;
    logic write_issue;
    logic [2:0] grant_group;
    logic [7:0] read_row;
    logic [7:0] write_row;
    logic sram_ce;
    logic sram_we;
    logic [7:0] sram_addr;
    logic [63:0] sram_wdata;
    logic [63:0] sram_rdata;
    logic [1:0] addr_lane;
    logic sram_read;
    logic [1:0] sram_lane;
    logic data_valid;
    logic [1:0] data_lane;
    logic [63:0] read_data;
    logic stage_valid;
    logic [1:0] stage_lane;
    logic [63:0] stage_data;
    logic addr_clk;
    logic wdata_clk;
    logic rdata_clk;
    logic elbow_clk;

    // collect requests
    for (genvar l = 0; l < LANES; l++) begin : u_request
      assign request[l] = lane_rd_req[l] && lane_rd_slot[l][2:0] == 3'(b);
    end

    // pick the next lane after the last one served
    always_comb begin
      logic [1:0] candidate;
      grant = '0;
      grant_lane = last_lane;
      for (int step = 1; step <= LANES; step++) begin
        candidate = last_lane + 2'(step);
        if (grant == '0 && request[candidate]) begin
          grant[candidate] = 1'b1;
          grant_lane = candidate;
        end
      end
    end

    assign read_issue = |request;
    assign write_issue = write_wanted && open_slot[2:0] == 3'(b) && !read_issue;
    assign grant_group = 3'(lane_rd_slot[grant_lane] >> 3);
    assign read_row = {grant_group, lane_rd_word[grant_lane]};
    assign write_row = {open_slot[5:3], word_count[4:0]};
    assign bank_busy[b] = read_issue;
    assign bank_grant[b] = grant;

    // access control and lane tags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_lane <= '0;
        sram_ce <= 1'b0;
        sram_we <= 1'b0;
        sram_read <= 1'b0;
        data_valid <= 1'b0;
        stage_valid <= 1'b0;
      end else begin
        if (read_issue) begin
          last_lane <= grant_lane;
        end
        sram_ce <= read_issue | write_issue;
        sram_we <= write_issue;
        sram_read <= sram_ce & !sram_we;
        data_valid <= sram_read;
        stage_valid <= data_valid;
      end
    end

    always_ff @(posedge clk) begin
      addr_lane <= grant_lane;
      sram_lane <= addr_lane;
      data_lane <= sram_lane;
      stage_lane <= data_lane;
    end

    // address register
    rsm_clock_gate u_addr_gate (
      .clk(clk),
      .enable(read_issue || write_issue || !rst_n),
      .test_enable(scan_en),
      .gated_clk(addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      if (!rst_n) begin
        sram_addr <= '0;
      end else begin
        sram_addr <= read_issue ? read_row : write_row;
      end
    end

    // write data register
    rsm_clock_gate u_wdata_gate (
      .clk(clk),
      .enable(write_issue || !rst_n),
      .test_enable(scan_en),
      .gated_clk(wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      sram_wdata <= head.data;
    end

    rsm_sram_sp #(
      .DEPTH(256),
      .WIDTH(64)
    ) u_sram (
      .clk(clk),
      .ce(sram_ce),
      .we(sram_we),
      .addr(sram_addr),
      .wdata(sram_wdata),
      .rdata(sram_rdata)
    );

    // read data register
    rsm_clock_gate u_rdata_gate (
      .clk(clk),
      .enable(sram_read || !rst_n),
      .test_enable(scan_en),
      .gated_clk(rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      read_data <= sram_rdata;
    end

    // elbow register
    rsm_clock_gate u_elbow_gate (
      .clk(clk),
      .enable(data_valid || !rst_n),
      .test_enable(scan_en),
      .gated_clk(elbow_clk)
    );

    always_ff @(posedge elbow_clk) begin
      stage_data <= read_data;
    end

    assign elbow_valid[b] = stage_valid;
    assign elbow_lane[b] = stage_lane;
    assign elbow_data[b] = stage_data;
  end

  // grants back to the lanes
  always_comb begin
    lane_rd_gnt = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_rd_gnt = lane_rd_gnt | bank_grant[b];
    end
  end

  // Each lane has at most one grant a cycle and every bank has the same
  // latency, so at most one elbow register matches a lane and an OR serves
  // as the hub mux.
  always_comb begin
    lane_rd_valid = '0;
    lane_rd_data = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (elbow_valid[b] && elbow_lane[b] == 2'(l)) begin
          lane_rd_valid[l] = 1'b1;
          lane_rd_data[l] = lane_rd_data[l] | elbow_data[b];
        end
      end
    end
  end

endmodule
