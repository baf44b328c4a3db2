// Repetition scheduler-mapper top
module rsm
  import rsm_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 48
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_coder,
  input  logic rst_coder_n,

  input  logic cmd_valid,
  input  logic [63:0] cmd_data,
  input  logic cmd_last,
  output logic cmd_ready,

  input  logic cw_valid,
  input  logic [63:0] cw_data,
  input  logic cw_last,
  output logic cw_ready,

  output logic re_valid,
  output logic [127:0] re_data,
  output logic re_last,
  output logic [29:0] re_tag,
  input  logic re_ready,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_rst_n;
  logic core_port_rst_n;
  logic coder_rst_n;
  logic coder_port_rst_n;
  logic core_coder_rst_n;
  logic core_coder_port_rst_n;

  rsm_reset_sync u_core_rst (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n),
    .port_rst_n(core_port_rst_n)
  );

  rsm_reset_sync u_coder_rst (
    .clk(clk_coder),
    .rst_in_n(rst_coder_n),
    .scan_mode(scan_mode),
    .rst_n(coder_rst_n),
    .port_rst_n(coder_port_rst_n)
  );

  // core reset on the coder clock, for cw_ready alone
  rsm_reset_sync u_core_coder_rst (
    .clk(clk_coder),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_coder_rst_n),
    .port_rst_n(core_coder_port_rst_n)
  );

  // codeword input
  logic fifo_valid;
  fifo_word_t fifo_word;
  logic fifo_ready;
  logic coder_rst_core;

  rsm_cw_fifo u_cw_fifo (
    .clk_coder(clk_coder),
    .coder_rst_n(coder_rst_n),
    .coder_port_rst_n(coder_port_rst_n),
    .core_port_rst_n(core_coder_port_rst_n),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_last(cw_last),
    .cw_ready(cw_ready),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .fifo_valid(fifo_valid),
    .fifo_word(fifo_word),
    .fifo_ready(fifo_ready),
    .coder_rst_core(coder_rst_core),
    .scan_en(scan_en)
  );

  // codeword store
  logic [5:0] query_slot;
  logic [1:0] query_state;
  logic [11:0] query_length;
  logic hold_admission;
  logic bind_valid;
  logic [5:0] bind_slot;
  logic release_valid;
  logic [5:0] release_slot;
  logic [LANES-1:0] lane_rd_req;
  logic [LANES-1:0][5:0] lane_rd_slot;
  logic [LANES-1:0][4:0] lane_rd_word;
  logic [LANES-1:0] lane_rd_gnt;
  logic [LANES-1:0] lane_rd_valid;
  logic [LANES-1:0][63:0] lane_rd_data;

  rsm_cw_store u_cw_store (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fifo_valid(fifo_valid),
    .fifo_word(fifo_word),
    .fifo_ready(fifo_ready),
    .coder_rst_core(coder_rst_core),
    .query_slot(query_slot),
    .query_state(query_state),
    .query_length(query_length),
    .hold_admission(hold_admission),
    .bind_valid(bind_valid),
    .bind_slot(bind_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .lane_rd_req(lane_rd_req),
    .lane_rd_slot(lane_rd_slot),
    .lane_rd_word(lane_rd_word),
    .lane_rd_gnt(lane_rd_gnt),
    .lane_rd_valid(lane_rd_valid),
    .lane_rd_data(lane_rd_data)
  );

  // command ingest
  logic grant_valid;
  logic [2:0] grant_cell;
  logic [5:0] grant_slot;
  logic [13:0] grant_start;
  logic [11:0] grant_reps;
  logic [3:0] grant_nb;
  logic grant_hop_en;
  logic grant_qam16;
  logic [2:0] grant_start_sym;
  logic [15:0] grant_rnti;
  logic [2:0] grant_prb_start;
  logic [2:0] grant_prb_num;
  logic step_valid;
  logic [2:0] step_cell;
  logic [13:0] step_n_abs;
  logic [8:0] step_cell_id;
  logic [3:0] step_hop_offset;
  logic step_hop_four;
  logic [1:0] step_hop_int;
  logic [1:0] step_blk_len;
  logic [9:0] step_invalid;
  logic step_done;

  rsm_cmd_ingest u_ingest (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .rst_async_n(core_port_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .cmd_ready(cmd_ready),
    .grant_valid(grant_valid),
    .grant_cell(grant_cell),
    .grant_slot(grant_slot),
    .grant_start(grant_start),
    .grant_reps(grant_reps),
    .grant_nb(grant_nb),
    .grant_hop_en(grant_hop_en),
    .grant_qam16(grant_qam16),
    .grant_start_sym(grant_start_sym),
    .grant_rnti(grant_rnti),
    .grant_prb_start(grant_prb_start),
    .grant_prb_num(grant_prb_num),
    .step_valid(step_valid),
    .step_cell(step_cell),
    .step_n_abs(step_n_abs),
    .step_cell_id(step_cell_id),
    .step_hop_offset(step_hop_offset),
    .step_hop_four(step_hop_four),
    .step_hop_int(step_hop_int),
    .step_blk_len(step_blk_len),
    .step_invalid(step_invalid),
    .step_done(step_done)
  );

  // repetition scheduler
  logic re_idle;
  logic sf_start;
  sf_info_t sf_info;
  logic list_push;
  list_entry_t list_entry;
  logic list_end;
  logic sf_done;

  rsm_rep_sched #(.ENTRIES(WINDOW_ENTRIES)) u_sched (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .grant_valid(grant_valid),
    .grant_cell(grant_cell),
    .grant_slot(grant_slot),
    .grant_start(grant_start),
    .grant_reps(grant_reps),
    .grant_nb(grant_nb),
    .grant_hop_en(grant_hop_en),
    .grant_qam16(grant_qam16),
    .grant_start_sym(grant_start_sym),
    .grant_rnti(grant_rnti),
    .grant_prb_start(grant_prb_start),
    .grant_prb_num(grant_prb_num),
    .step_valid(step_valid),
    .step_cell(step_cell),
    .step_n_abs(step_n_abs),
    .step_cell_id(step_cell_id),
    .step_hop_offset(step_hop_offset),
    .step_hop_four(step_hop_four),
    .step_hop_int(step_hop_int),
    .step_blk_len(step_blk_len),
    .step_invalid(step_invalid),
    .step_done(step_done),
    .query_slot(query_slot),
    .query_state(query_state),
    .query_length(query_length),
    .hold_admission(hold_admission),
    .bind_valid(bind_valid),
    .bind_slot(bind_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .sf_start(sf_start),
    .sf_info(sf_info),
    .list_push(list_push),
    .list_entry(list_entry),
    .list_end(list_end),
    .sf_done(sf_done),
    .bus_idle(re_idle)
  );

  // mapper and lanes
  logic beat_valid;
  logic [127:0] beat_data;
  logic beat_last;
  logic [29:0] beat_tag;
  logic beat_ready;

  rsm_mapper u_mapper (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sf_start(sf_start),
    .sf_info(sf_info),
    .list_push(list_push),
    .list_entry(list_entry),
    .list_end(list_end),
    .sf_done(sf_done),
    .lane_rd_req(lane_rd_req),
    .lane_rd_slot(lane_rd_slot),
    .lane_rd_word(lane_rd_word),
    .lane_rd_gnt(lane_rd_gnt),
    .lane_rd_valid(lane_rd_valid),
    .lane_rd_data(lane_rd_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_tag(beat_tag),
    .beat_ready(beat_ready)
  );

  // RE bus
  rsm_re_out u_re_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .rst_async_n(core_port_rst_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_tag(beat_tag),
    .beat_ready(beat_ready),
    .re_valid(re_valid),
    .re_data(re_data),
    .re_last(re_last),
    .re_tag(re_tag),
    .re_ready(re_ready),
    .idle(re_idle)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
