// Codeword lane
module rsm_lane
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic restore,
  input  logic [5:0] start_slot,
  input  logic [4:0] start_word,
  input  logic [2:0] start_words,
  input  logic [2:0] start_steps,
  input  logic [5:0] start_bit,
  input  logic [5:0] start_prbs,
  input  logic start_crs,
  input  logic start_dmrs,
  input  logic start_qam16,
  input  logic [1:0] crs_shift,

  input  logic restore_load,
  input  logic [61:0] restore_state,
  output logic wb_req,
  output logic [61:0] wb_state,
  input  logic wb_ack,
  output logic saving,

  output logic rd_req,
  output logic [5:0] rd_slot,
  output logic [4:0] rd_word,
  input  logic rd_gnt,
  input  logic rd_valid,
  input  logic [63:0] rd_data,

  output logic beat_valid,
  output logic [23:0] beat_code,
  input  logic beat_take,
  output logic idle
);

  localparam logic [1:0] RE_ZERO = 2'd0;
  localparam logic [1:0] RE_QPSK = 2'd1;
  localparam logic [1:0] RE_QAM16 = 2'd2;
  localparam logic [1:0] RE_DMRS = 2'd3;

  // Hold the first beat until cycle 7 after the start, when word 1 has reached the buffer, so that every narrowband-symbol has the same latency and none leaves a gap behind a faster one.
  localparam logic [2:0] WARMUP = 3'd7;

  // symbol settings
  logic [5:0] prbs;
  logic [2:0][3:0] crs_pattern;
  logic dmrs_symbol;
  logic qam16;
  logic [2:0] words;
  logic [2:0] steps_left;
  logic [2:0] requests_left;

  // progress
  logic busy;
  logic waiting_restore;
  logic [2:0] warm;
  logic [2:0] filled;
  logic [2:0] prb_index;
  logic [1:0] phase;
  logic emitted;
  logic beat_final;

  // data
  logic [30:0] x1;
  logic [30:0] x2;
  logic [63:0] raw;
  logic raw_valid;
  logic [5:0][63:0] buffer;
  logic [8:0] bit_pointer;

  // Gold sequence over one word and the state 64 steps on
  logic [94:0] x1_run;
  logic [94:0] x2_run;
  logic [63:0] sequence_bits;

  function automatic logic [94:0] x1_unroll(logic [30:0] state);
    logic [94:0] x;
    x[30:0] = state;
    for (int k = 31; k < 95; k++) begin
      x[k] = x[k - 31] ^ x[k - 28];
    end
    return x;
  endfunction

  function automatic logic [94:0] x2_unroll(logic [30:0] state);
    logic [94:0] x;
    x[30:0] = state;
    for (int k = 31; k < 95; k++) begin
      x[k] = x[k - 31] ^ x[k - 30] ^ x[k - 29] ^ x[k - 28];
    end
    return x;
  endfunction

  assign x1_run = x1_unroll(x1);
  assign x2_run = x2_unroll(x2);
  assign sequence_bits = x1_run[63:0] ^ x2_run[63:0];

  // read requests, one word a cycle
  logic rd_step;
  (* keep *) logic rd_req_hold;
  (* keep *) logic rd_req_step;
  (* keep *) logic [4:0] rd_word_hold;
  (* keep *) logic [4:0] rd_word_step;
  (* keep *) logic [2:0] requests_hold;
  (* keep *) logic [2:0] requests_step;

  // Prepare both outcomes of the grant as kept nets, so that synthesis leaves only a multiplexer behind the grant,
  // which arrives late from the hub arbiter. A start only reaches an idle lane, which has no request pending.
  assign rd_step = rd_req && rd_gnt;
  assign rd_req_hold = start ? start_words != '0 : rd_req;
  assign rd_req_step = requests_left != 3'd1;
  assign rd_word_hold = start ? start_word : rd_word;
  assign rd_word_step = rd_word + 5'd1;
  assign requests_hold = start ? start_words : requests_left;
  assign requests_step = requests_left - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= rd_step ? rd_req_step : rd_req_hold;
    end
  end

  always_ff @(posedge clk) begin
    rd_word <= rd_step ? rd_word_step : rd_word_hold;
    requests_left <= rd_step ? requests_step : requests_hold;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_slot <= start_slot;
    end
  end

  // register read data at the hub boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      raw <= rd_data;
    end
  end

  // scramble each word into the buffer
  always_ff @(posedge clk) begin
    if (raw_valid) begin
      buffer[filled] <= raw ^ sequence_bits;
    end
  end

  // Step the state only up to the word that holds the next unconsumed bit, because the next narrowband-symbol of this entry starts in that word.
  always_ff @(posedge clk) begin
    if (restore_load) begin
      x1 <= restore_state[61:31];
      x2 <= restore_state[30:0];
    end else if (raw_valid && steps_left != '0) begin
      x1 <= x1_run[94:64];
      x2 <= x2_run[94:64];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      steps_left <= start_steps;
    end else if (raw_valid && steps_left != '0) begin
      steps_left <= steps_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (start) begin
      filled <= '0;
    end else if (raw_valid) begin
      filled <= filled + 3'd1;
    end
  end

  // write-back once every word is scrambled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saving <= 1'b0;
      waiting_restore <= 1'b0;
    end else if (start) begin
      saving <= 1'b1;
      waiting_restore <= restore;
    end else begin
      if (wb_ack) begin
        saving <= 1'b0;
      end
      if (restore_load) begin
        waiting_restore <= 1'b0;
      end
    end
  end

  assign wb_req = saving && !waiting_restore && filled == words;
  assign wb_state = {x1, x2};

  // classify the four REs of the beat
  logic [3:0] data_re;
  logic [3:0][1:0] re_kind;
  logic [3:0][2:0] preceding;
  logic [2:0] data_count;
  logic [4:0] consumed;

  logic [3:0] phase_crs;

  assign phase_crs = crs_pattern[phase];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic in_prb;
      logic crs_re;
      logic dmrs_re;
      in_prb = prbs[prb_index];
      crs_re = phase_crs[k];
      dmrs_re = dmrs_symbol && k == int'(phase) + 1;
      data_re[k] = in_prb && !crs_re && !dmrs_re;
      if (!in_prb || crs_re) begin
        re_kind[k] = RE_ZERO;
      end else if (dmrs_re) begin
        re_kind[k] = RE_DMRS;
      end else if (qam16) begin
        re_kind[k] = RE_QAM16;
      end else begin
        re_kind[k] = RE_QPSK;
      end
    end
  end

  // bit position of each data RE within the beat
  assign preceding[0] = '0;
  assign preceding[1] = 3'(data_re[0]);
  assign preceding[2] = preceding[1] + 3'(data_re[1]);
  assign preceding[3] = preceding[2] + 3'(data_re[2]);
  assign data_count = preceding[3] + 3'(data_re[3]);
  assign consumed = qam16 ? {data_count, 2'b00} : {1'b0, data_count, 1'b0};

  // sixteen bits from the pointer, word first and then bit
  logic [447:0] padded;
  logic [78:0] word_pair;
  logic [15:0] window;

  // Select the pointer's word and the start of the next one before the bit shift, because a full shift of the
  // buffer puts each high pointer bit on several hundred multiplexers.
  assign padded = {64'd0, buffer};

  always_comb begin
    word_pair = '0;
    for (int word = 0; word < 6; word++) begin
      if (bit_pointer[8:6] == 3'(word)) begin
        word_pair = padded[64 * word +: 79];
      end
    end
    window = 16'(word_pair >> bit_pointer[5:0]);
  end

  logic [3:0][5:0] codes;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] bits;
      if (qam16) begin
        bits = window[4 * preceding[k] +: 4];
      end else begin
        bits = {2'b00, window[2 * preceding[k] +: 2]};
      end
      codes[k] = {bits, re_kind[k]};
    end
  end

  // Work out the CRS REs of each beat phase at the start, because crs_shift comes from a register far away in the
  // mapper.
  logic [2:0][3:0] start_crs_pattern;

  for (genvar p = 0; p < 3; p++) begin : g_phase
    for (genvar k = 0; k < 4; k++) begin : g_re
      assign start_crs_pattern[p][k] = start_crs && (p + k == int'(crs_shift) || p + k == int'(crs_shift) + 3);
    end
  end

  // beat output
  logic data_ready;
  logic produce;
  logic last_beat;

  assign data_ready = filled == words || filled > 3'(bit_pointer[8:6]) + 3'd1;
  assign produce = busy && !emitted && warm == WARMUP && data_ready && (!beat_valid || beat_take);
  assign last_beat = prb_index == 3'd5 && phase == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat_valid <= 1'b0;
      emitted <= 1'b0;
      warm <= '0;
    end else if (start) begin
      busy <= 1'b1;
      beat_valid <= 1'b0;
      emitted <= 1'b0;
      warm <= '0;
    end else begin
      if (warm != WARMUP) begin
        warm <= warm + 3'd1;
      end
      if (produce) begin
        beat_valid <= 1'b1;
        emitted <= last_beat;
      end else if (beat_take) begin
        beat_valid <= 1'b0;
      end
      if (beat_take && beat_final) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      prbs <= start_prbs;
      crs_pattern <= start_crs_pattern;
      dmrs_symbol <= start_dmrs;
      qam16 <= start_qam16;
      words <= start_words;
      bit_pointer <= {3'b000, start_bit};
      prb_index <= '0;
      phase <= '0;
    end else if (produce) begin
      bit_pointer <= bit_pointer + 9'(consumed);
      if (phase == 2'd2) begin
        phase <= '0;
        prb_index <= prb_index + 3'd1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // load the beat, which a start never meets
  always_ff @(posedge clk) begin
    if (produce) begin
      beat_code <= codes;
      beat_final <= last_beat;
    end
  end

  assign idle = !busy && !saving;

endmodule
