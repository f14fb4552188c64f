// Snapshot gating test

// Release 1.2's ungated snapshot, with busy and done changed one edge apart
// as the specification now orders them, and reads refused while busy
module snapshot_reference
  import dmx_pkg::LANES, dmx_pkg::SAMPLE_W, dmx_pkg::OUT_W;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      arm,
  input  logic                      marker,
  input  logic [LANES*SAMPLE_W-1:0] word,
  input  logic [2:0][2*OUT_W-1:0]   subband_data,
  input  logic                      read_request,
  input  logic [7:0]                read_entry,
  input  logic [2:0]                read_word,
  output logic [31:0]               read_data,
  output logic                      read_done,
  output logic                      read_error,
  output logic                      busy,
  output logic                      done
);

  logic ungated_read_done;
  logic armed_last;
  logic refused;

  // Pass on only the reads that busy below allows. Release 1.2's own busy
  // is never high without it, so release 1.2 refuses none of them.
  snapshot_ungated ungated (
    .clk(clk),
    .rst_n(rst_n),
    .arm(arm),
    .marker(marker),
    .word(word),
    .subband_data(subband_data),
    .read_request(read_request & ~busy),
    .read_entry(read_entry),
    .read_word(read_word),
    .read_data(read_data),
    .read_done(ungated_read_done),
    .read_error(),
    .busy(),
    .done()
  );

  // Done rises at the edge after the last entry is written, even beside an
  // arming, and falls one edge after an arming. Busy rises with the arming
  // and falls one edge after done rises, unless an arming keeps it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_last <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
      refused <= 1'b0;
    end else begin
      armed_last <= arm;
      done <= ungated.last | (done & ~armed_last);
      busy <= arm | (busy & ~(done & ~armed_last));
      refused <= read_request & busy;
    end
  end

  assign read_done = ungated_read_done | refused;
  assign read_error = refused;

endmodule

