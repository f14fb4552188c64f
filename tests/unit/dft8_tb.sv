// Transform unit test

module dft8_tb;

  localparam int RANDOM_VECTORS = 1_000_000;
  localparam longint TWIDDLE = 181;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [7:0][13:0]      branch_y = '0;
  logic [2:0][15:0]      bin_i;
  logic [2:0][15:0]      bin_q;

  dft8 dut (
    .clk(clk),
    .rst_n(rst_n),
    .branch_y(branch_y),
    .bin_i(bin_i),
    .bin_q(bin_q)
  );

  always #5 clk = ~clk;

  typedef logic signed [5:0][63:0] bins_t;

  bins_t  expected [$];
  longint vectors;
  longint checks;
  longint mismatches;
  longint clamped_high;
  longint clamped_low;

  function automatic longint round_saturate(longint sum);
    longint value;
    value = (sum + 128) >>> 8;
    if (value > 32767) begin
      clamped_high++;
      return 32767;
    end
    if (value < -32768) begin
      clamped_low++;
      return -32768;
    end
    return value;
  endfunction

  // Bins 1 to 3 from the full-precision sums in units of 1/256, in the
  // order bin 1 real, bin 1 imaginary, bin 2 real, and so on.
  function automatic bins_t transform(longint y [8]);
    longint d [4];
    longint s [4];
    bins_t  result;
    for (int n = 0; n < 4; n++) begin
      d[n] = y[n] - y[n+4];
      s[n] = y[n] + y[n+4];
    end
    result[0] = round_saturate(256 * d[0] + TWIDDLE * (d[1] - d[3]));
    result[1] = round_saturate(256 * d[2] + TWIDDLE * (d[1] + d[3]));
    result[2] = round_saturate(256 * (s[0] - s[2]));
    result[3] = round_saturate(256 * (s[1] - s[3]));
    result[4] = round_saturate(256 * d[0] - TWIDDLE * (d[1] - d[3]));
    result[5] = round_saturate(-256 * d[2] + TWIDDLE * (d[1] + d[3]));
    return result;
  endfunction

  // Compare the outputs of this cycle, then present the next branch values.
  task automatic cycle(longint y [8]);
    bins_t seen;
    @(posedge clk);
    #1;
    for (int k = 0; k < 3; k++) begin
      seen[2*k] = longint'($signed(bin_i[k]));
      seen[2*k+1] = longint'($signed(bin_q[k]));
    end
    if (expected.size() > 0) begin
      bins_t want;
      want = expected.pop_front();
      checks++;
      if (seen != want) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH at %0t", $time);
          for (int k = 0; k < 6; k++) begin
            $display("  part %0d: %0d, expected %0d", k, $signed(seen[k]), $signed(want[k]));
          end
        end
      end
    end
    for (int n = 0; n < 8; n++) begin
      branch_y[n] = y[n][13:0];
    end
    expected.push_back(transform(y));
    vectors++;
  endtask

  function automatic longint random_state();
    return longint'($signed(14'($urandom())));
  endfunction

  function automatic longint extreme_state();
    longint corners [6] = '{8191, -8192, 0, 1, -1, -8191};
    return corners[$urandom_range(5)];
  endfunction

  initial begin
    longint y [8];
    longint zero [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

    vectors = 0;
    checks = 0;
    mismatches = 0;
    clamped_high = 0;
    clamped_low = 0;

    $display("dft8_tb: reset");
    repeat (2) @(posedge clk);
    #2;
    rst_n = 1'b1;
    // the two outputs after reset are zero
    expected.push_back(transform(zero));
    expected.push_back(transform(zero));

    $display("dft8_tb: extreme branch values");
    for (int i = 0; i < 50_000; i++) begin
      foreach (y[n]) y[n] = extreme_state();
      cycle(y);
    end

    $display("dft8_tb: %0d random vectors", RANDOM_VECTORS);
    for (int i = 0; i < RANDOM_VECTORS; i++) begin
      foreach (y[n]) y[n] = random_state();
      cycle(y);
      if ((i + 1) % 250_000 == 0) begin
        $display("dft8_tb: %0d random vectors, %0d mismatches", i + 1, mismatches);
      end
    end
    repeat (2) cycle(zero);

    $display("dft8_tb: %0d vectors, %0d outputs checked, clamped %0d high and %0d low",
             vectors, checks, clamped_high, clamped_low);
    if (clamped_high == 0 || clamped_low == 0) begin
      $display("dft8_tb: FAIL, saturation not reached both ways");
      $fatal(1, "coverage");
    end
    if (mismatches != 0 || checks < RANDOM_VECTORS) begin
      $display("dft8_tb: FAIL, %0d mismatches", mismatches);
      $fatal(1, "mismatch");
    end
    $display("dft8_tb: PASS");
    $finish;
  end

endmodule
