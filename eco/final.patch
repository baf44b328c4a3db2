diff -ruN a/rtl/rsm.sv b/rtl/rsm.sv
--- a/rtl/rsm.sv
+++ b/rtl/rsm.sv
@@ -151,6 +151,11 @@
   logic [1:0] step_blk_len;
   logic [9:0] step_invalid;
   logic step_done;
+  logic pattern_load;
+  logic [2:0] pattern_cell;
+  logic [13:0] pattern_symbols;
+  logic pattern_period;
+  logic [39:0] pattern_subframes;
 
   rsm_cmd_ingest u_ingest (
     .clk(clk_core),
@@ -181,7 +186,33 @@
     .step_hop_int(step_hop_int),
     .step_blk_len(step_blk_len),
     .step_invalid(step_invalid),
-    .step_done(step_done)
+    .step_done(step_done),
+    .pattern_load(pattern_load),
+    .pattern_cell(pattern_cell),
+    .pattern_symbols(pattern_symbols),
+    .pattern_period(pattern_period),
+    .pattern_subframes(pattern_subframes)
+  );
+
+  // NR coexistence reservation
+  logic [3:0] step_sf10;
+  logic [5:0] step_sf40;
+  logic [3:0] step_reserved_full;
+  logic [13:0] step_reserved_symbols;
+
+  rsm_reserve u_reserve (
+    .clk(clk_core),
+    .rst_n(core_rst_n),
+    .load(pattern_load),
+    .load_cell(pattern_cell),
+    .load_symbols(pattern_symbols),
+    .load_period(pattern_period),
+    .load_subframes(pattern_subframes),
+    .step_cell(step_cell),
+    .step_sf10(step_sf10),
+    .step_sf40(step_sf40),
+    .step_full(step_reserved_full),
+    .step_symbols(step_reserved_symbols)
   );
 
   // repetition scheduler
@@ -219,6 +250,10 @@
     .step_blk_len(step_blk_len),
     .step_invalid(step_invalid),
     .step_done(step_done),
+    .step_sf10(step_sf10),
+    .step_sf40(step_sf40),
+    .step_reserved_full(step_reserved_full),
+    .step_reserved_symbols(step_reserved_symbols),
     .query_slot(query_slot),
     .query_state(query_state),
     .query_length(query_length),
diff -ruN a/rtl/rsm_cmd_ingest.sv b/rtl/rsm_cmd_ingest.sv
--- a/rtl/rsm_cmd_ingest.sv
+++ b/rtl/rsm_cmd_ingest.sv
@@ -34,13 +34,21 @@
   output logic [1:0] step_hop_int,
   output logic [1:0] step_blk_len,
   output logic [9:0] step_invalid,
-  input  logic step_done
+  input  logic step_done,
+
+  // reservation patterns to rsm_reserve
+  output logic pattern_load,
+  output logic [2:0] pattern_cell,
+  output logic [13:0] pattern_symbols,
+  output logic pattern_period,
+  output logic [39:0] pattern_subframes
 );
 
   localparam logic [3:0] TYPE_SUBFRAME = 4'd1;
   localparam logic [3:0] TYPE_GRANT = 4'd2;
   localparam logic [3:0] TYPE_CELL = 4'd3;
   localparam logic [3:0] TYPE_UE = 4'd4;