module snapshot_tb;

  import dmx_pkg::LANES, dmx_pkg::SAMPLE_W, dmx_pkg::OUT_W;

  localparam longint CYCLES = 1_500_000;
  localparam longint REPORT_EVERY = 250_000;
  localparam longint MISMATCH_LIMIT = 10;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic                      arm = 1'b0;
  logic                      marker = 1'b0;
  logic [LANES*SAMPLE_W-1:0] word = '0;
  logic [2:0][2*OUT_W-1:0]   subband_data = '0;
  logic                      read_request = 1'b0;
  logic [7:0]                read_entry = '0;
  logic [2:0]                read_word = '0;
  logic                      test_busy = 1'b0;
  logic                      test_enable = 1'b0;
  logic                      test_write = 1'b0;
  logic [7:0]                test_address = '0;
  logic                      test_even = 1'b0;
  logic                      test_odd = 1'b0;
  logic [3:0]                test_fail;

  logic [31:0]               read_data;
  logic                      read_done;
  logic                      read_error;
  logic                      busy;
  logic                      done;

  logic [31:0]               reference_read_data;
  logic                      reference_read_done;
  logic                      reference_read_error;
  logic                      reference_busy;
  logic                      reference_done;

  snapshot dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .arm(arm),
    .marker(marker),
    .word(word),
    .subband_data(subband_data),
    .read_request(read_request),
    .read_entry(read_entry),
    .read_word(read_word),
    .read_data(read_data),
    .read_done(read_done),
    .read_error(read_error),
    .busy(busy),
    .done(done),
    .test_busy(test_busy),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_even(test_even),
    .test_odd(test_odd),
    .test_fail(test_fail)
  );

  snapshot_reference reference (
    .clk(clk),
    .rst_n(rst_n),
    .arm(arm),
    .marker(marker),
    .word(word),
    .subband_data(subband_data),
    .read_request(read_request),
    .read_entry(read_entry),
    .read_word(read_word),
    .read_data(reference_read_data),
    .read_done(reference_read_done),
    .read_error(reference_read_error),
    .busy(reference_busy),
    .done(reference_done)
  );

  always #5 clk = ~clk;

  // stimulus modes
  typedef enum int {
    ARM_AFTER_GAP,
    ARM_BACK_TO_BACK,
    ARM_IN_CAPTURE,
    ARM_ON_FINAL_WRITE,
    ARM_ON_LAST,
    ARM_WITH_BOTH_FLAGS,
    ARM_AFTER_END,
    ARM_MODES
  } arm_mode_t;

  typedef enum int {
    MARKER_HALF,
    MARKER_EIGHTH,
    MARKER_RARE,
    MARKER_FRAME
  } marker_mode_t;

  longint     cycle;
  longint     checks;
  longint     mismatches;
  longint     arms [ARM_MODES];
  longint     captures;
  longint     quick_starts;
  longint     reads_compared;
  longint     reads_refused;
  longint     reads_refused_at_end;
  longint     first_entry_subband_reads;
  longint     resets;
  longint     accesses_after_reset;

  arm_mode_t    arm_mode;
  marker_mode_t marker_mode;
  int           arm_wait;
  int           arm_timeout;
  int           capture_wait;
  int           read_gap;
  int           read_age;
  bit           read_open;
  int           reset_wait;
  bit           arm_last_cycle;
  bit           start_after_arm;
  longint       shift_windows;
  longint       shift_cycles;
  int           shift_wait;
  int           shift_left;
  logic [63:0]  memory_before;

  // Compare one output and stop the run once enough mismatches are shown.
  task automatic check(string name, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      mismatches++;
      $display("snapshot_tb: MISMATCH in cycle %0d: %s is %h, the reference gives %h", cycle, name, seen, wanted);
      if (mismatches >= MISMATCH_LIMIT) begin
        $display("snapshot_tb: FAIL, stopped after %0d mismatches", mismatches);
        $fatal(1, "mismatch");
      end
    end
  endtask

  task automatic compare_outputs();
    check("busy", 32'(busy), 32'(reference_busy));
    check("done", 32'(done), 32'(reference_done));
    check("read_done", 32'(read_done), 32'(reference_read_done));
    check("read_error", 32'(read_error), 32'(reference_read_error));

    // compare read_data only where the top level takes it
    if (reference_read_done && !reference_read_error) begin
      check("read_data", read_data, reference_read_data);
      reads_compared++;
      if (read_entry == 8'd0 && read_word >= 3'd3 && read_word <= 3'd5) begin
        first_entry_subband_reads++;
      end
    end
    if (reference_read_done && reference_read_error) begin
      reads_refused++;
    end
  endtask

  function automatic logic [95:0] random_96();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  function automatic int random_gap();
    case ($urandom_range(3))
      0: return $urandom_range(20, 300);
      1: return $urandom_range(300, 3000);
      default: return $urandom_range(2, 20);
    endcase
  endfunction

  // Favour the first and last entries, where the staging edges matter.
  function automatic logic [7:0] random_entry();
    case ($urandom_range(7))
      0, 1: return 8'd0;
      2: return 8'd1;
      3: return 8'd255;
      4: return 8'd254;
      default: return 8'($urandom());
    endcase
  endfunction

  function automatic logic marker_now();
    case (marker_mode)
      MARKER_HALF: return $urandom_range(1) == 0;
      MARKER_EIGHTH: return $urandom_range(7) == 0;
      MARKER_RARE: return $urandom_range(299) == 0;
      default: return cycle % 256 == 0;
    endcase
  endfunction

  function automatic void choose_arm_mode();
    arm_mode = arm_mode_t'($urandom_range(ARM_MODES - 1));
    arm_wait = random_gap();
    capture_wait = $urandom_range(250);
    arm_timeout = 6000;
  endfunction

  // Decide whether this cycle arms, as the chosen mode asks.
  function automatic bit arm_due();
    if (arm_timeout > 0) begin
      arm_timeout--;
    end
    case (arm_mode)
      ARM_AFTER_GAP: begin
        if (arm_wait > 0) begin
          arm_wait--;
          return 1'b0;
        end
        return 1'b1;
      end
      ARM_BACK_TO_BACK: return arm_last_cycle ? 1'b0 : 1'b1;
      ARM_IN_CAPTURE: begin
        if (reference.ungated.capturing && capture_wait > 0) begin
          capture_wait--;
          return 1'b0;
        end
        return reference.ungated.capturing || arm_timeout == 0;
      end
      ARM_ON_FINAL_WRITE: return (reference.ungated.capturing && reference.ungated.count == 8'd255) || arm_timeout == 0;
      ARM_ON_LAST: return reference.ungated.last || arm_timeout == 0;
      ARM_WITH_BOTH_FLAGS: return (reference.done && reference.busy && !arm_last_cycle) || arm_timeout == 0;
      default: return (reference.done && !reference.busy && !arm_last_cycle) || arm_timeout == 0;
    endcase
  endfunction

  // Drive the inputs of the next cycle.
  task automatic drive();
    bit arm_next;

    word = random_96();
    subband_data = random_96();
    if (cycle % 50_000 == 0) begin
      marker_mode = marker_mode_t'($urandom_range(3));
    end
    marker = marker_now();

    arm_next = 1'b0;
    if (rst_n && arm_due()) begin
      arm_next = 1'b1;
      arms[arm_mode]++;
      choose_arm_mode();
    end

    // count captures that start in the cycle right after an idle arm
    if (start_after_arm && marker && !arm_next) begin
      quick_starts++;
    end
    start_after_arm = arm_next && !reference_busy;
    arm_last_cycle = arm_next;
    arm = arm_next;

    // Hold the entry and word of a read from its request until read_done.
    read_request = 1'b0;
    if (read_open) begin
      read_age++;
      if (reference_read_done) begin
        read_open = 1'b0;
        read_gap = ($urandom_range(3) == 0) ? $urandom_range(20, 200) : $urandom_range(1, 3);
      end else if (read_age > 6) begin
        $display("snapshot_tb: FAIL, no read_done %0d cycles after a read request", read_age);
        $fatal(1, "read");
      end
    end
    if (!read_open && rst_n) begin
      if (read_gap > 0) begin
        read_gap--;
      end else begin
        read_request = 1'b1;
        read_entry = random_entry();
        read_word = 3'($urandom());
        read_open = 1'b1;
        read_age = 0;

        // count the reads refused only because busy falls after done rises
        if (reference.busy && !reference.ungated.busy) begin
          reads_refused_at_end++;
        end
      end
    end
  endtask

  // Checksum of the four macros' contents
  function automatic logic [63:0] memory_sum();
    logic [63:0] sum = '0;
    for (int a = 0; a < 256; a++) begin
      sum = sum * 3 + 64'(dut.g_half[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
      sum = sum * 5 + 64'(dut.g_half[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
      sum = sum * 7 + 64'(dut.g_half[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
      sum = sum * 11 + 64'(dut.g_half[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
    end
    return sum;
  endfunction

  function automatic bit macro_enabled();
    return dut.g_half[0].u_sram.u_macro.A_MEN !== 1'b0 || dut.g_half[1].u_sram.u_macro.A_MEN !== 1'b0
        || dut.g_half[2].u_sram.u_macro.A_MEN !== 1'b0 || dut.g_half[3].u_sram.u_macro.A_MEN !== 1'b0;
  endfunction

  // While scan_en is high, every gate passes the clock and no macro is enabled.
  task automatic check_shift();
    shift_cycles++;
    if (dut.clk_stage !== 1'b1 || dut.clk_read !== 1'b1 || dut.clk_sram !== 1'b1 || dut.clk_test !== 1'b1) begin
      mismatches++;
      $display("snapshot_tb: MISMATCH in cycle %0d: a gate is closed while scan_en is high (stage %b, read %b, sram %b, test %b)",
               cycle, dut.clk_stage, dut.clk_read, dut.clk_sram, dut.clk_test);
    end
    if (macro_enabled()) begin
      mismatches++;
      $display("snapshot_tb: MISMATCH in cycle %0d: a macro is enabled while scan_en is high", cycle);
    end
  endtask

  // Hold scan_en high for a while when nothing is armed, captured or read, so that the outputs still follow
  // the reference after it, and end the window with the macros unchanged.
  task automatic shift_step();
    if (shift_left > 0) begin
      check_shift();
      shift_left--;
      if (shift_left == 0) begin
        scan_en = 1'b0;
        if (memory_sum() !== memory_before) begin
          mismatches++;
          $display("snapshot_tb: MISMATCH in cycle %0d: the macros changed while scan_en was high", cycle);
        end
      end
    end else if (shift_wait > 0) begin
      shift_wait--;
    end else if (!arm && !read_request && !read_open && !reference_busy && !busy && rst_n) begin
      scan_en = 1'b1;
      shift_left = $urandom_range(1, 200);
      shift_wait = $urandom_range(20_000, 60_000);
      memory_before = memory_sum();
      shift_windows++;
    end
  endtask

  // Drive the data inputs alone, with no arm and no read.
  task automatic drive_idle();
    word = random_96();
    subband_data = random_96();
    marker = marker_now();
    arm = 1'b0;
    arm_last_cycle = 1'b0;
    start_after_arm = 1'b0;
    read_request = 1'b0;
  endtask

  // Drive the self-test inputs as the controller does after its take at edge S: busy from S, operation n after
  // edge S + 1 + n with its compare after S + 5 + n. The capture state clears at S + 1, and an
  // arm or a read during the test is ignored or refused.
  task automatic self_test_check();
    logic [11:0] operations [6];
    logic [3:0] expected [6];
    longint errors_before = mismatches;
    int waited = 0;
    bit read_refused = 1'b0;
    operations = '{{1'b1, 1'b1, 8'd200, 1'b0, 1'b1}, {1'b1, 1'b1, 8'd201, 1'b1, 1'b1}, {1'b1, 1'b0, 8'd200, 1'b0, 1'b1},
                   {1'b1, 1'b0, 8'd201, 1'b0, 1'b0}, {1'b1, 1'b0, 8'd200, 1'b1, 1'b0}, {1'b1, 1'b0, 8'd201, 1'b1, 1'b1}};
    expected = '{4'h0, 4'h0, 4'h0, 4'hF, 4'hF, 4'h0};
    $display("snapshot_tb: self-test take, hold and compare");

    // capture once, so that done is set
    marker_mode = MARKER_FRAME;
    arm = 1'b1;
    @(posedge clk);
    #1;
    arm = 1'b0;
    while (!done && waited < 1000) begin
      @(posedge clk);
      #1;
      cycle++;
      waited++;
      drive_idle();
    end

    if (!done) begin
      mismatches++;
      $display("snapshot_tb: MISMATCH: no capture before the self-test");
    end

    // the take at edge S
    @(posedge clk);
    #1;
    test_busy = 1'b1;
    for (int e = 1; e <= 14; e++) begin
      @(posedge clk);
      #1;
      cycle++;
      drive_idle();
      if (e == 1 && (busy !== 1'b0 || done !== 1'b0)) begin
        mismatches++;
        $display("snapshot_tb: MISMATCH: busy %b and done %b after edge S + 1, expected 0", busy, done);
      end
      if (e > 3 && busy !== 1'b0) begin
        mismatches++;
        $display("snapshot_tb: MISMATCH: an arm during the self-test set busy");
      end
      if (read_done && read_error) read_refused = 1'b1;
      arm = e == 2;
      read_request = e == 2;
      read_entry = 8'd200;
      test_enable = 1'b0;
      if (e <= 6) {test_enable, test_write, test_address, test_even, test_odd} = operations[e - 1];
      if (e >= 5 && e <= 10 && test_fail !== expected[e - 5]) begin
        mismatches++;
        $display("snapshot_tb: MISMATCH: test_fail of operation %0d is %h, expected %h", e - 5, test_fail, expected[e - 5]);
      end else if ((e < 5 || e > 10) && test_fail !== 4'h0) begin
        mismatches++;
        $display("snapshot_tb: MISMATCH: test_fail is %h after edge S + %0d with no read", test_fail, e);
      end
    end
    if (!read_refused) begin
      mismatches++;
      $display("snapshot_tb: MISMATCH: a read during the self-test was not refused");
    end

    // after the test an arm captures again
    test_busy = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    arm = 1'b1;
    @(posedge clk);
    #1;
    arm = 1'b0;
    waited = 0;
    while (!done && waited < 1000) begin
      @(posedge clk);
      #1;
      cycle++;
      waited++;
      drive_idle();
    end
    if (!done) begin
      mismatches++;
      $display("snapshot_tb: MISMATCH: no capture after the self-test");
    end
    if (mismatches != errors_before) begin
      $display("snapshot_tb: FAIL, the self-test take, hold or compare is wrong");
      $fatal(1, "self-test");
    end
  endtask

  // Assert the reset alone in mid-cycle, and access the first cycle after it.
  task automatic apply_reset();
    int length;
    length = $urandom_range(1, 5);
    #2;
    rst_n = 1'b0;
    arm = 1'b0;
    read_request = 1'b0;
    read_open = 1'b0;
    arm_last_cycle = 1'b0;
    start_after_arm = 1'b0;
    resets++;
    repeat (length) begin
      @(posedge clk);
      #1;
      cycle++;
      compare_outputs();
      word = random_96();
      subband_data = random_96();
      marker = marker_now();
    end
    #2;
    rst_n = 1'b1;
    case ($urandom_range(2))
      0: begin
        arm = 1'b1;
        arm_last_cycle = 1'b1;
        accesses_after_reset++;
      end
      1: begin
        read_request = 1'b1;
        read_entry = random_entry();
        read_word = 3'($urandom());
        read_open = 1'b1;
        read_age = 0;
        accesses_after_reset++;
      end
      default: ;
    endcase
  endtask

  initial begin
    cycle = 0;
    checks = 0;
    mismatches = 0;
    captures = 0;
    quick_starts = 0;
    reads_compared = 0;
    reads_refused = 0;
    reads_refused_at_end = 0;
    first_entry_subband_reads = 0;
    resets = 0;
    accesses_after_reset = 0;
    foreach (arms[mode]) arms[mode] = 0;
    read_gap = 10;
    read_open = 1'b0;
    arm_last_cycle = 1'b0;
    start_after_arm = 1'b0;
    marker_mode = MARKER_HALF;
    choose_arm_mode();
    reset_wait = $urandom_range(20_000, 80_000);
    shift_windows = 0;
    shift_cycles = 0;
    shift_wait = $urandom_range(20_000, 60_000);
    shift_left = 0;

    $display("snapshot_tb: reset");
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;

    $display("snapshot_tb: %0d random cycles", CYCLES);
    while (cycle < CYCLES) begin
      @(posedge clk);
      #1;
      cycle++;
      compare_outputs();
      if (reference.ungated.last) begin
        captures++;
      end
      if (shift_left > 0) begin
        drive_idle();
      end else begin
        drive();
      end
      shift_step();

      // reset at random times, in or out of a capture or read
      if (reset_wait > 0 || shift_left > 0) begin
        reset_wait -= reset_wait > 0;
      end else begin
        apply_reset();
        reset_wait = $urandom_range(20_000, 80_000);
      end

      if (cycle % REPORT_EVERY == 0) begin
        $display("snapshot_tb: cycle %0d, %0d captures, %0d reads compared, %0d resets, %0d mismatches",
                 cycle, captures, reads_compared, resets, mismatches);
      end
    end

    self_test_check();

    $display("snapshot_tb: %0d checks, %0d captures (%0d starting right after an idle arm), %0d reads compared (%0d of entry 0 samples), %0d reads refused (%0d after done rose)",
             checks, captures, quick_starts, reads_compared, first_entry_subband_reads, reads_refused, reads_refused_at_end);
    $display("snapshot_tb: arms after a gap %0d, back to back %0d, in a capture %0d, on the final write %0d, on last %0d, with busy and done both set %0d, after busy fell %0d",
             arms[ARM_AFTER_GAP], arms[ARM_BACK_TO_BACK], arms[ARM_IN_CAPTURE], arms[ARM_ON_FINAL_WRITE],
             arms[ARM_ON_LAST], arms[ARM_WITH_BOTH_FLAGS], arms[ARM_AFTER_END]);
    $display("snapshot_tb: %0d resets, %0d with an access in the first cycle after", resets, accesses_after_reset);
    $display("snapshot_tb: %0d windows with scan_en high over %0d cycles", shift_windows, shift_cycles);
    foreach (arms[mode]) begin
      if (arms[mode] == 0) begin
        $display("snapshot_tb: FAIL, arm mode %0d never used", mode);
        $fatal(1, "coverage");
      end
    end
    if (captures == 0 || quick_starts == 0 || first_entry_subband_reads == 0 || reads_refused == 0 || reads_refused_at_end == 0
        || accesses_after_reset == 0 || shift_windows == 0) begin
      $display("snapshot_tb: FAIL, stimulus did not reach every case");
      $fatal(1, "coverage");
    end
    if (mismatches != 0) begin
      $display("snapshot_tb: FAIL, %0d mismatches", mismatches);
      $fatal(1, "mismatch");
    end
    $display("snapshot_tb: PASS");
    $finish;
  end

endmodule
