`timescale 1ns / 1ps

module ssp_tb;

  localparam int STIMULUS_LINES = 1 << 16;
  localparam int EXPECTED_WORDS = 1 << 14;
  localparam int STATED_SPACING = 8;
  localparam int PROGRESS_LIMIT = 40000;
  localparam real RUN_LIMIT_NS = 3.0e6;
  localparam real FAB_HALF_NS = 5.0;
  localparam real FAB_START_NS = 3.317;
  localparam real SAMPLE_LEAD_NS = 0.1;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_HOST = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_SEGMENT = 8'h06;
  localparam logic [7:0] OP_MEASURE = 8'h07;
  localparam logic [7:0] OP_MARK = 8'h08;
  localparam logic [7:0] OP_SPACING = 8'h09;
  localparam logic [7:0] OP_EITHER = 8'h0a;

  localparam logic [31:0] DROP_BIT = 32'h4000_0000;

  logic        clk_core;
  logic        rst_core_n;
  logic [15:0] fe_tdata;
  logic        fe_tuser;
  logic        fe_tlast;
  logic        fe_tvalid;
  logic        fe_tready;
  logic        clk_fab;
  logic        rst_fab_n;
  logic [31:0] host_tdata;
  logic        host_tlast;
  logic        host_tvalid;
  logic        host_tready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_core_in;
  logic [7:0]  scan_core_out;
  logic        scan_fab_in;
  logic        scan_fab_out;

  ssp dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .fe_tdata      (fe_tdata),
    .fe_tuser      (fe_tuser),
    .fe_tlast      (fe_tlast),
    .fe_tvalid     (fe_tvalid),
    .fe_tready     (fe_tready),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .host_tdata    (host_tdata),
    .host_tlast    (host_tlast),
    .host_tvalid   (host_tvalid),
    .host_tready   (host_tready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_core_in  (scan_core_in),
    .scan_core_out (scan_core_out),
    .scan_fab_in   (scan_fab_in),
    .scan_fab_out  (scan_fab_out)
  );

  // test data
  logic [63:0] stimulus [STIMULUS_LINES];
  logic [31:0] expected [EXPECTED_WORDS + 1];
  logic [31:0] alternate [int];
  int          expected_count;
  string       test_name;
  real         core_period_ns;

  // bench state
  longint core_cycle;
  longint fab_cycle;
  longint last_progress;
  int     pointer;
  int     words_taken;
  bit     stream_done;
  bit     failed;
  bit     verbose;
  bit     started;

  bit     loss_window;
  bit     expect_drop;
  bit     exempt_valid;
  logic [31:0] exempt_word;
  int     segment_floor;
  int     kept_from;
  int     kept_needed;
  int     resets_busy;
  bit     core_abort;
  int     core_edges_since_fall;
  int     core_edges_since_release;
  int     fab_edges_since_fall;
  int     fab_edges_since_core_fall;
  int     fab_edges_since_release;

  int     ready_percent;
  longint stall_until;

  int     measure_bands;
  int     measure_first;
  int     measure_last;
  longint measure_start_cycle;
  longint stall_cycles;

  event   host_word_taken;

  int     line;
  bit     scan_open;
  bit     offering_sample;
  bit     fired;
  longint last_sample_cycle;
  longint idle_left;
  bit     idle_started;
  int     sample_spacing;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, reason);
      $display("  test %s, stimulus line %0d, expected word %0d of %0d", test_name, line, pointer, expected_count);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // clocks
  initial begin
    clk_core = 1'b0;
    core_period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_START_NS);
    forever begin
      clk_fab = 1'b1;
      #(FAB_HALF_NS);
      clk_fab = 1'b0;
      #(FAB_HALF_NS);
    end
  end

  // edges since each reset input fell or rose
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n) begin
      core_edges_since_release <= 0;
      if (core_edges_since_fall < 4)
        core_edges_since_fall <= core_edges_since_fall + 1;
    end else begin
      core_edges_since_fall <= 0;
      if (core_edges_since_release < 3)
        core_edges_since_release <= core_edges_since_release + 1;
    end
  end

  always @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
    if (!rst_fab_n) begin
      fab_edges_since_release <= 0;
      if (fab_edges_since_fall < 4)
        fab_edges_since_fall <= fab_edges_since_fall + 1;
    end else begin
      fab_edges_since_fall <= 0;
      if (fab_edges_since_release < 3)
        fab_edges_since_release <= fab_edges_since_release + 1;
    end
    if (!rst_core_n) begin
      if (fab_edges_since_core_fall < 4)
        fab_edges_since_core_fall <= fab_edges_since_core_fall + 1;
    end else
      fab_edges_since_core_fall <= 0;
  end

  // watchdogs
  always @(negedge clk_core) begin
    if (core_cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("watchdog: no word moved for %0d cycles", PROGRESS_LIMIT));
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: run limit reached");
  end

  // expected words
  function automatic bit fits(input logic [31:0] word, input int index, input logic [31:0] mask);
    if (((word ^ expected[index + 1]) & mask) == 0)
      return 1;
    return alternate.exists(index) && ((word ^ alternate[index]) & mask) == 0;
  endfunction

  // the first word that tells two outcomes apart settles the rest of its run
  function automatic void settle(input logic [31:0] word, input int index);
    bit other;
    if (!alternate.exists(index) || ((alternate[index] ^ expected[index + 1]) & ~DROP_BIT) == 0)
      return;
    other = ((word ^ expected[index + 1]) & ~DROP_BIT) != 0;
    for (int next = index; alternate.exists(next); next++) begin
      if (other)
        expected[next + 1] = alternate[next];
      alternate.delete(next);
    end
  endfunction

  task automatic take_word(input logic [31:0] word);
    int match;
    bit held;
    words_taken++;
    last_progress = core_cycle;
    if (verbose)
      $display("%0.1f ns: word %08h taken at pointer %0d", $realtime, word, pointer);
    -> host_word_taken;

    held = exempt_valid && word == exempt_word;
    exempt_valid = 0;
    if (pointer >= expected_count)
      fail($sformatf("word %08h after the last expected word", word));

    match = pointer;
    if (!loss_window) begin
      if (!fits(word, pointer, '1))
        fail($sformatf("word %0d: got %08h, expected %08h", pointer, word, expected[pointer + 1]));
    end else begin
      // words written before a core reset are never delivered after it, the held words aside
      if (!held && segment_floor > match)
        match = segment_floor;
      while (match < expected_count && !fits(word, match, ~DROP_BIT))
        match++;
      if (match >= expected_count) begin
        for (int index = pointer; index < segment_floor; index++)
          if (fits(word, index, ~DROP_BIT))
            fail($sformatf("word %0d (%08h) was written before the core reset and delivered after it", index, word));
        fail($sformatf("word %08h matches no expected word from %0d on (next %08h)", word, pointer,
                       expected[pointer + 1]));
      end
      if (match != pointer && !word[30])
        fail($sformatf("words %0d to %0d lost and word %08h has no drop bit", pointer, match - 1, word));
      if (expected[match + 1][30] && !word[30])
        fail($sformatf("word %0d: got %08h, expected the drop bit in %08h", match, word, expected[match + 1]));
      if (match != pointer && kept_needed > 0 && pointer - kept_from < kept_needed)
        fail($sformatf("words lost after %0d words were kept, not %0d", pointer - kept_from, kept_needed));
      if (match != pointer)
        kept_needed = 0;
    end
    settle(word, match);
    if (!held) begin
      if (expect_drop && !word[30])
        fail($sformatf("first word after a reset, %08h, has no drop bit", word));
      expect_drop = 0;
    end

    if (measure_bands > 0 && match == measure_first)
      measure_start_cycle = core_cycle;
    if (measure_bands > 0 && match == measure_last) begin
      $display("FIGURE bands %0d", measure_bands);
      $display("FIGURE cycles_per_output %0.3f",
               real'(core_cycle - measure_start_cycle) / real'(measure_last - measure_first));
    end
    pointer = match + 1;
  endtask

  // host side
  initial begin : host_side
    bit          offered;
    bit          held;
    logic [31:0] held_word;
    logic [31:0] sampled;
    held = 0;
    held_word = '0;
    forever begin
      @(negedge clk_fab);
      if (fab_cycle < stall_until)
        host_tready = 1'b0;
      else if (ready_percent >= 100)
        host_tready = 1'b1;
      else
        host_tready = ($urandom_range(99) < ready_percent);

      #(FAB_HALF_NS - SAMPLE_LEAD_NS);
      sampled = host_tdata;
      if (!rst_fab_n && fab_edges_since_fall >= 3 && host_tvalid)
        fail("host_tvalid high after the third clk_fab edge of rst_fab_n");
      if (rst_fab_n && fab_edges_since_release < 3 && host_tvalid)
        fail("host_tvalid high within two cycles of the end of rst_fab_n");
      if (host_tvalid && host_tlast !== host_tdata[31])
        fail($sformatf("host_tlast %b differs from host_tdata[31] in %08h", host_tlast, host_tdata));
      if (held) begin
        if (!host_tvalid && (rst_fab_n || fab_edges_since_fall < 2))
          fail($sformatf("host_tvalid fell without a handshake, word %08h", held_word));
        else if (host_tvalid && sampled !== held_word)
          fail($sformatf("host_tdata changed from %08h to %08h before its handshake", held_word, sampled));
      end

      // a word that reaches the output register before a core reset clears the read side is still owed
      if (!host_tvalid)
        exempt_valid = 0;
      else if (!rst_core_n && fab_edges_since_core_fall <= 3) begin
        exempt_valid = 1;
        exempt_word = sampled;
      end

      // words taken before a fab reset takes effect need no drop bit, the next word does
      if (!rst_fab_n && fab_edges_since_fall >= 3)
        expect_drop = 1;
      offered = host_tvalid && host_tready;
      held = host_tvalid && !host_tready;
      held_word = sampled;

      // nothing is owed to the host before the power-up reset has acted
      @(posedge clk_fab);
      if (offered && started)
        take_word(sampled);
    end
  end

  // resets
  task automatic assert_core();
    rst_core_n = 1'b0;
    core_abort = 1;
    expect_drop = 1;
  endtask

  task automatic assert_fab();
    rst_fab_n = 1'b0;
  endtask

  function automatic int segment_start(input int from);
    for (int index = from; index < STIMULUS_LINES; index++) begin
      if (stimulus[index][63:56] == OP_SEGMENT)
        return int'(stimulus[index][31:0]);
      if (stimulus[index][63:56] == OP_END)
        break;
    end
    return 0;
  endfunction

  task automatic reset_event(input logic [63:0] op, input int at_line);
    int  which;
    int  delay;
    real offset_ns;
    int  core_ns;
    int  fab_ns;
    int  skew;
    int  floor_index;
    which = int'(op[55:52]);
    delay = int'(op[47:36]);
    offset_ns = real'(op[35:24]) * 0.002;
    core_ns = int'(op[23:16]);
    fab_ns = int'(op[15:8]);
    skew = int'($signed(op[7:0]));
    floor_index = (which & 1) ? segment_start(at_line) : 0;

    if (op[51:48] == 4'd1)
      @(host_word_taken);
    repeat (delay + 1) @(posedge clk_core);
    #(offset_ns);
    if (verbose)
      $display("%0.1f ns: reset %0d from line %0d", $realtime, which, at_line);

    fork
      if (which & 1) begin
        if (skew < 0)
          #(real'(-skew));
        assert_core();
        segment_floor = floor_index;
        #(real'(core_ns));
        rst_core_n = 1'b1;
      end
      if (which & 2) begin
        if (skew > 0)
          #(real'(skew));
        assert_fab();
        #(real'(fab_ns));
        rst_fab_n = 1'b1;
      end
    join
    resets_busy--;
  endtask

  // front-end side
  function automatic void present(input logic [63:0] op);
    fe_tdata = op[15:0];
    fe_tlast = op[16];
    fe_tuser = op[17];
    fe_tvalid = 1'b1;
    offering_sample = !op[17];
  endfunction

  task automatic run_ops();
    logic [63:0] op;
    bit          busy;
    busy = 1;
    while (busy) begin
      op = stimulus[line];
      case (op[63:56])
        OP_END: begin
          stream_done = 1;
          busy = 0;
        end
        OP_WORD: begin
          if (!op[17] && core_cycle + 1 < last_sample_cycle + sample_spacing)
            fe_tvalid = 1'b0;
          else
            present(op);
          busy = 0;
        end
        OP_WAIT: begin
          if (pointer >= int'(op[31:0]) && resets_busy == 0) begin
            loss_window = 0;
            segment_floor = 0;
            line++;
          end else
            busy = 0;
        end
        OP_IDLE: begin
          if (!idle_started) begin
            idle_left = longint'(op[31:0]);
            idle_started = 1;
          end
          last_progress = core_cycle;
          if (idle_left == 0) begin
            idle_started = 0;
            line++;
          end else begin
            idle_left--;
            busy = 0;
          end
        end
        OP_HOST: begin
          ready_percent = int'(op[7:0]);
          stall_until = fab_cycle + longint'(op[39:8]);
          if (op[55]) begin
            loss_window = 1;
            kept_from = pointer;
            kept_needed = int'(op[54:40]);
          end
          line++;
        end
        OP_RESET: begin
          loss_window = 1;
          resets_busy++;
          fork
            automatic logic [63:0] reset_op = op;
            automatic int reset_line = line;
            reset_event(reset_op, reset_line);
          join_none
          line++;
        end
        OP_SEGMENT: busy = 0;
        OP_MEASURE: begin
          measure_bands = int'(op[55:48]);
          measure_first = int'(op[47:24]);
          measure_last = int'(op[23:0]);
          line++;
        end
        OP_SPACING: begin
          sample_spacing = int'(op[7:0]);
          line++;
        end
        OP_EITHER: begin
          alternate[int'(op[55:32])] = op[31:0];
          line++;
        end
        OP_MARK: begin
          $display("FIGURE window_%0s_ns %0.1f", op[7:0] == 1 ? "start" : "end", $realtime);
          line++;
        end
        default: fail($sformatf("unknown stimulus line %016h", op));
      endcase
    end
  endtask

  task automatic skip_to_segment();
    while (stimulus[line][63:56] != OP_SEGMENT && stimulus[line][63:56] != OP_END)
      line++;
    if (stimulus[line][63:56] == OP_SEGMENT)
      line++;
    fe_tvalid = 1'b0;
    fired = 0;
    scan_open = 0;
    idle_started = 0;
    last_sample_cycle = -STATED_SPACING;
  endtask

  task automatic drive_front_end();
    bit predicted;
    forever begin
      @(negedge clk_core);
      if (fired) begin
        fired = 0;
        last_progress = core_cycle;
        if (offering_sample) begin
          last_sample_cycle = core_cycle;
          scan_open = !fe_tlast;
        end
        fe_tvalid = 1'b0;
        line++;
      end
      if (core_abort) begin
        core_abort = 0;
        skip_to_segment();
      end
      if (!stream_done)
        run_ops();

      #(core_period_ns / 2.0 - SAMPLE_LEAD_NS);
      if (!rst_core_n && core_edges_since_fall >= 3 && fe_tready)
        fail("fe_tready high after the third clk_core edge of rst_core_n");
      if (rst_core_n && core_edges_since_release < 3 && fe_tready)
        fail("fe_tready high within two cycles of the end of rst_core_n");
      if (fe_tvalid && !fe_tready && offering_sample && scan_open && rst_core_n
          && sample_spacing >= STATED_SPACING) begin
        stall_cycles++;
        if (stall_cycles == 1)
          $display("%0.1f ns: sample %04h held off inside an A-scan", $realtime, fe_tdata);
      end
      predicted = fe_tvalid && fe_tready;

      @(posedge clk_core);
      // a word taken after rst_core_n falls may be lost, so the segment's first word is offered again
      if (predicted && rst_core_n)
        fired = 1;
    end
  endtask

  // run
  initial begin
    string stimulus_file;
    string expected_file;
    int    file;

    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    fe_tdata = '0;
    fe_tuser = 1'b0;
    fe_tlast = 1'b0;
    fe_tvalid = 1'b0;
    host_tready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_core_in = '0;
    scan_fab_in = 1'b0;
    core_cycle = 0;
    fab_cycle = 0;
    last_progress = 0;
    pointer = 0;
    words_taken = 0;
    stream_done = 0;
    failed = 0;
    verbose = $test$plusargs("verbose");
    started = 0;
    loss_window = 0;
    expect_drop = 0;
    exempt_valid = 0;
    exempt_word = '0;
    segment_floor = 0;
    kept_from = 0;
    kept_needed = 0;
    resets_busy = 0;
    core_abort = 0;
    core_edges_since_fall = 0;
    core_edges_since_release = 0;
    fab_edges_since_fall = 0;
    fab_edges_since_core_fall = 0;
    fab_edges_since_release = 0;
    ready_percent = 100;
    stall_until = 0;
    measure_bands = 0;
    measure_first = 0;
    measure_last = 0;
    measure_start_cycle = 0;
    stall_cycles = 0;
    line = 0;
    scan_open = 0;
    offering_sample = 0;
    fired = 0;
    last_sample_cycle = -STATED_SPACING;
    sample_spacing = STATED_SPACING;
    idle_left = 0;
    idle_started = 0;
    for (int index = 0; index < STIMULUS_LINES; index++)
      stimulus[index] = '0;
    for (int index = 0; index <= EXPECTED_WORDS; index++)
      expected[index] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    stimulus_file = {"tests/cases/", test_name, ".stim"};
    expected_file = {"tests/cases/", test_name, ".exp"};
    file = $fopen(stimulus_file, "r");
    if (file == 0)
      fail({"cannot read ", stimulus_file});
    $fclose(file);
    file = $fopen(expected_file, "r");
    if (file == 0)
      fail({"cannot read ", expected_file});
    $fclose(file);
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    expected_count = int'(expected[0]);
    if (stimulus[0][63:56] == OP_END || expected_count > EXPECTED_WORDS)
      fail({"no usable stimulus in ", stimulus_file});
    $display("test %s: %0d expected words", test_name, expected_count);

    // both resets over several cycles of each clock, released apart
    #(97.503);
    rst_core_n = 1'b1;
    #(13.0);
    rst_fab_n = 1'b1;
    expect_drop = 1;
    started = 1;

    fork
      drive_front_end();
    join_none

    wait (stream_done);
    wait (resets_busy == 0);
    wait (pointer >= expected_count);
    repeat (2000) @(posedge clk_core);
    if (pointer != expected_count)
      fail($sformatf("%0d of %0d words received", pointer, expected_count));
    if (measure_bands > 0)
      $display("FIGURE sample_stall_cycles %0d", stall_cycles);
    $display("test %s: %0d words taken, %0d core cycles, %0.1f us", test_name, words_taken, core_cycle, $realtime / 1000.0);
    if (stall_cycles > 0)
      fail($sformatf("samples held off inside an A-scan in %0d cycles", stall_cycles));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