+  localparam logic [3:0] TYPE_RESERVE = 4'd5;
 
   typedef enum logic [2:0] {
     HEAD,
@@ -211,6 +219,7 @@
       state <= HEAD;
       grant_valid <= 1'b0;
       step_valid <= 1'b0;
+      pattern_load <= 1'b0;
       for (int c = 0; c < 6; c++) begin
         cell_id[c] <= 9'd0;
         hop_offset[c] <= 4'd0;
@@ -222,6 +231,7 @@
     end else begin
       grant_valid <= 1'b0;
       step_valid <= 1'b0;
+      pattern_load <= 1'b0;
       case (state)
         HEAD: begin
           if (have_word) begin
@@ -260,6 +270,14 @@
                 ue_first <= word;
                 state <= state_t'(word_last ? HEAD : UE_SECOND);
               end
+              TYPE_RESERVE: begin
+                pattern_load <= cell_in_range;
+                pattern_cell <= word_cell;
+                pattern_symbols <= word[55:42];
+                pattern_period <= word[40];
+                pattern_subframes <= word[39:0];
+                state <= state_t'(word_last ? HEAD : SKIP);
+              end
               default: begin
                 state <= state_t'(word_last ? HEAD : SKIP);
               end
diff -ruN a/rtl/rsm_mapper.sv b/rtl/rsm_mapper.sv
--- a/rtl/rsm_mapper.sv
+++ b/rtl/rsm_mapper.sv
@@ -313,6 +313,12 @@
 
   logic launch;
 
+  // open symbols of the subframe and after the scanned one
+  logic [13:0] open_all;
+  logic [13:0] open_after;
+  logic [3:0] open_first;
+  logic [3:0] open_next;
+
   assign scan_enable = phase == SYMBOLS && !scan_done && !cand_valid && !desc_valid && !bits_valid && !next_valid;
 
   always_comb begin
@@ -328,14 +334,32 @@
     end
   end
 
+  // Take the next symbol from the registered mask of open symbols, so that the reserved symbols set only the
+  // counter's next value and never enter the eligibility cone above.
+  assign open_all = ~sf.reserved;
+
+  always_comb begin
+    open_first = '0;
+    open_next = '0;
+    for (int symbol = 13; symbol >= 0; symbol--) begin
+      if (open_all[symbol]) begin
+        open_first = 4'(symbol);
+      end
+      if (open_after[symbol]) begin
+        open_next = 4'(symbol);
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scan_done <= 1'b0;
       cand_valid <= 1'b0;
     end else if (phase != SYMBOLS) begin
-      scan_symbol <= '0;
+      scan_symbol <= open_first;
+      open_after <= open_all & (open_all - 14'd1);
       scan_from <= '0;
-      scan_done <= 1'b0;
+      scan_done <= open_all == '0;
       cand_valid <= 1'b0;
     end else if (scan_enable && found) begin
       cand_valid <= 1'b1;
@@ -344,8 +368,9 @@
       scan_from <= 5'(found_index) + 5'd1;
     end else if (scan_enable) begin
       scan_from <= '0;
-      scan_symbol <= scan_symbol + 4'd1;
-      scan_done <= scan_symbol == 4'd13;
+      scan_symbol <= open_next;
+      open_after <= open_after & (open_after - 14'd1);
+      scan_done <= open_after == '0;
     end else begin
       cand_valid <= 1'b0;
     end
diff -ruN a/rtl/rsm_pkg.sv b/rtl/rsm_pkg.sv
--- a/rtl/rsm_pkg.sv
+++ b/rtl/rsm_pkg.sv
@@ -22,6 +22,7 @@
     logic [3:0] blk_sf10;
     logic [8:0] cell_id;
     logic [1:0] crs_shift;
+    logic [13:0] reserved;
   } sf_info_t;
 
   // one entry of the transmission list
diff -ruN a/rtl/rsm_rep_sched.sv b/rtl/rsm_rep_sched.sv
--- a/rtl/rsm_rep_sched.sv
+++ b/rtl/rsm_rep_sched.sv
@@ -34,6 +34,12 @@
   input  logic [9:0] step_invalid,
   output logic step_done,
 
+  // reservation of the stepping subframe, from rsm_reserve
+  output logic [3:0] step_sf10,
+  output logic [5:0] step_sf40,
+  input  logic [3:0] step_reserved_full,
+  input  logic [13:0] step_reserved_symbols,
+
   // slot control in the codeword store
   output logic [5:0] query_slot,
   input  logic [1:0] query_state,
@@ -118,9 +124,11 @@
   logic [1:0] blk_len;
   logic [9:0] invalid;
   logic [3:0] sf10;
+  logic [5:0] sf40;
   logic [3:0] blk_sf10;
   logic [1:0] crs_shift;
   logic valid_sf;
+  logic [3:0] full_sf;
   logic [3:0] hop_add;
 
   // remainder engine
@@ -196,6 +204,7 @@
       .step_cell(step_cell_q),
       .step_n_abs(n_abs),
       .step_valid_sf(valid_sf),
+      .step_full_sf(full_sf),
       .step_hop_add(hop_add),
       .bind_set(bind_set[e]),
       .drop_set(drop_set[e]),
@@ -321,6 +330,9 @@
   // remainder step
   assign mod_reduced = (mod_value >= mod_divisor) ? mod_value - mod_divisor : mod_value;
 
+  assign step_sf10 = sf10;
+  assign step_sf40 = sf40;
+
   // hop of this subframe
   logic [1:0] hop_index;
   assign hop_index = 2'(n_abs >> hop_int) & (hop_four ? 2'd3 : 2'd1);
@@ -372,10 +384,14 @@
         end
 
         // n_abs mod 10, then the block start mod 10, then cell_id mod 3
+        // The remainder after the divisor of 40 is n_abs mod 40, the index into a reservation period of 40.
         MOD_SF: begin
           mod_value <= mod_reduced;
           mod_divisor <= mod_divisor >> 1;
           mod_count <= mod_count - 4'd1;
+          if (mod_count == 4'd2) begin
+            sf40 <= mod_reduced[5:0];
+          end
           if (mod_count == 4'd0) begin
             sf10 <= mod_reduced[3:0];
             mod_value <= n_abs & ~((14'd1 << blk_len) - 14'd1);
@@ -405,6 +421,7 @@
           if (mod_count == 4'd0) begin
             crs_shift <= mod_reduced[1:0];
             valid_sf <= !invalid[sf10];
+            full_sf <= step_reserved_full;
             hop_add <= (hop_index[0] ? hop_offset : 4'd0) + (hop_index[1] ? {hop_offset[2:0], 1'b0} : 4'd0);
             step_update <= 1'b1;
             state <= UPDATE;
@@ -485,6 +502,7 @@
           sf_info.blk_sf10 <= blk_sf10;
           sf_info.cell_id <= cell_id;
           sf_info.crs_shift <= crs_shift;
+          sf_info.reserved <= step_reserved_symbols;
           scan <= SCAN_LIST;
           state <= LIST_WAIT;
         end
diff -ruN a/rtl/rsm_window_entry.sv b/rtl/rsm_window_entry.sv
--- a/rtl/rsm_window_entry.sv
+++ b/rtl/rsm_window_entry.sv
@@ -23,6 +23,7 @@
   input  logic [2:0] step_cell,
   input  logic [13:0] step_n_abs,
   input  logic step_valid_sf,
+  input  logic [3:0] step_full_sf,
   input  logic [3:0] step_hop_add,
 
   // bind scan and end of subframe
@@ -63,6 +64,7 @@
   logic ending;
 
   logic step_here;
+  logic valid_here;
   logic starts_now;
   logic active_next;
   logic [3:0] nb_next;
@@ -101,6 +103,9 @@
   assign active_next = active | starts_now;
   assign nb_next = hop_en ? nb_first + step_hop_add : nb_first;
 
+  // Treat a subframe whose symbols from start_sym on are all reserved as invalid for this timeline
+  assign valid_here = step_valid_sf & !step_full_sf[2'(start_sym - 3'd1)];
+
   // entry state
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
@@ -125,8 +130,8 @@
       end
     end else if (step_update & step_here) begin
       active <= active_next;
-      counted <= active_next & step_valid_sf;
-      ending <= active_next & step_valid_sf & (remaining == 12'd1);
+      counted <= active_next & valid_here;
+      ending <= active_next & valid_here & (remaining == 12'd1);
     end else begin
       if (bind_set) begin
         bound <= 1'b1;
@@ -159,7 +164,7 @@
       retune <= 1'b0;
     end else begin
       nb_now <= nb_next;
-      if (step_valid_sf) begin
+      if (valid_here) begin
         remaining <= remaining - 12'd1;
         retune <= has_previous & (nb_next != nb_previous);
         nb_previous <= nb_next;
diff -ruN a/tb/rsm_tb.sv b/tb/rsm_tb.sv
--- a/tb/rsm_tb.sv
+++ b/tb/rsm_tb.sv
@@ -165,6 +165,11 @@
     forever #(coder_period_ns / 2.0) clk_coder = ~clk_coder;
   end
 
+  // Take the final revision's cases from their own folder
+  function automatic string case_folder(input string name);
+    return name.substr(0, 5) == "final_" ? "tests/cases_final/" : "tests/cases/";
+  endfunction
+
   // Load the case files
   function automatic void load_case();
     int file;
@@ -174,8 +179,8 @@
     string stim_path;
     string expect_path;
 
-    stim_path = {"tests/cases/", test_name, ".stim"};
-    expect_path = {"tests/cases/", test_name, ".exp"};
+    stim_path = {case_folder(test_name), test_name, ".stim"};
+    expect_path = {case_folder(test_name), test_name, ".exp"};
     file = $fopen(stim_path, "r");
     if (file == 0) begin
       fail({"cannot open ", stim_path});
