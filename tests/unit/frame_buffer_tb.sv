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
    .out_start(out_start)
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

      if (reset_wait > 0) begin
        reset_wait--;
      end else begin
        apply_reset();
        reset_wait = $urandom_range(30_000, 120_000);
      end

      if (cycle % REPORT_EVERY == 0) begin
        $display("frame_buffer_tb: cycle %0d, outputs turned valid %0d times, %0d resets, %0d mismatches",
                 cycle, valid_rises, resets, mismatches);
      end
    end

    $display("frame_buffer_tb: %0d checks, outputs turned valid %0d times (odd delay %0d, even %0d), %0d frame starts",
             checks, valid_rises, valid_odd, valid_even, starts);
    $display("frame_buffer_tb: %0d disables while valid, %0d in the cycle before valid, %0d resets",
             disables_while_valid, single_valid, resets);
    $display("frame_buffer_tb: actions: long enable %0d, brief disable %0d, long disable %0d, delay while enabled %0d, delay while disabled %0d, toggle %0d, disable at threshold %0d",
             actions[ENABLE_LONG], actions[DISABLE_BRIEFLY], actions[DISABLE_LONG], actions[DELAY_WHILE_ENABLED],
             actions[DELAY_WHILE_DISABLED], actions[TOGGLE], actions[DISABLE_AT_THRESHOLD]);
    if (valid_odd == 0 || valid_even == 0 || starts == 0 || disables_while_valid == 0 || single_valid == 0 || resets == 0) begin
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
