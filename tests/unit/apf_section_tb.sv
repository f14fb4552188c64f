// All-pass section unit test

module apf_section_tb;

  localparam int RANDOM_VECTORS = 1_200_000;
  localparam int CORNER_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [13:0] x_in = '0;
  logic        load_first = 1'b0;
  logic        load_second = 1'b0;
  logic [9:0]  coef_shadow = '0;
  logic [13:0] y_out;
  logic [9:0]  coef_active;

  apf_section dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .x_in(x_in),
    .load_first(load_first),
    .load_second(load_second),
    .coef_shadow(coef_shadow),
    .y_out(y_out),
    .coef_active(coef_active)
  );

  always #5 clk = ~clk;

  // model state
  longint model_a;
  longint model_a_next;
  longint model_x_previous;
  longint model_y;
  longint expected [$];
  int     in_reset;

  // statistics
  longint vectors;
  longint mismatches;
  longint checks;
  longint saturated_high;
  longint saturated_low;
  longint reached_max;
  longint reached_min;

  function automatic longint section_output(longint a, longint x, longint x_previous, longint y_previous);
    longint total;
    longint shifted;
    total = a * (x - y_previous) + 512 * x_previous + 256;
    shifted = total >>> 9;
    if (shifted > 8191) begin
      saturated_high++;
      return 8191;
    end
    if (shifted < -8192) begin
      saturated_low++;
      return -8192;
    end
    return shifted;
  endfunction

  function automatic logic [13:0] to_bits(longint value);
    return value[13:0];
  endfunction

  function automatic longint from_bits14(logic [13:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint from_bits10(logic [9:0] value);
    return longint'($signed(value));
  endfunction

  // Compare the output of this cycle, then present the next input. A load
  // pulse given here moves the coefficient from the next sample on.
  task automatic cycle(longint x, bit load, longint coef);
    longint y_seen;
    @(posedge clk);
    #1;
    y_seen = from_bits14(y_out);
    if (expected.size() > 0) begin
      longint y_expected;
      y_expected = expected.pop_front();
      checks++;
      if (y_seen != y_expected) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH at %0t: y_out %0d, expected %0d", $time, y_seen, y_expected);
        end
      end
    end
    if (from_bits10(coef_active) != model_a) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH at %0t: coef_active %0d, expected %0d", $time, from_bits10(coef_active), model_a);
      end
    end
    load_second = load_first;
    load_first = load;
    if (load) begin
      coef_shadow = coef[9:0];
      model_a_next = coef;
    end
    x_in = to_bits(x);
    model_y = section_output(model_a, x, model_x_previous, model_y);
    model_x_previous = x;
    expected.push_back(model_y);
    if (load_first) begin
      model_a = model_a_next;
    end
    vectors++;
  endtask

  // Reset in mid-cycle, hold it for a few edges and release it mid-cycle.
  task automatic apply_reset();
    #2;
    rst_n = 1'b0;
    x_in = '0;
    load_first = 1'b0;
    load_second = 1'b0;
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    model_a = 0;
    model_x_previous = 0;
    model_y = 0;
    expected.delete();
    // The two outputs before the first sample are those of zero state.
    expected.push_back(0);
    expected.push_back(0);
  endtask

  // Drain the pipeline so that no load pulse or pending output is left.
  task automatic settle();
    repeat (3) cycle(0, 1'b0, 0);
  endtask

  // Load a coefficient and wait until both stages hold it.
  task automatic load_coefficient(longint coef);
    cycle(0, 1'b1, coef);
    cycle(0, 1'b0, 0);
    cycle(0, 1'b0, 0);
  endtask

  function automatic longint random_sample();
    return longint'($signed(14'($urandom())));
  endfunction

  function automatic longint random_coefficient();
    longint corners [8] = '{-512, 511, 0, 256, -256, 1, -1, 255};
    if ($urandom_range(3) == 0) begin
      return corners[$urandom_range(7)];
    end
    return longint'($signed(10'($urandom())));
  endfunction

  function automatic longint corner_sample(int pattern, int index);
    longint corners [7] = '{8191, -8192, 0, 1, -1, 8190, -8191};
    case (pattern)
      0: return 8191;
      1: return -8192;
      2: return (index % 2 == 0) ? 8191 : -8192;
      3: return ((index / 3) % 2 == 0) ? 8191 : -8192;
      default: return corners[$urandom_range(6)];
    endcase
  endfunction

  initial begin
    longint corner_coefficients [10] = '{-512, 511, 0, 256, -256, 1, -1, 255, -511, 510};
    int next_load;
    int next_reset;

    vectors = 0;
    mismatches = 0;
    checks = 0;
    saturated_high = 0;
    saturated_low = 0;
    reached_max = 0;
    reached_min = 0;

    $display("apf_section_tb: reset");
    apply_reset();

    // check the zero state right after reset
    repeat (4) cycle(0, 1'b0, 0);

    // corners
    $display("apf_section_tb: corner coefficients and extreme inputs");
    foreach (corner_coefficients[c]) begin
      for (int pattern = 0; pattern < 5; pattern++) begin
        load_coefficient(corner_coefficients[c]);
        for (int i = 0; i < CORNER_CYCLES; i++) begin
          cycle(corner_sample(pattern, i), 1'b0, 0);
          if (model_y == 8191) reached_max++;
          if (model_y == -8192) reached_min++;
        end
      end
    end
    settle();
    $display("apf_section_tb: corners done, %0d checks, %0d mismatches, saturated %0d high and %0d low",
             checks, mismatches, saturated_high, saturated_low);

    // every coefficient value, with random data
    $display("apf_section_tb: all 1024 coefficient values");
    for (int coef = -512; coef < 512; coef++) begin
      load_coefficient(coef);
      repeat (20) cycle(random_sample(), 1'b0, 0);
    end
    settle();

    // commit while a steady input is running
    $display("apf_section_tb: coefficient change under a steady input");
    load_coefficient(0);
    repeat (20) cycle(1000, 1'b0, 0);
    cycle(1000, 1'b1, 256);
    repeat (20) cycle(1000, 1'b0, 0);
    settle();

    // reset in mid-traffic
    $display("apf_section_tb: reset in mid-traffic");
    load_coefficient(-300);
    repeat (50) cycle(random_sample(), 1'b0, 0);
    apply_reset();
    repeat (50) cycle(random_sample(), 1'b0, 0);

    // With scan_en high both gates pass the clock. A shadow that holds the
    // active coefficient then changes nothing, and one that differs loads.
    $display("apf_section_tb: scan_en high");
    load_coefficient(173);
    scan_en = 1'b1;
    repeat (200) begin
      cycle(random_sample(), 1'b0, 0);
      coef_shadow = 10'(model_a);
      checks++;
      if (dut.clk_first !== 1'b1 || dut.clk_second !== 1'b1) begin
        mismatches++;
        $display("MISMATCH at %0t: a coefficient gate is closed while scan_en is high", $time);
      end
    end
    coef_shadow = 10'(-77);
    repeat (2) @(posedge clk);
    #1;
    checks++;
    if (from_bits10(coef_active) != -77) begin
      mismatches++;
      $display("MISMATCH at %0t: coef_active %0d while scan_en is high, the shadow holds -77", $time,
               from_bits10(coef_active));
    end
    scan_en = 1'b0;
    apply_reset();
    repeat (4) cycle(0, 1'b0, 0);

    // random vectors with loads at random gaps
    $display("apf_section_tb: %0d random vectors", RANDOM_VECTORS);
    next_load = 1 + $urandom_range(2000);
    next_reset = 200_000;
    for (int i = 0; i < RANDOM_VECTORS; i++) begin
      bit load;
      load = 1'b0;
      if (i == next_load) begin
        load = 1'b1;
        next_load = i + 2 + $urandom_range(2000);
      end
      if (i == next_reset) begin
        apply_reset();
        next_reset = i + 200_000;
      end
      cycle(random_sample(), load, random_coefficient());
      if (model_y == 8191) reached_max++;
      if (model_y == -8192) reached_min++;
      if ((i + 1) % 200_000 == 0) begin
        $display("apf_section_tb: %0d random vectors, %0d mismatches", i + 1, mismatches);
      end
    end
    settle();

    $display("apf_section_tb: %0d vectors, %0d outputs checked, saturated %0d high and %0d low, reached +8191 %0d and -8192 %0d times",
             vectors, checks, saturated_high, saturated_low, reached_max, reached_min);
    if (saturated_high == 0 || saturated_low == 0 || reached_max == 0 || reached_min == 0) begin
      $display("apf_section_tb: FAIL, saturation not reached both ways");
      $fatal(1, "coverage");
    end
    if (mismatches != 0 || checks < RANDOM_VECTORS) begin
      $display("apf_section_tb: FAIL, %0d mismatches", mismatches);
      $fatal(1, "mismatch");
    end
    $display("apf_section_tb: PASS");
    $finish;
  end

endmodule
