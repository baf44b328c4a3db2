// Window entry
module rsm_window_entry (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // grant load
  input  logic load,
  input  logic [2:0] load_cell,
  input  logic [5:0] load_slot,
  input  logic [13:0] load_start,
  input  logic [11:0] load_reps,
  input  logic [3:0] load_nb,
  input  logic load_hop_en,
  input  logic load_qam16,
  input  logic [2:0] load_start_sym,
  input  logic [15:0] load_rnti,
  input  logic [2:0] load_prb_start,
  input  logic [2:0] load_prb_num,

  // subframe step, broadcast to every entry
  input  logic step_update,
  input  logic [2:0] step_cell,
  input  logic [13:0] step_n_abs,
  input  logic step_valid_sf,
  input  logic [3:0] step_hop_add,

  // bind scan and end of subframe
  input  logic bind_set,
  input  logic drop_set,
  input  logic release_free,

  output logic valid,
  output logic bind_candidate,
  output logic claim_request,
  output logic release_needed,
  output logic [5:0] slot,
  output logic [3:0] nb_now,
  output logic [3:0] first_sym,
  output logic qam16,
  output logic [2:0] start_sym,
  output logic [15:0] rnti,
  output logic [2:0] prb_start,
  output logic [2:0] prb_num
);

  logic gated_clk;
  logic load_clk;
  logic history_clk;
  logic [2:0] entry_cell;
  logic [13:0] start;
  logic [11:0] remaining;
  logic [3:0] nb_first;
  logic hop_en;
  logic active;
  logic bound;
  logic dropped;
  logic counted;
  logic retune;
  logic has_previous;
  logic [3:0] nb_previous;
  logic this_cell;
  logic ending;

  logic step_here;
  logic starts_now;
  logic active_next;
  logic [3:0] nb_next;

  // clock gates for state, grant fields and history
  rsm_clock_gate u_gate (
    .clk(clk),
    .enable(load | (step_update & step_here) | bind_set | drop_set | release_free | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  rsm_clock_gate u_gate_load (
    .clk(clk),
    .enable(load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  rsm_clock_gate u_gate_history (
    .clk(clk),
    .enable(load | (step_update & step_here & active_next) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  // step decode
  // The cell match is registered, because the step's cell is set about 30
  // cycles before the update, and grants and frees never fall inside a step.
  always_ff @(posedge clk) begin
    this_cell <= valid & (entry_cell == step_cell);
  end

  assign step_here = this_cell;
  assign starts_now = !active & (start == step_n_abs);
  assign active_next = active | starts_now;
  assign nb_next = hop_en ? nb_first + step_hop_add : nb_first;

  // entry state
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      active <= 1'b0;
      bound <= 1'b0;
      dropped <= 1'b0;
      counted <= 1'b0;
      ending <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
      active <= 1'b0;
      bound <= 1'b0;
      dropped <= 1'b0;
      counted <= 1'b0;
      ending <= 1'b0;
    end else if (release_free) begin
      if (ending | dropped) begin
        valid <= 1'b0;
        active <= 1'b0;
        bound <= 1'b0;
      end
    end else if (step_update & step_here) begin
      active <= active_next;
      counted <= active_next & step_valid_sf;
      ending <= active_next & step_valid_sf & (remaining == 12'd1);
    end else begin
      if (bind_set) begin
        bound <= 1'b1;
      end
      if (drop_set) begin
        dropped <= 1'b1;
      end
    end
  end

  // grant fields, clocked only by a load
  always_ff @(posedge load_clk) begin
    entry_cell <= load_cell;
    slot <= load_slot;
    start <= load_start;
    nb_first <= load_nb;
    hop_en <= load_hop_en;
    qam16 <= load_qam16;
    start_sym <= load_start_sym;
    rnti <= load_rnti;
    prb_start <= load_prb_start;
    prb_num <= load_prb_num;
  end

  // repetition count and narrowband history
  always_ff @(posedge history_clk) begin
    if (load) begin
      remaining <= load_reps;
      has_previous <= 1'b0;
      retune <= 1'b0;
    end else begin
      nb_now <= nb_next;
      if (step_valid_sf) begin
        remaining <= remaining - 12'd1;
        retune <= has_previous & (nb_next != nb_previous);
        nb_previous <= nb_next;
        has_previous <= 1'b1;
      end
    end
  end

  assign first_sym = {1'b0, start_sym} + (retune ? 4'd2 : 4'd0);
  assign bind_candidate = this_cell & active & !bound & !dropped;
  always_ff @(posedge clk) begin
    claim_request <= this_cell & counted & bound & !dropped;
  end

  assign release_needed = this_cell & ending & bound;

endmodule
