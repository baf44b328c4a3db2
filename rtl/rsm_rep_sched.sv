// Repetition scheduler
module rsm_rep_sched
  import rsm_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // grants from ingest
  input  logic grant_valid,
  input  logic [2:0] grant_cell,
  input  logic [5:0] grant_slot,
  input  logic [13:0] grant_start,
  input  logic [11:0] grant_reps,
  input  logic [3:0] grant_nb,
  input  logic grant_hop_en,
  input  logic grant_qam16,
  input  logic [2:0] grant_start_sym,
  input  logic [15:0] grant_rnti,
  input  logic [2:0] grant_prb_start,
  input  logic [2:0] grant_prb_num,

  // subframe step from ingest, with the settings of its cell
  input  logic step_valid,
  input  logic [2:0] step_cell,
  input  logic [13:0] step_n_abs,
  input  logic [8:0] step_cell_id,
  input  logic [3:0] step_hop_offset,
  input  logic step_hop_four,
  input  logic [1:0] step_hop_int,
  input  logic [1:0] step_blk_len,
  input  logic [9:0] step_invalid,
  output logic step_done,

  // slot control in the codeword store
  output logic [5:0] query_slot,
  input  logic [1:0] query_state,
  input  logic [11:0] query_length,
  output logic hold_admission,
  output logic bind_valid,
  output logic [5:0] bind_slot,
  output logic release_valid,
  output logic [5:0] release_slot,

  // transmission list to the mapper
  output logic sf_start,
  output sf_info_t sf_info,
  output logic list_push,
  output list_entry_t list_entry,
  output logic list_end,
  input  logic sf_done,
  input  logic bus_idle
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  typedef enum logic [4:0] {
    IDLE,
    MOD_SF,
    MOD_BLOCK,
    MOD_CRS,
    UPDATE,
    BIND_WAIT,
    BIND_PICK,
    BIND_GATHER,
    BIND_SLOT,
    BIND_QUERY,
    BIND_COMPARE,
    BIND_CHECK,
    SETTLE,
    CLAIM,
    LIST_WAIT,
    LIST_PICK,
    LIST_GATHER,
    LIST_PUSH,
    WAIT_MAPPER,
    RELEASE_WAIT,
    RELEASE_PICK,
    RELEASE_GATHER,
    RELEASE_SEND,
    FREE
  } state_t;

  state_t state;

  // entry outputs
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_bind_candidate;
  logic [ENTRIES-1:0] entry_claim_request;
  logic [ENTRIES-1:0] entry_release_needed;
  logic [ENTRIES-1:0][5:0] entry_slot;
  logic [ENTRIES-1:0][3:0] entry_nb;
  logic [ENTRIES-1:0][3:0] entry_first_sym;
  logic [ENTRIES-1:0] entry_qam16;
  logic [ENTRIES-1:0][2:0] entry_start_sym;
  logic [ENTRIES-1:0][15:0] entry_rnti;
  logic [ENTRIES-1:0][2:0] entry_prb_start;
  logic [ENTRIES-1:0][2:0] entry_prb_num;

  // entry controls
  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] bind_set;
  logic [ENTRIES-1:0] drop_set;
  logic step_update;
  logic release_free;
  logic claim;
  logic [ENTRIES-1:0] win;

  // step context
  logic [2:0] step_cell_q;
  logic [13:0] n_abs;
  logic [8:0] cell_id;
  logic [3:0] hop_offset;
  logic hop_four;
  logic [1:0] hop_int;
  logic [1:0] blk_len;
  logic [9:0] invalid;
  logic [3:0] sf10;
  logic [3:0] blk_sf10;
  logic [1:0] crs_shift;
  logic valid_sf;
  logic [3:0] hop_add;

  // remainder engine
  logic [13:0] mod_value;
  logic [13:0] mod_divisor;
  logic [3:0] mod_count;
  logic [13:0] mod_reduced;

  // scans
  logic [ENTRIES-1:0] done_mask;
  logic [INDEX_BITS-1:0] pick;
  logic [ENTRIES-1:0] pending;
  logic pending_any;
  logic [INDEX_BITS-1:0] pending_first;
  logic [12:0] need_bits;
  logic [12:0] need_bits_q;
  logic slot_full;
  logic grant_fits;
  logic [7:0] res_per_prb;

  // free entry for a grant
  // The free vector and its lowest entry are registered in two steps. Grants
  // come at least three cycles apart and never during a step, so the lowest
  // free entry is current when a grant arrives; the assertion below checks
  // that.
  logic [ENTRIES-1:0] free_q;
  logic [ENTRIES-1:0] free_lowest;
  logic [ENTRIES-1:0] free_lowest_q;
  logic [ENTRIES-1:0] load_q;

  assign free_lowest = free_q & (~free_q + ENTRIES'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      free_lowest_q <= '0;
      load_q <= '0;
    end else begin
      free_q <= ~entry_valid;
      free_lowest_q <= free_lowest & ~load & ~load_q;
      load_q <= load;
    end
  end

  assign load = grant_valid ? free_lowest_q : '0;

  always_ff @(posedge clk) begin
    if (rst_n && grant_valid) begin
      assert (free_lowest_q == (~entry_valid & (entry_valid + ENTRIES'(1))))
        else $error("lowest free entry is stale at a grant");
    end
  end

  // window entries
  for (genvar e = 0; e < ENTRIES; e++) begin : u_entry
    rsm_window_entry u_window_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(load[e]),
      .load_cell(grant_cell),
      .load_slot(grant_slot),
      .load_start(grant_start),
      .load_reps(grant_reps),
      .load_nb(grant_nb),
      .load_hop_en(grant_hop_en),
      .load_qam16(grant_qam16),
      .load_start_sym(grant_start_sym),
      .load_rnti(grant_rnti),
      .load_prb_start(grant_prb_start),
      .load_prb_num(grant_prb_num),
      .step_update(step_update),
      .step_cell(step_cell_q),
      .step_n_abs(n_abs),
      .step_valid_sf(valid_sf),
      .step_hop_add(hop_add),
      .bind_set(bind_set[e]),
      .drop_set(drop_set[e]),
      .release_free(release_free),
      .valid(entry_valid[e]),
      .bind_candidate(entry_bind_candidate[e]),
      .claim_request(entry_claim_request[e]),
      .release_needed(entry_release_needed[e]),
      .slot(entry_slot[e]),
      .nb_now(entry_nb[e]),
      .first_sym(entry_first_sym[e]),
      .qam16(entry_qam16[e]),
      .start_sym(entry_start_sym[e]),
      .rnti(entry_rnti[e]),
      .prb_start(entry_prb_start[e]),
      .prb_num(entry_prb_num[e])
    );
  end

  // narrowband claim
  rsm_nb_claim #(.ENTRIES(ENTRIES)) u_claim (
    .clk(clk),
    .claim(claim),
    .request(entry_claim_request),
    .narrowband(entry_nb),
    .win(win)
  );

  // pending work of the current scan, registered
  // Every pick is followed by at least one other state, so the register has
  // taken in the done mask and the entry updates before the next pick. Each
  // scan starts with a wait state for the same reason.
  logic [1:0] scan;
  logic [ENTRIES-1:0] pending_q;

  localparam logic [1:0] SCAN_BIND = 2'd0;
  localparam logic [1:0] SCAN_LIST = 2'd1;
  localparam logic [1:0] SCAN_RELEASE = 2'd2;

  always_comb begin
    case (scan)
      SCAN_BIND: pending = entry_bind_candidate & ~done_mask;
      SCAN_LIST: pending = win & ~done_mask;
      SCAN_RELEASE: pending = entry_release_needed & ~done_mask;
      default: pending = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    pending_q <= pending;
  end

  // lowest pending entry, through a prefix carry rather than a ripple chain
  logic [ENTRIES-1:0] pending_lowest;

  assign pending_lowest = pending_q & (~pending_q + ENTRIES'(1));
  assign pending_any = |pending_q;

  always_comb begin
    pending_first = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pending_lowest[e]) begin
        pending_first = pending_first | INDEX_BITS'(e);
      end
    end
  end

  // fields of the picked entry, gathered in two steps
  // The entries are spread over the window fence, so their fields are first
  // selected within groups of eight into registers, then between groups.
  localparam int GROUPS = (ENTRIES + 7) / 8;

  typedef struct packed {
    logic [5:0] slot;
    logic [3:0] nb;
    logic [2:0] prb_start;
    logic [2:0] prb_num;
    logic qam16;
    logic [3:0] first_sym;
    logic [2:0] start_sym;
    logic [15:0] rnti;
  } fields_t;

  fields_t [ENTRIES-1:0] entry_fields;
  fields_t [GROUPS-1:0] group_fields;
  fields_t picked;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_fields
    assign entry_fields[e] = {entry_slot[e], entry_nb[e], entry_prb_start[e], entry_prb_num[e], entry_qam16[e],
      entry_first_sym[e], entry_start_sym[e], entry_rnti[e]};
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_fields[g] <= '0;
      for (int k = 0; k < 8; k++) begin
        if (g * 8 + k < ENTRIES && pick[2:0] == 3'(k)) begin
          group_fields[g] <= entry_fields[g * 8 + k];
        end
      end
    end
  end

  assign picked = group_fields[pick >> 3];

  // bits a grant needs in one subframe, from the fields of the picked entry
  logic [2:0] pick_start_sym;
  logic [2:0] pick_prb_num;
  logic pick_qam16;

  always_comb begin
    case (pick_start_sym)
      3'd1: res_per_prb = 8'd132;
      3'd2: res_per_prb = 8'd120;
      3'd3: res_per_prb = 8'd108;
      3'd4: res_per_prb = 8'd96;
      default: res_per_prb = 8'd144;
    endcase
  end

  assign need_bits = ((13'(res_per_prb) * 13'(pick_prb_num)) << (pick_qam16 ? 2 : 1));

  // remainder step
  assign mod_reduced = (mod_value >= mod_divisor) ? mod_value - mod_divisor : mod_value;

  // hop of this subframe
  logic [1:0] hop_index;
  assign hop_index = 2'(n_abs >> hop_int) & (hop_four ? 2'd3 : 2'd1);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step_update <= 1'b0;
      claim <= 1'b0;
      release_free <= 1'b0;
      step_done <= 1'b0;
      sf_start <= 1'b0;
      list_push <= 1'b0;
      list_end <= 1'b0;
      bind_valid <= 1'b0;
      release_valid <= 1'b0;
      bind_set <= '0;
      drop_set <= '0;
      done_mask <= '0;
    end else begin
      step_update <= 1'b0;
      claim <= 1'b0;
      release_free <= 1'b0;
      step_done <= 1'b0;
      sf_start <= 1'b0;
      list_push <= 1'b0;
      list_end <= 1'b0;
      bind_valid <= 1'b0;
      release_valid <= 1'b0;
      bind_set <= '0;
      drop_set <= '0;
      case (state)
        IDLE: begin
          if (step_valid) begin
            step_cell_q <= step_cell;
            n_abs <= step_n_abs;
            cell_id <= step_cell_id;
            hop_offset <= step_hop_offset;
            hop_four <= step_hop_four;
            hop_int <= step_hop_int;
            blk_len <= step_blk_len;
            invalid <= step_invalid;
            mod_value <= step_n_abs;
            mod_divisor <= 14'd5120;
            mod_count <= 4'd9;
            state <= MOD_SF;
          end
        end

        // n_abs mod 10, then the block start mod 10, then cell_id mod 3
        MOD_SF: begin
          mod_value <= mod_reduced;
          mod_divisor <= mod_divisor >> 1;
          mod_count <= mod_count - 4'd1;
          if (mod_count == 4'd0) begin
            sf10 <= mod_reduced[3:0];
            mod_value <= n_abs & ~((14'd1 << blk_len) - 14'd1);
            mod_divisor <= 14'd5120;
            mod_count <= 4'd9;
            state <= MOD_BLOCK;
          end
        end

        MOD_BLOCK: begin
          mod_value <= mod_reduced;
          mod_divisor <= mod_divisor >> 1;
          mod_count <= mod_count - 4'd1;
          if (mod_count == 4'd0) begin
            blk_sf10 <= mod_reduced[3:0];
            mod_value <= {5'd0, cell_id};
            mod_divisor <= 14'd384;
            mod_count <= 4'd7;
            state <= MOD_CRS;
          end
        end

        MOD_CRS: begin
          mod_value <= mod_reduced;
          mod_divisor <= mod_divisor >> 1;
          mod_count <= mod_count - 4'd1;
          if (mod_count == 4'd0) begin
            crs_shift <= mod_reduced[1:0];
            valid_sf <= !invalid[sf10];
            hop_add <= (hop_index[0] ? hop_offset : 4'd0) + (hop_index[1] ? {hop_offset[2:0], 1'b0} : 4'd0);
            step_update <= 1'b1;
            state <= UPDATE;
          end
        end

        UPDATE: begin
          done_mask <= '0;
          scan <= SCAN_BIND;
          state <= BIND_WAIT;
        end

        BIND_WAIT: begin
          state <= BIND_PICK;
        end

        // bind scan, one candidate at a time in entry order
        BIND_PICK: begin
          if (pending_any) begin
            pick <= pending_first;
            done_mask <= done_mask | pending_lowest;
            state <= BIND_GATHER;
          end else begin
            state <= SETTLE;
          end
        end

        // let the last bind reach the registered claim requests
        SETTLE: begin
          claim <= 1'b1;
          state <= CLAIM;
        end

        BIND_GATHER: begin
          state <= BIND_SLOT;
        end

        BIND_SLOT: begin
          query_slot <= picked.slot;
          pick_start_sym <= picked.start_sym;
          pick_prb_num <= picked.prb_num;
          pick_qam16 <= picked.qam16;
          state <= BIND_QUERY;
        end

        BIND_QUERY: begin
          need_bits_q <= need_bits;
          state <= BIND_COMPARE;
        end

        BIND_COMPARE: begin
          slot_full <= query_state == SLOT_FULL;
          grant_fits <= need_bits_q <= {1'b0, query_length};
          state <= BIND_CHECK;
        end

        BIND_CHECK: begin
          if (slot_full) begin
            if (grant_fits) begin
              bind_valid <= 1'b1;
              bind_slot <= query_slot;
              bind_set[pick] <= 1'b1;
            end else begin
              release_valid <= 1'b1;
              release_slot <= query_slot;
              drop_set[pick] <= 1'b1;
            end
          end
          state <= BIND_PICK;
        end

        CLAIM: begin
          done_mask <= '0;
          sf_start <= 1'b1;
          sf_info.cell_index <= step_cell_q;
          sf_info.n_abs <= n_abs;
          sf_info.sf10 <= sf10;
          sf_info.blk_sf10 <= blk_sf10;
          sf_info.cell_id <= cell_id;
          sf_info.crs_shift <= crs_shift;
          scan <= SCAN_LIST;
          state <= LIST_WAIT;
        end

        LIST_WAIT: begin
          state <= LIST_PICK;
        end

        // transmission list in entry order
        LIST_PICK: begin
          if (pending_any) begin
            pick <= pending_first;
            done_mask <= done_mask | pending_lowest;
            state <= LIST_GATHER;
          end else begin
            list_end <= 1'b1;
            state <= WAIT_MAPPER;
          end
        end

        LIST_GATHER: begin
          state <= LIST_PUSH;
        end

        LIST_PUSH: begin
          list_push <= 1'b1;
          list_entry.entry <= 7'(pick);
          list_entry.slot <= picked.slot;
          list_entry.nb <= picked.nb;
          list_entry.prb_start <= picked.prb_start;
          list_entry.prb_num <= picked.prb_num;
          list_entry.qam16 <= picked.qam16;
          list_entry.first_sym <= picked.first_sym;
          list_entry.rnti <= picked.rnti;
          state <= LIST_PICK;
        end

        WAIT_MAPPER: begin
          if (sf_done) begin
            done_mask <= '0;
            scan <= SCAN_RELEASE;
            state <= RELEASE_WAIT;
          end
        end

        RELEASE_WAIT: begin
          state <= RELEASE_PICK;
        end

        // empty the slots of ended timelines
        RELEASE_PICK: begin
          if (pending_any) begin
            pick <= pending_first;
            done_mask <= done_mask | pending_lowest;
            state <= RELEASE_GATHER;
          end else begin
            release_free <= 1'b1;
            state <= FREE;
          end
        end

        RELEASE_GATHER: begin
          state <= RELEASE_SEND;
        end

        RELEASE_SEND: begin
          release_valid <= 1'b1;
          release_slot <= picked.slot;
          state <= RELEASE_PICK;
        end

        // wait for the last beat to leave the RE bus
        FREE: begin
          if (bus_idle) begin
            step_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold header admission from the update until the last bind has landed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_admission <= 1'b0;
    end else begin
      hold_admission <= state == UPDATE || state == BIND_WAIT || state == BIND_PICK || state == BIND_GATHER || state == BIND_SLOT || state == BIND_QUERY || state == BIND_COMPARE || state == BIND_CHECK;
    end
  end

endmodule
