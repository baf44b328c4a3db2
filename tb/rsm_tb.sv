// RSM top-level testbench
`timescale 1ns / 1ps

module rsm_tb;

  localparam int STIM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int QUEUE_DEPTH = 1 << 14;
  localparam int RESET_CYCLES = 16;
  localparam int STALL_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 200;
  localparam int SYNC_CYCLES = 200;
  localparam int ERROR_LIMIT = 5;
  localparam real CODER_OFFSET_NS = 0.291;
  localparam real DRIVE_DELAY_NS = 0.1;

  localparam logic [7:0] OP_CMD = 8'h01;
  localparam logic [7:0] OP_CW = 8'h02;
  localparam logic [7:0] OP_SYNC = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_RESET_CORE = 8'h05;
  localparam logic [7:0] OP_RESET_CODER = 8'h06;
  localparam logic [7:0] OP_MARK = 8'h07;
  localparam logic [7:0] OP_RESET_EDGE = 8'h08;
  localparam logic [7:0] OP_CODER_DELAY = 8'h09;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int FLAG_LAST = 0;
  localparam int FLAG_CUT = 1;
  localparam int FLAG_END = 31;

  // Clocks and resets
  real core_period_ns = 1.017253;
  real coder_period_ns = 1.356337;
  logic clk_core = 1'b0;
  logic clk_coder = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_coder_n = 1'b1;
  logic scan_mode = 1'b0;

  // Design ports
  logic cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  logic cmd_last = 1'b0;
  logic cmd_ready;
  logic cw_valid = 1'b0;
  logic [63:0] cw_data = '0;
  logic cw_last = 1'b0;
  logic cw_ready;
  logic re_valid;
  logic [127:0] re_data;
  logic re_last;
  logic [29:0] re_tag;
  logic re_ready = 1'b1;
  logic [15:0] scan_out;

  rsm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_coder(clk_coder),
    .rst_coder_n(rst_coder_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .cmd_ready(cmd_ready),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_last(cw_last),
    .cw_ready(cw_ready),
    .re_valid(re_valid),
    .re_data(re_data),
    .re_last(re_last),
    .re_tag(re_tag),
    .re_ready(re_ready),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Case data
  logic [79:0] stim [STIM_DEPTH];
  logic [191:0] expect_list [EXPECT_DEPTH];
  logic [64:0] coder_queue [QUEUE_DEPTH];
  string test_name = "";
  string then_name = "";
  string stall_mode = "none";
  int coder_gap = 0;
  real ready_delay_ns = 0.0;
  int stim_count = 0;
  int expect_count = 0;

  // Bench state
  int unsigned cycle = 0;
  int unsigned last_progress = 0;
  int unsigned max_cycles = 2000000;
  bit reset_seen = 1'b0;
  bit core_released = 1'b0;
  bit coder_released = 1'b0;
  bit waiting = 1'b0;
  string wait_reason = "";
  bit draining = 1'b0;
  int error_count = 0;
  bit run_failed = 1'b0;
  int packets_sent = 0;
  int words_sent = 0;
  int subframes_sent = 0;
  int queue_head = 0;
  int queue_tail = 0;
  int cw_words_accepted = 0;
  int cw_words_seen = 0;
  int codewords_accepted = 0;
  int coder_reset_requests = 0;
  int coder_resets_done = 0;
  int coder_reset_mode = 0;
  int coder_reset_cycles = 0;
  int core_resets_applied = 0;
  int core_resets_handled = 0;
  bit core_reset_marked = 1'b0;
  int expect_index = 0;
  int beats_checked = 0;
  int beats_skipped = 0;
  int beat_expected = 0;
  logic [24:0] symbol_tag = '0;

  // Throughput measurement
  bit measuring = 1'b0;
  bit measure_window_seen = 1'b0;
  bit previous_start_valid = 1'b0;
  bit ready_dropped = 1'b0;
  int unsigned previous_start_cycle = 0;
  logic [16:0] previous_start_key = '0;
  int symbol_cycles = 0;
  int symbol_gaps_measured = 0;

  // Mark the run as failed because $finish takes effect only when the calling process waits
  function automatic void fail(input string reason);
    run_failed = 1'b1;
    $display("[%0d] BENCH FAIL: %s", cycle, reason);
    $finish;
  endfunction

  // Print only while the run has not failed, so that BENCH FAIL stays the last line
  function automatic void progress(input string message);
    if (!run_failed)
      $display("%s", message);
  endfunction

  function automatic void report_error(input string message);
    error_count++;
    progress($sformatf("[%0d] ERROR: %s", cycle, message));
    if (error_count >= ERROR_LIMIT)
      fail($sformatf("%0d errors, stopping", error_count));
  endfunction

  // Clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Start clk_coder off the clk_core grid because the two clocks are asynchronous.
  initial begin
    #(CODER_OFFSET_NS);
    forever #(coder_period_ns / 2.0) clk_coder = ~clk_coder;
  end

  // Load the case files
  function automatic void load_case();
    int file;
    int resets_core = 0;
    int resets_core_cut = 0;
    int cut_markers = 0;
    string stim_path;
    string expect_path;

    stim_path = {"tests/cases/", test_name, ".stim"};
    expect_path = {"tests/cases/", test_name, ".exp"};
    file = $fopen(stim_path, "r");
    if (file == 0) begin
      fail({"cannot open ", stim_path});
      return;
    end
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      fail({"cannot open ", expect_path});
      return;
    end
    $fclose(file);

    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_list[i] = '0;
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_list);

    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i][79:72] == OP_END) begin
        stim_count = i;
        break;
      end
      if (stim[i][79:72] == OP_RESET_CORE) begin
        resets_core++;
        if (stim[i][7:0] == 8'd1)
          resets_core_cut++;
      end
    end
    if (stim_count < 0) begin
      fail($sformatf("no END record in the first %0d records of %s", STIM_DEPTH, stim_path));
      return;
    end

    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_list[i][160 + FLAG_END]) begin
        expect_count = i;
        break;
      end
      if (expect_list[i][160 + FLAG_CUT])
        cut_markers++;
    end
    if (expect_count < 0) begin
      fail($sformatf("no end record in the first %0d records of %s", EXPECT_DEPTH, expect_path));
      return;
    end

    if (cut_markers != resets_core_cut) begin
      fail($sformatf("%0d CUT markers for %0d mid-traffic core resets", cut_markers,
                     resets_core_cut));
      return;
    end

    progress($sformatf("case %s: %0d stimulus records, %0d expected records, %0d core resets",
                       test_name, stim_count, expect_count, resets_core));
  endfunction

  // Command thread
  bit command_accepted = 1'b0;
  bit beat_seven_accepted = 1'b0;
  logic [16:0] beat_seven_key = '0;
  bit cut_filter_valid = 1'b0;
  logic [16:0] cut_filter_key = '0;
  bit subframe_open = 1'b0;
  bit subframe_spare = 1'b0;
  bit spare_taken = 1'b0;
  logic [16:0] subframe_key = '0;

  // Packet framing
  bit packet_start = 1'b1;
  bit packet_is_subframe = 1'b0;
  logic [16:0] packet_key = '0;

  // Drive inputs a little after the edge because Verilator runs a nonblocking assignment in an
  // initial block as a blocking one, and the design would see it at the same edge.
  task automatic core_tick();
    @(posedge clk_core);
    command_accepted = cmd_valid && cmd_ready;
    beat_seven_accepted = rst_core_n && re_valid && re_ready && re_tag[4:0] == 5'd7;
    beat_seven_key = {re_tag[29:27], re_tag[22:9]};
    #(DRIVE_DELAY_NS);
  endtask

  // Cut only a narrowband-symbol of the last subframe sent, not one still left from the one before
  function automatic bit cut_now();
    return beat_seven_accepted && (!cut_filter_valid || beat_seven_key == cut_filter_key);
  endfunction

  function automatic bit next_is_core_cut(input int index);
    return index + 1 < stim_count && stim[index + 1][79:72] == OP_RESET_CORE
           && stim[index + 1][7:0] == 8'd1;
  endfunction

  task automatic wait_core_cycles(input int count);
    repeat (count) core_tick();
  endtask

  task automatic start_wait(input string reason);
    last_progress = cycle;
    wait_reason = reason;
    waiting = 1'b1;
  endtask

  task automatic apply_core_reset(input int hold_cycles, input bit marked);
    rst_core_n = 1'b0;
    core_reset_marked = marked;
    subframe_open = 1'b0;
    subframe_spare = 1'b0;
    spare_taken = 1'b0;
    packet_start = 1'b1;
    cmd_valid = 1'b0;
    core_resets_applied++;
    waiting = 1'b0;
    progress($sformatf("[%0d] core reset for %0d cycles, %0d beats checked", cycle, hold_cycles,
                       beats_checked));
    wait_core_cycles(hold_cycles);
    rst_core_n = 1'b1;
  endtask

  // Check that the packet after a SUBFRAME waited for the last beat of that subframe
  function automatic void check_subframe_sent(input int index);
    logic [191:0] record;
    bit sending;

    if (!subframe_open)
      return;
    record = expect_list[expect_index];
    sending = expect_index < expect_count && !record[160 + FLAG_CUT]
              && {record[157:155], record[150:137]} == subframe_key;

    // One word can follow a SUBFRAME word before the port closes
    if (sending && subframe_spare) begin
      subframe_spare = 1'b0;
      spare_taken = 1'b1;
      return;
    end
    subframe_open = 1'b0;
    subframe_spare = 1'b0;
    spare_taken = 1'b0;
    if (sending)
      report_error($sformatf("command record %0d accepted before subframe %0d/%0d was sent",
                             index, subframe_key[16:14], subframe_key[13:0]));
  endfunction

  // Hold a record that relies on the subframe having been sent until cmd_ready rises again,
  // because the word taken early behind a SUBFRAME does not mark its end
  task automatic settle_spare(input int index);
    if (!spare_taken)
      return;
    start_wait($sformatf("record %0d: cmd_ready not high again after subframe %0d/%0d", index,
                         subframe_key[16:14], subframe_key[13:0]));
    while (!cmd_ready)
      core_tick();
    waiting = 1'b0;
    check_subframe_sent(index);
  endtask

  // Send one command word and return 1 when a mid-traffic core reset fired instead.
  // Only the first word of a packet carries a type, because later words of an unknown or
  // overlong packet can look like a SUBFRAME word.
  task automatic send_command(input int index, output bit cut_fired);
    bit arm_cut;
    bit first_word;
    logic [63:0] word;

    word = stim[index][63:0];
    first_word = packet_start;
    arm_cut = next_is_core_cut(index);
    cut_fired = 1'b0;
    if (first_word && word[63:60] == 4'd1) begin
      cut_filter_valid = 1'b1;
      cut_filter_key = {word[58:56], word[13:0]};
    end
    cmd_valid = 1'b1;
    cmd_data = word;
    cmd_last = stim[index][64 + FLAG_LAST];
    start_wait($sformatf("command record %0d (%h) not accepted", index, word));

    forever begin
      core_tick();
      if (arm_cut && cut_now())
        cut_fired = 1'b1;
      if (command_accepted) begin
        cmd_valid = 1'b0;
        words_sent++;
        check_subframe_sent(index);

        // Take the type from the first word
        if (first_word) begin
          packet_is_subframe = word[63:60] == 4'd1;
          packet_key = {word[58:56], word[13:0]};
        end

        // Open the subframe at the end of its packet
        if (cmd_last) begin
          packets_sent++;
          if (packet_is_subframe) begin
            subframe_open = 1'b1;
            subframe_spare = first_word && !spare_taken;
            subframe_key = packet_key;
            subframes_sent++;
            progress($sformatf("[%0d] %s: subframe %0d/%0d, %0d packets sent, %0d beats checked",
                               cycle, test_name, packet_key[16:14], packet_key[13:0],
                               packets_sent, beats_checked));
          end
        end
        packet_start = cmd_last;
        break;
      end
      if (cut_fired)
        break;
    end
    waiting = 1'b0;
  endtask

  task automatic run_stimulus();
    bit cut_fired = 1'b0;
    logic [7:0] opcode;
    logic [63:0] data;

    for (int index = 0; index <= stim_count; index++) begin
      opcode = stim[index][79:72];
      data = stim[index][63:0];
      // A cut reset waits for its own beat instead
      if (opcode != OP_CMD && opcode != OP_IDLE && opcode != OP_MARK
          && !(opcode == OP_RESET_CORE && data[7:0] == 8'd1))
        settle_spare(index);
      if (opcode == OP_END)
        check_reset_edges();

      case (opcode)
        OP_CMD: begin
          send_command(index, cut_fired);
        end

        OP_CW: begin
          if (queue_tail - queue_head >= QUEUE_DEPTH)
            fail("coder queue overflow");
          coder_queue[queue_tail % QUEUE_DEPTH] = {stim[index][64 + FLAG_LAST], data};
          queue_tail++;
        end

        OP_SYNC: begin
          start_wait($sformatf("SYNC at record %0d: %0d codeword words not accepted", index,
                               queue_tail - queue_head));
          while (queue_head != queue_tail)
            core_tick();
          waiting = 1'b0;
          wait_core_cycles(SYNC_CYCLES);
        end

        OP_IDLE: begin
          wait_core_cycles(int'(data[31:0]));
        end

        OP_RESET_CORE: begin
          if (int'(data[23:8]) < 4)
            fail($sformatf("core reset at record %0d shorter than 4 cycles", index));
          if (data[7:0] == 8'd1) begin
            if (!cut_fired) begin
              start_wait($sformatf("core reset at record %0d: no beat 7 on the RE bus", index));
              do
                core_tick();
              while (!cut_now());
            end
          end
          cut_fired = 1'b0;
          apply_core_reset(int'(data[23:8]), data[7:0] == 8'd1);
        end

        OP_RESET_CODER: begin
          if (int'(data[23:8]) < 1)
            fail($sformatf("coder reset at record %0d has no length", index));
          coder_reset_mode = int'(data[7:0]);
          coder_reset_cycles = int'(data[23:8]);
          coder_reset_requests++;
          start_wait($sformatf("coder reset at record %0d (mode %0d) not applied", index,
                               coder_reset_mode));
          while (coder_resets_done != coder_reset_requests)
            core_tick();
          waiting = 1'b0;
        end

        OP_MARK: begin
          if (data[7:0] == 8'd1) begin
            measuring = 1'b1;
            measure_window_seen = 1'b1;
            previous_start_valid = 1'b0;
          end else if (data[7:0] == 8'd2) begin
            measuring = 1'b0;
          end
          progress($sformatf("[%0d] mark %0d", cycle, data[7:0]));
        end

        OP_END: begin
          start_wait($sformatf("END: %0d of %0d expected records not received",
                               expect_count - expect_index, expect_count));
          while (expect_index < expect_count)
            core_tick();
          waiting = 1'b0;
          draining = 1'b1;
          wait_core_cycles(DRAIN_CYCLES);
        end

        OP_RESET_EDGE: begin
          arm_reset_edge(index, data);
        end

        OP_CODER_DELAY: begin
          if (queue_head != queue_tail)
            fail($sformatf("coder delay at record %0d with codeword words queued", index));
          ready_delay_ns = real'(data[15:0]) / 1000.0;
          repeat (2) @(posedge clk_coder);
          progress($sformatf("[%0d] coder samples cw_ready %0.3f ns before its edge", cycle, ready_delay_ns));
        end

        default: fail($sformatf("unknown opcode %h at record %0d", opcode, index));
      endcase
    end
  endtask

  // Run a second case in the same run, after a core reset between packets, because a testbench
  // takes at most twelve runs
  task automatic next_case();
    if (queue_head != queue_tail) begin
      fail($sformatf("%0d codeword words still queued before case %s", queue_tail - queue_head,
                     then_name));
      return;
    end
    progress($sformatf("%s: %0d beats checked, %s follows", test_name, beats_checked, then_name));
    apply_core_reset(RESET_CYCLES, 1'b0);
    test_name = then_name;
    expect_index = 0;
    cut_filter_valid = 1'b0;
    draining = 1'b0;
    load_case();
  endtask

  task automatic finish_run();
    if (queue_head != queue_tail)
      progress($sformatf("note: %0d codeword words still queued at the end",
                         queue_tail - queue_head));
    progress($sformatf("%s: %0d packets (%0d words, %0d subframes) sent", test_name,
                       packets_sent, words_sent, subframes_sent));
    progress($sformatf("%s: %0d codewords (%0d words) accepted", test_name, codewords_accepted,
                       cw_words_accepted));
    progress($sformatf("%s: %0d beats checked, %0d skipped at core resets", test_name,
                       beats_checked, beats_skipped));
    // Require a figure only when re_ready is held high, since stalls can hide every distance
    if (measure_window_seen && symbol_gaps_measured == 0 && stall_mode == "none") begin
      fail("symbol_cycles: no start-to-start distance measured");
      return;
    end
    if (measure_window_seen && symbol_gaps_measured == 0)
      progress("note: no symbol_cycles distance without a stall in this run");
    if (measure_window_seen && symbol_gaps_measured != 0) begin
      progress($sformatf("symbol_cycles from %0d distances", symbol_gaps_measured));
      progress($sformatf("FIGURE symbol_cycles %0d", symbol_cycles));
    end
    if (error_count != 0)
      fail($sformatf("%0d errors", error_count));
    if (!run_failed)
      progress("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("stall=%s", stall_mode));
    void'($value$plusargs("cwgap=%d", coder_gap));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("then=%s", then_name));
    if (stall_mode != "none" && stall_mode != "random" && stall_mode != "long")
      fail({"unknown stall pattern ", stall_mode});
    if (!run_failed)
      load_case();
    if (!run_failed) begin
      progress($sformatf("case %s: stall %s, codeword gap up to %0d", test_name, stall_mode,
                         coder_gap));
      progress($sformatf("case %s: clk_core %0.6f ns, clk_coder %0.6f ns", test_name,
                         core_period_ns, coder_period_ns));

      // Assert both resets after time 0 so that the design sees a falling edge
      #0.2;
      rst_core_n = 1'b0;
      reset_seen = 1'b1;
      wait_core_cycles(RESET_CYCLES);
      rst_core_n = 1'b1;
      core_released = 1'b1;

      run_stimulus();
      if (test_name == "reset_core" && !run_failed) begin
        check_scan_reset(1'b1);
        check_scan_reset(1'b0);
      end
      if (then_name != "" && !run_failed) begin
        next_case();
        if (!run_failed)
          run_stimulus();
      end
      finish_run();
    end
  end

  // Coder thread
  initial begin
    static int position = 0;
    static int gap_left = 0;
    static int hold_left = 0;
    static int handled_requests = 0;
    static bit offering = 1'b0;
    static bit accepted = 1'b0;
    bit fire;
    bit last_word;

    #0.2;
    rst_coder_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_coder);
    #(DRIVE_DELAY_NS);
    rst_coder_n = 1'b1;
    coder_released = 1'b1;

    forever begin
      if (accepted) begin
        last_word = coder_queue[queue_head % QUEUE_DEPTH][64];
        queue_head++;
        cw_words_accepted++;
        offering = 1'b0;
        position = last_word ? 0 : position + 1;
        if (last_word)
          codewords_accepted++;
        if (coder_gap > 0)
          gap_left = $urandom_range(coder_gap, 0);
      end

      // Apply a requested coder reset
      if (hold_left == 0 && handled_requests != coder_reset_requests) begin
        if (coder_reset_mode == 1)
          fire = accepted && position == 4;
        else
          fire = position == 0;
        if (fire) begin
          handled_requests++;
          hold_left = coder_reset_cycles;
          gap_left = 0;
          offering = 1'b0;
          rst_coder_n = 1'b0;
          if (coder_reset_mode == 1) begin
            while (queue_head != queue_tail && !coder_queue[queue_head % QUEUE_DEPTH][64])
              queue_head++;
            if (queue_head != queue_tail)
              queue_head++;
            position = 0;
          end
          progress($sformatf("[%0d] coder reset mode %0d for %0d cycles, %0d words accepted",
                             cycle, coder_reset_mode, hold_left, cw_words_accepted));
        end
      end else if (hold_left > 0) begin
        hold_left--;
        if (hold_left == 0) begin
          rst_coder_n = 1'b1;
          coder_resets_done++;
        end
      end

      // Offer the next queued word
      if (hold_left == 0 && !offering && queue_head != queue_tail) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          offering = 1'b1;
          cw_data = coder_queue[queue_head % QUEUE_DEPTH][63:0];
          cw_last = coder_queue[queue_head % QUEUE_DEPTH][64];
        end
      end
      cw_valid = offering;

      @(posedge clk_coder);
      accepted = offering && (ready_delay_ns > 0.0 ? ready_at_flop : cw_ready);
      #(DRIVE_DELAY_NS);
    end
  end

  // Sample cw_ready a set time before each coder edge, as a coder flop at the end of its path budget sees it
  logic ready_at_flop = 1'b0;

  always @(posedge clk_coder) begin
    if (ready_delay_ns > 0.0) begin
      #(coder_period_ns - ready_delay_ns);
      ready_at_flop = cw_ready;
    end
  end

  // Coder port checks
  localparam int CORE_CLOSE_EDGES = 3;

  bit reset_before_coder_edge = 1'b0;
  int core_reset_coder_edges = 0;

  // Judge cw_ready only against a coder reset that was already low at the falling edge before, since
  // rst_coder_n can change at the same instant as a rising edge of clk_coder.
  always @(negedge clk_coder)
    reset_before_coder_edge = reset_seen && !scan_mode && !rst_coder_n;

  // A core reset closes cw_ready at a coder edge, so the port may still move words at the first three
  // coder edges of the reset
  always @(posedge clk_coder) begin
    if (reset_seen && !scan_mode && !rst_core_n)
      core_reset_coder_edges++;
    else
      core_reset_coder_edges = 0;
    if (reset_before_coder_edge && !rst_coder_n && cw_ready)
      report_error("cw_ready high during coder reset");
    if (core_reset_coder_edges > CORE_CLOSE_EDGES && cw_ready)
      report_error($sformatf("cw_ready high at clk_coder edge %0d of a core reset", core_reset_coder_edges));
    if (coder_released && rst_coder_n && $isunknown(cw_ready))
      report_error("cw_ready unknown after reset");
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (cmd_valid && cmd_ready)
      last_progress = cycle;
    if (re_valid && re_ready)
      last_progress = cycle;
    if (cw_words_seen != cw_words_accepted) begin
      cw_words_seen = cw_words_accepted;
      last_progress = cycle;
    end
    if (waiting && cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog, no transfer for %0d cycles: %s", STALL_LIMIT, wait_reason));
    if (cycle > max_cycles)
      fail($sformatf("watchdog, run longer than %0d cycles", max_cycles));
  end

  // RE ready patterns
  int stall_left = 0;
  int symbols_to_stall = 3;
  int stall_beat = 5;

  always @(posedge clk_core) begin
    if (draining || stall_mode == "none") begin
      re_ready <= 1'b1;
    end else if (stall_mode == "random") begin
      re_ready <= $urandom_range(9, 0) >= 3;
    end else if (stall_left > 0) begin
      stall_left--;
      re_ready <= 1'b0;
    end else begin
      re_ready <= 1'b1;
      if (rst_core_n && re_valid && re_ready && int'(re_tag[4:0]) == stall_beat) begin
        if (symbols_to_stall == 0) begin
          stall_left = $urandom_range(100, 20);
          re_ready <= 1'b0;
          symbols_to_stall = $urandom_range(5, 2);
          stall_beat = $urandom_range(16, 0);
        end else begin
          symbols_to_stall--;
        end
      end
    end
  end

  // RE bus checker
  logic held_valid = 1'b0;
  logic [127:0] held_data = '0;
  logic [29:0] held_tag = '0;
  logic held_last = 1'b0;

  function automatic void skip_to_cut();
    int start = expect_index;

    while (expect_index < expect_count && !expect_list[expect_index][160 + FLAG_CUT])
      expect_index++;
    if (expect_index >= expect_count) begin
      report_error("core reset without a CUT marker in the expected beats");
      return;
    end
    beats_skipped += expect_index - start;
    progress($sformatf("[%0d] cut: %0d expected beats skipped", cycle, expect_index - start));
    expect_index++;
  endfunction

  function automatic void check_beat();
    logic [191:0] record;
    logic [16:0] start_key;

    // Check beat order within the narrowband-symbol
    if (int'(re_tag[4:0]) != beat_expected)
      report_error($sformatf("beat index %0d, expected %0d (tag %h)", re_tag[4:0], beat_expected,
                             re_tag));
    if (re_last != (re_tag[4:0] == 5'd17))
      report_error($sformatf("re_last %b on beat %0d", re_last, re_tag[4:0]));
    if (re_tag[4:0] == 5'd0)
      symbol_tag = re_tag[29:5];
    else if (re_tag[29:5] != symbol_tag)
      report_error($sformatf("tag %h changed within a narrowband-symbol", re_tag));
    beat_expected = re_last ? 0 : beat_expected + 1;

    // Compare with the expected list
    record = expect_list[expect_index];
    if (expect_index >= expect_count) begin
      report_error($sformatf("unexpected beat, tag %h data %h", re_tag, re_data));
    end else if (record[160 + FLAG_CUT]) begin
      report_error($sformatf("beat before a core reset was expected, tag %h", re_tag));
    end else begin
      if (re_tag != record[157:128] || re_last != record[160 + FLAG_LAST]
          || re_data != record[127:0])
        report_error({$sformatf("beat %0d mismatch\n", expect_index),
                      $sformatf("  got      tag %h last %b data %h\n", re_tag, re_last, re_data),
                      $sformatf("  expected tag %h last %b data %h", record[157:128],
                                record[160 + FLAG_LAST], record[127:0])});
      expect_index++;
      beats_checked++;
    end

    // Measure start-to-start distance within one subframe
    if (re_tag[4:0] == 5'd0 && measuring) begin
      start_key = {re_tag[29:27], re_tag[22:9]};
      if (previous_start_valid && start_key == previous_start_key && !ready_dropped) begin
        symbol_gaps_measured++;
        if (int'(cycle - previous_start_cycle) > symbol_cycles)
          symbol_cycles = int'(cycle - previous_start_cycle);
      end
      previous_start_valid = 1'b1;
      previous_start_key = start_key;
      previous_start_cycle = cycle;
      ready_dropped = 1'b0;
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (!re_ready)
      ready_dropped = 1'b1;

    // Check port behavior in reset
    if (reset_seen && !rst_core_n && !scan_mode) begin
      if (cmd_ready)
        report_error("cmd_ready high during core reset");
      if (re_valid)
        report_error("re_valid high during core reset");
      if (core_resets_handled != core_resets_applied) begin
        core_resets_handled = core_resets_applied;
        if (core_reset_marked)
          skip_to_cut();
      end
      beat_expected = 0;
      held_valid = 1'b0;
      previous_start_valid = 1'b0;
    end

    if (core_released && rst_core_n) begin
      // Test each signal alone because Icarus reports any concatenation as unknown
      if ($isunknown(cmd_ready) || $isunknown(re_valid))
        report_error("cmd_ready or re_valid unknown after reset");
      if (re_valid && ($isunknown(re_last) || $isunknown(re_tag)))
        report_error("re_last or re_tag unknown while re_valid");

      // Check that a stalled beat is held
      if (held_valid && (!re_valid || re_data != held_data || re_tag != held_tag
                         || re_last != held_last))
        report_error($sformatf("stalled beat changed before acceptance, tag %h to %h", held_tag,
                               re_tag));

      if (re_valid && re_ready)
        check_beat();

      held_valid = re_valid && !re_ready;
      held_data = re_data;
      held_tag = re_tag;
      held_last = re_last;
    end
  end

  // Reset edges
  //
  // A reset edge asserts the core or coder reset in a cycle in which a port moves a word: the
  // command word or codeword header of the next record, a beat of the running subframe, or the
  // last word of the next codeword. The reset drops before the edge. A port that closes without
  // a clock edge must refuse the word, which stays offered through the reset and from the first
  // cycle after release, and the ports of the other domain must take it. cw_ready closes for a
  // core reset only at a coder edge, so a codeword word offered then moves.

  localparam int EDGE_CORE = 1;
  localparam int EDGE_CODER = 2;
  localparam int EDGE_CMD = 1;
  localparam int EDGE_CW = 2;
  localparam int EDGE_RE = 3;
  localparam int EDGE_CW_LAST = 4;
  localparam real EDGE_PROBE_NS = 0.05;
  localparam real EDGE_LEAD_NS = 0.25;

  bit edge_armed = 1'b0;
  bit edge_done = 1'b1;
  int edge_reset = 0;
  int edge_port = 0;
  int edge_cycles = 0;
  int edge_record = 0;
  int edges_fired = 0;

  function automatic string edge_name();
    return $sformatf("%s reset at a %s transfer", edge_reset == EDGE_CORE ? "core" : "coder",
                     edge_port == EDGE_CMD ? "command" : edge_port == EDGE_CW ? "codeword"
                     : edge_port == EDGE_CW_LAST ? "codeword's last" : "RE bus");
  endfunction

  // Arm the edge, and wait for it when no later record can bring its transfer
  task automatic arm_reset_edge(input int index, input logic [63:0] data);
    edge_reset = int'(data[7:0]);
    edge_port = int'(data[15:8]);
    edge_cycles = int'(data[31:16]);
    edge_record = index;
    if (edge_reset < EDGE_CORE || edge_reset > EDGE_CODER || edge_port < EDGE_CMD || edge_port > EDGE_CW_LAST
        || (edge_reset == EDGE_CORE && edge_port == EDGE_RE)
        || (edge_reset == EDGE_CODER && edge_port == EDGE_CW_LAST) || edge_cycles < 4) begin
      fail($sformatf("bad reset edge %h at record %0d", data, index));
      return;
    end
    edge_armed = 1'b1;
    edge_done = 1'b0;
    progress($sformatf("[%0d] armed %s for %0d cycles", cycle, edge_name(), edge_cycles));
    if (edge_port == EDGE_RE) begin
      start_wait($sformatf("reset edge at record %0d: no beat", index));
      while (!edge_done)
        core_tick();
      waiting = 1'b0;
    end
  endtask

  task automatic check_reset_edges();
    if (edge_armed)
      fail($sformatf("reset edge of record %0d never met its transfer", edge_record));
    else if (edges_fired != 0)
      progress($sformatf("%0d reset edges applied", edges_fired));
  endtask

  // Assert the reset, check the ports without a clock edge, hold and release
  task automatic fire_reset_edge();
    bit cmd_moves;
    bit re_moves;

    edge_armed = 1'b0;
    edges_fired++;
    cmd_moves = cmd_valid && cmd_ready;
    re_moves = re_valid && re_ready;
    progress($sformatf("[%0d] %s", cycle, edge_name()));

    if (edge_reset == EDGE_CORE) begin
      rst_core_n = 1'b0;
      core_reset_marked = 1'b0;
      subframe_open = 1'b0;
      subframe_spare = 1'b0;
      spare_taken = 1'b0;
      packet_start = 1'b1;
      core_resets_applied++;
      #(EDGE_PROBE_NS);
      if (cmd_ready || re_valid)
        report_error($sformatf("core reset edge: cmd_ready %b re_valid %b without a clock edge",
                               cmd_ready, re_valid));
      repeat (edge_cycles) @(posedge clk_core);
      #(DRIVE_DELAY_NS);
      rst_core_n = 1'b1;
    end else begin
      rst_coder_n = 1'b0;
      #(EDGE_PROBE_NS);
      if (cw_ready)
        report_error("coder reset edge: cw_ready high without a clock edge");

      // The core ports must move their word at the next core edge
      if (edge_port != EDGE_CW) begin
        @(posedge clk_core);
        if (edge_port == EDGE_CMD && !(cmd_moves && cmd_valid && cmd_ready))
          report_error("coder reset edge: command word refused");
        if (edge_port == EDGE_RE && !(re_moves && re_valid && re_ready))
          report_error("coder reset edge: beat refused");
      end
      repeat (edge_cycles) @(posedge clk_coder);
      #(DRIVE_DELAY_NS);
      rst_coder_n = 1'b1;
    end
    edge_done = 1'b1;
  endtask

  // Fire once the port offers a word that would move at the next edge
  // Look after the drivers have moved, since the record that arms the edge can offer its word
  // in the same cycle
  always @(posedge clk_core) begin
    #(2.0 * DRIVE_DELAY_NS);
    if (edge_armed && edge_port != EDGE_CW
        && (edge_port == EDGE_CMD ? cmd_valid && cmd_ready : re_valid && re_ready))
      fire_reset_edge();
  end

  always @(posedge clk_coder) begin
    #(2.0 * DRIVE_DELAY_NS);
    if (edge_armed && edge_port == EDGE_CW && cw_valid && cw_ready)
      fire_reset_edge();
  end

  // Fire a short lead before the edge that takes a codeword's last word
  always @(posedge clk_coder) begin
    #(2.0 * DRIVE_DELAY_NS);
    if (edge_armed && edge_port == EDGE_CW_LAST && cw_valid && cw_last && cw_ready) begin
      #(coder_period_ns - 2.0 * DRIVE_DELAY_NS - EDGE_LEAD_NS);
      if (cw_valid && cw_ready)
        fire_reset_edge();
    end
  end

  // Reset pins in scan mode

  localparam int SCAN_HOLD_CYCLES = 8;
  localparam int SCAN_READY_LIMIT = 200;

  // Wait for both ready outputs, and count a miss as an error
  task automatic wait_both_ready(input string when);
    int waited = 0;

    while (!(cmd_ready && cw_ready) && waited < SCAN_READY_LIMIT) begin
      core_tick();
      waited++;
    end
    if (!(cmd_ready && cw_ready))
      report_error($sformatf("%s: cmd_ready %b cw_ready %b after %0d cycles", when, cmd_ready,
                             cw_ready, waited));
  endtask

  // Pull one reset pin low under scan_mode, then leave scan_mode with the pin still low
  task automatic check_scan_reset(input bit core);
    string pin = core ? "rst_core_n" : "rst_coder_n";

    wait_both_ready({"before ", pin, " in scan mode"});
    progress($sformatf("[%0d] scan_mode high, %s low for %0d cycles", cycle, pin,
                       SCAN_HOLD_CYCLES));
    scan_mode = 1'b1;
    wait_core_cycles(2);

    // hold the pin with both ports open
    if (core)
      rst_core_n = 1'b0;
    else
      rst_coder_n = 1'b0;
    #(EDGE_PROBE_NS);
    for (int count = 0; count <= SCAN_HOLD_CYCLES; count++) begin
      if (!cmd_ready || !cw_ready) begin
        report_error($sformatf("%s low in scan mode: cmd_ready %b cw_ready %b", pin, cmd_ready,
                               cw_ready));
        break;
      end
      if (count < SCAN_HOLD_CYCLES)
        core_tick();
    end

    // Leave scan mode with the pin still low. Its synchronizer was cleared all along, so the
    // reset acts at once, and cw_ready closes for the core reset within its coder edges.
    scan_mode = 1'b0;
    #(EDGE_PROBE_NS);
    if (cmd_ready != !core || (!core && cw_ready))
      report_error($sformatf("%s low, no reset after scan_mode fell: cmd_ready %b cw_ready %b",
                             pin, cmd_ready, cw_ready));
    repeat (CORE_CLOSE_EDGES) @(posedge clk_coder);
    #(EDGE_PROBE_NS);
    if (cw_ready)
      report_error($sformatf("%s low, cw_ready still high %0d coder edges after scan_mode fell", pin,
                             CORE_CLOSE_EDGES));
    wait_core_cycles(SCAN_HOLD_CYCLES);

    // release and reopen
    if (core)
      rst_core_n = 1'b1;
    else
      rst_coder_n = 1'b1;
    wait_both_ready({"after ", pin, " released"});
    progress($sformatf("[%0d] %s in scan mode checked", cycle, pin));
  endtask

endmodule
