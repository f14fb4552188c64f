// Frame buffer gating test

module frame_buffer_tb;

  import dmx_pkg::OUT_W;

  localparam longint CYCLES = 2_000_000;
  localparam longint REPORT_EVERY = 250_000;
  localparam longint MISMATCH_LIMIT = 10;
  localparam int FRAME = 256;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               enable = 1'b0;
  logic [7:0]         delay = '0;
  logic [OUT_W-1:0]   sample_i = '0;
  logic [OUT_W-1:0]   sample_q = '0;
  logic               marker = 1'b0;
  logic               clean = 1'b0;
  logic               test_busy = 1'b0;
  logic               test_enable = 1'b0;
  logic               test_write = 1'b0;
  logic [7:0]         test_address = '0;
  logic               test_even = 1'b0;
  logic               test_odd = 1'b0;
  logic [1:0]         test_fail;

  logic [2*OUT_W-1:0] write_data;
  logic [OUT_W-1:0]   out_i;
  logic [OUT_W-1:0]   out_q;
  logic               out_valid;
  logic               out_start;

  logic [2*OUT_W-1:0] released_write_data;
  logic [OUT_W-1:0]   released_out_i;
  logic [OUT_W-1:0]   released_out_q;
  logic               released_out_valid;
  logic               released_out_start;

  frame_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .delay(delay),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .marker(marker),
    .clean(clean),
    .write_data(write_data),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .out_start(out_start),
    .test_busy(test_busy),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_even(test_even),
    .test_odd(test_odd),
    .test_fail(test_fail)
  );

  frame_buffer_ungated reference (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .delay(delay),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .marker(marker),
    .clean(clean),
    .write_data(released_write_data),
    .out_i(released_out_i),
    .out_q(released_out_q),
    .out_valid(released_out_valid),
    .out_start(released_out_start)
  );

  always #5 clk = ~clk;

  // settings actions
  typedef enum int {
    ENABLE_LONG,
    DISABLE_BRIEFLY,
    DISABLE_LONG,
    DELAY_WHILE_ENABLED,
    DELAY_WHILE_DISABLED,
    TOGGLE,
    DISABLE_AT_THRESHOLD,
    ACTIONS
  } action_t;

  longint  cycle;
  longint  checks;
  longint  mismatches;
  longint  actions [ACTIONS];
  longint  valid_rises;
  longint  valid_odd;
  longint  valid_even;
  longint  starts;
  longint  disables_while_valid;
  longint  single_valid;
  longint  resets;
  bit      valid_before;
  int      hold;
  int      toggles;
  int      wait_limit;
  action_t action;
  int      frame_phase;
  int      clean_gap;
  int      reset_wait;
  longint  shift_windows;
  longint  shift_cycles;
  int      shift_wait;
  int      shift_left;
  logic [63:0] memory_before;

  task automatic check(string name, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      mismatches++;
      $display("frame_buffer_tb: MISMATCH in cycle %0d: %s is %h, release 1.2 gives %h", cycle, name, seen, wanted);
      if (mismatches >= MISMATCH_LIMIT) begin
        $display("frame_buffer_tb: FAIL, stopped after %0d mismatches", mismatches);
        $fatal(1, "mismatch");
      end
    end
  endtask

  task automatic compare_outputs();
    check("write_data", write_data, released_write_data);
    check("out_i", 32'(out_i), 32'(released_out_i));
    check("out_q", 32'(out_q), 32'(released_out_q));
    check("out_valid", 32'(out_valid), 32'(released_out_valid));
    check("out_start", 32'(out_start), 32'(released_out_start));

    // tally what the outputs went through
    if (released_out_valid && !valid_before) begin
      valid_rises++;
      if (reference.odd) begin
        valid_odd++;
      end else begin
        valid_even++;
      end
    end
    if (released_out_start) begin
      starts++;
    end
    valid_before = released_out_valid;
  endtask

  function automatic logic [7:0] random_delay();
    case ($urandom_range(5))
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'($urandom_range(1, 3));
      default: return 8'($urandom());
    endcase
  endfunction

  // Start the next settings action and return how long it holds.
  function automatic int start_action();
    action = action_t'($urandom_range(ACTIONS - 1));
    actions[action]++;
    toggles = 0;
    wait_limit = 3000;
    case (action)
      ENABLE_LONG: begin
        enable = 1'b1;
        delay = random_delay();
        return $urandom_range(200, 1500);
      end
      DISABLE_BRIEFLY: begin
        enable = 1'b0;
        return $urandom_range(1, 5);
      end
      DISABLE_LONG: begin
        enable = 1'b0;
        return $urandom_range(100, 800);
      end
      DELAY_WHILE_ENABLED: begin
        enable = 1'b1;
        delay = random_delay();
        return $urandom_range(200, 1200);
      end
      DELAY_WHILE_DISABLED: begin
        enable = 1'b0;
        delay = random_delay();
        return $urandom_range(1, 400);
      end
      TOGGLE: begin
        toggles = $urandom_range(2, 12);
        enable = ~enable;
        return $urandom_range(1, 3);
      end
      default: begin
        enable = 1'b1;
        return 0;
      end
    endcase
  endfunction

  // Drive the inputs of the next cycle.
  task automatic drive();
    logic enable_before;
    enable_before = enable;
    sample_i = OUT_W'($urandom());
    sample_q = OUT_W'($urandom());

    // Mark every 256th sample, and now and then jump the frame phase.
    frame_phase = (frame_phase + 1) % FRAME;
    if ($urandom_range(30_000) == 0) begin
      frame_phase = $urandom_range(FRAME - 1);
    end
    marker = frame_phase == 0;

    // Keep the samples clean apart from short rare gaps.
    if (clean_gap > 0) begin
      clean_gap--;
    end else if ($urandom_range(20_000) == 0) begin
      clean_gap = $urandom_range(1, 10);
    end
    clean = clean_gap == 0;

    // Disable in the cycle before the outputs turn valid, so that they stay
    // valid for one cycle only.
    if (action == DISABLE_AT_THRESHOLD && hold == 0) begin
      wait_limit--;
      if (reference.enable_last && enable && !reference.at_threshold && reference.count >= reference.threshold) begin
        enable = 1'b0;
        single_valid++;
        action = DISABLE_LONG;
        hold = $urandom_range(1, 300);
      end else if (wait_limit == 0) begin
        hold = start_action();
      end
    end else if (hold > 0) begin
      hold--;
    end else if (toggles > 0) begin
      toggles--;
      enable = ~enable;
      hold = $urandom_range(0, 3);
    end else begin
      hold = start_action();
    end

    if (enable_before && !enable && released_out_valid) begin
      disables_while_valid++;
    end
  endtask

  // Checksum of both macros' contents
  function automatic logic [63:0] memory_sum();
    logic [63:0] sum = '0;
    for (int a = 0; a < 256; a++) begin
      sum = sum * 3 + 64'(dut.g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
      sum = sum * 5 + 64'(dut.g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
    end
    return sum;
  endfunction

  // While scan_en is high, both gates pass the clock and neither macro is enabled.
  task automatic check_shift();
    shift_cycles++;
    if (dut.clk_read !== 1'b1 || dut.clk_test !== 1'b1) begin
      mismatches++;
      $display("frame_buffer_tb: MISMATCH in cycle %0d: a gate is closed while scan_en is high (read %b, test %b)", cycle,
               dut.clk_read, dut.clk_test);
    end
    if (dut.g_bank[0].u_sram.u_macro.A_MEN !== 1'b0 || dut.g_bank[1].u_sram.u_macro.A_MEN !== 1'b0) begin
      mismatches++;
      $display("frame_buffer_tb: MISMATCH in cycle %0d: a macro is enabled while scan_en is high", cycle);
    end
  endtask

  // Start a window of scan_en high while the sub-band is disabled and its read path idle, so that the outputs
  // still follow release 1.2 after it, and end it with the macros unchanged.
  task automatic shift_step();
    if (shift_left > 0) begin
      check_shift();
      enable = 1'b0;
      shift_left--;
      if (shift_left == 0) begin
        scan_en = 1'b0;
        if (memory_sum() !== memory_before) begin
          mismatches++;
          $display("frame_buffer_tb: MISMATCH in cycle %0d: the macros changed while scan_en was high", cycle);
        end
      end
    end else if (shift_wait > 0) begin
      shift_wait--;
    end else if (!enable && !reference.enable_last && !reference.at_threshold && !released_out_valid) begin
      scan_en = 1'b1;
      shift_left = $urandom_range(1, 200);
      shift_wait = $urandom_range(20_000, 60_000);
      memory_before = memory_sum();
      shift_windows++;
    end
  endtask

  // Drive the self-test inputs as the controller does after its take at edge S: busy from S to S + length and
  // operation n after edge S + 1 + n, whose compare shows after edge S + 5 + n. The hold clears the clean count, so
  // the outputs fall after S + 4 and are valid again after S + 5386 + d for a test of 5126 cycles.
  localparam int TEST_CYCLES = 5126;

  task automatic next_sample();
    frame_phase = (frame_phase + 1) % FRAME;
    marker = frame_phase == 0;
    sample_i = OUT_W'($urandom());
    sample_q = OUT_W'($urandom());
  endtask

  task automatic self_test_run(int length, output int fell, output int back);
    logic [11:0] operations [6];
    logic [1:0] expected [6];
    operations = '{{1'b1, 1'b1, 8'd5, 1'b1, 1'b1}, {1'b1, 1'b1, 8'd6, 1'b0, 1'b0}, {1'b1, 1'b0, 8'd5, 1'b1, 1'b1},
                   {1'b1, 1'b0, 8'd6, 1'b1, 1'b1}, {1'b1, 1'b0, 8'd5, 1'b1, 1'b0}, {1'b1, 1'b0, 8'd5, 1'b1, 1'b1}};
    expected = '{2'b00, 2'b00, 2'b00, 2'b11, 2'b11, 2'b00};
    fell = -1;
    back = -1;

    // edge 0 is the take
    @(posedge clk);
    #1;
    next_sample();
    test_busy = 1'b1;
    for (int edge_no = 1; edge_no <= length + 400; edge_no++) begin
      @(posedge clk);
      #1;
      next_sample();
      if (edge_no == length) test_busy = 1'b0;
      test_enable = 1'b0;
      if (edge_no <= 6) {test_enable, test_write, test_address, test_even, test_odd} = operations[edge_no - 1];
      if (edge_no >= 5 && edge_no <= 10 && test_fail !== expected[edge_no - 5]) begin
        mismatches++;
        $display("frame_buffer_tb: MISMATCH: test_fail of operation %0d is %b, expected %b", edge_no - 5, test_fail,
                 expected[edge_no - 5]);
      end else if ((edge_no < 5 || edge_no > 10) && test_fail !== 2'b00) begin
        mismatches++;
        $display("frame_buffer_tb: MISMATCH: test_fail is %b after edge S + %0d with no read", test_fail, edge_no);
      end
      if (fell < 0 && !out_valid) fell = edge_no;
      if (fell >= 0 && back < 0 && out_valid) back = edge_no;
    end
  endtask

  task automatic self_test_check();
    int waited;
    int fell;
    int back;
    longint errors_before = mismatches;
    $display("frame_buffer_tb: self-test hold and compare");

    // a valid sub-band at d = 5
    enable = 1'b1;
    delay = 8'd5;
    clean = 1'b1;
    waited = 0;
    while (!out_valid && waited < 1000) begin
      @(posedge clk);
      #1;
      waited++;
      next_sample();
    end
    self_test_run(TEST_CYCLES, fell, back);
    $display("frame_buffer_tb: outputs low after edges S + %0d to S + %0d", fell, back - 1);
    if (fell != 4 || back != 5386 + 5) begin
      mismatches++;
      $display("frame_buffer_tb: MISMATCH: valid fell after S + %0d and returned after S + %0d, expected S + 4 and S + %0d",
               fell, back, 5386 + 5);
    end

    // the reads are compared while the sub-band is disabled too
    enable = 1'b0;
    repeat (4) @(posedge clk);
    self_test_run(20, fell, back);

    if (mismatches != errors_before) begin
      $display("frame_buffer_tb: FAIL, the self-test hold or compare is wrong");
      $fatal(1, "self-test");
    end
  endtask

  task automatic apply_reset();
    int length;
    length = $urandom_range(1, 5);
    #2;
    rst_n = 1'b0;
    resets++;
    repeat (length) begin
      @(posedge clk);
      #1;
      cycle++;
      compare_outputs();
      drive();
    end
    #2;
    rst_n = 1'b1;
  endtask

  initial begin
    cycle = 0;
    checks = 0;
    mismatches = 0;
    valid_rises = 0;
    valid_odd = 0;
    valid_even = 0;
    starts = 0;
    disables_while_valid = 0;
    single_valid = 0;
    resets = 0;
    valid_before = 1'b0;
    foreach (actions[index]) actions[index] = 0;
    frame_phase = 0;
    clean_gap = 0;
    hold = 0;
    toggles = 0;
    action = ENABLE_LONG;
    reset_wait = $urandom_range(30_000, 120_000);
    shift_windows = 0;
    shift_cycles = 0;
    shift_wait = $urandom_range(20_000, 60_000);
    shift_left = 0;

    $display("frame_buffer_tb: reset");
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;

    $display("frame_buffer_tb: %0d random cycles", CYCLES);
    while (cycle < CYCLES) begin
      @(posedge clk);
      #1;
      cycle++;
      compare_outputs();
      drive();
      shift_step();

      if (reset_wait > 0 || shift_left > 0) begin
        reset_wait -= reset_wait > 0;
      end else begin
        apply_reset();
        reset_wait = $urandom_range(30_000, 120_000);
      end

      if (cycle % REPORT_EVERY == 0) begin
        $display("frame_buffer_tb: cycle %0d, outputs turned valid %0d times, %0d resets, %0d mismatches",
                 cycle, valid_rises, resets, mismatches);
      end
    end

    self_test_check();

    $display("frame_buffer_tb: %0d checks, outputs turned valid %0d times (odd delay %0d, even %0d), %0d frame starts",
             checks, valid_rises, valid_odd, valid_even, starts);
    $display("frame_buffer_tb: %0d disables while valid, %0d in the cycle before valid, %0d resets",
             disables_while_valid, single_valid, resets);
    $display("frame_buffer_tb: actions: long enable %0d, brief disable %0d, long disable %0d, delay while enabled %0d, delay while disabled %0d, toggle %0d, disable at threshold %0d",
             actions[ENABLE_LONG], actions[DISABLE_BRIEFLY], actions[DISABLE_LONG], actions[DELAY_WHILE_ENABLED],
             actions[DELAY_WHILE_DISABLED], actions[TOGGLE], actions[DISABLE_AT_THRESHOLD]);
    $display("frame_buffer_tb: %0d windows with scan_en high over %0d cycles", shift_windows, shift_cycles);
    if (valid_odd == 0 || valid_even == 0 || starts == 0 || disables_while_valid == 0 || single_valid == 0 || resets == 0
        || shift_windows == 0) begin
      $display("frame_buffer_tb: FAIL, stimulus did not reach every case");
      $fatal(1, "coverage");
    end
    if (mismatches != 0) begin
      $display("frame_buffer_tb: FAIL, %0d mismatches", mismatches);
      $fatal(1, "mismatch");
    end
    $display("frame_buffer_tb: PASS");
    $finish;
  end

endmodule
