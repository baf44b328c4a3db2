// Command ingest
module rsm_cmd_ingest (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_async_n,

  // command stream
  input  logic cmd_valid,
  input  logic [63:0] cmd_data,
  input  logic cmd_last,
  output logic cmd_ready,

  // grants to the scheduler
  output logic grant_valid,
  output logic [2:0] grant_cell,
  output logic [5:0] grant_slot,
  output logic [13:0] grant_start,
  output logic [11:0] grant_reps,
  output logic [3:0] grant_nb,
  output logic grant_hop_en,
  output logic grant_qam16,
  output logic [2:0] grant_start_sym,
  output logic [15:0] grant_rnti,
  output logic [2:0] grant_prb_start,
  output logic [2:0] grant_prb_num,

  // subframe steps to the scheduler
  output logic step_valid,
  output logic [2:0] step_cell,
  output logic [13:0] step_n_abs,
  output logic [8:0] step_cell_id,
  output logic [3:0] step_hop_offset,
  output logic step_hop_four,
  output logic [1:0] step_hop_int,
  output logic [1:0] step_blk_len,
  output logic [9:0] step_invalid,
  input  logic step_done
);

  localparam logic [3:0] TYPE_SUBFRAME = 4'd1;
  localparam logic [3:0] TYPE_GRANT = 4'd2;
  localparam logic [3:0] TYPE_CELL = 4'd3;
  localparam logic [3:0] TYPE_UE = 4'd4;

  typedef enum logic [2:0] {
    HEAD,
    SKIP,
    STEP_WAIT,
    GRANT_CAPTURE,
    GRANT_ISSUE,
    UE_SECOND
  } state_t;

  state_t state;

  // pin registers and input queue
  localparam int QUEUE_WORDS = 3;

  logic port_valid;
  logic [63:0] port_data;
  logic port_last;
  logic ready_seen;
  logic [QUEUE_WORDS-1:0][64:0] queue;
  logic [1:0] queue_count;
  logic [1:0] queue_next;
  logic [1:0] write_index;
  logic ready_q;
  logic packet_start;
  logic [1:0] subframes_open;
  logic [1:0] subframes_next;
  logic subframe_push;
  logic push;
  logic pop;
  logic [63:0] word;
  logic word_last;
  logic have_word;

  // take the command port in plain flops
  always_ff @(posedge clk) begin
    port_valid <= cmd_valid;
    port_data <= cmd_data;
    port_last <= cmd_last;
    ready_seen <= cmd_ready;
  end

  // A word moved when valid met the ready that L2 saw, reset gate included
  assign push = port_valid & ready_seen;
  assign have_word = queue_count != 2'd0;
  assign word = queue[0][63:0];
  assign word_last = queue[0][64];
  assign cmd_ready = ready_q & rst_async_n;

  // Count the SUBFRAME words taken whose subframe has not left the RE bus. The port closes behind each,
  // one word late because the type is seen only at the pin register, so up to two can be open.
  assign subframe_push = push & packet_start & (port_data[63:60] == TYPE_SUBFRAME);
  assign subframes_next = subframes_open + {1'b0, subframe_push} - {1'b0, step_done};

  // Keep a credit for the word that can arrive at this edge, because ready acts a cycle late
  assign queue_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      ready_q <= 1'b0;
      packet_start <= 1'b1;
      subframes_open <= 2'd0;
    end else begin
      queue_count <= queue_next;
      if (push) begin
        packet_start <= port_last;
      end
      subframes_open <= subframes_next;
      ready_q <= (3'(queue_next) + 3'(ready_q) < 3'(QUEUE_WORDS)) & (subframes_next == 2'd0);
    end
  end

  // shift on pop, write behind the last word kept
  assign write_index = queue_count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int i = 0; i < QUEUE_WORDS - 1; i++) begin
        queue[i] <= queue[i+1];
      end
    end
    if (push) begin
      queue[write_index] <= {port_last, port_data};
    end
  end

  // cell settings
  logic [5:0][8:0] cell_id;
  logic [5:0][3:0] hop_offset;
  logic [5:0] hop_four;
  logic [5:0][1:0] hop_int;
  logic [5:0][1:0] blk_len;
  logic [5:0][9:0] invalid;

  // repetition-state SRAMs
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [1:0][63:0] ram_wdata;
  logic [1:0][63:0] ram_rdata;

  for (genvar r = 0; r < 2; r++) begin : u_rep_state
    rsm_sram_sp #(.DEPTH(256), .WIDTH(64)) u_sram (
      .clk(clk),
      .ce(ram_ce),
      .we(ram_we),
      .addr(ram_addr),
      .wdata(ram_wdata[r]),
      .rdata(ram_rdata[r])
    );
  end

  // packet fields
  logic [3:0] word_type;
  logic [2:0] word_cell;
  logic cell_in_range;
  logic packet_last;
  logic [63:0] ue_first;
  logic [63:0] settings;
  logic [63:0] allocation;

  assign word_type = word[63:60];
  assign word_cell = word[58:56];
  assign cell_in_range = word_cell < 3'd6;

  // pop whenever the parser takes a word
  always_comb begin
    pop = 1'b0;
    case (state)
      HEAD: pop = have_word;
      SKIP: pop = have_word;
      UE_SECOND: pop = have_word;
      default: pop = 1'b0;
    endcase
  end

  // ram access
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = word[55:48];
    ram_wdata[0] = ue_first;
    ram_wdata[1] = word;
    if (state == HEAD && have_word && word_type == TYPE_GRANT) begin
      ram_ce = 1'b1;
    end
    if (state == UE_SECOND && have_word) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = ue_first[55:48];
    end
  end

  // grant fields from the UE settings
  assign grant_reps = settings[43:32];
  assign grant_nb = settings[23:20];
  assign grant_hop_en = settings[16];
  assign grant_qam16 = settings[12];
  assign grant_start_sym = settings[10:8];
  assign grant_rnti = allocation[15:0];
  assign grant_prb_start = allocation[26:24];
  assign grant_prb_num = allocation[30:28];

  // packet parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEAD;
      grant_valid <= 1'b0;
      step_valid <= 1'b0;
      for (int c = 0; c < 6; c++) begin
        cell_id[c] <= 9'd0;
        hop_offset[c] <= 4'd0;
        hop_four[c] <= 1'b0;
        hop_int[c] <= 2'd0;
        blk_len[c] <= 2'd0;
        invalid[c] <= 10'd0;
      end
    end else begin
      grant_valid <= 1'b0;
      step_valid <= 1'b0;
      case (state)
        HEAD: begin
          if (have_word) begin
            packet_last <= word_last;
            case (word_type)
              TYPE_SUBFRAME: begin
                step_valid <= 1'b1;
                step_cell <= word_cell;
                step_n_abs <= word[13:0];
                step_cell_id <= cell_in_range ? cell_id[word_cell] : 9'd0;
                step_hop_offset <= cell_in_range ? hop_offset[word_cell] : 4'd0;
                step_hop_four <= cell_in_range ? hop_four[word_cell] : 1'b0;
                step_hop_int <= cell_in_range ? hop_int[word_cell] : 2'd0;
                step_blk_len <= cell_in_range ? blk_len[word_cell] : 2'd0;
                step_invalid <= cell_in_range ? invalid[word_cell] : 10'd0;
                state <= STEP_WAIT;
              end
              TYPE_GRANT: begin
                grant_cell <= word_cell;
                grant_slot <= word[45:40];
                grant_start <= word[13:0];
                state <= GRANT_CAPTURE;
              end
              TYPE_CELL: begin
                if (cell_in_range) begin
                  cell_id[word_cell] <= word[40:32];
                  hop_offset[word_cell] <= word[27:24];
                  hop_four[word_cell] <= word[20];
                  hop_int[word_cell] <= word[17:16];
                  blk_len[word_cell] <= word[13:12];
                  invalid[word_cell] <= word[9:0];
                end
                state <= state_t'(word_last ? HEAD : SKIP);
              end
              TYPE_UE: begin
                ue_first <= word;
                state <= state_t'(word_last ? HEAD : UE_SECOND);
              end
              default: begin
                state <= state_t'(word_last ? HEAD : SKIP);
              end
            endcase
          end
        end

        SKIP: begin
          if (have_word && word_last) begin
            state <= HEAD;
          end
        end

        STEP_WAIT: begin
          if (step_done) begin
            state <= state_t'(packet_last ? HEAD : SKIP);
          end
        end

        GRANT_CAPTURE: begin
          settings <= ram_rdata[0];
          allocation <= ram_rdata[1];
          state <= GRANT_ISSUE;
        end

        GRANT_ISSUE: begin
          grant_valid <= 1'b1;
          state <= state_t'(packet_last ? HEAD : SKIP);
        end

        UE_SECOND: begin
          if (have_word) begin
            state <= state_t'(word_last ? HEAD : SKIP);
          end
        end

        default: begin
          state <= HEAD;
        end
      endcase
    end
  end

endmodule
