// Snapshot capture and readout

module snapshot
  import dmx_pkg::LANES, dmx_pkg::SAMPLE_W, dmx_pkg::OUT_W;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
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
  output logic                      done,
  input  logic                      test_busy,
  input  logic                      test_enable,
  input  logic                      test_write,
  input  logic [7:0]                test_address,
  input  logic                      test_even,
  input  logic                      test_odd,
  output logic [3:0]                test_fail
);

  // entry halves
  localparam int HALF_W = 48;
  localparam int LAST_ENTRY = 255;

  logic                      armed;
  logic                      capturing;
  logic [7:0]                count;
  logic                      start;
  logic                      capture;
  logic                      last;
  logic                      read_go;
  logic                      refused;
  logic                      claimed;
  logic [1:0]                read_pending;

  logic [2*HALF_W-1:0]       adc_stage;
  logic [2*HALF_W-1:0]       subband_delay;
  logic [2*HALF_W-1:0]       subband_stage;
  logic                      sram_enable;
  logic                      sram_write;
  logic [7:0]                sram_address;
  logic [3:0][HALF_W-1:0]    sram_read;
  logic [3:0][HALF_W-1:0]    read_stage;
  logic                      in_reset;
  logic                      clk_stage;
  logic                      clk_read;
  logic                      clk_sram;

  logic                      hold;
  logic                      stage_enable;
  logic                      stage_write;
  logic [7:0]                stage_address;
  logic                      stage_even;
  logic                      stage_odd;
  logic [1:0]                check_read;
  logic [1:0]                check_even;
  logic [1:0]                check_odd;
  logic [HALF_W-1:0]         expected;
  logic                      clk_test;

  // Open the register gates while the reset is asserted, so that the
  // registers behind them reach their reset value in a simulation that
  // starts from a random state.
  assign in_reset = ~rst_n;

  // Run the staging registers from an arm to the end of its capture. The
  // first write after a marker takes the word loaded one edge before and the
  // samples loaded through the two edges before, and arm or busy is high in
  // the cycles before both.
  clock_gate u_gate_stage (
    .clk(clk),
    .enable(arm | busy | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_stage)
  );

  // Load the read stage only when the macros deliver a read, or while the
  // self-test holds the macros and compares their reads.
  clock_gate u_gate_read (
    .clk(clk),
    .enable(read_pending[1] | hold | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_read)
  );

  // clock the macros at an edge that samples their enable high, or for the test
  clock_gate u_gate_sram (
    .clk(clk),
    .enable(sram_enable | hold),
    .test_enable(scan_en),
    .gated_clk(clk_sram)
  );

  // Delay the samples one edge more than the word. Entry i holds the word
  // captured at edge c + i and the samples written at edge c + i, and the
  // samples arrive one edge earlier.
  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      adc_stage <= '0;
      subband_delay <= '0;
      subband_stage <= '0;
    end else begin
      adc_stage <= word;
      subband_delay <= subband_data;
      subband_stage <= subband_delay;
    end
  end

  // Start at the next marker. The self-test overwrites the macros, so it
  // abandons the capture and ignores an arm from the controller's busy to
  // the end of the hold.
  assign start = armed & marker;
  assign capture = (start | capturing) & ~arm;
  assign claimed = test_busy | hold;
  assign refused = busy | claimed;
  assign read_go = read_request & ~refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      count <= 8'd0;
      last <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      armed <= ~claimed & (arm | (armed & ~marker));
      capturing <= ~claimed & capture & (count != 8'(LAST_ENTRY));
      count <= capture ? count + 8'd1 : 8'd0;
      last <= capture & (count == 8'(LAST_ENTRY));
      // Busy and done cross to the fabric through separate synchronizers, so
      // they never change at the same edge: done rises one edge before busy
      // falls, and falls one edge after an arming raises busy. A read thus
      // never shows both low, unless a self-test abandoned the capture.
      busy <= ~claimed & (arm | (busy & ~(done & ~armed)));
      done <= ~claimed & (last | (done & ~armed));
    end
  end

  // Register the self-test operation beside the macros. The copy of the
  // controller's busy is the hold that hands the macros to the test.
  clock_gate u_gate_test (
    .clk(clk),
    .enable(test_busy | hold | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_test)
  );

  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      stage_enable <= 1'b0;
      stage_write <= 1'b0;
      stage_address <= 8'd0;
      stage_even <= 1'b0;
      stage_odd <= 1'b0;
    end else begin
      hold <= test_busy;
      stage_enable <= test_enable;
      stage_write <= test_write;
      stage_address <= test_address;
      stage_even <= test_even;
      stage_odd <= test_odd;
    end
  end

  // Share the macro controls between capture and readout. A read is issued
  // only while nothing is armed or captured.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      sram_enable <= capture | read_go;
      sram_write <= capture;
      sram_address <= read_go ? read_entry : count;
    end
  end

  // split the word and the samples
  for (genvar half = 0; half < 4; half++) begin : g_half
    logic [HALF_W-1:0] half_data;

    if (half < 2) begin : g_adc
      assign half_data = adc_stage[half*HALF_W +: HALF_W];
    end else begin : g_subband
      assign half_data = subband_stage[(half-2)*HALF_W +: HALF_W];
    end

    sram_256x48 u_sram (
      .clk(clk_sram),
      .scan_en(scan_en),
      .enable(sram_enable),
      .write(sram_write),
      .address(sram_address),
      .write_data(half_data),
      .read_data(sram_read[half]),
      .test_select(hold),
      .test_enable(stage_enable),
      .test_write(stage_write),
      .test_address(stage_address),
      .test_even(stage_even),
      .test_odd(stage_odd)
    );
  end

  // Track the reads. A read met by a capture or a self-test is refused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
      read_done <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], read_go};
      read_done <= read_pending[1] | (read_request & refused);
      read_error <= read_request & refused;
    end
  end

  // take the macro outputs straight into registers
  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= sram_read;
    end
  end

  // Compare each macro's read stage with the expected word. The read flag
  // and the expected bits follow the operation to that register.
  assign expected = {(HALF_W/2){check_odd[1], check_even[1]}};

  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 2'b00;
      check_even <= 2'b00;
      check_odd <= 2'b00;
      test_fail <= 4'd0;
    end else begin
      check_read <= {check_read[0], stage_enable & ~stage_write};
      check_even <= {check_even[0], stage_even};
      check_odd <= {check_odd[0], stage_odd};
      for (int half = 0; half < 4; half++) begin
        test_fail[half] <= check_read[1] & (read_stage[half] != expected);
      end
    end
  end

  // pick the 32-bit word of the entry
  always_comb begin
    case (read_word)
      3'd0: read_data = read_stage[0][31:0];
      3'd1: read_data = {read_stage[1][15:0], read_stage[0][47:32]};
      3'd2: read_data = read_stage[1][47:16];
      3'd3: read_data = read_stage[2][31:0];
      3'd4: read_data = {read_stage[3][15:0], read_stage[2][47:32]};
      3'd5: read_data = read_stage[3][47:16];
      default: read_data = 32'd0;
    endcase
  end

endmodule
