// Bus reset at power-up

`timescale 1ns / 1ps

module power_up_case #(
  parameter string NAME = "",
  parameter real   FAB_START_NS = 0.0,
  parameter bit    FAB_IDLE = 1'b0,
  parameter real   MAIN_START_NS = 0.0,
  parameter real   FAB_ASSERT_NS = 0.001,
  parameter real   FAB_RELEASE_NS = 200.0,
  parameter real   MAIN_ASSERT_NS = 0.001,
  parameter real   MAIN_RELEASE_NS = 100.0
) (
  output bit done,
  output int checks,
  output int failures
);

  localparam real CLK_NS = 7.142;
  localparam real FAB_NS = 20.0;
  localparam int  CYCLES_AFTER = 8;
  localparam int  SHOWN = 3;

  logic        clk = 1'b0;
  logic        fab_clk = FAB_IDLE;
  logic        rst_n;
  logic        fab_rst_n;
  wire         hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [15:0] sb0_i, sb0_q, sb1_i, sb1_q, sb2_i, sb2_q;
  logic        sb0_valid, sb0_start, sb1_valid, sb1_start, sb2_valid, sb2_start;
  logic [7:0]  scan_out;

  // The bus is idle throughout, and the block is its only slave.
  dmx_top dut (
    .clk(clk), .rst_n(rst_n), .adc_data(96'd0), .adc_valid(1'b0), .frame_sync(1'b0),
    .sb0_i(sb0_i), .sb0_q(sb0_q), .sb0_valid(sb0_valid), .sb0_start(sb0_start),
    .sb1_i(sb1_i), .sb1_q(sb1_q), .sb1_valid(sb1_valid), .sb1_start(sb1_start),
    .sb2_i(sb2_i), .sb2_q(sb2_q), .sb2_valid(sb2_valid), .sb2_start(sb2_start),
    .fab_clk(fab_clk), .fab_rst_n(fab_rst_n), .hsel(1'b0), .haddr(14'd0), .htrans(2'b00), .hwrite(1'b0),
    .hsize(3'd2), .hwdata(32'd0), .hready(hready), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  assign hready = hreadyout;

  // start each clock at its own time
  initial begin
    #(MAIN_START_NS);
    forever #(CLK_NS / 2) clk = ~clk;
  end

  initial begin
    #(FAB_START_NS);
    forever #(FAB_NS / 2) fab_clk = ~fab_clk;
  end

  // Drive both resets from unknown to low and release them. The assertion
  // comes a step after time zero, so that the low level is an event that the
  // asynchronous resets see.
  initial begin
    #(FAB_ASSERT_NS);
    fab_rst_n = 1'b0;
    #(FAB_RELEASE_NS - FAB_ASSERT_NS);
    fab_rst_n = 1'b1;
  end

  initial begin
    #(MAIN_ASSERT_NS);
    rst_n = 1'b0;
    #(MAIN_RELEASE_NS - MAIN_ASSERT_NS);
    rst_n = 1'b1;
  end

  // count the edges that each reset covers
  int fab_edges_in_reset = 0;
  int main_edges_in_reset = 0;

  always @(posedge fab_clk) begin
    if (fab_rst_n === 1'b0) begin
      fab_edges_in_reset++;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      main_edges_in_reset++;
    end
  end

  // Check hreadyout at each change and every nanosecond, from the assertion
  // of fab_rst_n to CYCLES_AFTER fab_clk edges after its release.
  bit watching = 1'b0;

  function automatic void check(string when);
    checks++;
    if (hreadyout !== 1'b1) begin
      failures++;
      if (failures <= SHOWN) begin
        $display("power_up: %s: hreadyout is %b at %.3f ns (%s)", NAME, hreadyout, $realtime, when);
      end
    end
  endfunction

  always @(hreadyout) begin
    if (watching) begin
      check("change");
    end
  end

  initial begin
    int edges_after;
    checks = 0;
    failures = 0;
    done = 1'b0;
    #(FAB_ASSERT_NS + 0.001);
    watching = 1'b1;
    check("assertion");
    fork
      forever begin
        #1;
        check("sample");
      end
      begin
        wait (fab_rst_n === 1'b1);
        for (edges_after = 0; edges_after < CYCLES_AFTER; edges_after++) begin
          @(posedge fab_clk);
        end
        #1;
      end
    join_any
    disable fork;
    check("end");
    watching = 1'b0;

    // refuse a start that the interface does not allow
    if (fab_edges_in_reset < 2 || main_edges_in_reset < 2) begin
      failures++;
      $display("power_up: %s: the resets covered %0d fab_clk and %0d clk edges, fewer than two",
               NAME, fab_edges_in_reset, main_edges_in_reset);
    end
    $display("power_up: %s: %0d checks from %.3f to %.3f ns, %0d failed; resets over %0d fab_clk and %0d clk edges",
             NAME, checks, FAB_ASSERT_NS, $realtime, failures, fab_edges_in_reset, main_edges_in_reset);
    done = 1'b1;
  end

endmodule

module power_up_tb;
  localparam int CASES = 4;
  localparam real TIMEOUT_NS = 2000.0;

  bit done [CASES];
  int checks [CASES];
  int failures [CASES];

  // both clocks running, main reset released first
  power_up_case #(
    .NAME("clocks running"), .FAB_START_NS(0.0), .MAIN_START_NS(0.0),
    .FAB_RELEASE_NS(203.7), .MAIN_RELEASE_NS(101.3)
  ) u_running (.done(done[0]), .checks(checks[0]), .failures(failures[0]));

  // fab_clk held low until well into the reset, main reset released last
  power_up_case #(
    .NAME("fab_clk starting late"), .FAB_START_NS(150.0), .FAB_IDLE(1'b0), .MAIN_START_NS(0.0),
    .FAB_RELEASE_NS(263.7), .MAIN_RELEASE_NS(331.1)
  ) u_late (.done(done[1]), .checks(checks[1]), .failures(failures[1]));

  // fab_clk stopped high and clk not yet running at power-up
  power_up_case #(
    .NAME("fab_clk stopped high"), .FAB_START_NS(95.0), .FAB_IDLE(1'b1), .MAIN_START_NS(40.0),
    .FAB_RELEASE_NS(213.7), .MAIN_RELEASE_NS(141.9)
  ) u_high (.done(done[2]), .checks(checks[2]), .failures(failures[2]));

  // fab_rst_n unknown for the first fab_clk edges, then asserted
  power_up_case #(
    .NAME("bus reset asserted late"), .FAB_START_NS(0.0), .MAIN_START_NS(0.0),
    .FAB_ASSERT_NS(33.0), .FAB_RELEASE_NS(153.7), .MAIN_RELEASE_NS(211.5)
  ) u_assert_late (.done(done[3]), .checks(checks[3]), .failures(failures[3]));

  // Wait for every case, then give the verdict.
  initial begin
    int total_checks;
    int total_failures;
    int unfinished;

    total_checks = 0;
    total_failures = 0;
    unfinished = 0;
    $display("power_up: %0d start states of dmx_top from time zero", CASES);
    fork
      wait (done[0] && done[1] && done[2] && done[3]);
      #(TIMEOUT_NS);
    join_any
    disable fork;

    foreach (done[number]) begin
      total_checks += checks[number];
      total_failures += failures[number];
      if (!done[number]) begin
        unfinished++;
      end
    end
    if (unfinished != 0) begin
      $display("power_up: %0d cases unfinished after %.0f ns", unfinished, TIMEOUT_NS);
    end
    if (total_failures == 0 && unfinished == 0 && total_checks > 0) begin
      $display("power_up: %0d checks passed", total_checks);
      $display("POWER-UP PASS");
    end else begin
      $display("power_up: %0d of %0d checks failed", total_failures, total_checks);
      $display("POWER-UP FAIL");
      $error("hreadyout not high from the bus reset on");
    end
    $finish;
  end

endmodule
