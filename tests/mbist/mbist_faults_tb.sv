// Self-test fault and shift bench

`timescale 1ns/1ps

package fault_pkg;
  // Fault kinds, as model/mbist.py names them
  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int COUPLING = 2;
  localparam int ALIAS = 3;
  localparam int FAULTS = 2;
  localparam int MACROS = 10;

  int fault_kind [FAULTS] = '{default: NONE};
  int fault_macro [FAULTS] = '{default: -1};
  int fault_value [FAULTS][6];
  bit injecting = 1'b0;
  int site_of [MACROS] = '{default: 0};
  logic [63:0] sums [MACROS];
  int sum_request = 0;

  // shift mode
  int gates = 0;
  int gates_seen = 0;
  int gate_errors = 0;
  int macros = 0;
  int macro_errors = 0;
  int macro_edges = 0;
  bit scan = 1'b0;

  // Instance names of the macros, which a flattened netlist keeps inside its escaped names
  function automatic int macro_number(string path);
    string names [MACROS] = '{"g_subband[0].u_frame_buffer.g_bank[0]", "g_subband[0].u_frame_buffer.g_bank[1]",
                              "g_subband[1].u_frame_buffer.g_bank[0]", "g_subband[1].u_frame_buffer.g_bank[1]",
                              "g_subband[2].u_frame_buffer.g_bank[0]", "g_subband[2].u_frame_buffer.g_bank[1]",
                              "u_snapshot.g_half[0]", "u_snapshot.g_half[1]", "u_snapshot.g_half[2]",
                              "u_snapshot.g_half[3]"};
    for (int m = 0; m < MACROS; m++)
      for (int at = 0; at + names[m].len() <= path.len(); at++)
        if (path.substr(at, at + names[m].len() - 1) == names[m]) return m;
    return -1;
  endfunction
endpackage

// Faults of one macro, applied to the kit's behavioural memory after each edge of the macro's clock. It is bound into
// every behavioural core, so it finds its macro in RTL and in a flattened netlist alike.
module fault_site (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);
  import fault_pkg::*;

  int macro = -1;
  bit written = 1'b0;
  logic [7:0] written_address;
  logic last [FAULTS] = '{default: 1'bx};
  logic now;

  initial begin
    macro = macro_number($sformatf("%m"));
    if (macro >= 0) site_of[macro]++;
  end

  always @(posedge clk) begin
    written = enable === 1'b1 && write === 1'b1;
    written_address = address;
  end

  always @(negedge clk) begin
    for (int f = 0; f < FAULTS; f++) begin
      if (!injecting || fault_macro[f] != macro) continue;
      case (fault_kind[f])
        ALIAS:
          if (written && written_address == 8'(fault_value[f][0]))
            SRAM_1P_behavioral_bm_bist.memory[fault_value[f][1]] = SRAM_1P_behavioral_bm_bist.memory[fault_value[f][0]];
          else if (written && written_address == 8'(fault_value[f][1]))
            SRAM_1P_behavioral_bm_bist.memory[fault_value[f][0]] = SRAM_1P_behavioral_bm_bist.memory[fault_value[f][1]];
        STUCK: SRAM_1P_behavioral_bm_bist.memory[fault_value[f][0]][fault_value[f][1]] = 1'(fault_value[f][2]);
        COUPLING: begin
          now = SRAM_1P_behavioral_bm_bist.memory[fault_value[f][0]][fault_value[f][1]];
          if (last[f] !== 1'bx && now !== last[f] && now === 1'(fault_value[f][2]))
            SRAM_1P_behavioral_bm_bist.memory[fault_value[f][3]][fault_value[f][4]] = 1'(fault_value[f][5]);
          last[f] = SRAM_1P_behavioral_bm_bist.memory[fault_value[f][0]][fault_value[f][1]];
        end
        default: ;
      endcase
    end
    written = 1'b0;
  end

  // checksum of the contents, on request
  always @(sum_request) begin
    logic [63:0] sum;
    sum = '0;
    for (int a = 0; a < 256; a++) sum = sum * 3 + 64'(SRAM_1P_behavioral_bm_bist.memory[a]);
    if (macro >= 0) sums[macro] = sum;
  end
endmodule

// Every clock gate cell passes its clock while its test enable is high
module gate_probe (
  input logic clk,
  input logic test_enable,
  input logic gated_clk
);
  bit seen = 1'b0;

  initial fault_pkg::gates++;

  always @(posedge clk) begin
    #0.1;
    if (test_enable === 1'b1) begin
      if (!seen) fault_pkg::gates_seen++;
      seen = 1'b1;
      if (gated_clk !== 1'b1) begin
        fault_pkg::gate_errors++;
        $display("ERROR at %0.3f ns: %m: the gate is closed while scan_en is high", $realtime);
      end
    end
  end
endmodule

// No macro is enabled while scan_en is high
module macro_probe (
  input logic clk,
  input logic enable
);
  initial fault_pkg::macros++;

  always @(posedge clk) begin
    if (fault_pkg::scan) begin
      fault_pkg::macro_edges++;
      if (enable !== 1'b0) begin
        fault_pkg::macro_errors++;
        $display("ERROR at %0.3f ns: %m: A_MEN is %b while scan_en is high", $realtime, enable);
      end
    end
  end
endmodule

bind SRAM_1P_behavioral_bm_bist fault_site u_fault_site (
  .clk(CLK_MUX), .enable(MEN_MUX), .write(WEN_MUX), .address(ADDR_MUX));
bind sg13g2_slgcp_1 gate_probe u_gate_probe (.clk(CLK), .test_enable(SCE), .gated_clk(GCLK));
bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_probe u_macro_probe (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_probe u_macro_probe (.clk(A_CLK), .enable(A_MEN));

module mbist_faults_tb;

  // Register map
  localparam logic [13:0] A_CTRL = 14'h0004;
  localparam logic [13:0] A_DELAY = 14'h0008;
  localparam logic [13:0] A_STATUS = 14'h0014;
  localparam logic [13:0] A_MBIST = 14'h0018;
  localparam logic [13:0] A_MBIST_FAIL = 14'h001C;
  localparam logic [13:0] A_MBIST_FIRST = 14'h0020;

  import fault_pkg::*;

  bit inject = 1'b1;

  // Clocks
  real period_ns = 7.142;
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  int main_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #10.0 fab_clk = 1'b1;
      #10.0 fab_clk = 1'b0;
    end
  end

  always @(posedge clk) main_edge++;

  // Design under test
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [95:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic frame_sync = 1'b0;
  wire [15:0] sb0_i, sb0_q, sb1_i, sb1_q, sb2_i, sb2_q;
  wire sb0_valid, sb0_start, sb1_valid, sb1_start, sb2_valid, sb2_start;
  logic hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  dmx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .frame_sync(frame_sync),
    .sb0_i(sb0_i),
    .sb0_q(sb0_q),
    .sb0_valid(sb0_valid),
    .sb0_start(sb0_start),
    .sb1_i(sb1_i),
    .sb1_q(sb1_q),
    .sb1_valid(sb1_valid),
    .sb1_start(sb1_start),
    .sb2_i(sb2_i),
    .sb2_q(sb2_q),
    .sb2_valid(sb2_valid),
    .sb2_start(sb2_start),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always @(scan_en) fault_pkg::scan = scan_en;

  // Reporting
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR at %0.3f ns, main cycle %0d: %s", $realtime, main_edge, what);
  endfunction

  function automatic void note(string what);
    $display("[faults] %s", what);
  endfunction

  initial begin
    #5.0e6;
    fail("watchdog: the run did not end within 5 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // ADC traffic: random words, all valid, a sync every 256 words
  always @(negedge clk) begin
    adc_valid = rst_n;
    frame_sync = main_edge % 256 == 0;
    adc_data = {$urandom(), $urandom(), $urandom()};
  end

  // AHB-Lite master, one transfer at a time, deciding at falling edges
  task automatic bus(bit write, logic [13:0] address, logic [31:0] data, output bit error, output logic [31:0] rdata);
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    error = 1'b0;
    forever begin
      if (hreadyout === 1'b1) begin
        error |= hresp === 1'b1;
        rdata = hrdata;
        break;
      end
      if (hresp === 1'b1) error = 1'b1;
      @(negedge fab_clk);
    end
  endtask

  task automatic expect_write(logic [13:0] address, logic [31:0] data, bit want_error = 1'b0);
    bit error;
    logic [31:0] rdata;
    bus(1'b1, address, data, error, rdata);
    if (error != want_error) fail($sformatf("write 0x%04h <= 0x%08h: %s response", address, data, error ? "ERROR" : "OKAY"));
  endtask

  task automatic read(logic [13:0] address, output logic [31:0] rdata);
    bit error;
    bus(1'b0, address, 0, error, rdata);
    if (error) fail($sformatf("read 0x%04h: ERROR response", address));
  endtask

  // Checksum of every macro's contents, from the fault sites
  task automatic memory_sum(output logic [63:0] sum);
    fault_pkg::sum_request++;
    #0.01;
    sum = '0;
    for (int m = 0; m < MACROS; m++) sum = sum * 7 + fault_pkg::sums[m];
  endtask

  // Read the fault descriptions: kind, macro and up to six values, as run_faults.py writes them
  function automatic void read_faults();
    string text;
    int fields;
    int values [8];
    for (int f = 0; f < FAULTS; f++) begin
      fault_kind[f] = NONE;
      fault_macro[f] = -1;
      if (!$value$plusargs($sformatf("fault%0d=%%s", f), text)) continue;
      values = '{default: 0};
      fields = $sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d", values[0], values[1], values[2], values[3], values[4], values[5],
                       values[6], values[7]);
      if (fields != 8 || values[0] < STUCK || values[0] > ALIAS || values[1] < 0 || values[1] >= MACROS) begin
        fail($sformatf("fault%0d=%s is not a fault", f, text));
        continue;
      end
      fault_kind[f] = values[0];
      fault_macro[f] = values[1];
      for (int v = 0; v < 6; v++) fault_value[f][v] = values[v + 2];
      note($sformatf("fault %0d: kind %0d in macro %0d, values %0d %0d %0d %0d %0d %0d%s", f, fault_kind[f],
                     fault_macro[f], values[2], values[3], values[4], values[5], values[6], values[7],
                     inject ? "" : ", not injected"));
    end
  endfunction

  // Start a test and wait for its end; return MBIST, MBIST_FAIL and MBIST_FIRST
  task automatic self_test(output logic [31:0] status, output logic [31:0] flags, output logic [31:0] first);
    int polls = 0;
    logic [31:0] progress;
    expect_write(A_MBIST, 32'h1);
    read(A_MBIST, status);
    if (status[0] !== 1'b1) fail($sformatf("MBIST reads 0x%08h right after the start", status));
    repeat (900) @(negedge fab_clk);
    read(A_MBIST_FAIL, progress);
    do begin
      repeat (10) @(negedge fab_clk);
      read(A_MBIST, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 400);
    if (status[0] !== 1'b0) fail("MBIST_BUSY never fell");
    read(A_MBIST_FAIL, flags);
    read(A_MBIST_FIRST, first);
    if ((progress & ~flags) != 0)
      fail($sformatf("MBIST_FAIL read 0x%03h during the test, not a part of its result 0x%03h", progress, flags));
  endtask

  task automatic start_up();
    @(negedge fab_clk);
    #0.5;
    fab_rst_n = 1'b1;
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (8) @(negedge fab_clk);
    expect_write(A_CTRL, 32'h0);
    expect_write(A_DELAY, 32'h00_2501);
    expect_write(A_CTRL, 32'h7);
    repeat (400) @(negedge clk);
  endtask

  // Run the test with the faults and compare its result with the model's
  task automatic fault_run();
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] first;
    logic [31:0] expect_flags = 0;
    logic [31:0] expect_first = 0;
    void'($value$plusargs("expect_fail=%h", expect_flags));
    void'($value$plusargs("expect_first=%h", expect_first));
    read_faults();
    #1.0;
    foreach (site_of[m])
      if (site_of[m] != 1) fail($sformatf("macro %0d has %0d fault sites, not one", m, site_of[m]));
    start_up();

    // inject from the start of the test
    injecting = inject;
    self_test(status, flags, first);
    note($sformatf("MBIST 0x%08h, MBIST_FAIL 0x%08h, MBIST_FIRST 0x%08h", status, flags, first));
    if (status !== {29'd0, expect_flags != 0, 2'b10})
      fail($sformatf("MBIST reads 0x%08h, expected DONE with MBIST_FAILED %0d", status, expect_flags != 0));
    if (flags !== expect_flags) fail($sformatf("MBIST_FAIL reads 0x%08h, the model gives 0x%08h", flags, expect_flags));
    if (first !== expect_first) fail($sformatf("MBIST_FIRST reads 0x%08h, the model gives 0x%08h", first, expect_first));
    injecting = 1'b0;

    // a main reset clears the result
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (20) @(negedge fab_clk);
    read(A_MBIST, status);
    read(A_MBIST_FAIL, flags);
    read(A_MBIST_FIRST, first);
    if (status !== 0 || flags !== 0 || first !== 0)
      fail($sformatf("after a main reset MBIST, MBIST_FAIL and MBIST_FIRST read 0x%08h 0x%08h 0x%08h", status, flags, first));

    // with the faults gone, the next test passes
    self_test(status, flags, first);
    if (status !== 32'h2 || flags !== 0 || first !== 0)
      fail($sformatf("a test without faults reads 0x%08h 0x%08h 0x%08h", status, flags, first));
  endtask

  // Hold scan_en high during a test and during traffic: no macro may change and every gate must pass the clock
  task automatic shift_run();
    logic [63:0] sum_before;
    logic [63:0] sum_after;
    logic [31:0] status;
    string during;
    start_up();
    for (int window = 0; window < 2; window++) begin
      during = "traffic";
      if (window == 1) begin
        during = "a self-test";
        expect_write(A_MBIST, 32'h1);
        repeat (300) @(negedge clk);
        read(A_MBIST, status);
        if (status[0] !== 1'b1) fail("the test is not running before the second window");
      end
      @(posedge clk);
      #1.0;
      scan_en = 1'b1;
      memory_sum(sum_before);
      repeat (300) @(posedge clk);
      #1.0;
      scan_en = 1'b0;
      memory_sum(sum_after);
      if (sum_after !== sum_before) fail($sformatf("a macro changed while scan_en was high during %s", during));
      note($sformatf("scan_en high for 300 cycles during %s", during));
    end
    note($sformatf("%0d of %0d clock gates checked while scan_en was high, %0d errors", fault_pkg::gates_seen,
                   fault_pkg::gates, fault_pkg::gate_errors));
    note($sformatf("%0d macros, A_MEN checked at %0d edges while scan_en was high, %0d errors", fault_pkg::macros,
                   fault_pkg::macro_edges, fault_pkg::macro_errors));
    if (fault_pkg::gates == 0 || fault_pkg::gates_seen != fault_pkg::gates)
      fail("not every clock gate was checked while scan_en was high");
    if (fault_pkg::macros != MACROS || fault_pkg::macro_edges < 2 * 300 * MACROS)
      fail("not every macro was checked while scan_en was high");
    if (fault_pkg::gate_errors != 0 || fault_pkg::macro_errors != 0) fail("shift mode checks failed");
  endtask

  initial begin
    string mode = "fault";
    string name = "none";
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("case=%s", name));
    if ($test$plusargs("no_inject")) inject = 1'b0;
    if (mode == "shift") note($sformatf("shift run, clk %0.3f ns", period_ns));
    else note($sformatf("fault run of case %s, clk %0.3f ns", name, period_ns));
    if (mode == "shift") shift_run();
    else fault_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
