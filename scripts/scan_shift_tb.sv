// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA = 200;

  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [15:0] sb0_i, sb0_q, sb1_i, sb1_q, sb2_i, sb2_q;
  logic sb0_valid, sb0_start, sb1_valid, sb1_start, sb2_valid, sb2_start;
  logic hreadyout, hresp;
  logic [31:0] hrdata;

  // Hold shift mode with both resets released, since test_mode bypasses their synchronizers
  dmx_top dut (
    .clk(clk), .rst_n(1'b1), .adc_data(96'd0), .adc_valid(1'b0), .frame_sync(1'b0),
    .sb0_i(sb0_i), .sb0_q(sb0_q), .sb0_valid(sb0_valid), .sb0_start(sb0_start),
    .sb1_i(sb1_i), .sb1_q(sb1_q), .sb1_valid(sb1_valid), .sb1_start(sb1_start),
    .sb2_i(sb2_i), .sb2_q(sb2_q), .sb2_valid(sb2_valid), .sb2_start(sb2_start),
    .fab_clk(fab_clk), .fab_rst_n(1'b1), .hsel(1'b0), .haddr(14'd0), .htrans(2'd0), .hwrite(1'b0),
    .hsize(3'd2), .hwdata(32'd0), .hready(1'b1), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) fab_clk = ~fab_clk;

  int longest;
  int cycles;
  bit sent [8][];
  bit seen [8][];
  int failures = 0;

  // Find the shift that fits the whole record, or -1
  function automatic int measured_delay(int chain);
    for (int delay = 1; delay <= cycles - EXTRA / 2; delay++) begin
      bit fits = 1'b1;
      for (int t = delay - 1; t < cycles && fits; t++)
        if (seen[chain][t] != (sent[chain][t + 1 - delay] ^ CHAIN_INVERTS[chain]))
          fits = 1'b0;
      if (fits)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    cycles = longest + EXTRA;
    foreach (sent[chain]) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    $display("shifting %0d cycles at %0.1f ns", cycles, PERIOD_NS);

    // Read the outputs of the last edge and shift new random bits in, both on the falling edge
    for (int t = 0; t <= cycles; t++) begin
      @(negedge clk);
      if (t > 0)
        for (int chain = 0; chain < 8; chain++)
          seen[chain][t - 1] = scan_out[chain];
      if (t < cycles)
        for (int chain = 0; chain < 8; chain++) begin
          sent[chain][t] = 1'($urandom);
          scan_in[chain] = sent[chain][t];
        end
      if (t % 200 == 199)
        $display("cycle %0d of %0d", t + 1, cycles);
    end

    // Compare each chain at its traced length
    for (int chain = 0; chain < 8; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int mismatches = 0;
      automatic int delay;
      for (int t = length - 1; t < cycles; t++)
        if (seen[chain][t] != (sent[chain][t + 1 - length] ^ CHAIN_INVERTS[chain]))
          mismatches++;
      delay = measured_delay(chain);
      $display("chain %0d: traced %0d flops, pattern out after %0d cycles, %0d of %0d bits wrong",
               chain, length, delay, mismatches, cycles - length + 1);
      if (mismatches != 0 || delay != length)
        failures++;
    end
    if (failures == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL");
    $finish;
  end
endmodule
