// Control output X bench

`timescale 1ns / 1ps

module control_x_tb;
  localparam real CLK_NS = 7.142;
  localparam real FAB_NS = 20.0;
  localparam int CYCLES = 900;
  localparam int SECTIONS = 3;

  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic [95:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic frame_sync = 1'b0;
  logic hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  logic [7:0] scan_out;
  logic [15:0] sb0_i, sb0_q, sb1_i, sb1_q, sb2_i, sb2_q;
  logic sb0_valid, sb0_start, sb1_valid, sb1_start, sb2_valid, sb2_start;
  logic hreadyout, hresp;
  logic [31:0] hrdata;

  dmx_top dut (
    .clk(clk), .rst_n(rst_n), .adc_data(adc_data), .adc_valid(adc_valid), .frame_sync(frame_sync),
    .sb0_i(sb0_i), .sb0_q(sb0_q), .sb0_valid(sb0_valid), .sb0_start(sb0_start),
    .sb1_i(sb1_i), .sb1_q(sb1_q), .sb1_valid(sb1_valid), .sb1_start(sb1_start),
    .sb2_i(sb2_i), .sb2_q(sb2_q), .sb2_valid(sb2_valid), .sb2_start(sb2_start),
    .fab_clk(fab_clk), .fab_rst_n(fab_rst_n), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // The block is the only slave
  assign hready = hreadyout;

  always #(CLK_NS / 2) clk = ~clk;
  always #(FAB_NS / 2) fab_clk = ~fab_clk;

  // Watch the control outputs once each reset has acted
  bit main_watched = 1'b0;
  bit fab_watched = 1'b0;
  int main_cycles = 0;
  int fab_cycles = 0;
  int unknown [string];
  int valid_cycles = 0;

  task automatic note(string port, logic value);
    if (!$isunknown(value))
      return;
    if (!unknown.exists(port))
      $display("%t: %s is %b", $realtime, port, value);
    unknown[port] = unknown.exists(port) ? unknown[port] + 1 : 1;
  endtask

  always @(negedge clk)
    if (main_watched) begin
      main_cycles++;
      note("sb0_valid", sb0_valid);
      note("sb0_start", sb0_start);
      note("sb1_valid", sb1_valid);
      note("sb1_start", sb1_start);
      note("sb2_valid", sb2_valid);
      note("sb2_start", sb2_start);
      if (sb0_valid === 1'b1)
        valid_cycles++;
    end

  always @(negedge fab_clk)
    if (fab_watched) begin
      fab_cycles++;
      note("hreadyout", hreadyout);
      note("hresp", hresp);
    end

  // Feed ADC words with a burst of gaps early on and a sync every 256 words
  int word = 0;
  bit traffic = 1'b0;
  always @(posedge clk) begin
    adc_data <= {$urandom, $urandom, $urandom};
    adc_valid <= traffic && (word < 100 || word > 140 || $urandom_range(0, 9) != 0);
    frame_sync <= traffic && (word % 256 == 0);
    if (traffic)
      word <= word + 1;
  end

  // Report the unknowns and the verdict
  task automatic report(bit timed_out);
    $display("watched %0d clk and %0d fab_clk cycles, sb0_valid high in %0d", main_cycles, fab_cycles, valid_cycles);
    foreach (unknown[port])
      $display("%s unknown in %0d cycles", port, unknown[port]);
    if (valid_cycles == 0)
      $display("sb0_valid never rose, so the traffic did not reach the outputs");
    if (unknown.num() == 0 && valid_cycles > 0 && !timed_out) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("control outputs unknown or the run incomplete");
    end
  endtask

  // One AHB transfer, waiting out wait states and errors
  task automatic transfer(bit write, logic [13:0] address, logic [31:0] data, output logic [31:0] read_data,
                          output logic error);
    @(posedge fab_clk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    do @(posedge fab_clk); while (hreadyout !== 1'b1);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    do @(posedge fab_clk); while (hreadyout !== 1'b1);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic write_word(logic [13:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    transfer(1'b1, address, data, ignored, error);
    $display("%t: write 0x%04h = 0x%08h%s", $realtime, address, data, error === 1'b1 ? ", error" : "");
  endtask

  task automatic read_word(logic [13:0] address);
    logic [31:0] data;
    logic error;
    transfer(1'b0, address, 32'd0, data, error);
    $display("%t: read 0x%04h = 0x%08h%s", $realtime, address, data, error === 1'b1 ? ", error" : "");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Reset both domains together
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    main_watched = 1'b1;
    repeat (2) @(posedge fab_clk);
    fab_watched = 1'b1;
    repeat (4) @(posedge fab_clk);
    #1;
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("%t: resets released", $realtime);
    traffic = 1'b1;

    // Apply settings, fill the shadow bank and commit it
    repeat (3) @(posedge fab_clk);
    read_word(14'h0000);
    // Disable the sub-bands before the delays, since every settings handshake carries both held
    // registers and the one not yet written is undefined
    write_word(14'h0004, 32'h0);
    write_word(14'h0008, 32'h0);
    write_word(14'h0004, 32'h7);
    for (int branch = 1; branch <= 7; branch++)
      for (int section = 1; section <= SECTIONS; section++)
        write_word(14'h0100 + 16 * (branch - 1) + 4 * (section - 1), 32'($urandom_range(0, 1023)));
    write_word(14'h0010, 32'h1);
    read_word(14'h0014);
    repeat (20) @(posedge fab_clk);
    read_word(14'h0014);
    read_word(14'h0200);
    write_word(14'h000C, 32'h1);
    read_word(14'h2000);

    // Reset each domain alone near the end of the traffic
    wait (word >= CYCLES - 100);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("%t: main reset pulsed", $realtime);
    read_word(14'h0014);
    @(posedge fab_clk);
    #1;
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    #1;
    fab_rst_n = 1'b1;
    $display("%t: fabric reset pulsed", $realtime);
    read_word(14'h0014);
    wait (word >= CYCLES);

    // Report the unknowns
    report(1'b0);
    $finish;
  end

  // Stop a hung bus
  initial begin
    #(CYCLES * CLK_NS * 3);
    $display("the run timed out");
    report(1'b1);
    $finish;
  end
endmodule
