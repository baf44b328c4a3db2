// Narrowband-symbol mapper
module rsm_mapper
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic sf_start,
  input  sf_info_t sf_info,
  input  logic list_push,
  input  list_entry_t list_entry,
  input  logic list_end,
  output logic sf_done,

  output logic [LANES-1:0] lane_rd_req,
  output logic [LANES-1:0][5:0] lane_rd_slot,
  output logic [LANES-1:0][4:0] lane_rd_word,
  input  logic [LANES-1:0] lane_rd_gnt,
  input  logic [LANES-1:0] lane_rd_valid,
  input  logic [LANES-1:0][63:0] lane_rd_data,

  output logic beat_valid,
  output logic [127:0] beat_data,
  output logic beat_last,
  output logic [TAG_BITS-1:0] beat_tag,
  input  logic beat_ready
);

  localparam logic [1:0] RE_ZERO = 2'd0;
  localparam logic [1:0] RE_QPSK = 2'd1;
  localparam logic [1:0] RE_DMRS = 2'd3;
  localparam logic [15:0] QPSK_PLUS = 16'd11585;
  localparam logic [15:0] QPSK_MINUS = 16'hd2bf;
  localparam logic [15:0] INNER_PLUS = 16'd5181;
  localparam logic [15:0] INNER_MINUS = 16'hebc3;
  localparam logic [15:0] OUTER_PLUS = 16'd15543;
  localparam logic [15:0] OUTER_MINUS = 16'hc349;

  // c(0) lies 1600 steps on, in units of four steps for the jump engine
  localparam logic [8:0] QUARTERS_C0 = 9'd400;

  // x1 run from x1(0) = 1 by a number of steps
  function automatic logic [30:0] x1_after(int steps);
    logic [30:0] x;
    x = 31'd1;
    for (int n = 0; n < steps; n++) begin
      x = {x[0] ^ x[3], x[30:1]};
    end
    return x;
  endfunction

  localparam logic [30:0] X1_C0 = x1_after(1600);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    DMRS_BASE,
    SCRAMBLE,
    DMRS_SEED,
    SYMBOLS
  } phase_t;

  phase_t phase;
  sf_info_t sf;

  // transmission list
  logic [4:0] list_count;
  logic list_closed;
  logic [LIST_MAX-1:0][5:0] entry_slot;
  logic [LIST_MAX-1:0][3:0] entry_nb;
  logic [LIST_MAX-1:0][5:0] entry_prbs;
  logic [LIST_MAX-1:0] entry_qam16;
  logic [LIST_MAX-1:0][3:0] entry_first_sym;
  logic [LIST_MAX-1:0][15:0] entry_rnti;
  logic [LIST_MAX-1:0][11:0] entry_offset;

  logic [4:0] push_index;
  logic [5:0] push_prbs;

  assign push_index = sf_start ? 5'd0 : list_count;

  // allocation as a PRB mask
  always_comb begin
    for (int prb = 0; prb < 6; prb++) begin
      push_prbs[prb] = 4'(prb) >= 4'(list_entry.prb_start) && 4'(prb) < 4'(list_entry.prb_start) + 4'(list_entry.prb_num);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
      list_closed <= 1'b0;
    end else begin
      if (sf_start) begin
        list_count <= 5'(list_push);
      end else if (list_push && list_count != 5'(LIST_MAX)) begin
        list_count <= list_count + 5'd1;
      end
      if (sf_start) begin
        list_closed <= list_end;
      end else if (list_end) begin
        list_closed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_push && push_index != 5'(LIST_MAX)) begin
      entry_slot[push_index[3:0]] <= list_entry.slot;
      entry_nb[push_index[3:0]] <= list_entry.nb;
      entry_prbs[push_index[3:0]] <= push_prbs;
      entry_qam16[push_index[3:0]] <= list_entry.qam16;
      entry_first_sym[push_index[3:0]] <= list_entry.first_sym;
      entry_rnti[push_index[3:0]] <= list_entry.rnti;
    end
  end

  always_ff @(posedge clk) begin
    if (sf_start) begin
      sf <= sf_info;
    end
  end

  // DMRS c_init factor (sf10 + 1)(2 cell_id + 1) by shift and add
  logic [3:0] multiplier;
  logic [13:0] addend;
  logic [13:0] product;

  always_ff @(posedge clk) begin
    if (sf_start) begin
      multiplier <= sf_info.sf10 + 4'd1;
      addend <= {4'b0000, sf_info.cell_id, 1'b1};
      product <= '0;
    end else if (multiplier != '0) begin
      multiplier <= multiplier >> 1;
      addend <= addend << 1;
      if (multiplier[0]) begin
        product <= product + addend;
      end
    end
  end

  // subframe setup
  logic jump_start;
  logic [30:0] jump_seed;
  logic [8:0] jump_quarters;
  logic jump_busy;
  logic [30:0] jump_state;
  logic [30:0] dmrs_base;
  logic [3:0] setup_index;
  logic [3:0] scramble_index;
  logic setup_write;
  logic [6:0] setup_addr;
  logic [63:0] setup_data;
  logic setup_last;
  logic done_empty;
  logic symbols_done;

  rsm_gold_jump u_jump (
    .clk(clk),
    .rst_n(rst_n),
    .start(jump_start),
    .seed(jump_seed),
    .quarters(jump_quarters),
    .busy(jump_busy),
    .state(jump_state)
  );

  assign scramble_index = phase == DMRS_BASE ? 4'd0 : setup_index + 4'd1;
  assign setup_last = 5'(setup_index) + 5'd1 == list_count;
  assign done_empty = phase == COLLECT && list_closed && multiplier == '0 && list_count == '0;

  always_comb begin
    jump_start = 1'b0;
    jump_seed = {1'b0, entry_rnti[scramble_index], 1'b0, sf.blk_sf10, sf.cell_id};
    jump_quarters = QUARTERS_C0;
    setup_write = 1'b0;
    setup_addr = {1'b1, entry_slot[setup_index]};
    setup_data = {2'b00, X1_C0, jump_state};
    case (phase)
      COLLECT: begin
        jump_start = list_closed && multiplier == '0 && list_count != '0;
        jump_seed = {1'b0, product, 16'h0000};
      end
      DMRS_BASE: begin
        jump_start = !jump_busy;
      end
      SCRAMBLE: begin
        jump_start = !jump_busy;
        jump_seed = dmrs_base;
        // d(0) lies 6 p0 = 36 nb + 12 steps past c(0), which is 9 nb + 3 quarters
        jump_quarters = {2'b00, entry_nb[setup_index], 3'b000} + 9'(entry_nb[setup_index]) + 9'd3;
        setup_write = !jump_busy;
      end
      DMRS_SEED: begin
        jump_start = !jump_busy && !setup_last;
        setup_write = !jump_busy;
        setup_addr = {1'b0, entry_slot[setup_index]};
        setup_data = {33'h0, jump_state};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == DMRS_BASE && !jump_busy) begin
      dmrs_base <= jump_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      setup_index <= '0;
      sf_done <= 1'b0;
    end else begin
      sf_done <= done_empty || symbols_done;
      case (phase)
        IDLE: begin
          if (sf_start) begin
            phase <= COLLECT;
          end
        end
        COLLECT: begin
          if (done_empty) begin
            phase <= IDLE;
          end else if (jump_start) begin
            phase <= DMRS_BASE;
          end
        end
        DMRS_BASE: begin
          if (!jump_busy) begin
            phase <= SCRAMBLE;
            setup_index <= '0;
          end
        end
        SCRAMBLE: begin
          if (!jump_busy) begin
            phase <= DMRS_SEED;
          end
        end
        DMRS_SEED: begin
          if (!jump_busy && setup_last) begin
            phase <= SYMBOLS;
          end else if (!jump_busy) begin
            phase <= SCRAMBLE;
            setup_index <= setup_index + 4'd1;
          end
        end
        SYMBOLS: begin
          if (symbols_done) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // scan the list symbol by symbol
  logic [3:0] scan_symbol;
  logic [4:0] scan_from;
  logic scan_done;
  logic scan_enable;
  logic [LIST_MAX-1:0] eligible;
  logic found;
  logic [3:0] found_index;

  logic cand_valid;
  logic [3:0] cand_symbol;
  logic [3:0] cand_index;
  logic [3:0] cand_nb;

  logic desc_valid;
  logic [3:0] desc_symbol;
  logic [3:0] desc_index;
  logic [5:0] desc_prbs;
  logic desc_crs;
  logic desc_dmrs;
  logic [5:0] desc_slot;
  logic [3:0] desc_nb;
  logic desc_qam16;

  logic bits_valid;
  logic [3:0] bits_symbol;
  logic [3:0] bits_index;
  logic [5:0] bits_prbs;
  logic bits_crs;
  logic bits_dmrs;
  logic [5:0] bits_slot;
  logic [3:0] bits_nb;
  logic bits_qam16;
  logic [8:0] bits_count;

  logic next_valid;
  logic [3:0] next_symbol;
  logic [3:0] next_index;
  logic [5:0] next_prbs;
  logic next_crs;
  logic next_dmrs;
  logic [5:0] next_slot;
  logic [3:0] next_nb;
  logic next_qam16;
  logic [4:0] next_word;
  logic [5:0] next_bit;
  logic [2:0] next_words;
  logic [2:0] next_steps;
  logic [11:0] next_offset;

  logic launch;

  assign scan_enable = phase == SYMBOLS && !scan_done && !cand_valid && !desc_valid && !bits_valid && !next_valid;

  always_comb begin
    for (int entry = 0; entry < LIST_MAX; entry++) begin
      eligible[entry] = 5'(entry) >= scan_from && 5'(entry) < list_count && entry_first_sym[entry] <= scan_symbol;
    end
    found = |eligible;
    found_index = '0;
    for (int entry = LIST_MAX - 1; entry >= 0; entry--) begin
      if (eligible[entry]) begin
        found_index = 4'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
      cand_valid <= 1'b0;
    end else if (phase != SYMBOLS) begin
      scan_symbol <= '0;
      scan_from <= '0;
      scan_done <= 1'b0;
      cand_valid <= 1'b0;
    end else if (scan_enable && found) begin
      cand_valid <= 1'b1;
      cand_symbol <= scan_symbol;
      cand_index <= found_index;
      scan_from <= 5'(found_index) + 5'd1;
    end else if (scan_enable) begin
      scan_from <= '0;
      scan_symbol <= scan_symbol + 4'd1;
      scan_done <= scan_symbol == 4'd13;
    end else begin
      cand_valid <= 1'b0;
    end
  end

  // PRBs that carry REs, with the PSS, SSS and PBCH PRBs of narrowbands 7 and 8 removed
  logic sync_symbol;
  logic [5:0] sync_prbs;

  assign cand_nb = entry_nb[cand_index];
  assign sync_symbol = ((sf.sf10 == 4'd0 || sf.sf10 == 4'd5) && (cand_symbol == 4'd5 || cand_symbol == 4'd6)) || (sf.sf10 == 4'd0 && cand_symbol >= 4'd7 && cand_symbol <= 4'd10);

  always_comb begin
    sync_prbs = '0;
    if (sync_symbol && cand_nb == 4'd7) begin
      sync_prbs = 6'b111000;
    end else if (sync_symbol && cand_nb == 4'd8) begin
      sync_prbs = 6'b000111;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      desc_symbol <= cand_symbol;
      desc_index <= cand_index;
      desc_prbs <= entry_prbs[cand_index] & ~sync_prbs;
      desc_slot <= entry_slot[cand_index];
      desc_nb <= cand_nb;
      desc_qam16 <= entry_qam16[cand_index];
      desc_crs <= cand_symbol == 4'd0 || cand_symbol == 4'd4 || cand_symbol == 4'd7 || cand_symbol == 4'd11;
      desc_dmrs <= cand_symbol == 4'd5 || cand_symbol == 4'd6 || cand_symbol == 4'd12 || cand_symbol == 4'd13;
    end
  end

  // data bits of the narrowband-symbol
  logic [2:0] prb_count;
  logic [6:0] data_res;

  always_comb begin
    prb_count = '0;
    for (int prb = 0; prb < 6; prb++) begin
      prb_count = prb_count + 3'(desc_prbs[prb]);
    end
    if (desc_crs) begin
      data_res = {1'b0, prb_count, 3'b000};
    end else if (desc_dmrs) begin
      data_res = {1'b0, prb_count, 3'b000} + 7'(prb_count);
    end else begin
      data_res = {1'b0, prb_count, 3'b000} + {2'b00, prb_count, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_valid <= 1'b0;
    end else begin
      bits_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      bits_symbol <= desc_symbol;
      bits_index <= desc_index;
      bits_prbs <= desc_prbs;
      bits_crs <= desc_crs;
      bits_dmrs <= desc_dmrs;
      bits_slot <= desc_slot;
      bits_nb <= desc_nb;
      bits_qam16 <= desc_qam16;
      bits_count <= desc_qam16 ? {data_res, 2'b00} : {1'b0, data_res, 1'b0};
    end
  end

  // word range in the slot and scrambler steps
  logic [11:0] offset_now;
  logic [9:0] end_bit;

  assign offset_now = entry_offset[bits_index];
  assign end_bit = 10'(offset_now[5:0]) + 10'(bits_count);

  // Advance the entry's bit offset in the first cycle of the start stage rather than at the start, to keep the
  // offsets off the start decision. No other symbol reads an offset before this one has started.
  logic offset_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_write <= 1'b0;
    end else begin
      offset_write <= bits_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_write) begin
      entry_offset[next_index] <= next_offset;
    end else if (list_push && push_index != 5'(LIST_MAX)) begin
      entry_offset[push_index[3:0]] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (bits_valid) begin
      next_valid <= 1'b1;
    end else if (launch) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bits_valid) begin
      next_symbol <= bits_symbol;
      next_index <= bits_index;
      next_prbs <= bits_prbs;
      next_crs <= bits_crs;
      next_dmrs <= bits_dmrs;
      next_slot <= bits_slot;
      next_nb <= bits_nb;
      next_qam16 <= bits_qam16;
      next_word <= offset_now[10:6];
      next_bit <= offset_now[5:0];
      next_words <= bits_count == '0 ? 3'd0 : 3'((end_bit + 10'd63) >> 6);
      next_steps <= 3'(end_bit >> 6);
      next_offset <= offset_now + 12'(bits_count);
    end
  end

  // lane state
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_saving;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_owned;
  logic [LANES-1:0][3:0] lane_owner;
  logic [1:0] last_lane;

  // start rule and lane choice
  logic [1:0] fifo_count;
  logic fifo_head;
  logic [4:0] head_beat;
  logic fifo_room;
  logic [LANES-1:0] lane_match;
  logic [LANES-1:0] continue_select;
  logic [LANES-1:0] free_select;
  logic [LANES-1:0] chosen_select;
  logic continue_hit;
  logic hazard;
  logic free_hit;
  logic [1:0] chosen_lane;

  // Compare the owners with the waiting entry as it enters the next stage, so that the start decision sees only a
  // registered match. The owners change only on a start, and a start never shares a cycle with bits_valid.
  always_ff @(posedge clk) begin
    if (bits_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_match[lane] <= lane_owned[lane] && lane_owner[lane] == bits_index;
      end
    end
  end

  // pick the owning lane, else the next idle lane after the last one
  always_comb begin
    continue_select = lane_match & lane_idle;
    continue_hit = |continue_select;
    hazard = |(lane_match & lane_saving);
    free_select = '0;
    for (int step = LANES; step >= 1; step--) begin
      if (lane_idle[2'(last_lane + 2'(step))]) begin
        free_select = '0;
        free_select[2'(last_lane + 2'(step))] = 1'b1;
      end
    end
    free_hit = |lane_idle;
    chosen_select = continue_hit ? continue_select : free_select;
    chosen_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen_select[lane]) begin
        chosen_lane = 2'(lane);
      end
    end
  end

  assign launch = phase == SYMBOLS && next_valid && fifo_room && (continue_hit || (free_hit && !hazard));
  assign lane_start = launch ? chosen_select : '0;

  // An entry is owned by at most one lane, the one that ran its latest narrowband-symbol.
  always_ff @(posedge clk) begin
    if (!rst_n || sf_start) begin
      lane_owned <= '0;
    end else if (launch) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_start[lane]) begin
          lane_owned[lane] <= 1'b1;
        end else if (lane_match[lane]) begin
          lane_owned[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= '0;
    end else if (launch) begin
      last_lane <= chosen_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      lane_owner[chosen_lane] <= next_index;
    end
  end

  // context reads after a start
  logic restore_read;
  logic restore_data;
  logic [1:0] restore_lane;
  logic [1:0] restore_lane_data;
  logic dmrs_pending;
  logic dmrs_read;
  logic dmrs_data;
  logic [5:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_read <= 1'b0;
      restore_data <= 1'b0;
      dmrs_pending <= 1'b0;
      dmrs_read <= 1'b0;
      dmrs_data <= 1'b0;
    end else begin
      restore_read <= launch && !continue_hit;
      restore_data <= restore_read;
      dmrs_pending <= launch && next_dmrs;
      dmrs_read <= dmrs_pending;
      dmrs_data <= dmrs_read;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_slot <= next_slot;
      restore_lane <= chosen_lane;
    end
    restore_lane_data <= restore_lane;
  end

  // context SRAM port, reads before write-backs
  logic ctx_ce;
  logic ctx_we;
  logic [6:0] ctx_addr;
  logic [63:0] ctx_wdata;
  logic [63:0] ctx_rdata;
  logic [LANES-1:0] lane_wb_req;
  logic [LANES-1:0][61:0] lane_wb_state;
  logic [LANES-1:0] lane_wb_ack;

  always_comb begin
    ctx_ce = 1'b0;
    ctx_we = 1'b0;
    ctx_addr = '0;
    ctx_wdata = '0;
    lane_wb_ack = '0;
    if (setup_write) begin
      ctx_ce = 1'b1;
      ctx_we = 1'b1;
      ctx_addr = setup_addr;
      ctx_wdata = setup_data;
    end else if (restore_read) begin
      ctx_ce = 1'b1;
      ctx_addr = {1'b1, read_slot};
    end else if (dmrs_read) begin
      ctx_ce = 1'b1;
      ctx_addr = {1'b0, read_slot};
    end else begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_wb_req[lane]) begin
          ctx_ce = 1'b1;
          ctx_we = 1'b1;
          ctx_addr = {1'b1, lane_rd_slot[lane]};
          ctx_wdata = {2'b00, lane_wb_state[lane]};
          lane_wb_ack = '0;
          lane_wb_ack[lane] = 1'b1;
        end
      end
    end
  end

  rsm_sram_sp #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_context (
    .clk(clk),
    .ce(ctx_ce),
    .we(ctx_we),
    .addr(ctx_addr),
    .wdata(ctx_wdata),
    .rdata(ctx_rdata)
  );

  // lanes, each behind its own clock gate
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_beat_valid;
  logic [LANES-1:0][23:0] lane_beat_code;
  logic [LANES-1:0] lane_beat_take;
  logic [LANES-1:0] lane_restore_load;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Keep the gate open during reset so that the lane sees its synchronous reset.
    assign lane_enable[lane] = !rst_n || lane_start[lane] || !lane_idle[lane];
    assign lane_restore_load[lane] = restore_data && restore_lane_data == 2'(lane);

    rsm_clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable[lane]),
      .test_enable(scan_en),
      .gated_clk(lane_clk[lane])
    );

    rsm_lane u_lane (
      .clk(lane_clk[lane]),
      .rst_n(rst_n),
      .start(lane_start[lane]),
      .restore(!continue_hit),
      .start_slot(next_slot),
      .start_word(next_word),
      .start_words(next_words),
      .start_steps(next_steps),
      .start_bit(next_bit),
      .start_prbs(next_prbs),
      .start_crs(next_crs),
      .start_dmrs(next_dmrs),
      .start_qam16(next_qam16),
      .crs_shift(sf.crs_shift),
      .restore_load(lane_restore_load[lane]),
      .restore_state(ctx_rdata[61:0]),
      .wb_req(lane_wb_req[lane]),
      .wb_state(lane_wb_state[lane]),
      .wb_ack(lane_wb_ack[lane]),
      .saving(lane_saving[lane]),
      .rd_req(lane_rd_req[lane]),
      .rd_slot(lane_rd_slot[lane]),
      .rd_word(lane_rd_word[lane]),
      .rd_gnt(lane_rd_gnt[lane]),
      .rd_valid(lane_rd_valid[lane]),
      .rd_data(lane_rd_data[lane]),
      .beat_valid(lane_beat_valid[lane]),
      .beat_code(lane_beat_code[lane]),
      .beat_take(lane_beat_take[lane]),
      .idle(lane_idle[lane])
    );
  end

  // started narrowband-symbols in output order
  logic [1:0][3:0] ring_nb;
  logic [1:0][3:0] ring_symbol;
  logic fifo_tail;
  logic [LANES-1:0] head_select;
  logic [LANES-1:0] second_select;
  logic beat_free;
  logic take;
  logic head_done;

  // Keep the lane of the head and of the entry behind it as registered one-hot selects, so that the beat handshake
  // never waits for a lookup through the head pointer. An empty position holds all zeros.
  assign fifo_tail = fifo_head + 1'(fifo_count);
  assign beat_free = !beat_valid || beat_ready;
  assign take = |(head_select & lane_beat_valid) && beat_free;
  assign head_done = take && head_beat == 5'd17;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_beat_take[lane] = head_select[lane] && lane_beat_valid[lane] && beat_free;
    end
  end

  // next count and head beat
  logic [1:0] count_next;
  logic [4:0] beat_next;

  always_comb begin
    count_next = fifo_count + 2'(launch) - 2'(head_done);
    beat_next = head_beat;
    if (head_done) begin
      beat_next = '0;
    end else if (take) begin
      beat_next = head_beat + 5'd1;
    end
  end

  // Start only when the symbol ahead has at most nine beats left, so that the first beat of the new one follows it
  // directly and still meets the latency limit. The rule is evaluated on the next count and beat and registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_head <= 1'b0;
      head_beat <= '0;
      fifo_room <= 1'b1;
    end else begin
      fifo_count <= count_next;
      head_beat <= beat_next;
      fifo_room <= count_next == 2'd0 || (count_next == 2'd1 && beat_next >= 5'd9);
      if (head_done) begin
        fifo_head <= !fifo_head;
      end
    end
  end

  // A start is only allowed with at most one symbol queued, so it either becomes the head or waits behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= '0;
      second_select <= '0;
    end else if (head_done) begin
      head_select <= second_select | lane_start;
      second_select <= '0;
    end else if (fifo_count == 2'd0) begin
      head_select <= lane_start;
    end else begin
      second_select <= second_select | lane_start;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      ring_nb[fifo_tail] <= next_nb;
      ring_symbol[fifo_tail] <= next_symbol;
    end
  end

  // pack the beat, DMRS REs from the generator
  logic dmrs_busy;
  logic [31:0] dmrs_re;
  logic [23:0] head_code;
  logic [127:0] packed_data;

  always_comb begin
    head_code = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_code = head_code | (head_select[lane] ? lane_beat_code[lane] : 24'd0);
    end
  end

  // The generator keeps the start of a single symbol, because a symbol starts only after the head has passed beat 8
  // and no longer needs its own start. The start is loaded with the seed from the context SRAM, while next_nb and
  // next_symbol still name the started symbol (the scan refills them four cycles after the start at the earliest).
  //
  // The generator restarts on beat 0 whether or not the beat is taken in this cycle, because its output is only
  // captured with the beat and its state only moves on a take. This keeps the take off the data path.
  rsm_dmrs u_dmrs (
    .clk(clk),
    .rst_n(rst_n),
    .load(dmrs_data),
    .load_nb(next_nb),
    .load_symbol(next_symbol),
    .load_seed(ctx_rdata[30:0]),
    .busy(dmrs_busy),
    .first(head_beat == '0),
    .advance(take),
    .re(dmrs_re)
  );

  // start ready at beat 0
  always_ff @(posedge clk) begin
    if (rst_n && take && head_beat == '0) begin
      assert (!dmrs_pending && !dmrs_read && !dmrs_data && !dmrs_busy)
        else $error("DMRS start of the symbol not ready at beat 0");
    end
  end

  // one I or Q level from its sign and magnitude bits
  function automatic logic [15:0] level(logic negative, logic [1:0] kind, logic outer);
    if (kind == RE_QPSK) begin
      return negative ? QPSK_MINUS : QPSK_PLUS;
    end else if (outer) begin
      return negative ? OUTER_MINUS : OUTER_PLUS;
    end else begin
      return negative ? INNER_MINUS : INNER_PLUS;
    end
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [5:0] code;
      code = head_code[6 * k +: 6];
      case (code[1:0])
        RE_ZERO: packed_data[32 * k +: 32] = '0;
        RE_DMRS: packed_data[32 * k +: 32] = dmrs_re;
        default: packed_data[32 * k +: 32] = {level(code[2], code[1:0], code[4]), level(code[3], code[1:0], code[5])};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (take) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // Load the beat register whenever it is free, not only on a take, because its contents count only with
  // beat_valid. This keeps the lane handshake off the enable of the wide register.
  always_ff @(posedge clk) begin
    if (beat_free) begin
      beat_data <= packed_data;
      beat_last <= head_beat == 5'd17;
      beat_tag <= {sf.cell_index, ring_nb[fifo_head], sf.n_abs, ring_symbol[fifo_head], head_beat};
    end
  end

  // subframe end once every beat is accepted and every state saved
  assign symbols_done = phase == SYMBOLS && scan_done && !cand_valid && !desc_valid && !bits_valid && !next_valid && fifo_count == '0 && !beat_valid && &lane_idle && !restore_read && !restore_data && !dmrs_pending && !dmrs_read && !dmrs_data;

endmodule
