// Ialomita-DMX top-level testbench

`timescale 1ns/1ps

module dmx_tb;

  // Design figures
  localparam int S = dmx_pkg::SECTIONS;
  localparam int LAT = 2 * S + 4;
  localparam int READ_SIDE = 258;

  // Bench sizes
  localparam int RING = 1024;
  localparam int RMASK = RING - 1;
  localparam int NL = 32;
  localparam int NS = 512;
  localparam int NCHG = 1024;
  localparam int MAXT = 16384;
  localparam int CMAX = 520;
  localparam int MAX_ERRORS = 25;
  localparam int HS_WAITS = 80;
  localparam int POLL_LIMIT = 300;
  localparam int HI_DEFAULT = 90;
  localparam int BQ = 2560;

  // Register map
  localparam int A_ID = 'h0000;
  localparam int A_CTRL = 'h0004;
  localparam int A_DELAY = 'h0008;
  localparam int A_CAPTURE = 'h000C;
  localparam int A_COMMIT = 'h0010;
  localparam int A_STATUS = 'h0014;
  localparam int A_COEF = 'h0100;
  localparam int A_ACTIVE = 'h0200;
  localparam int A_SNAP = 'h2000;
  localparam int A_MBIST = 'h0018;
  localparam int A_MBIST_FAIL = 'h001C;
  localparam int A_MBIST_FIRST = 'h0020;
  localparam bit [31:0] ID_VALUE = 32'h444D_0000 | S;

  // STATUS bits
  localparam int COMMIT_BUSY = 0;
  localparam int LOAD_PENDING = 1;
  localparam int SETTINGS_BUSY = 2;
  localparam int CAPTURE_BUSY = 3;
  localparam int CAPTURE_DONE = 4;
  localparam int SYNC_ERROR = 5;
  localparam int SYNC_MISSED = 6;
  localparam int MAIN_RESET = 7;

  // MBIST bits
  localparam int MBIST_BUSY = 0;
  localparam int MBIST_DONE = 1;
  localparam int MBIST_FAILED = 2;

  // Self-test cycle plan, in main edges after the take S: the hold clears the clean count at edges S + 2 to
  // S + 5127, the ports are low after edge S + 4, and the first write that counts again is at S + 5128
  localparam int MB_END = 5126;
  localparam int MB_HOLD_FIRST = 2;
  localparam int MB_HOLD_LAST = 5127;
  localparam int MB_LOW = 4;
  localparam int MB_RETURN = 5128 + 258;
  localparam int MB_FORGET = 5128 + 528;

  // Bus responses
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  // Traffic kinds
  localparam int TR_IDLE = 0;
  localparam int TR_RANDOM = 1;
  localparam int TR_TONES = 2;
  localparam int TR_SQUARE = 3;

  // Clocks
  real period_ns = 7.142;
  real fab_period_ns = 20.0;
  real fab_offset_ns = 3.7;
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

  // Start the fabric clock off the main grid, so that the two clocks drift against each other
  initial begin
    #(fab_offset_ns);
    forever begin
      #(fab_period_ns / 2.0) fab_clk = 1'b1;
      #(fab_period_ns / 2.0) fab_clk = 1'b0;
    end
  end

  real clk_rise_ns = 0.0;

  always @(posedge clk) begin
    main_edge++;
    clk_rise_ns = $realtime;
  end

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
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // A second slave on the bus holds hready low while its data phase waits
  logic other_active = 1'b0;
  logic other_ready = 1'b1;
  assign hready = other_active ? other_ready : hreadyout;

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
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Port values in the layout of the vector files
  wire [103:0] ports = {2'b00, sb2_start, sb2_valid, sb1_start, sb1_valid, sb0_start, sb0_valid,
                        sb2_q, sb2_i, sb1_q, sb1_i, sb0_q, sb0_i};

  // Reporting
  int errors = 0;
  bit finished = 1'b0;
  string test_name = "none";

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("[tb] %s: done at %0.1f ns, main cycle %0d", test_name, $realtime, main_edge);
      $display("BENCH PASS");
    end else begin
      $display("[tb] %s: %0d failed checks", test_name, errors);
      $display("BENCH FAIL");
      $error("%0d failed checks", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string what);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns, main cycle %0d: %s", $realtime, main_edge, what);
  endfunction

  always @(errors) begin
    if (errors >= MAX_ERRORS && !finished) begin
      $display("[tb] stopping after %0d errors", errors);
      finish_run();
    end
  end

  function automatic void note(string what);
    if (!finished) $display("[tb] %s", what);
  endfunction

  // Watchdog
  real watchdog_ns = 2.0e6;

  initial begin
    #0.5;
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Section and transform arithmetic of the specification
  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  int clamps_section = 0;
  int clamps_transform = 0;

  function automatic int section_out(int a, int x, int x_prev, int y_prev);
    int sum = a * (x - y_prev) + 512 * x_prev + 256;
    int y = sum >>> 9;
    if (y < -8192 || y > 8191) clamps_section++;
    return clamp(y, -8192, 8191);
  endfunction

  function automatic bit [15:0] transform_round(int sum);
    int y = (sum + 128) >>> 8;
    if (y < -32768 || y > 32767) clamps_transform++;
    return 16'(clamp(y, -32768, 32767));
  endfunction

  function automatic int lane_value(bit [95:0] word, int lane);
    bit [11:0] raw = word[12 * lane +: 12];
    return int'(signed'(raw));
  endfunction

  function automatic int coef_value(bit [9:0] raw);
    return int'(signed'(raw));
  endfunction

  // List the fields in which two port vectors differ
  function automatic string port_diff(logic [103:0] expected, logic [103:0] got);
    string text = "";
    for (int b = 0; b < 3; b++) begin
      if (expected[96 + 2 * b] !== got[96 + 2 * b])
        text = {text, $sformatf(" sb%0d_valid exp %b got %b", b, expected[96 + 2 * b], got[96 + 2 * b])};
      if (expected[97 + 2 * b] !== got[97 + 2 * b])
        text = {text, $sformatf(" sb%0d_start exp %b got %b", b, expected[97 + 2 * b], got[97 + 2 * b])};
      if (expected[32 * b +: 16] !== got[32 * b +: 16])
        text = {text, $sformatf(" sb%0d_i exp %0d got %0d (%h)", b, $signed(expected[32 * b +: 16]),
                                $signed(got[32 * b +: 16]), got[32 * b +: 16])};
      if (expected[32 * b + 16 +: 16] !== got[32 * b + 16 +: 16])
        text = {text, $sformatf(" sb%0d_q exp %0d got %0d (%h)", b, $signed(expected[32 * b + 16 +: 16]),
                                $signed(got[32 * b + 16 +: 16]), got[32 * b + 16 +: 16])};
    end
    return text;
  endfunction


  // Stimulus history, by the edge that captures each word
  bit [95:0] drv_data [RING];
  bit drv_valid [RING];
  bit drv_sync [RING];

  // Traffic settings, changed by the tests
  int tr_kind = TR_IDLE;
  int tr_valid_pm = 1000;
  int tr_amplitude = 2047;
  int tr_sync_period = 256;
  int tr_next_sync = -1;
  int tr_gap_from = -1;
  int tr_gap_to = -1;
  real tone_mhz [3];
  real tone_amp [3];
  real tone_phase [3];
  int tone_count = 0;
  int quiet_left = 0;
  bit rst_fell = 1'b0;

  // Hold the frame_sync pin high up to this edge, unseen by the scoreboard. It must reach only words that
  // the datapath does not take.
  int sync_pin_until = -1;

  // Recent syncs, for latency at the ports
  int sync_ring [16];
  int sync_seen = 0;

  function automatic bit [95:0] random_word(int amplitude);
    bit [95:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      int value;
      if (amplitude >= 2048) value = int'($urandom_range(0, 4095)) - 2048;
      else value = int'($urandom_range(0, 2 * amplitude)) - amplitude;
      word[12 * lane +: 12] = 12'(value);
    end
    return word;
  endfunction

  function automatic bit [95:0] tone_word(int e);
    bit [95:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      real sum = 0.0;
      real m = 8.0 * e + lane;
      for (int k = 0; k < tone_count; k++)
        sum += tone_amp[k] * $cos(2.0 * 3.14159265358979 * tone_mhz[k] * m / 1120.0 + tone_phase[k]);
      word[12 * lane +: 12] = 12'(clamp(int'($floor(sum + 0.5)), -2048, 2047));
    end
    return word;
  endfunction

  function automatic bit [95:0] square_word();
    bit [95:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[12 * lane +: 12] = $urandom_range(0, 1) ? 12'h7FF : 12'h800;
    return word;
  endfunction

  // Case playback, owned by the main-clock process
  bit [99:0] vin [MAXT];
  bit [103:0] vout [MAXT];
  bit [103:0] vcand [17][MAXT];
  bit case_request = 1'b0;
  bit case_on = 1'b0;
  bit case_done = 1'b0;
  bit case_commit = 1'b0;
  bit case_commit_go = 1'b0;
  bit case_self_test = 1'b0;
  bit case_self_test_go = 1'b0;
  int case_ts = -1;
  int case_delay [3];
  int case_t0 = 0;
  int case_len = 0;
  int case_tc = -1;
  string case_name = "";
  bit cand_alive [17];
  int cand_last_line [17];

  // Drive the word that edge e captures
  function automatic void drive_word(int e);
    int slot = e & RMASK;
    bit valid = 1'b0;
    bit sync = 1'b0;
    bit [95:0] data = '0;
    int line = e - case_t0;

    if (case_on && line >= 0) begin
      if (line < case_len) begin
        sync = vin[line][97];
        valid = vin[line][96];
        data = vin[line][95:0];
      end
      if (case_commit && line == case_tc) case_commit_go = 1'b1;
      if (case_self_test && line == case_ts) case_self_test_go = 1'b1;
    end else if (quiet_left > 0 || rst_n !== 1'b1) begin
      if (tr_next_sync >= 0 && tr_next_sync <= e) tr_next_sync += tr_sync_period;
    end else if (tr_kind != TR_IDLE) begin
      valid = int'($urandom_range(0, 999)) < tr_valid_pm;
      if (e >= tr_gap_from && e <= tr_gap_to) valid = 1'b0;
      case (tr_kind)
        TR_TONES: data = tone_word(e);
        TR_SQUARE: data = square_word();
        default: data = random_word(tr_amplitude);
      endcase
      if (tr_next_sync >= 0 && e >= tr_next_sync) begin
        sync = 1'b1;
        tr_next_sync = tr_sync_period > 0 ? e + tr_sync_period : -1;
      end
    end

    // Invalid words carry noise, which must enter as zero
    if (!case_on && !valid && tr_kind != TR_IDLE && quiet_left == 0 && rst_n === 1'b1)
      data = random_word(2048);

    drv_data[slot] = data;
    drv_valid[slot] = valid;
    drv_sync[slot] = sync;
    adc_data = data;
    adc_valid = valid;
    frame_sync = sync || e <= sync_pin_until;
    if (sync) begin
      sync_ring[sync_seen % 16] = e;
      sync_seen++;
    end
  endfunction

  // Scoreboard: word history as entered
  bit [95:0] w_data [RING];
  bit w_valid [RING];
  bit w_mark [RING];
  int frame_pos = 0;
  bit pos_known = 1'b0;
  bit locked = 1'b0;
  int sync_error_edge = -1;
  int sync_missed_edge = -1;
  bit model_in_reset = 1'b0;
  int last_reset_edge = 0;
  int last_model_edge = 0;
  int flag_clear [2] = '{-1, -1};

  // Scoreboard: write side, by sample
  int wr_addr [RING];
  int addr_now = 0;
  bit addr_known = 1'b0;
  int realignments = 0;

  // Scoreboard: coefficient hypotheses (lanes), each with its own filter state and samples
  bit lane_alive [NL];
  int lane_switch [NL];
  int lane_first [NL];
  int lane_last [NL];
  int lx [NL][8][4];
  int ly [NL][8][4];
  bit [31:0] lsmp [NL][3][RING];
  int lane_apart [NL][NL];
  int coef_old [8][4];
  int coef_new [8][4];
  int lane_count = 1;
  bit commit_request = 1'b0;
  bit commit_request_never = 1'b0;
  int commit_outcome = 1;
  int commit_switch_lo = -1;
  int commit_switch_hi = -1;

  // Loops over lanes use a variable bound, which keeps Verilator from unrolling them
  int lane_limit = NL;

  // Scoreboard: settings hypotheses, one per possible history of application edges
  bit st_alive [NS];
  int st_j [NS];
  int st_e [NS];
  int st_en [NS][3];
  int st_d [NS][3];
  int st_c [NS][3][3];
  int st_dh [NS][3][3];
  int st_s [NS];
  int st_mg [NS];
  int st_count = 1;

  // Self-test starts: each accepted start is taken by the main domain at one edge in [mb_lo, mb_hi]
  int mb_gen = 0;
  int mb_lo = -1;
  int mb_hi = -1;
  bit mb_optional = 1'b0;
  int mb_request = 0;
  int mb_take_lo = -1;
  int mb_take_hi = -1;
  int mb_take_gen = -1;

  // Self-test at the ports: the edge after which each sub-band's valid fell and came back, its first start after
  // that, and the first frame start written at or after S + 5128
  bit mbw_on = 1'b0;
  bit mbw_was [3];
  int mbw_fell [3];
  int mbw_back [3];
  int mbw_start [3];

  // Settings changes, each applied by the main domain at one unknown edge in [lo, hi]
  int chg_n = 0;
  int chg_en [NCHG][3];
  int chg_d [NCHG][3];
  int chg_lo [NCHG];
  int chg_hi [NCHG];
  bit chg_optional [NCHG];
  int chg_register [NCHG];

  // Scoreboard: snapshot capture
  int snap_start = -1;
  bit snap_complete = 1'b0;
  bit [95:0] snap_word [256];
  bit [31:0] snap_sample [256][3];

  function automatic void st_copy(int to, int from);
    st_alive[to] = 1'b1;
    st_j[to] = st_j[from];
    st_e[to] = st_e[from];
    st_s[to] = st_s[from];
    st_mg[to] = st_mg[from];
    for (int b = 0; b < 3; b++) begin
      st_en[to][b] = st_en[from][b];
      st_d[to][b] = st_d[from][b];
      for (int h = 0; h < 3; h++) begin
        st_c[to][b][h] = st_c[from][b][h];
        st_dh[to][b][h] = st_dh[from][b][h];
      end
    end
  endfunction

  function automatic bit st_same(int one, int two);
    if (st_j[one] != st_j[two] || st_s[one] != st_s[two] || st_mg[one] != st_mg[two]) return 1'b0;
    for (int b = 0; b < 3; b++) begin
      if (st_en[one][b] != st_en[two][b] || st_d[one][b] != st_d[two][b]) return 1'b0;
      for (int h = 0; h < 3; h++)
        if (st_c[one][b][h] != st_c[two][b][h] || st_dh[one][b][h] != st_dh[two][b][h]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void st_reset_all();
    for (int n = 0; n < NS; n++) st_alive[n] = 1'b0;
    st_alive[0] = 1'b1;
    st_j[0] = -1;
    st_e[0] = -1;
    st_s[0] = -1;
    st_mg[0] = mb_gen;
    mb_lo = -1;
    mb_hi = -1;
    for (int b = 0; b < 3; b++) begin
      st_en[0][b] = 0;
      st_d[0][b] = 0;
      for (int h = 0; h < 3; h++) begin
        st_c[0][b][h] = 0;
        st_dh[0][b][h] = 0;
      end
    end
    st_count = 1;
    chg_n = 0;
  endfunction

  function automatic void lane_copy(int to, int from);
    for (int n = 0; n < 8; n++)
      for (int s = 0; s < 4; s++) begin
        lx[to][n][s] = lx[from][n][s];
        ly[to][n][s] = ly[from][n][s];
      end
    for (int b = 0; b < 3; b++)
      for (int k = 0; k < RING; k++) lsmp[to][b][k] = lsmp[from][b][k];
  endfunction

  // Clear the model as a main reset does
  function automatic void sb_reset(int t);
    int slot = t & RMASK;
    if (!model_in_reset) begin
      model_in_reset = 1'b1;
      for (int k = 0; k < RING; k++) begin
        w_data[k] = '0;
        w_valid[k] = 1'b0;
        w_mark[k] = 1'b0;
        wr_addr[k] = -1;
        for (int b = 0; b < 3; b++) lsmp[0][b][k] = '0;
      end
      for (int l = 0; l < lane_limit; l++) lane_alive[l] = 1'b0;
      lane_alive[0] = 1'b1;
      lane_switch[0] = -1;
      lane_count = 1;
      for (int n = 0; n < 8; n++)
        for (int s = 0; s < 4; s++) begin
          lx[0][n][s] = 0;
          ly[0][n][s] = 0;
          coef_old[n][s] = 0;
          coef_new[n][s] = 0;
        end
      pos_known = 1'b0;
      locked = 1'b0;
      addr_known = 1'b0;
      st_reset_all();
      commit_outcome = 1;
      flag_clear = '{-1, -1};
      snap_start = -1;
      snap_complete = 1'b0;
    end
    last_reset_edge = t;
    w_data[slot] = '0;
    w_valid[slot] = 1'b0;
    w_mark[slot] = 1'b0;
    wr_addr[slot] = -1;
    for (int b = 0; b < 3; b++) lsmp[0][b][slot] = '0;
  endfunction

  // Compute sample t of one lane from the words entered so far
  function automatic void lane_step(int l, int t);
    bit use_new = lane_switch[l] >= 0 && t >= lane_switch[l];
    bit [95:0] previous = w_data[(t - 1) & RMASK];
    bit [95:0] delayed = w_data[(t - S) & RMASK];
    int y [8];
    int d [4];
    int sum [4];
    int re1, im1, re2, im2, re3, im3;

    y[0] = 2 * lane_value(delayed, 0);
    for (int n = 1; n < 8; n++) begin
      int x = 2 * lane_value(previous, 8 - n);
      for (int s = 0; s < S; s++) begin
        int a = use_new ? coef_new[n][s] : coef_old[n][s];
        int out = section_out(a, x, lx[l][n][s], ly[l][n][s]);
        lx[l][n][s] = x;
        ly[l][n][s] = out;
        x = out;
      end
      y[n] = x;
    end

    for (int n = 0; n < 4; n++) begin
      d[n] = y[n] - y[n + 4];
      sum[n] = y[n] + y[n + 4];
    end
    re1 = 256 * d[0] + 181 * (d[1] - d[3]);
    im1 = 256 * d[2] + 181 * (d[1] + d[3]);
    re2 = 256 * (sum[0] - sum[2]);
    im2 = 256 * (sum[1] - sum[3]);
    re3 = 256 * d[0] - 181 * (d[1] - d[3]);
    im3 = -256 * d[2] + 181 * (d[1] + d[3]);
    lsmp[l][0][t & RMASK] = {transform_round(im1), transform_round(re1)};
    lsmp[l][1][t & RMASK] = {transform_round(im2), transform_round(re2)};
    lsmp[l][2][t & RMASK] = {transform_round(im3), transform_round(re3)};
  endfunction

  function automatic bit lane_state_same(int one, int two);
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++)
        if (lx[one][n][s] != lx[two][n][s] || ly[one][n][s] != ly[two][n][s]) return 1'b0;
    return 1'b1;
  endfunction

  // The set a lane uses from sample t on: 0 old, 1 new, 2 switching later
  function automatic int lane_future(int l, int t);
    if (lane_switch[l] < 0) return 0;
    if (t >= lane_switch[l]) return 1;
    return 2;
  endfunction

  function automatic bit sets_equal();
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++)
        if (coef_old[n][s] != coef_new[n][s]) return 1'b0;
    return 1'b1;
  endfunction

  // Merge lanes that can no longer be told apart, and settle a lone survivor. A sample that two lanes
  // disagree on keeps them apart only while it can still reach the ports: clean, and within the read side's reach.
  function automatic void lanes_settle(int t, bit clean);
    int slot = t & RMASK;
    int survivor = -1;
    bit same_sets = sets_equal();
    bit shown = clean || (snap_start >= 0 && !snap_complete);
    if (lane_count > 1) begin
      for (int one = 0; one < lane_limit; one++) begin
        if (!lane_alive[one]) continue;
        for (int two = one + 1; two < lane_limit; two++) begin
          if (!lane_alive[two]) continue;
          for (int b = 0; b < 3; b++)
            if (shown && lsmp[one][b][slot] != lsmp[two][b][slot]) lane_apart[one][two] = t + LAT + READ_SIDE + 260;
          if (lane_apart[one][two] < t && lane_state_same(one, two)
              && (same_sets || (lane_future(one, t + 1) == lane_future(two, t + 1)
                                && lane_future(one, t + 1) != 2))) begin
            lane_alive[two] = 1'b0;
            lane_count--;
            if (lane_first[two] < lane_first[one]) lane_first[one] = lane_first[two];
            if (lane_last[two] > lane_last[one]) lane_last[one] = lane_last[two];
          end
        end
      end
    end
    if (lane_count != 1) return;
    for (int l = 0; l < lane_limit; l++) if (lane_alive[l]) survivor = l;
    if (lane_future(survivor, t + 1) == 2) return;
    if (survivor != 0 || lane_switch[survivor] >= 0) begin
      if (commit_outcome == 0) begin
        commit_outcome = lane_switch[survivor] >= 0 ? 2 : 1;
        commit_switch_lo = lane_first[survivor];
        commit_switch_hi = lane_last[survivor];
      end
      if (lane_switch[survivor] >= 0)
        for (int n = 0; n < 8; n++)
          for (int s = 0; s < 4; s++) coef_old[n][s] = coef_new[n][s];
      if (survivor != 0) lane_copy(0, survivor);
      lane_alive[survivor] = 1'b0;
      lane_alive[0] = 1'b1;
      lane_switch[0] = -1;
    end else if (commit_outcome == 0) begin
      commit_outcome = 1;
    end
  endfunction

  // Advance the settings hypotheses by the write at edge t
  function automatic void settings_step(int t, bit clean, bit realign);
    int fresh [NS];
    int fresh_count = 0;
    for (int n = 0; n < NS; n++) begin
      bit hold;
      if (!st_alive[n]) continue;
      if (st_s[n] >= 0 && t > st_s[n] + MB_FORGET) st_s[n] = -1;
      hold = st_s[n] >= 0 && t >= st_s[n] + MB_HOLD_FIRST && t <= st_s[n] + MB_HOLD_LAST;
      for (int b = 0; b < 3; b++) begin
        st_c[n][b][2] = st_c[n][b][1];
        st_c[n][b][1] = st_c[n][b][0];
        st_dh[n][b][2] = st_dh[n][b][1];
        st_dh[n][b][1] = st_dh[n][b][0];
        st_c[n][b][0] = (st_en[n][b] != 0 && clean && !realign && !hold) ? (st_c[n][b][1] < CMAX ? st_c[n][b][1] + 1 : CMAX) : 0;
        st_dh[n][b][0] = st_d[n][b];
      end
      while (st_alive[n] && st_j[n] + 1 < chg_n && t > chg_hi[st_j[n] + 1]) begin
        if (chg_optional[st_j[n] + 1]) st_j[n]++;
        else begin
          st_alive[n] = 1'b0;
          st_count--;
        end
      end
      if (st_alive[n] && st_j[n] + 1 < chg_n && t >= chg_lo[st_j[n] + 1]) begin
        fresh[fresh_count] = n;
        fresh_count++;
      end
    end

    // Spawn the hypotheses in which the next change lands at this edge. The handshake carries every held
    // setting; a main domain that took only the register written is followed too, so that such a design fails
    // the explicit check after a main reset rather than every port check after it.
    for (int f = 0; f < fresh_count; f++)
      for (int whole = 1; whole >= 0; whole--) begin
        int from = fresh[f];
        int to = -1;
        int j = st_j[from] + 1;
        int en [3];
        int d [3];
        bit differs = 1'b0;
        for (int b = 0; b < 3; b++) begin
          en[b] = (whole || chg_register[j] == A_CTRL) ? chg_en[j][b] : st_en[from][b];
          d[b] = (whole || chg_register[j] == A_DELAY) ? chg_d[j][b] : st_d[from][b];
          differs |= en[b] != chg_en[j][b] || d[b] != chg_d[j][b];
        end
        if (!whole && !differs) continue;
        for (int n = 0; n < NS; n++)
          if (!st_alive[n]) begin
            to = n;
            break;
          end
        if (to < 0) begin
          fail("bench: too many settings hypotheses; resolve changes before starting new ones");
          return;
        end
        st_copy(to, from);
        st_count++;
        st_j[to] = j;
        st_e[to] = t;
        for (int b = 0; b < 3; b++) begin
          if (en[b] != st_en[to][b] || d[b] != st_d[to][b]) st_c[to][b][0] = 0;
          st_en[to][b] = en[b];
          st_d[to][b] = d[b];
          st_dh[to][b][0] = d[b];
        end
      end

    // Spawn the hypotheses in which the main domain takes the pending self-test at this edge
    if (mb_lo >= 0) begin
      for (int n = 0; n < NS; n++) begin
        int to = -1;
        if (!st_alive[n] || st_mg[n] == mb_gen || t < mb_lo) continue;
        if (t > mb_hi) begin
          if (mb_optional) st_mg[n] = mb_gen;
          else begin
            st_alive[n] = 1'b0;
            st_count--;
          end
          continue;
        end
        for (int free = 0; free < NS; free++)
          if (!st_alive[free]) begin
            to = free;
            break;
          end
        if (to < 0) begin
          fail("bench: too many settings hypotheses at a self-test start");
          return;
        end
        st_copy(to, n);
        st_count++;
        st_s[to] = t;
        st_mg[to] = mb_gen;
      end
      if (t > mb_hi) begin
        mb_lo = -1;
        mb_hi = -1;
      end
    end

    // Edges at which the current start may have been taken, as far as the ports tell
    begin
      int lo = 32'h7FFF_FFFF;
      int hi = -1;
      for (int n = 0; n < NS; n++)
        if (st_alive[n] && st_mg[n] == mb_gen && st_s[n] >= 0) begin
          if (st_s[n] < lo) lo = st_s[n];
          if (st_s[n] > hi) hi = st_s[n];
        end
      if (hi >= 0) begin
        mb_take_lo = lo;
        mb_take_hi = hi;
        mb_take_gen = mb_gen;
      end
    end

    // Merge duplicates
    if (st_count > 1)
      for (int one = 0; one < NS; one++) begin
        if (!st_alive[one]) continue;
        for (int two = one + 1; two < NS; two++)
          if (st_alive[two] && st_same(one, two)) begin
            st_alive[two] = 1'b0;
            st_count--;
          end
      end
    if (st_count == 0) begin
      fail("settings: no change order fits the windows; a settings write was not applied in time");
      st_reset_all();
    end
  endfunction

  // Model one main-clock edge
  function automatic void sb_edge(int t);
    int slot = t & RMASK;
    int k = t - LAT;
    int ks = k & RMASK;
    bit valid = drv_valid[slot];
    bit sync = drv_sync[slot];
    bit mark = 1'b0;
    bit clean = 1'b1;
    bit sample_clean = 1'b1;
    bit realign = 1'b0;

    model_in_reset = 1'b0;
    last_model_edge = t;

    // Frame position of the captured word
    if (sync) begin
      if (locked && frame_pos != 255) sync_error_edge = t;
      frame_pos = 0;
      pos_known = 1'b1;
      locked = 1'b1;
      mark = 1'b1;
    end else if (pos_known) begin
      frame_pos = (frame_pos + 1) & 255;
      mark = frame_pos == 0;
      if (mark && locked) sync_missed_edge = t;
    end
    w_data[slot] = valid ? drv_data[slot] : '0;
    w_valid[slot] = valid;
    w_mark[slot] = mark;

    // Filter and transform
    for (int l = 0; l < lane_limit; l++) begin
      if (!lane_alive[l]) continue;
      lane_step(l, t);
    end
    for (int m = t - 1 - S; m <= t - 1; m++) sample_clean &= w_valid[m & RMASK];
    lanes_settle(t, sample_clean);

    // Frame buffer write of sample k
    for (int m = k - 1 - S; m <= k - 1; m++) clean &= w_valid[m & RMASK];
    if (w_mark[ks]) begin
      realign = !addr_known || addr_now != 255;
      if (realign && addr_known) realignments++;
      addr_now = 0;
      addr_known = 1'b1;
    end else begin
      addr_now = (addr_now + 1) & 255;
    end
    wr_addr[ks] = addr_known ? addr_now : -1;
    settings_step(t, clean, realign);

    // Snapshot entries
    if (snap_start >= 0 && t >= snap_start && t < snap_start + 256) begin
      int i = t - snap_start;
      snap_word[i] = w_data[slot];
      for (int b = 0; b < 3; b++) snap_sample[i][b] = lsmp[0][b][ks];
      if (lane_count != 1) fail("bench: snapshot expected while a commit is unresolved");
      if (i == 255) snap_complete = 1'b1;
    end
  endfunction

  // Expected ports of one sub-band under settings hypothesis n and lane l
  function automatic bit [33:0] predict(int n, int l, int b, int t);
    int d = st_dh[n][b][2];
    int k;
    if (st_c[n][b][2] < 257 + d) return '0;
    k = (t - READ_SIDE - d - LAT) & RMASK;
    return {wr_addr[k] == 0, 1'b1, lsmp[l][b][k]};
  endfunction

  function automatic logic [103:0] predict_ports(int n, int l, int t);
    logic [103:0] value = '0;
    for (int b = 0; b < 3; b++) begin
      bit [33:0] one = predict(n, l, b, t);
      value[32 * b +: 32] = one[31:0];
      value[96 + 2 * b] = one[32];
      value[97 + 2 * b] = one[33];
    end
    return value;
  endfunction

  int checks_from = 4;
  bit hypotheses_shown = 1'b0;

  // On the first mismatch, list what the scoreboard still held possible
  function automatic void show_hypotheses(int t);
    int shown = 0;
    hypotheses_shown = 1'b1;
    for (int j = 0; j < chg_n; j++)
      note($sformatf("settings change %0d: enables %0d%0d%0d, delays %0d %0d %0d, edges %0d to %0d%s", j, chg_en[j][2],
                     chg_en[j][1], chg_en[j][0], chg_d[j][0], chg_d[j][1], chg_d[j][2], chg_lo[j], chg_hi[j],
                     chg_optional[j] ? ", may not land" : ""));
    for (int n = 0; n < NS && shown < 6; n++) begin
      if (!st_alive[n]) continue;
      shown++;
      note($sformatf("settings hypothesis: change %0d landed at edge %0d; C %0d %0d %0d two edges ago", st_j[n], st_e[n],
                     st_c[n][0][2], st_c[n][1][2], st_c[n][2][2]));
    end
    note($sformatf("mismatch at edge %0d, after %0d realignments", t, realignments));
  endfunction
  int port_checks = 0;
  bit lane_hit [NL];
  bit st_hit [NS];

  // Compare the ports with every surviving pair of hypotheses
  function automatic void check_ports(int t, bit in_reset);
    logic [103:0] got = ports;
    int first_st = -1;
    int first_lane = -1;
    bit any = 1'b0;
    if (t < checks_from) return;
    port_checks++;
    if (in_reset) begin
      if (got !== '0) fail({"ports during main reset:", port_diff('0, got)});
      return;
    end
    for (int l = 0; l < lane_limit; l++) lane_hit[l] = 1'b0;
    for (int n = 0; n < NS; n++) begin
      st_hit[n] = 1'b0;
      if (!st_alive[n]) continue;
      if (first_st < 0) first_st = n;
      for (int l = 0; l < lane_limit; l++) begin
        if (!lane_alive[l]) continue;
        if (first_lane < 0) first_lane = l;
        if (predict_ports(n, l, t) === got) begin
          lane_hit[l] = 1'b1;
          st_hit[n] = 1'b1;
          any = 1'b1;
        end
      end
    end
    if (!any) begin
      fail({$sformatf("ports against the scoreboard (%0d settings, %0d coefficient hypotheses):", st_count, lane_count),
            port_diff(predict_ports(first_st, first_lane, t), got)});
      if (!hypotheses_shown) show_hypotheses(t);
      return;
    end
    for (int l = 0; l < lane_limit; l++)
      if (lane_alive[l] && !lane_hit[l]) begin
        lane_alive[l] = 1'b0;
        lane_count--;
      end
    for (int n = 0; n < NS; n++)
      if (st_alive[n] && !st_hit[n]) begin
        st_alive[n] = 1'b0;
        st_count--;
      end
  endfunction

  // A case's vectors are the run without a self-test. A test taken at edge take holds each sub-band low after
  // edges take + 4 to take + 5385 + d.
  function automatic logic [103:0] case_vector(int line, int t, int take);
    logic [103:0] value = vout[line];
    if (take < 0) return value;
    for (int b = 0; b < 3; b++)
      if (t >= take + MB_LOW && t < take + MB_RETURN + case_delay[b]) begin
        value[32 * b +: 32] = '0;
        value[96 + 2 * b +: 2] = 2'b00;
      end
    return value;
  endfunction

  // Compare the ports with the case's vectors, and the scoreboard with the vectors
  function automatic void case_check(int t);
    int line = t - case_t0;
    logic [103:0] got = ports;
    if (!case_on || line < 0) return;
    if (line < case_len) begin
      if (case_self_test) begin
        int first = -1;
        bit any = 1'b0;
        for (int n = 0; n < NS; n++)
          if (st_alive[n]) begin
            if (first < 0) first = n;
            if (got === case_vector(line, t, st_s[n])) any = 1'b1;
          end
        if (!any)
          fail($sformatf("case %s line %0d:%s", case_name, line, port_diff(case_vector(line, t, st_s[first]), got)));
        if (st_count == 1 && lane_count == 1) begin
          for (int n = 0; n < NS; n++)
            if (st_alive[n] && predict_ports(n, 0, t) !== case_vector(line, t, st_s[n])) begin
              fail($sformatf("case %s line %0d: scoreboard and vectors disagree:%s", case_name, line,
                             port_diff(case_vector(line, t, st_s[n]), predict_ports(n, 0, t))));
            end
        end
      end else if (!case_commit) begin
        if (got !== vout[line]) begin
          fail($sformatf("case %s line %0d:%s", case_name, line, port_diff(vout[line], got)));
        end
        if (st_count == 1 && lane_count == 1) begin
          for (int n = 0; n < NS; n++)
            if (st_alive[n] && predict_ports(n, 0, t) !== vout[line]) begin
              fail($sformatf("case %s line %0d: scoreboard and vectors disagree:%s", case_name, line,
                             port_diff(vout[line], predict_ports(n, 0, t))));
            end
        end
      end else begin
        int alive = 0;
        int best = 1;
        for (int c = 1; c <= 16; c++) begin
          if (!cand_alive[c]) continue;
          if (got !== vcand[c][line]) begin
            cand_alive[c] = 1'b0;
            cand_last_line[c] = line;
          end else alive++;
        end
        if (alive == 0) begin
          for (int c = 1; c <= 16; c++) if (cand_last_line[c] > cand_last_line[best]) best = c;
          fail($sformatf("case %s line %0d: no switch candidate matches; out_%02d held longest, to line %0d:%s",
                         case_name, line, best, cand_last_line[best], port_diff(vcand[best][line], got)));
          for (int c = 1; c <= 16; c++) cand_alive[c] = 1'b1;
        end
      end
    end
    if (line >= case_len - 1) begin
      case_on = 1'b0;
      case_done = 1'b1;
    end
  endfunction

  // Figures of the workload, over the case's lines
  bit meas_on = 1'b0;
  int meas_lines = 0;
  int meas_valid_words = 0;
  int meas_first_full = -1;
  int meas_steady_cycles = 0;
  int meas_steady_samples = 0;
  int meas_latency [3];
  int meas_latency_bad = 0;
  int meas_delay [3];

  // Write latency of the marked sample now on sub-band b, from its frame_sync at the ports
  function automatic int port_latency(int t, int b, int d);
    int best = -1;
    for (int n = 0; n < 16 && n < sync_seen; n++) begin
      int lat = t - sync_ring[(sync_seen - 1 - n) % 16] - READ_SIDE - d;
      if (lat >= 0 && lat < 256) best = lat;
    end
    return best;
  endfunction

  function automatic void measure(int t);
    logic [103:0] got = ports;
    int line = t - case_t0;
    int count = 0;
    if (!meas_on || !case_on || line < 0 || line >= case_len) return;
    meas_lines++;
    if (vin[line][96]) meas_valid_words++;
    for (int b = 0; b < 3; b++) begin
      if (got[96 + 2 * b] === 1'b1) count++;
      if (got[97 + 2 * b] === 1'b1) begin
        int lat = port_latency(t, b, meas_delay[b]);
        if (meas_latency[b] < 0) begin
          meas_latency[b] = lat;
        end else if (lat != meas_latency[b]) meas_latency_bad++;
      end
    end
    if (meas_first_full < 0 && count == 3) meas_first_full = line;
    if (meas_first_full >= 0) begin
      meas_steady_cycles++;
      meas_steady_samples += count;
    end
  endfunction

  // The main-clock process: model the edge, check the ports, drive the next word
  always @(negedge rst_n) rst_fell = 1'b1;

  always @(negedge clk) begin
    int t;
    bit in_reset;
    t = main_edge;
    in_reset = rst_n !== 1'b1 || rst_fell;
    rst_fell = 1'b0;
    if (!finished) begin
      if (commit_request) begin
        commit_request = 1'b0;
        if (in_reset) commit_outcome = 1;
        else lanes_spawn(t, commit_request_never);
      end
      if (in_reset) sb_reset(t);
      else sb_edge(t);
      check_ports(t, in_reset);
      measure(t);
      case_check(t);
      if (in_reset) quiet_left = 6;
      else if (quiet_left > 0) quiet_left--;
      if (case_request) begin
        case_request = 1'b0;
        case_t0 = t + 1;
        case_on = 1'b1;
        case_done = 1'b0;
      end
      drive_word(t + 1);
    end
  end


  // Bus transfers, run back to back by bus_go
  int bx_n = 0;
  int bx_addr [BQ];
  bit bx_write [BQ];
  bit [31:0] bx_wdata [BQ];
  int bx_expect [BQ];
  bit [31:0] bx_rexp [BQ];
  bit [31:0] bx_rmask [BQ];
  int bx_wmin [BQ];
  int bx_wmax [BQ];
  int bx_gap [BQ];
  int bx_other [BQ];
  bit [2:0] bx_size [BQ];
  bit bx_done [BQ];
  bit bx_err [BQ];
  logic [31:0] bx_rdata [BQ];
  int bx_waits [BQ];
  int bx_accept [BQ];
  int bx_end [BQ];
  int bus_transfers = 0;
  int bus_errors_seen = 0;

  function automatic string reg_name(int addr);
    int a = addr & 'h3FFC;
    if (a >= A_SNAP) return $sformatf("SNAPSHOT[%0d][%0d]", (a - A_SNAP) / 32, ((a - A_SNAP) % 32) / 4);
    if (a >= A_ACTIVE && a < A_ACTIVE + 'h70)
      return $sformatf("ACTIVE[%0d][%0d]", (a - A_ACTIVE) / 16 + 1, ((a - A_ACTIVE) % 16) / 4 + 1);
    if (a >= A_COEF && a < A_COEF + 'h70)
      return $sformatf("COEF[%0d][%0d]", (a - A_COEF) / 16 + 1, ((a - A_COEF) % 16) / 4 + 1);
    case (a)
      A_ID: return "ID";
      A_CTRL: return "CTRL";
      A_DELAY: return "DELAY";
      A_CAPTURE: return "CAPTURE";
      A_COMMIT: return "COMMIT";
      A_STATUS: return "STATUS";
      A_MBIST: return "MBIST";
      A_MBIST_FAIL: return "MBIST_FAIL";
      A_MBIST_FIRST: return "MBIST_FIRST";
      default: return $sformatf("0x%04h", addr);
    endcase
  endfunction

  function automatic string describe(int m);
    if (bx_write[m]) return $sformatf("write %s <= 0x%08h", reg_name(bx_addr[m]), bx_wdata[m]);
    return $sformatf("read %s", reg_name(bx_addr[m]));
  endfunction

  function automatic void bus_clear();
    bx_n = 0;
  endfunction

  function automatic int bus_add(int addr, bit write, bit [31:0] wdata = 0, int expect_resp = OKAY,
                                 bit [31:0] rexp = 0, bit [31:0] rmask = 0, int wmin = 0, int wmax = 0, int gap = 0);
    int m = bx_n;
    if (m >= BQ) begin
      fail("bench: too many transfers in one sequence");
      return BQ - 1;
    end
    bx_addr[m] = addr;
    bx_write[m] = write;
    bx_wdata[m] = wdata;
    bx_expect[m] = expect_resp;
    bx_rexp[m] = rexp;
    bx_rmask[m] = rmask;
    bx_wmin[m] = wmin;
    bx_wmax[m] = wmax;
    bx_gap[m] = gap;
    bx_other[m] = -1;
    bx_size[m] = 3'd2;
    bx_done[m] = 1'b0;
    bx_err[m] = 1'b0;
    bx_rdata[m] = 'x;
    bx_waits[m] = 0;
    bx_accept[m] = -1;
    bx_end[m] = -1;
    bx_n++;
    return m;
  endfunction

  function automatic void bus_complete(int m, bit error_seen, logic [31:0] data);
    bx_done[m] = 1'b1;
    bx_err[m] = error_seen;
    bx_rdata[m] = data;
    bx_end[m] = main_edge;
    bus_transfers++;
    if (error_seen) bus_errors_seen++;
    else begin
      settings_taken(m);
      self_test_taken(m);
    end
    if (bx_expect[m] == OKAY && error_seen) fail({describe(m), ": ERROR response, expected OKAY"});
    if (bx_expect[m] == ERROR && !error_seen) fail({describe(m), ": OKAY response, expected ERROR"});
    if (bx_waits[m] < (error_seen ? 0 : bx_wmin[m]) || bx_waits[m] > bx_wmax[m])
      fail($sformatf("%s: %0d wait states, expected %0d to %0d", describe(m), bx_waits[m],
                     error_seen ? 0 : bx_wmin[m], bx_wmax[m]));
    if (!error_seen && !bx_write[m] && (data & bx_rmask[m]) !== (bx_rexp[m] & bx_rmask[m]))
      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", describe(m), data, bx_rexp[m], bx_rmask[m]));
  endfunction

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    other_active = 1'b0;
    other_ready = 1'b1;
  endtask

  // A sequence started with bus_at_release set waits for fab_rst_n to rise and makes its first decision there,
  // for the first fab_clk edge after it. With bus_release_other, hready at that edge comes from another slave.
  bit bus_at_release = 1'b0;
  bit bus_release_other = 1'b0;

  // Run the listed transfers as an AHB-Lite master, one decision per fabric cycle
  task automatic bus_engine();
    int next = 0;
    int data_phase = -1;
    int addr_phase = -1;
    int gap = bx_n > 0 ? bx_gap[0] : 0;
    int other_left = 0;
    bit first_error = 1'b0;
    bit at_release = bus_at_release;
    bit lead_other = bus_release_other;
    bit ready;
    logic out_ready;
    logic out_resp;
    logic [31:0] out_data;

    bus_at_release = 1'b0;
    bus_release_other = 1'b0;
    if (at_release) wait (fab_rst_n === 1'b1 || finished);

    while (next < bx_n || data_phase >= 0 || addr_phase >= 0) begin
      if (at_release) at_release = 1'b0;
      else @(negedge fab_clk);
      if (finished) return;

      // Drop everything in flight when the fabric reset is asserted
      if (fab_rst_n !== 1'b1) begin
        for (int m = 0; m < bx_n; m++)
          bx_done[m] = 1'b1;
        bus_idle();
        return;
      end
      out_ready = hreadyout;
      out_resp = hresp;
      out_data = hrdata;

      // Ready at the coming edge
      if (data_phase >= 0 && bx_other[data_phase] >= 0) begin
        ready = other_left == 0;
      end else begin
        ready = out_ready === 1'b1 || lead_other;
        if (data_phase < 0 && (out_ready !== 1'b1 || out_resp !== 1'b0))
          fail($sformatf("bus without a data phase: hreadyout %b hresp %b, expected 1 and 0", out_ready, out_resp));
      end

      // Data phase
      if (data_phase >= 0 && bx_other[data_phase] >= 0) begin
        if (other_left > 0) other_left--;
        else bx_done[data_phase] = 1'b1;
      end else if (data_phase >= 0) begin
        if (out_resp === 1'b1 && out_ready === 1'b0) begin
          if (first_error) fail({describe(data_phase), ": ERROR response with hreadyout low for two cycles"});
          first_error = 1'b1;
        end else if (out_resp === 1'b0 && out_ready === 1'b0) begin
          if (first_error) fail({describe(data_phase), ": first ERROR cycle followed by a wait state"});
          first_error = 1'b0;
          bx_waits[data_phase]++;
          if (bx_waits[data_phase] > HS_WAITS + 40) begin
            fail($sformatf("%s: no response after %0d wait states", describe(data_phase), bx_waits[data_phase]));
            for (int m = 0; m < bx_n; m++) bx_done[m] = 1'b1;
            bus_idle();
            return;
          end
        end else if (out_ready === 1'b1 && out_resp !== 1'bx && out_resp !== 1'bz) begin
          if (out_resp === 1'b1 && !first_error) fail({describe(data_phase), ": ERROR response without its first cycle"});
          if (out_resp === 1'b0 && first_error) fail({describe(data_phase), ": ERROR response ended with hresp low"});
          bus_complete(data_phase, out_resp === 1'b1 || first_error, out_data);
        end else begin
          fail($sformatf("%s: hreadyout %b hresp %b", describe(data_phase), out_ready, out_resp));
        end
      end

      // Address phase, held until the edge at which hready is high
      if (addr_phase < 0 && next < bx_n) begin
        if (gap > 0) gap--;
        else begin
          addr_phase = next;
          next++;
          gap = next < bx_n ? bx_gap[next] : 0;
        end
      end
      if (addr_phase >= 0) begin
        hsel = bx_other[addr_phase] < 0;
        htrans = $urandom_range(0, 3) == 0 ? 2'b11 : 2'b10;
        haddr = 14'(bx_addr[addr_phase]);
        hwrite = bx_write[addr_phase];
        hsize = bx_size[addr_phase];
      end else begin
        hsel = 1'($urandom_range(0, 1));
        htrans = {1'b0, 1'($urandom_range(0, 1))};
        haddr = 14'($urandom());
        hwrite = 1'($urandom_range(0, 1));
        hsize = 3'd2;
      end
      hwdata = (data_phase >= 0 && bx_other[data_phase] < 0 && bx_write[data_phase]) ? bx_wdata[data_phase] : $urandom();
      other_active = lead_other || (data_phase >= 0 && bx_other[data_phase] >= 0);
      other_ready = ready;
      lead_other = 1'b0;

      if (ready) begin
        data_phase = addr_phase;
        if (addr_phase >= 0) begin
          bx_accept[addr_phase] = main_edge;
          if (bx_other[addr_phase] >= 0) other_left = bx_other[addr_phase];
        end
        addr_phase = -1;
        first_error = 1'b0;
      end
    end
    bus_idle();
  endtask

  // One process runs every sequence, so that the engine is built once
  bit bus_start = 1'b0;

  initial begin
    forever begin
      wait (bus_start);
      bus_engine();
      bus_start = 1'b0;
    end
  end

  task automatic bus_go();
    bus_start = 1'b1;
    wait (!bus_start);
  endtask

  // Single transfers
  task automatic reg_read(int addr, bit [31:0] rexp = 0, bit [31:0] rmask = 0, int expect_resp = OKAY,
                          int wmin = 0, int wmax = 0);
    int m;
    bus_clear();
    m = bus_add(addr, 1'b0, 0, expect_resp, rexp, rmask, wmin, wmax);
    bus_go();
  endtask

  logic [31:0] status_now;

  task automatic do_status_read(bit [31:0] rexp = 0, bit [31:0] rmask = 0);
    reg_read(A_STATUS, rexp, rmask);
    status_now = bx_rdata[0];
  endtask

  // Held settings, as written over the bus
  bit [2:0] held_ctrl = '0;
  bit [23:0] held_delay = '0;

  function automatic void sb_settings_change(int lo, int written, bit optional = 1'b0);
    int j = chg_n;
    if (j >= NCHG) begin
      fail("bench: too many settings changes in one run");
      return;
    end
    for (int b = 0; b < 3; b++) begin
      chg_en[j][b] = held_ctrl[b];
      chg_d[j][b] = held_delay[8 * b +: 8];
    end
    chg_lo[j] = lo;
    chg_hi[j] = lo + HI_DEFAULT;
    chg_optional[j] = optional;
    chg_register[j] = written;
    chg_n++;
  endfunction

  // Every settings handshake started before edge t has ended by it
  function automatic void sb_settings_done(int t);
    for (int j = 0; j < chg_n; j++)
      if (chg_lo[j] <= t && chg_hi[j] > t) chg_hi[j] = t;
  endfunction

  function automatic void sb_settings_uncertain(int extra);
    for (int j = 0; j < chg_n; j++)
      if (chg_hi[j] >= main_edge) begin
        chg_optional[j] = 1'b1;
        chg_hi[j] = main_edge + extra;
      end
  endfunction

  function automatic void held_update(int addr, bit [31:0] data);
    if ((addr & 'h3FFC) == A_CTRL) held_ctrl = data[2:0];
    if ((addr & 'h3FFC) == A_DELAY) held_delay = data[23:0];
  endfunction

  function automatic bit is_settings(int addr);
    int a = addr & 'h3FFC;
    return a == A_CTRL || a == A_DELAY || a == A_CAPTURE || a == A_STATUS;
  endfunction

  // A write with no wait state raises its request at the fabric edge that ends its data phase, half a cycle
  // after the bench sees it complete.
  int request_change = -1;

  // A settings write that is taken starts a handshake; one that waited marks the end of the one before
  function automatic void settings_taken(int m);
    if (!bx_write[m] || !is_settings(bx_addr[m])) return;
    held_update(bx_addr[m], bx_wdata[m]);
    if (bx_waits[m] > 0 && chg_n > 0 && chg_hi[chg_n - 1] > main_edge) chg_hi[chg_n - 1] = main_edge;
    sb_settings_change(main_edge + 1, bx_addr[m] & 'h3FFC);
    if (bx_waits[m] == 0 && chg_n > 0 && chg_lo[chg_n - 1] == main_edge + 1) begin
      chg_lo[chg_n - 1] = main_edge + 3;
      request_change = chg_n - 1;
    end
  endfunction

  // The main domain takes the held values at the third clk edge after the raising edge at the earliest (T), and they
  // act one edge later (A = T + 1), so a change that shows at the ports before main_edge + 4 was taken too soon.
  always @(posedge fab_clk) begin
    if (request_change >= 0 && request_change < chg_n) chg_lo[request_change] = main_edge + 4;
    request_change = -1;
  end

  // A self-test start raises its request at the fabric edge that ends its data phase. The main domain takes it at
  // the third clk edge after that edge, or the fourth when the first follows it too closely to capture it
  // (specification, "Memory self-test", "Control"). A start that waited after a fabric reset has its window set by
  // the run before the transfer.
  bit mb_preset = 1'b0;
  int mb_written = -1;

  function automatic void self_test_taken(int m);
    if (!bx_write[m] || (bx_addr[m] & 'h3FFC) != A_MBIST || !bx_wdata[m][0]) return;
    mb_written = main_edge;
    if (mb_preset) mb_preset = 1'b0;
    else if (bx_waits[m] > 0) fail("bench: a self-test start that waited needs its window set before the transfer");
    else begin
      mb_gen++;
      mb_request = 1;
    end
  endfunction

  always @(posedge fab_clk) begin
    if (mb_request) begin
      mb_lo = main_edge + 3;
      mb_hi = main_edge + 4;
      mb_optional = 1'b0;
      mb_request = 0;
    end
  end

  // Poll STATUS until a bit reads the wanted value
  int polls = 0;

  task automatic do_wait_status(int bit_index, bit want, int limit = POLL_LIMIT);
    polls = 0;
    forever begin
      do_status_read();
      polls++;
      if (status_now[bit_index] === want) break;
      if (polls >= limit) begin
        fail($sformatf("STATUS bit %0d did not read %b within %0d reads (0x%08h)", bit_index, want, limit, status_now));
        break;
      end
    end
    if (bit_index == SETTINGS_BUSY && want == 1'b0) sb_settings_done(bx_end[0]);
  endtask

  // Write settings registers back to back; each later write waits for the handshake of the one before
  task automatic do_settings_writes(int count, int addr0, bit [31:0] data0, int addr1 = 0, bit [31:0] data1 = 0,
                                 int addr2 = 0, bit [31:0] data2 = 0, int addr3 = 0, bit [31:0] data3 = 0);
    int addrs [4];
    bit [31:0] values [4];
    int m;
    addrs = '{addr0, addr1, addr2, addr3};
    values = '{data0, data1, data2, data3};
    bus_clear();
    for (int n = 0; n < count; n++)
      m = bus_add(addrs[n], 1'b1, values[n], OKAY, 0, 0, n == 0 ? 0 : 1, n == 0 ? 0 : HS_WAITS);
    bus_go();
    do_wait_status(SETTINGS_BUSY, 1'b0);
  endtask

  // Delays first: a sub-band that the enable write turns on then restarts at one unknown edge only
  task automatic do_apply_settings(bit [2:0] enables, int d0, int d1, int d2);
    do_settings_writes(2, A_DELAY, {8'h00, 8'(d2), 8'(d1), 8'(d0)}, A_CTRL, 32'(enables));
  endtask

  // Shadow bank, as written over the bus
  int shadow [8][4];
  int set_a [8][4];
  int set_b [8][4];
  int set_read [8][4];

  function automatic int coef_addr(int base, int n, int s);
    return base + 16 * (n - 1) + 4 * s;
  endfunction

  function automatic void random_set(int which, int low, int high);
    for (int n = 0; n < 8; n++)
      for (int s = 0; s < 4; s++) begin
        int value = (n == 0 || s >= S) ? 0 : int'($urandom_range(0, high - low)) + low;
        if (which == 0) set_a[n][s] = value;
        else set_b[n][s] = value;
      end
  endfunction

  task automatic do_write_shadow(int which, int expect_resp = OKAY);
    int m;
    bus_clear();
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++)
        m = bus_add(coef_addr(A_COEF, n, s), 1'b1, 32'(which == 0 ? set_a[n][s] : set_b[n][s]) & 32'h3FF, expect_resp);
    bus_go();
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++)
        if (!bx_err[(n - 1) * S + s]) shadow[n][s] = which == 0 ? set_a[n][s] : set_b[n][s];
  endtask

  task automatic do_check_shadow();
    int m;
    bus_clear();
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++)
        m = bus_add(coef_addr(A_COEF, n, s), 1'b0, 0, OKAY, 32'(shadow[n][s]) & 32'h3FF, 32'hFFFF_FFFF);
    bus_go();
  endtask

  // Read the active bank; the values land in set_read
  task automatic do_read_active(int expect_resp = OKAY);
    int m;
    bus_clear();
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++)
        m = bus_add(coef_addr(A_ACTIVE, n, s), 1'b0, 0, expect_resp, 0, 32'hFFFF_FC00, 1, HS_WAITS);
    bus_go();
    for (int n = 0; n < 8; n++)
      for (int s = 0; s < 4; s++) set_read[n][s] = 0;
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++) set_read[n][s] = coef_value(bx_rdata[(n - 1) * S + s][9:0]);
  endtask

  // Compare the set read back
  function automatic bit read_equals_shadow();
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++)
        if (set_read[n][s] != shadow[n][s]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit read_equals_model();
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++)
        if (set_read[n][s] != coef_old[n][s]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit read_is_zero();
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++)
        if (set_read[n][s] != 0) return 1'b0;
    return 1'b1;
  endfunction

  // Start a coefficient switch in the scoreboard; the main-clock process spawns the lanes at its next step
  function automatic void sb_commit_start(bit allow_never);
    if (commit_request || commit_outcome == 0) fail("bench: a commit started before the previous one was resolved");
    commit_request = 1'b1;
    commit_request_never = allow_never;
    commit_outcome = 0;
  endfunction

  // One lane per possible switch sample, and one that never switches where the commit may be dropped
  function automatic void lanes_spawn(int t, bit allow_never);
    if (lane_count != 1 || lane_switch[0] >= 0) begin
      fail("bench: a commit started before the previous one was resolved");
      return;
    end
    for (int n = 0; n < 8; n++)
      for (int s = 0; s < 4; s++) coef_new[n][s] = (n == 0 || s >= S) ? 0 : shadow[n][s];
    for (int l = 1; l < lane_limit; l++) begin
      lane_copy(l, 0);
      lane_alive[l] = 1'b1;
      lane_switch[l] = t + l;
      lane_first[l] = t + l;
      lane_last[l] = t + l;
    end
    for (int one = 0; one < lane_limit; one++)
      for (int two = 0; two < lane_limit; two++) lane_apart[one][two] = -1;
    lane_alive[0] = allow_never;
    lane_switch[0] = -1;
    lane_first[0] = -1;
    lane_last[0] = -1;
    lane_count = NL - 1 + int'(allow_never);
    commit_switch_lo = -1;
    commit_switch_hi = -1;
  endfunction

  task automatic wait_commit_resolved(int limit = 1500);
    int waited = 0;
    while (commit_outcome == 0 && waited < limit && !finished) begin
      @(negedge clk);
      waited++;
    end
    if (commit_outcome == 0)
      fail($sformatf("the ports did not settle which coefficient set is active within %0d cycles (%0d hypotheses left)",
                     limit, lane_count));
  endtask

  // Commit the shadow bank; the STATUS read in the next transfer must see COMMIT_BUSY
  task automatic do_commit_shadow(bit allow_never = 1'b0);
    int m;
    sb_commit_start(allow_never);
    bus_clear();
    m = bus_add(A_COMMIT, 1'b1, 32'h1);
    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h1 << COMMIT_BUSY, 32'h1 << COMMIT_BUSY);
    bus_go();
    do_wait_status(COMMIT_BUSY, 1'b0);
  endtask

  task automatic wait_main(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  // Resets, asserted between edges and released just after a falling edge
  task automatic main_reset(int cycles = 8);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic fab_reset(int cycles = 3);
    @(posedge fab_clk);
    #3.0;
    fab_rst_n = 1'b0;
    repeat (cycles) @(negedge fab_clk);
    #0.5;
    fab_rst_n = 1'b1;
  endtask

  // Traffic
  task automatic traffic(int kind, int valid_pm = 1000, int amplitude = 2047);
    tr_kind = kind;
    tr_valid_pm = valid_pm;
    tr_amplitude = amplitude;
  endtask

  function automatic void syncs_every(int period, int first);
    tr_sync_period = period;
    tr_next_sync = first;
  endfunction


  // Vector cases
  bit [11:0] vcoef [28];
  bit [11:0] vcoef2 [28];
  bit [8:0] vset [4];
  bit [31:0] vsw [1];
  bit [3:0] vsections [1];
  bit [103:0] vtmp [MAXT];
  string case_folder = "tests/cases";
  int rot_delay [3];
  bit [2:0] case_enables;

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string case_file(string name, string kind);
    return {case_folder, "/", name, ".", kind, ".hex"};
  endfunction

  function automatic bit need_file(string path);
    if (file_exists(path)) return 1'b1;
    fail({"missing vector file ", path});
    return 1'b0;
  endfunction

  function automatic int hex_lines_100(string path);
    for (int n = 0; n < MAXT; n++) vin[n] = '1;
    $readmemh(path, vin);
    for (int n = 0; n < MAXT; n++) if (vin[n][99:98] != 2'b00) return n;
    return MAXT;
  endfunction

  function automatic int hex_lines_104(string path);
    for (int n = 0; n < MAXT; n++) vtmp[n] = '1;
    $readmemh(path, vtmp);
    for (int n = 0; n < MAXT; n++) if (vtmp[n][103:102] != 2'b00) return n;
    return MAXT;
  endfunction

  // Load the files of one case; a missing or short file fails the run
  function automatic bit load_case(string name, bit commit);
    int lines;
    string path;
    if (!need_file({case_folder, "/sections.hex"})) return 1'b0;
    vsections[0] = 4'hF;
    $readmemh({case_folder, "/sections.hex"}, vsections);
    if (vsections[0] != 4'(S)) begin
      fail($sformatf("the vectors are for %0d sections, the design has %0d", vsections[0], S));
      return 1'b0;
    end
    foreach (vset[n]) vset[n] = 9'h1FF;
    foreach (vcoef[n]) vcoef[n] = 12'hFFF;
    if (!need_file(case_file(name, "in")) || !need_file(case_file(name, commit ? "out_01" : "out"))
        || !need_file(case_file(name, "coef")) || !need_file(case_file(name, "set"))) return 1'b0;
    $readmemh(case_file(name, "coef"), vcoef);
    $readmemh(case_file(name, "set"), vset);
    for (int n = 0; n < 28; n++) begin
      if (vcoef[n][11:10] != 2'b00) begin
        fail($sformatf("case %s: coef.hex line %0d is missing or wider than 10 bits", name, n));
        return 1'b0;
      end
      if (n % 4 >= S && vcoef[n] != 0) fail($sformatf("case %s: coef.hex line %0d is for a section beyond %0d", name, n, S));
    end
    if (vset[0] > 9'h7 || vset[1] > 9'hFF || vset[2] > 9'hFF || vset[3] > 9'hFF) begin
      fail($sformatf("case %s: set.hex is not four lines of enables and delays", name));
      return 1'b0;
    end
    lines = hex_lines_100(case_file(name, "in"));
    case_len = hex_lines_104(case_file(name, commit ? "out_01" : "out"));
    for (int n = 0; n < MAXT; n++) vout[n] = vtmp[n];
    if (lines != case_len || lines == 0 || lines >= MAXT) begin
      fail($sformatf("case %s: in.hex has %0d lines, out.hex %0d (limit %0d)", name, lines, case_len, MAXT - 1));
      return 1'b0;
    end
    case_commit = commit;
    case_self_test = file_exists(case_file(name, "start"));
    if (case_self_test) begin
      vsw[0] = '1;
      $readmemh(case_file(name, "start"), vsw);
      case_ts = int'(vsw[0]);
      if (commit || case_ts < 0 || case_ts >= case_len) begin
        fail($sformatf("case %s: start.hex unreadable", name));
        return 1'b0;
      end
    end
    if (commit) begin
      if (!need_file(case_file(name, "coef2")) || !need_file(case_file(name, "sw"))) return 1'b0;
      foreach (vcoef2[n]) vcoef2[n] = 12'hFFF;
      $readmemh(case_file(name, "coef2"), vcoef2);
      vsw[0] = '1;
      $readmemh(case_file(name, "sw"), vsw);
      case_tc = int'(vsw[0]);
      if (vcoef2[27][11:10] != 2'b00 || case_tc < 0 || case_tc >= case_len) begin
        fail($sformatf("case %s: coef2.hex or sw.hex unreadable", name));
        return 1'b0;
      end
      for (int c = 1; c <= 16; c++) begin
        path = case_file(name, $sformatf("out_%02d", c));
        if (!need_file(path)) return 1'b0;
        if (hex_lines_104(path) != case_len) begin
          fail($sformatf("case %s: %s has another length", name, path));
          return 1'b0;
        end
        for (int n = 0; n < case_len; n++) vcand[c][n] = vtmp[n];
        cand_alive[c] = 1'b1;
        cand_last_line[c] = case_len;
      end
    end
    case_name = name;
    for (int b = 0; b < 3; b++) case_delay[b] = int'(vset[b + 1]);
    rot_delay = case_delay;
    case_enables = vset[0][2:0];
    return 1'b1;
  endfunction

  // Play one case from its preconditions, checking every line against the vectors and the scoreboard
  task automatic do_run_case(string name, bit commit = 1'b0);
    int errors_before = errors;
    if (!load_case(name, commit)) return;
    note($sformatf("case %s: %0d lines, enables %03b, delays %0d %0d %0d%s%s", name, case_len, case_enables,
                   case_delay[0], case_delay[1], case_delay[2], commit ? $sformatf(", commit at line %0d", case_tc) : "",
                   case_self_test ? $sformatf(", self-test started at line %0d", case_ts) : ""));
    traffic(TR_IDLE);
    tr_next_sync = -1;
    fab_reset();
    main_reset();
    wait_main(8);

    for (int n = 1; n < 8; n++)
      for (int s = 0; s < 4; s++) set_a[n][s] = coef_value(vcoef[4 * (n - 1) + s][9:0]);
    do_write_shadow(0);
    do_commit_shadow();
    wait_commit_resolved();
    do_read_active();
    if (!read_equals_shadow()) fail($sformatf("case %s: ACTIVE after the commit differs from coef.hex", name));
    do_apply_settings(case_enables, case_delay[0], case_delay[1], case_delay[2]);
    if (commit) begin
      for (int n = 1; n < 8; n++)
        for (int s = 0; s < 4; s++) set_b[n][s] = coef_value(vcoef2[4 * (n - 1) + s][9:0]);
      do_write_shadow(1);
    end
    wait_main(4);

    for (int b = 0; b < 3; b++) begin
      meas_latency[b] = -1;
      meas_delay[b] = case_delay[b];
    end
    case_commit_go = 1'b0;
    case_self_test_go = 1'b0;
    case_request = 1'b1;
    wait (case_on);
    if (commit) begin
      wait (case_commit_go || case_done);
      do_commit_shadow();
    end
    if (case_self_test) begin
      wait (case_self_test_go || case_done);
      do_self_test_polled($sformatf("case %s", name));
      do_self_test_ports($sformatf("case %s", name), case_enables);
    end
    wait (case_done);
    wait_main(2);

    if (commit) begin
      string kept = "";
      int lo;
      int hi;
      bit overlap = 1'b0;
      wait_commit_resolved();
      lo = commit_switch_lo - case_t0 - case_tc;
      hi = commit_switch_hi - case_t0 - case_tc;
      for (int c = 1; c <= 16; c++)
        if (cand_alive[c]) begin
          kept = {kept, $sformatf(" out_%02d", c)};
          if (c >= lo && c <= hi) overlap = 1'b1;
        end
      note($sformatf("case %s: candidates that match every line:%s; the scoreboard switched at t_c + %0d to %0d",
                     name, kept == "" ? " none" : kept, lo, hi));
      if (commit_outcome != 2) fail($sformatf("case %s: the scoreboard saw no coefficient switch", name));
      else if (!overlap && kept != "")
        fail($sformatf("case %s: scoreboard and vectors disagree on the switch sample", name));
    end
    if (errors == errors_before) note($sformatf("case %s: every line matches", name));
    else note($sformatf("case %s: %0d mismatches", name, errors - errors_before));
  endtask

  // Bring both domains out of reset and check the registers that have reset values
  task automatic do_start_run();
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    traffic(TR_IDLE);
    wait_fab(4);
    @(negedge fab_clk);
    #0.5;
    fab_rst_n = 1'b1;
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    wait_fab(8);
    reg_read(A_ID, ID_VALUE, 32'hFFFF_FFFF);
    do_status_read(0, 32'hFF);
    do_read_active();
    if (!read_is_zero()) fail("ACTIVE is not zero after reset");
    note($sformatf("%s: out of reset, ID 0x%08h, %0d sections", test_name, ID_VALUE, S));
  endtask

  // The model's frame position gives the next frame start
  function automatic int next_frame_edge(int after);
    int edge_at = last_model_edge + 256 - frame_pos;
    while (edge_at < after) edge_at += 256;
    return edge_at;
  endfunction

  // Random traffic with syncs on the frame grid and the given settings, then a random coefficient set committed
  // in mid-traffic, so that the ports show which sample switched
  task automatic do_start_traffic(bit [2:0] enables, int d0, int d1, int d2, int valid_pm = 1000);
    traffic(TR_RANDOM, valid_pm);
    syncs_every(256, next_frame_edge(main_edge + 4));
    do_apply_settings(enables, d0, d1, d2);
    wait_valid(enables, 1400);
    random_set(0, -512, 511);
    do_write_shadow(0);
    do_commit_shadow();
    wait_commit_resolved();
  endtask

  // Wait until the settings hypotheses have merged into one
  task automatic wait_settled(int limit = 900);
    int waited = 0;
    while ((st_count != 1 || lane_count != 1) && waited < limit && !finished) begin
      @(negedge clk);
      waited++;
    end
    if (st_count != 1) fail($sformatf("the ports did not settle the settings within %0d cycles (%0d hypotheses)", limit, st_count));
  endtask

  function automatic bit all_valid();
    return sb0_valid === 1'b1 && sb1_valid === 1'b1 && sb2_valid === 1'b1;
  endfunction

  task automatic wait_valid(bit [2:0] which, int limit = 1200, bit quiet = 1'b0);
    int waited = 0;
    while (waited < limit && !finished && !((!which[0] || sb0_valid === 1'b1) && (!which[1] || sb1_valid === 1'b1)
                                            && (!which[2] || sb2_valid === 1'b1))) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit && !quiet) fail($sformatf("sub-bands %03b did not become valid within %0d cycles", which, limit));
  endtask


  // Rotation of consecutive sub-band samples, by the tone that produced them
  bit rot_on = 1'b0;
  int rot_tone = 0;
  int tone_ring [RING];
  real rot_cross [3][4];
  real rot_dot [3][4];
  real rot_power [3][4];
  int rot_count [3][4];
  logic [31:0] rot_prev [3];
  bit rot_prev_valid [3];

  function automatic void rotation(int t);
    logic [103:0] got = ports;
    if (!rot_on) return;
    for (int b = 0; b < 3; b++) begin
      int tone = tone_ring[(t - READ_SIDE - rot_delay[b] - LAT) & RMASK];
      if (got[96 + 2 * b] === 1'b1) begin
        real i_now = $signed(got[32 * b +: 16]);
        real q_now = $signed(got[32 * b + 16 +: 16]);
        if (rot_prev_valid[b]) begin
          real i_prev = $signed(rot_prev[b][15:0]);
          real q_prev = $signed(rot_prev[b][31:16]);
          rot_cross[b][tone] += i_prev * q_now - q_prev * i_now;
          rot_dot[b][tone] += i_prev * i_now + q_prev * q_now;
          rot_power[b][tone] += i_now * i_now + q_now * q_now;
          rot_count[b][tone]++;
        end
        rot_prev[b] = got[32 * b +: 32];
        rot_prev_valid[b] = 1'b1;
      end else begin
        rot_prev_valid[b] = 1'b0;
      end
    end
  endfunction

  // Frame start and write latency at the ports
  bit lat_on = 1'b0;
  int lat_delay [3];
  int lat_value [3];
  int lat_distance [3];
  int lat_starts [3];

  function automatic void latency_monitor(int t);
    logic [103:0] got = ports;
    if (!lat_on) return;
    for (int b = 0; b < 3; b++) begin
      if (got[97 + 2 * b] !== 1'b1) continue;
      begin
        int lat = port_latency(t, b, lat_delay[b]);
        if (lat < 0) begin
          fail($sformatf("sb%0d_start with no frame_sync 258 + d to 513 + d cycles before it", b));
        end else if (lat_starts[b] == 0) begin
          lat_value[b] = lat;
          lat_distance[b] = lat + READ_SIDE + lat_delay[b];
        end else if (lat != lat_value[b]) begin
          fail($sformatf("sb%0d: write latency %0d, earlier %0d", b, lat, lat_value[b]));
        end
        lat_starts[b]++;
      end
    end
  endfunction

  task automatic latency_reset(int d0, int d1, int d2);
    lat_delay = '{d0, d1, d2};
    lat_starts = '{0, 0, 0};
    lat_value = '{-1, -1, -1};
    lat_distance = '{-1, -1, -1};
    lat_on = 1'b1;
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      rotation(main_edge);
      latency_monitor(main_edge);
      tone_ring[(main_edge + 1) & RMASK] = case_on ? 0 : rot_tone;
    end
  end

  // Sticky flags: expected value of STATUS bits 5 and 6 for a read at edge t
  localparam int FLAG_LAG = 30;

  function automatic int flag_expect(int which, int t);
    int event_edge = which == 0 ? sync_error_edge : sync_missed_edge;
    bit happened = event_edge > last_reset_edge;
    int clear_lo = -1;
    int clear_hi = -1;
    if (flag_clear[which] >= 0 && flag_clear[which] < chg_n) begin
      clear_lo = chg_lo[flag_clear[which]];
      clear_hi = chg_hi[flag_clear[which]];
    end
    if (last_reset_edge + FLAG_LAG > t) return 2;
    if (happened && event_edge > clear_hi && event_edge + FLAG_LAG <= t) return 1;
    if ((!happened || event_edge + FLAG_LAG < clear_lo) && (clear_hi < 0 || clear_hi + FLAG_LAG <= t)) return 0;
    return 2;
  endfunction

  task automatic do_check_flags(string when);
    int expected [2];
    do_status_read();
    expected[0] = flag_expect(0, bx_accept[0]);
    expected[1] = flag_expect(1, bx_accept[0]);
    if (expected[0] != 2 && status_now[SYNC_ERROR] !== 1'(expected[0]))
      fail($sformatf("%s: SYNC_ERROR reads %b, expected %0d", when, status_now[SYNC_ERROR], expected[0]));
    if (expected[1] != 2 && status_now[SYNC_MISSED] !== 1'(expected[1]))
      fail($sformatf("%s: SYNC_MISSED reads %b, expected %0d", when, status_now[SYNC_MISSED], expected[1]));
    if (expected[0] == 2 || expected[1] == 2)
      note($sformatf("%s: a flag was not judged, its event lies too close to the read", when));
  endtask

  // Clear sticky flags through the settings handshake
  task automatic do_clear_flags(bit [31:0] value);
    do_settings_writes(1, A_STATUS, value);
    if (value[SYNC_ERROR]) flag_clear[0] = chg_n - 1;
    if (value[SYNC_MISSED]) flag_clear[1] = chg_n - 1;
  endtask

  function automatic void forget_flag_clears();
    flag_clear = '{-1, -1};
  endfunction

  task automatic wait_until_edge(int e);
    while (main_edge < e && !finished) @(negedge clk);
  endtask

  // Let the next regular sync pass, and return the edge of the one after it
  task automatic sync_after_next(output int frame);
    wait_until_edge(tr_next_sync + 2);
    frame = tr_next_sync;
  endtask

  // The case that checks the scoreboard in runs that rely on it
  string cross_case = "workload";

  // Runs
  task automatic test_workload();
    real in_rate;
    real out_rate;
    int lat;
    start_run();
    meas_on = 1'b1;
    meas_lines = 0;
    meas_valid_words = 0;
    meas_first_full = -1;
    meas_steady_cycles = 0;
    meas_steady_samples = 0;
    meas_latency_bad = 0;
    run_case("workload");
    meas_on = 1'b0;
    in_rate = meas_lines > 0 ? 8.0 * meas_valid_words / meas_lines : 0.0;
    out_rate = meas_steady_cycles > 0 ? real'(meas_steady_samples) / meas_steady_cycles : 0.0;
    lat = meas_latency[0];
    if (lat < 0 || meas_latency[1] != lat || meas_latency[2] != lat || meas_latency_bad != 0)
      fail($sformatf("write latency at the ports differs by sub-band or frame: %0d %0d %0d (%0d changes)",
                     meas_latency[0], meas_latency[1], meas_latency[2], meas_latency_bad));
    else if (lat != LAT)
      fail($sformatf("write latency at the ports is %0d cycles, the specification gives %0d", lat, LAT));
    reg_read(A_ID, ID_VALUE, 32'hFFFF_FFFF);
    note($sformatf("workload: %0d lines, %0d valid words, steady window %0d cycles", meas_lines, meas_valid_words,
                   meas_steady_cycles));
    if (!finished) begin
      $display("FIGURE in_samples_per_cycle %0.4f", in_rate);
      $display("FIGURE out_samples_per_cycle %0.4f", out_rate);
      $display("FIGURE latency_cycles %0d", lat);
      $display("FIGURE sections %0d", bx_rdata[0][7:0]);
    end
  endtask

  function automatic void rotation_clear();
    for (int b = 0; b < 3; b++) begin
      rot_prev_valid[b] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        rot_cross[b][k] = 0.0;
        rot_dot[b][k] = 0.0;
        rot_power[b][k] = 0.0;
        rot_count[b][k] = 0;
      end
    end
  endfunction

  // A tone 10 MHz above a bin centre turns by 2 pi / 14 per sample
  function automatic void check_turn(int b, int tone, string what);
    real turn = $atan2(rot_cross[b][tone], rot_dot[b][tone]);
    real rms = rot_count[b][tone] > 0 ? $sqrt(rot_power[b][tone] / rot_count[b][tone]) : 0.0;
    note($sformatf("%s: sub-band %0d turns %0.4f rad per sample over %0d samples, rms %0.0f", what, b, turn,
                   rot_count[b][tone], rms));
    if (rot_count[b][tone] < 100) fail($sformatf("%s: sub-band %0d gave only %0d valid sample pairs", what, b, rot_count[b][tone]));
    else if (turn < 0.40 || turn > 0.50)
      fail($sformatf("%s: sub-band %0d turns %0.4f rad per sample, expected +%0.4f (+10 MHz)", what, b, turn,
                     2.0 * 3.14159265358979 / 14.0));
  endfunction

  task automatic test_tones();
    start_run();
    rotation_clear();
    rot_tone = 0;
    rot_on = 1'b1;
    run_case("tones");
    rot_on = 1'b0;
    for (int b = 0; b < 3; b++) check_turn(b, 0, "case tones");

    // One tone at a time, with the case's coefficients
    apply_settings(3'b111, 0, 0, 0);
    rot_delay = '{0, 0, 0};
    rotation_clear();
    traffic(TR_TONES);
    syncs_every(256, next_frame_edge(main_edge + 4));
    rot_on = 1'b1;
    for (int l = 0; l < 3; l++) begin
      tone_mhz[0] = 150.0 + 140.0 * l;
      tone_amp[0] = 1800.0;
      tone_phase[0] = 0.7 * l;
      tone_count = 1;
      rot_tone = l + 1;
      wait_main(l == 0 ? 900 : 600);
    end
    rot_tone = 0;
    traffic(TR_IDLE);
    wait_main(600);
    rot_on = 1'b0;
    for (int l = 0; l < 3; l++) begin
      check_turn(l, l + 1, $sformatf("tone %0.0f MHz", 150.0 + 140.0 * l));
      for (int b = 0; b < 3; b++)
        if (b != l && rot_power[b][l + 1] >= rot_power[l][l + 1])
          fail($sformatf("tone %0.0f MHz: sub-band %0d holds more power than sub-band %0d", 150.0 + 140.0 * l, b, l));
    end
  endtask

  task automatic test_gaps();
    int start;
    start_run();
    run_case("gaps");

    // Single words and bursts missing at d = 0 and 255
    start_traffic(3'b111, 0, 255, 17);
    wait_valid(3'b111);
    for (int g = 0; g < 3; g++) begin
      start = main_edge + 40;
      tr_gap_from = start;
      tr_gap_to = start + (g == 0 ? 0 : (g == 1 ? 4 : S + 1));
      note($sformatf("gaps: %0d invalid words from cycle %0d", tr_gap_to - tr_gap_from + 1, tr_gap_from));
      wait_until_edge(start + 10);
      wait_valid(3'b111, 1300);
    end

    // Random single gaps at small delays
    apply_settings(3'b111, 0, 3, 8);
    traffic(TR_RANDOM, 993);
    wait_main(1200);
    traffic(TR_RANDOM);
    wait_valid(3'b111, 1300);
  endtask

  task automatic test_saturation();
    int before_section;
    int before_transform;
    int edges [6] = '{511, 510, 509, -512, -511, -510};
    start_run();
    before_section = clamps_section;
    before_transform = clamps_transform;
    run_case("saturation");
    note($sformatf("saturation: case with %0d section and %0d transform clamps in the model", clamps_section - before_section,
                   clamps_transform - before_transform));
    if (clamps_section == before_section || clamps_transform == before_transform)
      fail("saturation: the case did not reach both clamps in the scoreboard");

    // Coefficients at the ends of the range, with full-scale square data
    traffic(TR_SQUARE);
    syncs_every(256, next_frame_edge(main_edge + 4));
    apply_settings(3'b111, 0, 1, 2);
    wait_valid(3'b111);
    for (int n = 1; n < 8; n++)
      for (int s = 0; s < S; s++) set_a[n][s] = edges[$urandom_range(0, 5)];
    write_shadow(0);
    before_section = clamps_section;
    before_transform = clamps_transform;
    commit_shadow();
    wait_commit_resolved();
    wait_main(400);
    note($sformatf("saturation: %0d section and %0d transform clamps in the model", clamps_section - before_section,
                   clamps_transform - before_transform));
    if (clamps_section == before_section) fail("saturation: the square data did not reach the section clamp");
  endtask

  task automatic test_syncs();
    int frame;
    int released;
    int high_valid;
    start_run();
    forget_flag_clears();
    run_case("syncs");
    check_flags("after case syncs");
    clear_flags(32'h60);
    wait_fab(12);
    check_flags("after clearing both flags");

    // Regular syncs raise no flag
    start_traffic(3'b111, 0, 17, 100);
    wait_valid(3'b111);
    check_flags("regular syncs");

    // A missing sync
    sync_after_next(frame);
    tr_next_sync = frame + 256;
    note($sformatf("syncs: none at cycle %0d", frame));
    wait_until_edge(frame + 60);
    check_flags("missing sync");
    if (status_now[SYNC_MISSED] !== 1'b1) fail("SYNC_MISSED is not set after a missing sync");
    settings_writes(1, A_STATUS, 32'h0);
    wait_fab(12);
    check_flags("after writing zero to STATUS");
    if (status_now[SYNC_MISSED] !== 1'b1) fail("a write of zero to STATUS cleared SYNC_MISSED");
    clear_flags(32'h40);
    wait_fab(12);
    check_flags("after clearing SYNC_MISSED");

    // An early sync realigns
    sync_after_next(frame);
    tr_next_sync = frame - 156;
    note($sformatf("syncs: early at cycle %0d", frame - 156));
    wait_until_edge(frame - 156 + 60);
    check_flags("early sync");
    if (status_now[SYNC_ERROR] !== 1'b1) fail("SYNC_ERROR is not set after an early sync");
    wait_valid(3'b111, 1300);

    // A late sync misses a frame and realigns
    sync_after_next(frame);
    tr_next_sync = frame + 10;
    note($sformatf("syncs: late at cycle %0d", frame + 10));
    wait_until_edge(frame + 70);
    check_flags("late sync");
    if (status_now[SYNC_ERROR] !== 1'b1 || status_now[SYNC_MISSED] !== 1'b1) fail("a late sync did not set both flags");
    clear_flags(32'h20);
    wait_fab(12);
    check_flags("after clearing SYNC_ERROR alone");
    clear_flags(32'h40);
    wait_fab(12);
    check_flags("after clearing SYNC_MISSED");
    wait_valid(3'b111, 1300);

    // Syncs stop: frames go on from the counter
    sync_after_next(frame);
    tr_next_sync = -1;
    note($sformatf("syncs: none from cycle %0d", frame));
    wait_until_edge(frame + 600);
    check_flags("syncs stopped");
    syncs_every(256, next_frame_edge(main_edge + 4));
    clear_flags(32'h60);
    wait_main(300);
    check_flags("syncs back on the frame grid");

    // Hold frame_sync high: every word starts a frame and every marked write after the first realigns the write
    // address, so no sub-band turns valid and SYNC_ERROR is set. Once it falls, the counter runs on from the last
    // sync, its next frame start sets SYNC_MISSED, and valid returns.
    wait_valid(3'b111, 1300);
    frame = main_edge + 3;
    note($sformatf("syncs: frame_sync held high from cycle %0d for 700 cycles", frame));
    syncs_every(1, frame);
    high_valid = 0;
    while (main_edge < frame + 700 && !finished) begin
      @(negedge clk);
      if (main_edge > frame + LAT + 4 && (sb0_valid === 1'b1 || sb1_valid === 1'b1 || sb2_valid === 1'b1)) high_valid++;
    end
    tr_next_sync = -1;
    if (high_valid != 0) fail($sformatf("syncs: a sub-band was valid in %0d cycles while frame_sync was held high", high_valid));
    check_flags("frame_sync held high");
    if (status_now[SYNC_ERROR] !== 1'b1) fail("SYNC_ERROR is not set while frame_sync is held high");
    wait_until_edge(frame + 700 + 256 + 40);
    check_flags("frame_sync low again");
    wait_valid(3'b111, 1300);
    syncs_every(256, next_frame_edge(main_edge + 4));
    clear_flags(32'h60);
    wait_main(300);
    check_flags("syncs back on the frame grid after frame_sync held high");

    // Assert the main reset just after a sync and hold the pin high until the datapath takes words again
    sync_after_next(frame);
    wait (main_edge == frame || finished);
    sync_pin_until = 32'h7FFF_FFFF;
    tr_next_sync = -1;
    #(period_ns * 0.2);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    released = main_edge;
    sync_pin_until = released + 2;
    note($sformatf("syncs: main reset after the sync of cycle %0d with frame_sync high until cycle %0d", frame,
                   sync_pin_until));

    // Let two frame starts pass with no sync, which an unlocked counter does not flag
    wait_until_edge(released + 2 + 256 + 60);
    check_flags("two frames without a sync after the main reset");
    if (status_now[SYNC_MISSED] !== 1'b0 || status_now[SYNC_ERROR] !== 1'b0)
      fail("a frame_sync that the datapath did not take locked the frame counter across the main reset");

    // Send the first sync off the counter's own grid, where it locks the counter without SYNC_ERROR
    frame = main_edge + 40;
    if ((frame - released - 2) % 256 == 0) frame++;
    syncs_every(256, frame);
    wait_until_edge(frame + 60);
    check_flags("first sync after the main reset");
    if (status_now[SYNC_ERROR] !== 1'b0) fail("the first frame_sync after a main reset set SYNC_ERROR");
    wait_until_edge(frame + 256 + 60);
    check_flags("second sync after the main reset");
  endtask

  task automatic test_delays();
    start_run();
    latency_reset(3, 128, 255);
    run_case("workload");
    note($sformatf("delays: case workload, frame_sync to sbk_start %0d, %0d, %0d cycles at d = 3, 128, 255",
                   lat_distance[0], lat_distance[1], lat_distance[2]));
    for (int b = 0; b < 3; b++)
      if (lat_value[b] != LAT || lat_starts[b] == 0)
        fail($sformatf("delays: case workload, sb%0d write latency %0d over %0d starts", b, lat_value[b], lat_starts[b]));
    lat_on = 1'b0;
    start_traffic(3'b111, 0, 255, 1);
    latency_reset(0, 255, 1);
    wait_valid(3'b111, 1400);
    wait_main(560);
    for (int b = 0; b < 3; b++)
      if (lat_starts[b] < 2) fail($sformatf("delays: sb%0d_start seen %0d times", b, lat_starts[b]));
    note($sformatf("delays: frame_sync to sbk_start %0d, %0d, %0d cycles at d = 0, 255, 1", lat_distance[0],
                   lat_distance[1], lat_distance[2]));
    if (lat_distance[1] - lat_distance[0] != 255)
      fail($sformatf("delays: d = 255 and d = 0 differ by %0d cycles at the ports", lat_distance[1] - lat_distance[0]));
    for (int b = 0; b < 3; b++)
      if (lat_value[b] != LAT) fail($sformatf("delays: sb%0d write latency %0d, expected %0d", b, lat_value[b], LAT));
    if (!finished) $display("FIGURE latency_cycles %0d", lat_value[0]);

    // New delays in mid-traffic
    apply_settings(3'b111, 254, 128, 127);
    latency_reset(254, 128, 127);
    wait_settled(1400);
    wait_valid(3'b111, 1400);
    wait_main(560);
    note($sformatf("delays: frame_sync to sbk_start %0d, %0d, %0d cycles at d = 254, 128, 127", lat_distance[0],
                   lat_distance[1], lat_distance[2]));
    for (int b = 0; b < 3; b++)
      if (lat_value[b] != LAT || lat_starts[b] < 2)
        fail($sformatf("delays: sb%0d write latency %0d over %0d starts after the change", b, lat_value[b], lat_starts[b]));
    lat_on = 1'b0;
  endtask


  // Return at a fab_clk falling edge from which bus_go places its first address phase at phase step of five. The
  // phases are successive fab_clk edges after one that lies in the first fifth of a clk period, so steps 0 to 4
  // cover the whole period at any clk period.
  task automatic wait_fab_phase(int step);
    real offset;
    do begin
      @(negedge fab_clk);
      offset = $realtime + 1.5 * fab_period_ns - clk_rise_ns;
      offset -= period_ns * $floor(offset / period_ns);
    end while (offset >= period_ns / 5.0 && !finished);
    repeat (step) @(negedge fab_clk);
  endtask

  task automatic test_commit();
    int busy_len;
    int busy_min;
    int busy_max;
    int rises;
    int m;
    int late;
    int n1;
    int s1;
    int poison;
    int expect_resp;
    int clear_at;
    int old_value;
    int new_value;
    start_run();
    run_case("commit_dc", 1'b1);
    run_case("commit_random", 1'b1);

    // Measure how long COMMIT_BUSY stays high, with the commit write placed at five successive fab_clk phases. The
    // read right after the write must see it, and it must fall once. A main reset first clears the filter state, so
    // that with no input every coefficient set gives the same ports.
    traffic(TR_IDLE);
    main_reset();
    wait_main(8);
    busy_min = 80;
    busy_max = 0;
    for (int step = 0; step < 5; step++) begin
      random_set(0, -512, 511);
      write_shadow(0);
      wait_fab_phase(step);
      sb_commit_start(1'b0);
      bus_clear();
      m = bus_add(A_COMMIT, 1'b1, 32'h1);
      for (int n = 0; n < 80; n++) m = bus_add(A_STATUS, 1'b0);
      bus_go();
      busy_len = -1;
      rises = 0;
      for (int n = 0; n < 80; n++) begin
        if (busy_len < 0 && bx_rdata[n + 1][COMMIT_BUSY] !== 1'b1) busy_len = n;
        else if (busy_len >= 0 && bx_rdata[n + 1][COMMIT_BUSY] === 1'b1 && bx_rdata[n][COMMIT_BUSY] !== 1'b1) rises++;
      end
      if (rises > 0)
        fail($sformatf("COMMIT_BUSY rose again %0d times with no commit (write at phase %0d)", rises, step));
      if (busy_len == 0) fail("the STATUS read in the transfer after a commit write shows COMMIT_BUSY = 0");
      if (busy_len < 0) begin
        fail("COMMIT_BUSY stayed high for 80 reads");
        wait_status(COMMIT_BUSY, 1'b0);
        busy_len = 80;
      end
      note($sformatf("commit: COMMIT_BUSY reads 1 in %0d back-to-back STATUS reads (write at phase %0d)", busy_len,
                     step));
      if (busy_len < busy_min) busy_min = busy_len;
      if (busy_len > busy_max) busy_max = busy_len;
      wait_commit_resolved();
      read_active();
      if (!read_equals_shadow())
        fail($sformatf("ACTIVE differs from the committed shadow bank (write at phase %0d)", step));
    end

    // A shadow write at every offset inside the handshake is refused and changes nothing
    for (int o = 0; o <= busy_max + 3; o++) begin
      n1 = 1 + o % 7;
      s1 = o % S;
      expect_resp = o <= busy_min - 2 ? ERROR : (o >= busy_max + 2 ? OKAY : EITHER);
      random_set(0, -512, 511);
      write_shadow(0);
      poison = coef_value(10'(shadow[n1][s1] ^ 'h155));
      sb_commit_start(1'b0);
      bus_clear();
      m = bus_add(A_COMMIT, 1'b1, 32'h1);
      m = bus_add(coef_addr(A_COEF, n1, s1), 1'b1, 32'(poison) & 32'h3FF, expect_resp, 0, 0, 0, 0, o);
      for (int n = 0; n < busy_max + 6; n++) m = bus_add(A_STATUS, 1'b0);
      bus_go();
      if (!bx_err[1]) shadow[n1][s1] = poison;
      wait_status(COMMIT_BUSY, 1'b0);
      wait_commit_resolved();
      read_active();
      for (int n = 1; n < 8; n++)
        for (int s = 0; s < S; s++)
          if (set_read[n][s] != set_a[n][s])
            fail($sformatf("commit with a shadow write %0d cycles later: ACTIVE[%0d][%0d] reads %0d, committed %0d",
                           o, n, s + 1, set_read[n][s], set_a[n][s]));
      check_shadow();
    end

    // A second commit at every offset inside the handshake is refused and starts nothing. A shadow write two or
    // three transfers behind it must be refused after a second commit that was taken, and between two STATUS reads
    // with COMMIT_BUSY set.
    for (int o = 0; o <= busy_max + 3; o++) begin
      n1 = 1 + o % 7;
      s1 = o % S;
      expect_resp = o <= busy_min - 2 ? ERROR : EITHER;
      random_set(0, -512, 511);
      write_shadow(0);
      poison = coef_value(10'(shadow[n1][s1] ^ 'h2AA));
      sb_commit_start(1'b0);
      bus_clear();
      m = bus_add(A_COMMIT, 1'b1, 32'h1);
      m = bus_add(A_COMMIT, 1'b1, 32'h1, expect_resp, 0, 0, 0, 0, o);
      late = 3 + o % 2;
      for (int n = 2; n < busy_max + 12; n++) begin
        if (n == late) m = bus_add(coef_addr(A_COEF, n1, s1), 1'b1, 32'(poison) & 32'h3FF, EITHER);
        else m = bus_add(A_STATUS, 1'b0);
      end
      bus_go();
      if (!bx_err[late]) shadow[n1][s1] = poison;

      // Judge the second commit by the STATUS reads behind it
      clear_at = -1;
      for (int n = 0; n < busy_max + 10; n++)
        if (clear_at < 0 && n + 2 != late && bx_rdata[n + 2][COMMIT_BUSY] !== 1'b1) clear_at = n;
      if (bx_err[1] && clear_at >= 0 && clear_at + o + 2 > busy_max + 3)
        fail($sformatf("a refused second commit %0d cycles after the first kept COMMIT_BUSY high %0d reads longer",
                       o, clear_at + o + 2 - busy_max));
      if (!bx_err[1] && bx_rdata[2][COMMIT_BUSY] !== 1'b1)
        fail($sformatf("a second commit taken %0d cycles after the first: the next STATUS read shows COMMIT_BUSY = 0", o));

      // Judge the shadow write
      if (!bx_err[1] && !bx_err[late])
        fail($sformatf("second commit taken %0d cycles after the first: a shadow write %0d transfers later is taken",
                       o, late - 1));
      if (!bx_err[late] && bx_rdata[late - 1][COMMIT_BUSY] === 1'b1 && bx_rdata[late + 1][COMMIT_BUSY] === 1'b1)
        fail($sformatf("second commit %0d cycles after the first: a shadow write between two busy STATUS reads is taken",
                       o));

      // The active bank holds the committed set, and the shadow bank what was taken
      wait_status(COMMIT_BUSY, 1'b0);
      wait_commit_resolved();
      read_active();
      for (int n = 1; n < 8; n++)
        for (int s = 0; s < S; s++)
          if (set_read[n][s] != set_a[n][s])
            fail($sformatf("commit with a second commit %0d cycles later: ACTIVE[%0d][%0d] reads %0d, committed %0d",
                           o, n, s + 1, set_read[n][s], set_a[n][s]));
      check_shadow();
    end

    // A commit write with bit 0 clear does nothing
    random_set(0, -512, 511);
    write_shadow(0);
    bus_clear();
    m = bus_add(A_COMMIT, 1'b1, 32'hFFFF_FFFE);
    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 0, 32'h1 << COMMIT_BUSY);
    bus_go();
    wait_fab(30);
    status_read(0, 32'h1 << COMMIT_BUSY);
    read_active();
    if (!read_equals_model()) fail("a commit write with bit 0 clear changed the active bank");

    // ACTIVE read during a commit returns the old or the new value
    n1 = 5;
    s1 = S - 1;
    old_value = coef_old[n1][s1];
    new_value = shadow[n1][s1];
    sb_commit_start(1'b0);
    bus_clear();
    m = bus_add(A_COMMIT, 1'b1, 32'h1);
    m = bus_add(coef_addr(A_ACTIVE, n1, s1), 1'b0, 0, OKAY, 0, 32'hFFFF_FC00, 1, HS_WAITS);
    bus_go();
    if (coef_value(bx_rdata[1][9:0]) != old_value && coef_value(bx_rdata[1][9:0]) != new_value)
      fail($sformatf("ACTIVE read during a commit: %0d, neither old %0d nor new %0d", coef_value(bx_rdata[1][9:0]),
                     old_value, new_value));
    wait_status(COMMIT_BUSY, 1'b0);
    wait_commit_resolved();
    read_active();
    if (!read_equals_shadow()) fail("ACTIVE differs from the committed shadow bank");
    if (status_now[LOAD_PENDING] !== 1'b0) fail("LOAD_PENDING reads 1 in the base revision");

    // The last set at the ports
    traffic(TR_RANDOM);
    syncs_every(256, next_frame_edge(main_edge + 4));
    apply_settings(3'b111, 2, 4, 6);
    wait_valid(3'b111);
    wait_main(200);
  endtask

  task automatic register_map();
    int m;
    int unmapped [12] = '{'h0024, 'h0028, 'h0040, 'h0080, 'h00FC, 'h0170, 'h01FC, 'h0270, 'h02FC, 'h0300, 'h1000, 'h1FFC};
    bit [31:0] value;

    // ID, with the low address bits and the size ignored
    bus_clear();
    m = bus_add(A_ID, 1'b0, 0, OKAY, ID_VALUE, 32'hFFFF_FFFF);
    m = bus_add(A_ID + 1, 1'b0, 0, OKAY, ID_VALUE, 32'hFFFF_FFFF);
    bx_size[m] = 3'd0;
    m = bus_add(A_ID + 2, 1'b0, 0, OKAY, ID_VALUE, 32'hFFFF_FFFF);
    bx_size[m] = 3'd1;
    m = bus_add(A_ID + 3, 1'b0, 0, OKAY, ID_VALUE, 32'hFFFF_FFFF);
    m = bus_add(A_ID, 1'b1, 32'h1234_5678, EITHER);
    m = bus_add(A_ID, 1'b0, 0, OKAY, ID_VALUE, 32'hFFFF_FFFF);
    bus_go();

    // Unmapped addresses read zero and ignore writes
    bus_clear();
    foreach (unmapped[n]) begin
      m = bus_add(unmapped[n], 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF);
      m = bus_add(unmapped[n], 1'b1, $urandom(), OKAY);
      m = bus_add(unmapped[n], 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF);
    end
    for (int n = 1; n < 8 && S < 4; n++) begin
      m = bus_add(coef_addr(A_COEF, n, 3), 1'b1, $urandom(), OKAY);
      m = bus_add(coef_addr(A_COEF, n, 3), 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF);
      m = bus_add(coef_addr(A_ACTIVE, n, 3), 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 0, HS_WAITS);
    end
    bus_go();

    // Held settings read back their own bits
    value = $urandom();
    settings_writes(2, A_CTRL, value, A_DELAY, ~value);
    bus_clear();
    m = bus_add(A_CTRL, 1'b0, 0, OKAY, value, 32'h7);
    m = bus_add(A_DELAY, 1'b0, 0, OKAY, ~value, 32'hFF_FFFF);
    bus_go();

    // Write-only registers read zero
    settings_writes(1, A_CAPTURE, 32'hFFFF_FFFE);
    bus_clear();
    m = bus_add(A_CAPTURE, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF);
    m = bus_add(A_COMMIT, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF);
    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 0, 32'h9F);
    bus_go();

    // Self-test registers: zero after reset, a start write with bit 0 clear starts nothing, and the read-only
    // result registers ignore writes
    bus_clear();
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF);
    m = bus_add(A_MBIST_FAIL, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, HS_WAITS);
    m = bus_add(A_MBIST_FIRST, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, HS_WAITS);
    m = bus_add(A_MBIST, 1'b1, 32'hFFFF_FFFE);
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF);
    m = bus_add(A_MBIST_FAIL, 1'b1, 32'hFFFF_FFFF);
    m = bus_add(A_MBIST_FIRST, 1'b1, 32'hFFFF_FFFF);
    m = bus_add(A_MBIST + 1, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF);
    m = bus_add(A_MBIST_FAIL + 2, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, HS_WAITS);
    m = bus_add(A_MBIST_FIRST + 3, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, HS_WAITS);
    bus_go();
    wait_main(40);
    reg_read(A_MBIST, 0, 32'hFFFF_FFFF);

    // Shadow bank: every coefficient, with noise above bit 9
    random_set(0, -512, 511);
    write_shadow(0);
    check_shadow();

    // A read right behind a write to the same register returns the new value
    value = $urandom();
    bus_clear();
    m = bus_add(coef_addr(A_COEF, 3, 1), 1'b1, value);
    m = bus_add(coef_addr(A_COEF, 3, 1), 1'b0, 0, OKAY, value & 32'h3FF, 32'hFFFF_FFFF);
    m = bus_add(A_CTRL, 1'b1, value);
    m = bus_add(A_CTRL, 1'b0, 0, OKAY, value, 32'h7);
    m = bus_add(A_DELAY, 1'b1, ~value, OKAY, 0, 0, 1, HS_WAITS);
    m = bus_add(A_DELAY, 1'b0, 0, OKAY, ~value, 32'hFF_FFFF);
    bus_go();
    shadow[3][1] = coef_value(value[9:0]);
    wait_status(SETTINGS_BUSY, 1'b0);
  endtask

  // Transfers placed while another slave holds hready low are taken once
  task automatic other_slave();
    int m;
    bus_clear();
    m = bus_add(A_ID, 1'b0);
    bx_other[m] = 3;
    m = bus_add(coef_addr(A_COEF, 2, 0), 1'b1, 32'h0AB);
    m = bus_add(A_ID, 1'b1, 32'h0);
    bx_other[m] = 2;
    m = bus_add(coef_addr(A_COEF, 2, 0), 1'b0, 0, OKAY, 32'h0AB, 32'hFFFF_FFFF);
    m = bus_add(A_ID, 1'b1, 32'h0);
    bx_other[m] = 4;
    bus_go();
    shadow[2][0] = 'h0AB;
    sb_commit_start(1'b0);
    bus_clear();
    m = bus_add(A_ID, 1'b1, 32'h0);
    bx_other[m] = 3;
    m = bus_add(A_COMMIT, 1'b1, 32'h1);
    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h1, 32'h1);
    bus_go();
    wait_status(COMMIT_BUSY, 1'b0);
    wait_commit_resolved();
    read_active();
    if (!read_equals_shadow()) fail("commit placed during another slave's wait states: ACTIVE differs");
  endtask

  task automatic test_settings();
    start_run();
    run_case(cross_case);
    traffic(TR_IDLE);
    main_reset();
    wait_main(8);
    register_map();
    other_slave();

    start_traffic(3'b111, 5, 9, 13);
    wait_valid(3'b111);
    wait_settled();

    // Enable off and on again, back to back: valid must drop, then return
    note("settings: CTRL 0 then 7, back to back");
    settings_writes(2, A_CTRL, 32'h0, A_CTRL, 32'h7);
    wait_settled();
    wait_valid(3'b111);

    // Delays 0x7F then 0x80, back to back
    note("settings: DELAY 0x7F7F7F then 0x808080, back to back");
    settings_writes(2, A_DELAY, 32'h7F7F7F, A_DELAY, 32'h808080);
    wait_settled(1400);
    wait_valid(3'b111, 1400);

    // Every settings register, back to back
    note("settings: CTRL, DELAY, CAPTURE and STATUS back to back");
    settings_writes(4, A_CTRL, 32'h6, A_DELAY, 32'h030201, A_CAPTURE, 32'h0, A_STATUS, 32'h0);
    wait_settled();
    wait_valid(3'b110);

    // The same value again changes nothing; one delay alone moves one sub-band
    note("settings: CTRL written with its own value, then d1 alone");
    settings_writes(1, A_CTRL, 32'h6);
    wait_main(300);
    settings_writes(1, A_DELAY, 32'h032101);
    wait_settled();
    settings_writes(2, A_CTRL, 32'h7, A_CTRL, 32'h5);
    wait_settled();
    wait_valid(3'b101);
    wait_main(100);
    reg_read(A_CTRL, 32'h5, 32'h7);
    reg_read(A_DELAY, 32'h032101, 32'hFF_FFFF);
  endtask

  task automatic test_main_reset();
    int m;
    int first_ok;
    start_run();
    run_case(cross_case);
    start_traffic(3'b111, 40, 40, 40);
    wait_valid(3'b111, 1300);
    random_set(1, -512, 511);
    write_shadow(1);

    // Main reset alone, in mid-traffic, asserted while the ports show a frame start: the outputs clear at once
    note("main_reset: asserted in mid-traffic");
    while (sb0_start !== 1'b1 && !finished) @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b0;
    #1.0;
    if (ports !== '0) fail({"ports 1 ns after the main reset is asserted:", port_diff('0, ports)});
    wait_status(MAIN_RESET, 1'b1, 20);
    bus_clear();
    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h80, 32'h80);
    m = bus_add(A_COMMIT, 1'b1, 32'h1, ERROR);
    m = bus_add(A_CTRL, 1'b1, 32'h0, ERROR);
    m = bus_add(A_DELAY, 1'b1, 32'h0, ERROR);
    m = bus_add(A_CAPTURE, 1'b1, 32'h1, ERROR);
    m = bus_add(A_STATUS, 1'b1, 32'h60, ERROR);
    m = bus_add(coef_addr(A_ACTIVE, 2, 0), 1'b0, 0, ERROR, 0, 0, 0, HS_WAITS);
    m = bus_add(A_SNAP + 32 * 5 + 4, 1'b0, 0, ERROR, 0, 0, 0, HS_WAITS);
    m = bus_add(A_MBIST, 1'b1, 32'h1, ERROR);
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 0, 32'h7);
    m = bus_add(A_ID, 1'b0, 0, OKAY, ID_VALUE, 32'hFFFF_FFFF);
    m = bus_add(A_CTRL, 1'b0, 0, OKAY, 32'(held_ctrl), 32'h7);
    m = bus_add(A_DELAY, 1'b0, 0, OKAY, 32'(held_delay), 32'hFF_FFFF);
    m = bus_add(coef_addr(A_COEF, 4, 0), 1'b1, 32'(shadow[4][0]) & 32'h3FF);
    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h80, 32'h85);
    bus_go();
    check_shadow();
    wait_main(20);

    // Release, with an access in every transfer after it as MAIN_RESET shows it
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    bus_clear();
    for (int n = 0; n < 16; n++) begin
      m = bus_add(A_STATUS, 1'b0);
      m = bus_add(coef_addr(A_ACTIVE, 1 + n % 7, 0), 1'b0, 0, EITHER, 0, 32'hFFFF_FFFF, 0, HS_WAITS);
    end
    m = bus_add(A_STATUS, 1'b0);
    bus_go();
    first_ok = -1;
    for (int n = 0; n < 16; n++) begin
      logic before_bit = bx_rdata[2 * n][MAIN_RESET];
      logic after_bit = bx_rdata[2 * n + 2][MAIN_RESET];
      if (before_bit === 1'b0 && after_bit === 1'b1) fail("MAIN_RESET rose again after the reset ended");
      if (before_bit === 1'b0 && bx_err[2 * n + 1])
        fail($sformatf("ACTIVE read right after STATUS showed MAIN_RESET = 0: ERROR response (transfer %0d)", 2 * n + 1));
      if (before_bit === 1'b1 && after_bit === 1'b1 && !bx_err[2 * n + 1])
        fail($sformatf("ACTIVE read while MAIN_RESET reads 1: OKAY response (transfer %0d)", 2 * n + 1));
      if (first_ok < 0 && before_bit === 1'b0) first_ok = n;
    end
    note($sformatf("main_reset: MAIN_RESET read 0 first in STATUS read %0d after the release", first_ok));
    if (first_ok < 0) wait_status(MAIN_RESET, 1'b0);

    // After the reset: active bank zero, status clear, held settings kept but not applied
    status_read(0, 32'hFF);
    read_active();
    if (!read_is_zero()) fail("ACTIVE is not zero after the main reset");
    check_shadow();
    reg_read(A_CTRL, 32'(held_ctrl), 32'h7);
    wait_main(700);

    // Writing one held setting again applies all of them
    settings_writes(1, A_DELAY, 32'(held_delay));
    wait_valid(3'b111, 600, 1'b1);
    if (!all_valid())
      fail("after a main reset, a DELAY write alone did not apply the held enables; the settings handshake carries every held setting");
    apply_settings(3'b111, 3, 40, 200);
    wait_valid(3'b111, 1300);

    // Main reset during a commit handshake: COMMIT_BUSY clears, the active bank stays zero
    note("main_reset: during a commit");
    random_set(0, -512, 511);
    write_shadow(0);
    sb_commit_start(1'b1);
    bus_clear();
    m = bus_add(A_COMMIT, 1'b1, 32'h1);
    bus_go();
    #2.0;
    rst_n = 1'b0;
    wait_status(COMMIT_BUSY, 1'b0, 40);
    main_release();
    read_active();
    if (!read_is_zero()) fail("ACTIVE is not zero after a main reset during a commit");
    check_shadow();

    // Main reset while a settings write waits for the handshake of the one before
    note("main_reset: during a settings handshake");
    fork
      begin
        bus_clear();
        m = bus_add(A_CTRL, 1'b1, 32'h5);
        m = bus_add(A_DELAY, 1'b1, 32'h0A0B0C, ERROR, 0, 0, 0, HS_WAITS);
        bus_go();
      end
      begin
        wait (bx_done[0]);
        wait_fab(1);
        #2.0;
        rst_n = 1'b0;
      end
    join
    main_release();
    reg_read(A_CTRL, 32'h5, 32'h7);
    reg_read(A_DELAY, 32'(held_delay), 32'hFF_FFFF);

    // Main reset while a readout waits
    note("main_reset: during ACTIVE and SNAPSHOT reads");
    fork
      reg_read(coef_addr(A_ACTIVE, 3, 0), 0, 0, ERROR, 0, HS_WAITS);
      begin
        wait_fab(2);
        #2.0;
        rst_n = 1'b0;
      end
    join
    main_release();
    fork
      reg_read(A_SNAP + 32 * 200 + 12, 0, 0, ERROR, 0, HS_WAITS);
      begin
        wait_fab(2);
        #2.0;
        rst_n = 1'b0;
      end
    join
    main_release();

    // Back to work
    reapply_settings(3'b111, 3, 40, 200);
    wait_valid(3'b111, 1300);
    wait_main(100);

    // Test mode bypasses both reset synchronizers
    note("main_reset: resets in test mode");
    test_mode = 1'b1;
    main_reset(4);
    fab_reset(2);
    wait_fab(6);
    reg_read(A_ID, ID_VALUE, 32'hFFFF_FFFF);
    status_read(0, 32'hFF);
    test_mode = 1'b0;
    reapply_settings(3'b011, 1, 2, 3);
    wait_valid(3'b011, 1300);
    wait_main(50);
  endtask

  // Start a read and assert the main reset while it waits, offset clk edges after its address phase. The caller
  // releases the reset. Outcome: 0 ERROR, 1 OKAY with the true value, 2 other.
  task automatic read_cut_by_reset(int address, bit [31:0] truth, int offset, output int outcome);
    int m;
    string what;
    bus_clear();
    m = bus_add(address, 1'b0, 0, offset <= 1 ? ERROR : EITHER, 0, 0, 0, HS_WAITS);
    fork
      bus_go();
      begin
        wait (bx_accept[0] >= 0 || finished);
        @(posedge fab_clk);
        if (offset == 0) #0.1;
        else begin
          repeat (offset) @(posedge clk);
          #(period_ns * 0.2);
        end
        rst_n = 1'b0;
      end
    join
    what = $sformatf("%s with the main reset %0d clk edges after its address phase", describe(0), offset);
    if (bx_err[0]) outcome = 0;
    else if (bx_rdata[0] === truth) outcome = 1;
    else begin
      outcome = 2;
      fail($sformatf("%s: OKAY with 0x%08h, the register holds 0x%08h", what, bx_rdata[0], truth));
    end
  endtask

  // A read that a main reset meets ends with an error response, or OKAY with the answer it already had
  task automatic test_read_reset();
    int address;
    int branch;
    int section;
    int outcome;
    int counts [3] = '{0, 0, 0};
    bit [31:0] truth;
    start_run();

    // Commit a bank with no zero coefficient, so that zero is never a true answer
    random_set(0, 1, 511);
    write_shadow(0);
    for (int pass = 0; pass < 3; pass++) begin
      note($sformatf("read_reset: pass %0d, the main reset 0 to 13 clk edges after the address phase", pass + 1));
      for (int offset = 0; offset < 14; offset++) begin
        commit_shadow();
        wait_commit_resolved();

        // Mostly ACTIVE, with the self-test result registers now and then
        branch = 1 + (offset + pass) % 7;
        section = (offset + 2 * pass) % S;
        if (offset % 7 == 6) begin
          address = pass % 2 == 0 ? A_MBIST_FAIL : A_MBIST_FIRST;
          truth = 0;
        end else begin
          address = coef_addr(A_ACTIVE, branch, section);
          truth = 32'(shadow[branch][section]) & 32'h3FF;
        end
        read_cut_by_reset(address, truth, offset, outcome);
        counts[outcome]++;

        // Release once STATUS shows the reset, so that the next read is sure to follow it
        wait_status(MAIN_RESET, 1'b1, 20);
        @(negedge clk);
        #0.5;
        rst_n = 1'b1;

        // After the reset the bank is zero, and a new read gets its own answer
        wait_status(MAIN_RESET, 1'b0, 40);
        reg_read(address, 0, 32'hFFFF_FFFF, OKAY, 1, HS_WAITS);
      end
    end
    note($sformatf("read_reset: %0d reads ended with ERROR, %0d OKAY with the true value, %0d OKAY with other data",
                   counts[0], counts[1], counts[2]));
  endtask

  // Requests placed around a short main reset
  localparam int SHORT_READ = 0;
  localparam int SHORT_COMMIT = 1;
  localparam int SHORT_SETTINGS = 2;

  int short_counts [3][3];
  int snap_address [3];
  bit [31:0] snap_truth [3];

  // Run the listed transfers with a main reset of length clk cycles or a little more, asserted phase ns after a
  // fab_clk edge; the first transfer has its address phase at the edge_index-th fab_clk edge after that edge
  task automatic short_reset_place(int length, real phase, int edge_index);
    @(posedge fab_clk);
    bx_gap[0] = edge_index - 1;
    fork
      bus_go();

      // A settings write that the slave takes may or may not act until STATUS has told, so its window is opened
      // over the STATUS reads behind it
      begin
        wait (bx_done[0] || finished);
        if (bx_write[0] && is_settings(bx_addr[0]) && !bx_err[0] && chg_n > 0) begin
          chg_optional[chg_n - 1] = 1'b1;
          chg_hi[chg_n - 1] = main_edge + 400;
        end
      end

      begin
        #(phase + 0.3);
        rst_n = 1'b0;
        #(length * period_ns);
        @(negedge clk);
        #0.5;
        rst_n = 1'b1;
      end
    join
  endtask

  // Let the reset pass as the fabric sees it before the next try
  task automatic short_reset_settle();
    wait_main(30);
    wait_status(MAIN_RESET, 1'b0, 40);
  endtask

  // Reads of two snapshot words and of ACTIVE, four rounds, placed against the reset. Each must end with ERROR or
  // OKAY with its own value. ACTIVE is zero after the reset, and the main domain's last answer before it is a third
  // snapshot word.
  task automatic short_read(int length, real phase, int edge_index, string where);
    int m;
    int refused = 0;
    bit [31:0] truth;
    reg_read(snap_address[2], snap_truth[2], 32'hFFFF_FFFF, OKAY, 1, HS_WAITS);
    bus_clear();
    for (int round = 0; round < 4; round++) begin
      m = bus_add(snap_address[0], 1'b0, 0, EITHER, 0, 0, 0, HS_WAITS);
      m = bus_add(snap_address[1], 1'b0, 0, EITHER, 0, 0, 0, HS_WAITS);
      m = bus_add(coef_addr(A_ACTIVE, 1 + round, round % S), 1'b0, 0, EITHER, 0, 0, 0, HS_WAITS);
      m = bus_add(A_STATUS, 1'b0);
    end
    short_reset_place(length, phase, edge_index);
    for (int n = 0; n < bx_n; n++) begin
      if (n % 4 == 3) continue;
      truth = n % 4 == 2 ? 32'h0 : snap_truth[n % 4];
      if (bx_err[n]) refused++;
      else if (bx_rdata[n] !== truth)
        fail($sformatf("short_reset, %s: %s (transfer %0d) OKAY with 0x%08h, the register holds 0x%08h", where,
                       describe(n), n, bx_rdata[n], truth));
    end
    short_counts[SHORT_READ][0] += refused;
    short_counts[SHORT_READ][1] += 12 - refused;
    short_reset_settle();
  endtask

  // A commit whose STATUS reads show COMMIT_BUSY fall with MAIN_RESET set was dropped, so the bank is zero after
  // the reset; one that fell with MAIN_RESET clear was taken, so the bank holds the shadow bank
  task automatic short_commit(int length, real phase, int edge_index, string where);
    int m;
    int clear_at = -1;
    int outcome;
    bus_clear();
    m = bus_add(A_COMMIT, 1'b1, 32'h1, EITHER);
    for (int n = 0; n < 24; n++) m = bus_add(A_STATUS, 1'b0);
    short_reset_place(length, phase, edge_index);
    for (int n = 1; n < bx_n && clear_at < 0; n++)
      if (bx_rdata[n][COMMIT_BUSY] === 1'b0) clear_at = n;
    if (bx_err[0]) outcome = 0;
    else if (clear_at >= 0) outcome = bx_rdata[clear_at][MAIN_RESET] === 1'b1 ? 1 : 2;
    else begin
      wait_status(COMMIT_BUSY, 1'b0);
      outcome = status_now[MAIN_RESET] === 1'b1 ? 1 : 2;
    end
    short_counts[SHORT_COMMIT][outcome]++;
    short_reset_settle();

    // Read three coefficients of the bank, the first, one in the middle and the last
    bus_clear();
    m = bus_add(coef_addr(A_ACTIVE, 1, 0), 1'b0, 0, OKAY, 0, 0, 1, HS_WAITS);
    m = bus_add(coef_addr(A_ACTIVE, 4, 1 % S), 1'b0, 0, OKAY, 0, 0, 1, HS_WAITS);
    m = bus_add(coef_addr(A_ACTIVE, 7, S - 1), 1'b0, 0, OKAY, 0, 0, 1, HS_WAITS);
    bus_go();
    if (outcome == 2 && (bx_rdata[0] !== (32'(shadow[1][0]) & 32'h3FF)
        || bx_rdata[1] !== (32'(shadow[4][1 % S]) & 32'h3FF) || bx_rdata[2] !== (32'(shadow[7][S - 1]) & 32'h3FF)))
      fail($sformatf("short_reset, %s: COMMIT_BUSY fell with MAIN_RESET clear, yet ACTIVE is not the committed bank",
                     where));
    if (outcome < 2 && (bx_rdata[0] !== 0 || bx_rdata[1] !== 0 || bx_rdata[2] !== 0))
      fail($sformatf("short_reset, %s: the commit %s, yet ACTIVE is not zero after the reset", where,
                     outcome == 0 ? "was refused" : "ended with MAIN_RESET set"));
  endtask

  // A CTRL write judged as the commit is: dropped, the sub-bands stay off; taken, they turn valid. Either way CTRL
  // reads back the value of the last write that was answered OKAY.
  task automatic short_settings(int length, real phase, int edge_index, bit [2:0] enables, string where);
    int m;
    int clear_at = -1;
    int outcome;
    int change = -1;
    int clear_end = -1;
    bit shown = 1'b0;
    bus_clear();
    m = bus_add(A_CTRL, 1'b1, 32'(enables), EITHER, 0, 0, 0, HS_WAITS);
    for (int n = 0; n < 24; n++) m = bus_add(A_STATUS, 1'b0);
    short_reset_place(length, phase, edge_index);

    // Let the scoreboard take or drop the change as STATUS says
    if (!bx_err[0]) begin
      change = chg_n - 1;
      for (int n = 1; n < bx_n && clear_at < 0; n++)
        if (bx_rdata[n][SETTINGS_BUSY] === 1'b0) clear_at = n;
    end
    if (bx_err[0]) outcome = 0;
    else if (clear_at >= 0) begin
      outcome = bx_rdata[clear_at][MAIN_RESET] === 1'b1 ? 1 : 2;
      clear_end = bx_end[clear_at];
    end else begin
      wait_status(SETTINGS_BUSY, 1'b0);
      outcome = status_now[MAIN_RESET] === 1'b1 ? 1 : 2;
      clear_end = main_edge;
    end
    if (change >= 0 && outcome == 1) begin
      chg_optional[change] = 1'b1;
      chg_lo[change] = 32'h7FFF_FFFF;
      for (int n = 0; n < NS; n++)
        if (st_alive[n] && st_j[n] >= change) begin
          st_alive[n] = 1'b0;
          st_count--;
        end
      if (st_count == 0) fail($sformatf("short_reset, %s: the dropped CTRL write had already been applied", where));
    end
    if (change >= 0 && outcome == 2 && chg_hi[change] > clear_end) chg_hi[change] = clear_end;
    short_counts[SHORT_SETTINGS][outcome]++;

    // Follow the ports
    if (outcome == 2) wait_valid(enables, 1300);
    else
      for (int n = 0; n < 700 && !shown; n++) begin
        @(negedge clk);
        shown = sb0_valid === 1'b1 || sb1_valid === 1'b1 || sb2_valid === 1'b1;
      end
    if (shown) fail($sformatf("short_reset, %s: the CTRL write %s, yet a sub-band turned valid", where,
                              outcome == 0 ? "was refused" : "ended with MAIN_RESET set"));
    short_reset_settle();
    reg_read(A_CTRL, 32'(held_ctrl), 32'h7);
  endtask

  task automatic test_short_reset();
    real phases [4] = '{0.0, 5.0, 10.0, 15.0};
    string where;
    start_run();
    foreach (short_counts[kind, outcome]) short_counts[kind][outcome] = 0;

    // Held settings are undefined after power-up, and every settings write carries them all
    settings_writes(2, A_CTRL, 32'h0, A_DELAY, 32'h0);

    // Capture a frame of random words, whose entries the reads below return
    traffic(TR_RANDOM);
    syncs_every(256, next_frame_edge(main_edge + 4));
    wait_main(300);
    arm_capture();
    wait (snap_complete || finished);
    wait_status(CAPTURE_DONE, 1'b1, 30);
    for (int k = 0; k < 3; k++) begin
      snap_address[k] = A_SNAP + 32 * (40 + 50 * k) + 4 * k;
      snap_truth[k] = snap_word[40 + 50 * k][32 * k +: 32];
    end
    if (snap_truth[0] == snap_truth[1] || snap_truth[0] == 0 || snap_truth[1] == 0 || snap_truth[2] == snap_truth[0]
        || snap_truth[2] == snap_truth[1])
      fail("bench: the chosen snapshot words are not distinct and nonzero");

    // Write a bank with no zero coefficient to commit
    random_set(0, 1, 511);
    write_shadow(0);

    // Sweep the reset's length, its phase against fab_clk and the edge of the first transfer
    foreach (phases[p])
      for (int length = 2; length <= 5; length++) begin
        note($sformatf("short_reset: resets of %0d clk cycles, %0.0f ns after a fab_clk edge", length, phases[p]));
        for (int edge_index = 1; edge_index <= 5; edge_index++) begin
          where = $sformatf("reset of %0d cycles %0.0f ns after a fab_clk edge, transfer at edge %0d", length,
                            phases[p], edge_index);
          short_read(length, phases[p], edge_index, where);
          short_commit(length, phases[p], edge_index, where);
        end
      end

    // Settings need the ports to show them, so they take two phases only
    for (int p = 0; p < 4; p += 2)
      for (int length = 2; length <= 5; length++) begin
        note($sformatf("short_reset: CTRL writes, resets of %0d clk cycles, %0.0f ns after a fab_clk edge", length,
                       phases[p]));
        for (int edge_index = 1; edge_index <= 4; edge_index++) begin
          where = $sformatf("reset of %0d cycles %0.0f ns after a fab_clk edge, CTRL write at edge %0d", length,
                            phases[p], edge_index);
          short_settings(length, phases[p], edge_index, edge_index % 2 == 1 ? 3'b111 : 3'b011, where);
        end
      end

    note($sformatf("short_reset: reads: %0d ERROR, %0d OKAY", short_counts[SHORT_READ][0], short_counts[SHORT_READ][1]));
    note($sformatf("short_reset: commits: %0d refused, %0d dropped with MAIN_RESET, %0d taken",
                   short_counts[SHORT_COMMIT][0], short_counts[SHORT_COMMIT][1], short_counts[SHORT_COMMIT][2]));
    note($sformatf("short_reset: CTRL writes: %0d refused, %0d dropped with MAIN_RESET, %0d taken",
                   short_counts[SHORT_SETTINGS][0], short_counts[SHORT_SETTINGS][1], short_counts[SHORT_SETTINGS][2]));
  endtask

  task automatic do_main_release();
    wait_main(6);
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    do_wait_status(MAIN_RESET, 1'b0, 20);
    reg_read(A_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // The first transfer after the fabric reset ends: the reset synchronizer releases at the second edge
  task automatic do_first_after_fab_reset();
    int m;
    bus_clear();
    m = bus_add(A_ID, 1'b0, 0, OKAY, ID_VALUE, 32'hFFFF_FFFF, 0, 0, 1);
    m = bus_add(A_CTRL, 1'b0, 0, OKAY, 32'(held_ctrl), 32'h7);
    m = bus_add(A_DELAY, 1'b0, 0, OKAY, 32'(held_delay), 32'hFF_FFFF);
    bus_go();
  endtask

  // Transfers placed at the release of the fabric reset
  localparam int AT_SETTINGS = 0;
  localparam int AT_ID = 1;
  localparam int AT_CTRL = 2;
  localparam int AT_COEF = 3;
  localparam int AT_COMMIT = 4;
  localparam int AT_KINDS = 5;

  // Reset the fabric side and place one transfer at the given edge after fab_rst_n rises. At the first and second
  // edges the slave is still in its own reset, so a transfer placed there must wait and then get what it would get
  // at the third.
  task automatic release_transfer(int first, bit from_other, int kind);
    int m;
    int n1 = 1 + int'($urandom_range(0, 6));
    int s1 = int'($urandom_range(0, S - 1));
    int before_third = 3 - first;
    bit [31:0] value = $urandom();
    bit [2:0] enables = held_ctrl ^ 3'b001;
    string what;
    string source = from_other ? "another slave" : "this slave";

    case (kind)
      AT_SETTINGS: what = $sformatf("CTRL <= %03b", enables);
      AT_ID: what = "ID read";
      AT_CTRL: what = "CTRL read";
      AT_COEF: what = $sformatf("COEF[%0d][%0d] write", n1, s1 + 1);
      default: what = "commit";
    endcase
    note($sformatf("fab_reset: %s at edge %0d after the release, hready from %s", what, first, source));

    // Write a new shadow bank to commit
    if (kind == AT_COMMIT) begin
      random_set(first % 2, -512, 511);
      write_shadow(first % 2);
    end

    // End the other slave's data phase at the chosen edge. No transfer can have started before the first edge, so
    // there the other slave drives hready high with no data phase behind it.
    bus_clear();
    if (from_other && first >= 2) begin
      m = bus_add(A_ID, 1'b0);
      bx_other[m] = first - 2;
    end

    // Add the transfer and a read that shows its effect
    case (kind)
      AT_SETTINGS: begin
        m = bus_add(A_CTRL, 1'b1, {value[31:3], enables}, OKAY, 0, 0, before_third + 2, before_third + 2);
        m = bus_add(A_CTRL, 1'b0, 0, OKAY, 32'(enables), 32'h7);
      end
      AT_ID: m = bus_add(A_ID, 1'b0, 0, OKAY, ID_VALUE, 32'hFFFF_FFFF, before_third, before_third);
      AT_CTRL: m = bus_add(A_CTRL, 1'b0, 0, OKAY, 32'(held_ctrl), 32'h7, before_third, before_third);
      AT_COEF: begin
        m = bus_add(coef_addr(A_COEF, n1, s1), 1'b1, value, OKAY, 0, 0, before_third, before_third);
        m = bus_add(coef_addr(A_COEF, n1, s1), 1'b0, 0, OKAY, value & 32'h3FF, 32'hFFFF_FFFF);
      end
      default: begin
        m = bus_add(A_COMMIT, 1'b1, 32'h1, OKAY, 0, 0, before_third + 2, before_third + 2);
        m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h1 << COMMIT_BUSY, 32'h1 << COMMIT_BUSY);
      end
    endcase
    if (!from_other) bx_gap[0] = first - 1;

    // Reset, and start the sequence at the release. The scoreboard starts a commit at the falling edge before the
    // third edge, where it would start with its address phase at the third edge.
    @(posedge fab_clk);
    #3.0;
    fab_rst_n = 1'b0;
    bus_at_release = 1'b1;
    bus_release_other = from_other && first == 1;
    fork
      begin
        repeat (3) begin
          @(negedge fab_clk);
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("during the fabric reset: hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));
        end
        #0.5;
        fab_rst_n = 1'b1;
      end
      bus_go();
      if (kind == AT_COMMIT) begin
        wait (fab_rst_n === 1'b1);
        wait_fab(2);
        sb_commit_start(1'b0);
      end
    join

    // Check the effect
    case (kind)
      AT_SETTINGS: begin
        wait_status(SETTINGS_BUSY, 1'b0);
        wait_settled(1300);
        if (held_ctrl == 3'b111) wait_valid(3'b111, 1300);
      end
      AT_COEF: begin
        if (!bx_err[bx_n - 2]) shadow[n1][s1] = coef_value(value[9:0]);
        check_shadow();
      end
      AT_COMMIT: begin
        wait_status(COMMIT_BUSY, 1'b0);
        wait_commit_resolved();
        read_active();
        if (!read_equals_shadow())
          fail($sformatf("commit at edge %0d after the release: ACTIVE differs from the shadow bank", first));
        if (commit_outcome != 2) fail($sformatf("commit at edge %0d after the release: the ports kept the old set", first));
      end
      default: ;
    endcase
  endtask

  task automatic test_fab_reset();
    int m;
    int outcome;
    int old_count = 0;
    int new_count = 0;
    start_run();
    run_case(cross_case);
    start_traffic(3'b111, 5, 60, 130);
    wait_valid(3'b111, 1300);

    // Fabric reset alone in mid-traffic: the outputs go on
    note("fab_reset: asserted in mid-traffic");
    fab_reset(3);
    first_after_fab_reset();
    check_shadow();
    wait_main(300);

    // During a settings handshake: the change lands or not, the held value stays
    note("fab_reset: during a settings handshake");
    bus_clear();
    m = bus_add(A_CTRL, 1'b1, 32'h5);
    bus_go();
    fab_reset(3);
    sb_settings_uncertain(60);
    first_after_fab_reset();
    wait_main(100);
    apply_settings(3'b111, 5, 60, 130);
    wait_settled(1300);
    wait_valid(3'b111, 1300);

    // During an ACTIVE read
    note("fab_reset: during an ACTIVE read");
    fork
      reg_read(coef_addr(A_ACTIVE, 6, 0), 0, 0, EITHER, 0, HS_WAITS);
      begin
        wait_fab(2);
        fab_reset(3);
      end
    join
    first_after_fab_reset();
    read_active();
    if (!read_equals_model()) fail("ACTIVE after a fabric reset during a read differs from the active set");

    // Fabric reset 0 to 25 ns after a commit write: the active bank is all old or all new
    for (int step = 0; step <= 25; step++) begin
      random_set(step % 2, -512, 511);
      write_shadow(step % 2);
      sb_commit_start(1'b1);
      bus_clear();
      m = bus_add(A_COMMIT, 1'b1, 32'h1);
      bus_go();
      #(fab_period_ns / 2.0 + step);
      fab_rst_n = 1'b0;
      wait_fab(2);
      #0.5;
      fab_rst_n = 1'b1;
      bus_clear();
      m = bus_add(A_STATUS, 1'b0, 0, OKAY, 0, 0, 0, 0, 1);
      bus_go();
      wait_status(COMMIT_BUSY, 1'b0);
      read_active();
      outcome = read_equals_shadow() ? 2 : (read_equals_model() ? 1 : 0);
      if (outcome == 0) fail($sformatf("fabric reset %0d ns after a commit: ACTIVE is neither all old nor all new", step));
      wait_commit_resolved();
      if (outcome != 0 && commit_outcome != outcome)
        fail($sformatf("fabric reset %0d ns after a commit: ACTIVE shows the %s set, the ports the %s set", step,
                       outcome == 2 ? "new" : "old", commit_outcome == 2 ? "new" : "old"));
      if (outcome == 2) new_count++;
      else old_count++;
      reg_read(coef_addr(A_ACTIVE, 7, S - 1), 32'(set_read[7][S - 1]) & 32'h3FF, 32'hFFFF_FFFF, OKAY, 1, HS_WAITS);
      check_shadow();
    end
    note($sformatf("fab_reset: over 26 steps the commit landed %0d times and was dropped %0d times", new_count, old_count));

    // Place each kind of transfer at the first three edges after the release
    for (int first = 1; first <= 3; first++)
      for (int source = 0; source < 2; source++)
        for (int kind = 0; kind < AT_KINDS; kind++) release_transfer(first, source == 1, kind);
  endtask

  // Arm the capture so that its handshake ends well before the next frame start
  task automatic do_arm_capture();
    int frame = next_frame_edge(main_edge + 2);
    int j;
    if (frame - main_edge < 120) begin
      wait_until_edge(frame + 2);
      frame = next_frame_edge(main_edge + 2);
    end
    do_settings_writes(1, A_CAPTURE, 32'h1);
    j = chg_n - 1;
    if (chg_hi[j] >= frame - 1) fail("bench: the arming handshake reached the frame start");
    snap_start = frame;
    snap_complete = 1'b0;
    note($sformatf("snapshot: armed, capture from cycle %0d", frame));
  endtask

  // Scoreboard words and samples around an arming whose start edge the bench learns only from the readout
  localparam int EARLY = 112;
  bit [95:0] early_word [EARLY];
  bit [31:0] early_sample [EARLY][3];

  task automatic do_read_snapshot(int first, int last, bit all_words);
    int m;
    bus_clear();
    for (int i = first; i <= last; i++)
      for (int w = 0; w < 8; w++) begin
        bit [31:0] value;
        if (w >= 6 && !all_words && i % 32 != 0) continue;
        value = w < 3 ? snap_word[i][32 * w +: 32] : (w < 6 ? snap_sample[i][w - 3] : 32'h0);
        m = bus_add(A_SNAP + 32 * i + 4 * w, 1'b0, 0, OKAY, value, 32'hFFFF_FFFF, 1, HS_WAITS);
      end
    bus_go();
  endtask

  task automatic test_snapshot();
    int m;
    int found;
    int released;
    int tries;
    int armed_at;
    int arm_change;
    int first;
    start_run();
    run_case(cross_case);
    start_traffic(3'b101, 2, 9, 30);
    wait_main(100);

    // Capture one frame with a few invalid words, and read during it
    traffic(TR_RANDOM, 990);
    arm_capture();
    wait_status(CAPTURE_BUSY, 1'b1, 10);
    wait_until_edge(snap_start + 60);
    bus_clear();
    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h8, 32'h18);
    m = bus_add(A_SNAP + 32 * 3, 1'b0, 0, ERROR, 0, 0, 0, HS_WAITS);
    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h8, 32'h18);
    bus_go();
    wait (snap_complete || finished);
    traffic(TR_RANDOM);
    wait_status(CAPTURE_DONE, 1'b1, 30);
    if (status_now[CAPTURE_BUSY] !== 1'b0) fail("CAPTURE_DONE with CAPTURE_BUSY still high");

    // Read every entry
    note("snapshot: reading 256 entries");
    read_snapshot(0, 255, 1'b0);
    found = -1;
    for (int m2 = 0; m2 < bx_n; m2++) begin
      int i = (bx_addr[m2] - A_SNAP) / 32;
      int w = ((bx_addr[m2] - A_SNAP) % 32) / 4;
      if (w == 3 && found < 0 && bx_rdata[m2] === snap_sample[LAT][0] && bx_rdata[m2 + 1] === snap_sample[LAT][1]
          && bx_rdata[m2 + 2] === snap_sample[LAT][2]) found = i;
    end
    note($sformatf("snapshot: the samples of the marked word are in entry %0d", found));
    if (found != LAT) fail($sformatf("snapshot: marked word's samples in entry %0d, expected %0d", found, LAT));
    else if (!finished) $display("FIGURE snapshot_latency_cycles %0d", found);

    // Arming again during a capture restarts it at the next frame start
    arm_capture();
    wait_until_edge(snap_start + 100);
    settings_writes(1, A_CAPTURE, 32'h1);
    if (chg_hi[chg_n - 1] >= snap_start + 255) fail("bench: the second arming reached the next frame start");
    snap_start += 256;
    snap_complete = 1'b0;
    note($sformatf("snapshot: armed again, capture from cycle %0d", snap_start));
    wait (snap_complete || finished);
    wait_status(CAPTURE_DONE, 1'b1, 30);
    read_snapshot(0, 7, 1'b1);
    read_snapshot(248, 255, 1'b1);

    // Reset the main domain and arm in the first transfer that the slave accepts. A sync with every word gives
    // every word frame position 0, so the capture starts at the edge that applies the arming.
    note("snapshot: main reset, then armed in the first transfer accepted");
    main_reset();
    released = main_edge;
    syncs_every(1, released + 1);
    tries = 0;
    do begin
      bus_clear();
      m = bus_add(A_CAPTURE, 1'b1, 32'h1, EITHER);
      bus_go();
      tries++;
    end while (bx_err[0] && tries < 100 && !finished);
    if (bx_err[0]) begin
      fail("the slave refused 100 arming writes after the main reset");
      return;
    end
    armed_at = bx_end[0];
    arm_change = chg_n - 1;
    wait_status(CAPTURE_DONE, 1'b1);

    // Copy the scoreboard's words and samples around the arming before its rings wrap
    if (main_edge - armed_at + 8 >= RING) fail("bench: the capture after the main reset ended too late to check");
    for (int n = 0; n < EARLY; n++) begin
      int e = armed_at - 8 + n;
      early_word[n] = w_data[e & RMASK];
      for (int b = 0; b < 3; b++) early_sample[n][b] = lsmp[0][b][(e - LAT) & RMASK];
    end
    syncs_every(256, main_edge + 4);

    // Read the first eight entries and place entry 0 by its ADC word
    bus_clear();
    for (int i = 0; i < 8; i++)
      for (int w = 0; w < 8; w++) m = bus_add(A_SNAP + 32 * i + 4 * w, 1'b0, 0, OKAY, 0, w < 6 ? 0 : '1, 1, HS_WAITS);
    bus_go();
    first = -1;
    for (int n = 0; n < EARLY - 8; n++)
      if ({bx_rdata[2], bx_rdata[1], bx_rdata[0]} === early_word[n] && armed_at - 8 + n >= chg_lo[arm_change]
          && armed_at - 8 + n <= chg_hi[arm_change]) first = n;
    if (first < 0) begin
      fail($sformatf("snapshot armed after a main reset: entry 0 holds no word captured from cycle %0d to %0d",
                     chg_lo[arm_change], chg_hi[arm_change]));
      return;
    end
    note($sformatf("snapshot: armed after %0d refused writes, entry 0 is the word of cycle %0d", tries - 1,
                   armed_at - 8 + first));
    note($sformatf("snapshot: the capture starts %0d cycles after the main reset ended", armed_at - 8 + first - released - 2));

    // Compare the entries with the scoreboard, which restarts from zero state at the reset
    for (int i = 0; i < 8; i++) begin
      if ({bx_rdata[8 * i + 2], bx_rdata[8 * i + 1], bx_rdata[8 * i]} !== early_word[first + i])
        fail($sformatf("snapshot armed after a main reset: entry %0d holds another ADC word", i));
      for (int b = 0; b < 3; b++)
        if (bx_rdata[8 * i + 3 + b] !== early_sample[first + i][b])
          fail($sformatf("snapshot armed after a main reset: entry %0d sub-band %0d reads 0x%08h, expected 0x%08h", i, b,
                         bx_rdata[8 * i + 3 + b], early_sample[first + i][b]));
    end
  endtask

  // CAPTURE_BUSY and CAPTURE_DONE cross through separate synchronizers. A read with both clear shows only with a
  // synchronizer model that resolves late at random, and with the plain one this run checks the order of the flags.
  localparam int CF_CAPTURES = 100;
  localparam int CF_LISTED = 10;
  localparam int CF_DONE_LATE = 30;

  task automatic test_capture_flags();
    int captures = CF_CAPTURES;
    int sync_at;
    int frame;
    int reads;
    int m;
    int busy_read;
    int done_read;
    int judged = 0;
    int both_clear = 0;
    int both_set = 0;
    bit bad;
    bit shown = 1'b0;
    bit busy_again;
    logic busy;
    logic done;
    void'($value$plusargs("captures=%d", captures));
    start_run();
    reapply_settings(3'b000, 0, 0, 0);
    traffic(TR_RANDOM);

    for (int k = 0; k < captures && !finished; k++) begin
      // Move the frame grid, so that the capture ends meet the fabric clock at every phase
      syncs_every(256, main_edge + 8 + int'($urandom_range(0, 255)));
      sync_at = tr_next_sync;
      wait_until_edge(sync_at + 2 + int'($urandom_range(0, 200)));
      frame = next_frame_edge(main_edge + 40);
      if (frame != sync_at + 256) fail($sformatf("bench: capture %0d expected at cycle %0d, the model gives %0d", k,
                                                  sync_at + 256, frame));

      // Arm, then read STATUS back to back until past the end of the capture
      reads = int'((frame + 256 + CF_DONE_LATE + 12 - main_edge) * period_ns / fab_period_ns);
      bus_clear();
      m = bus_add(A_CAPTURE, 1'b1, 32'h1, OKAY, 0, 0, 0, HS_WAITS);
      for (int n = 0; n < reads; n++) m = bus_add(A_STATUS, 1'b0);
      bus_go();

      // Judge each read
      busy_read = -1;
      done_read = -1;
      busy_again = 1'b0;
      for (int n = 1; n < bx_n && !finished; n++) begin
        if (!bx_done[n] || bx_err[n]) continue;
        busy = bx_rdata[n][CAPTURE_BUSY];
        done = bx_rdata[n][CAPTURE_DONE];
        shown |= busy === 1'b1 || done === 1'b1;
        if (!shown) continue;
        judged++;
        bad = 1'b0;
        if (busy !== 1'b1 && done !== 1'b1) begin
          both_clear++;
          bad = 1'b1;
        end else if (busy === 1'b1 && done === 1'b1) begin
          both_set++;
          bad = 1'b1;
        end
        if (bad && both_clear + both_set <= CF_LISTED)
          fail($sformatf("capture %0d, read %0d after the arming: STATUS 0x%08h shows %s capture flags", k, n,
                         bx_rdata[n], busy === 1'b1 ? "both" : "neither of the"));
        if (bad) continue;
        if (busy === 1'b1 && busy_read < 0) busy_read = n;
        if (done === 1'b1 && busy_read >= 0 && done_read < 0) done_read = n;
        if (busy === 1'b1 && done_read >= 0 && !busy_again) begin
          busy_again = 1'b1;
          fail($sformatf("capture %0d: CAPTURE_BUSY reads 1 again at read %0d, after CAPTURE_DONE at read %0d", k, n,
                         done_read));
        end
      end

      // Check that each capture ran its 256 entries
      if (busy_read < 0) fail($sformatf("capture %0d: CAPTURE_BUSY never read 1 after the arming", k));
      else if (done_read < 0)
        fail($sformatf("capture %0d: CAPTURE_DONE not read within %0d cycles after the capture started at cycle %0d", k,
                       256 + CF_DONE_LATE, frame));
      else if (bx_end[done_read] < frame + 256 || bx_end[done_read] > frame + 256 + CF_DONE_LATE)
        fail($sformatf("capture %0d: CAPTURE_DONE first read at cycle %0d, the capture started at cycle %0d", k,
                       bx_end[done_read], frame));
      if (k % 20 == 19) note($sformatf("capture_flags: %0d captures, %0d reads judged, %0d with both flags clear, %0d with both set",
                                       k + 1, judged, both_clear, both_set));
    end

    note($sformatf("capture_flags: %0d reads after an arming, %0d show both capture flags clear and %0d both set", judged,
                   both_clear, both_set));
    if (both_clear + both_set > CF_LISTED)
      fail($sformatf("capture_flags: %0d reads show both or neither capture flag, the first %0d listed above",
                     both_clear + both_set, CF_LISTED));
  endtask

  // Self-test over the bus. A read of MBIST decided at cycle a has its address phase before clk edge a + 3, so it
  // must show MBIST_DONE clear while a + 3 is at most S + 5126, and set from S + 5126 + MB_CROSS on, which covers
  // the two to three fabric cycles of the crossing. MBIST_BUSY must be clear MB_RELEASE cycles after the end. Up
  // to S + MB_CROSS, MBIST_DONE may still show the test before.
  localparam int MB_CROSS = 12;
  localparam int MB_RELEASE = 80;

  bit mbr_busy_before = 1'b1;
  bit mbr_done_before = 1'b0;
  int mbr_first_done = -1;
  int mbr_busy_fell = -1;
  bit mbw_first [3];

  always @(negedge clk) begin
    bit valid;
    if (mbw_on && !finished)
      for (int b = 0; b < 3; b++) begin
        valid = ports[96 + 2 * b] === 1'b1;
        if (mbw_was[b] && !valid && mbw_fell[b] < 0 && mbw_back[b] < 0) mbw_fell[b] = main_edge;
        if (!mbw_was[b] && valid && mbw_back[b] < 0) mbw_back[b] = main_edge;
        if (mbw_back[b] >= 0 && mbw_start[b] < 0 && ports[97 + 2 * b] === 1'b1) mbw_start[b] = main_edge;
        mbw_was[b] = valid;
      end
  end

  // Watch the ports from a start write on
  function automatic void self_test_watch();
    mbw_on = 1'b1;
    mbr_busy_before = 1'b1;
    mbr_done_before = 1'b0;
    mbr_first_done = -1;
    mbr_busy_fell = -1;
    for (int b = 0; b < 3; b++) begin
      mbw_was[b] = ports[96 + 2 * b] === 1'b1;
      mbw_first[b] = mbw_was[b];
      mbw_fell[b] = -1;
      mbw_back[b] = -1;
      mbw_start[b] = -1;
    end
  endfunction

  // The edges at which the latest start may have been taken
  function automatic void take_range(output int lo, output int hi, input string what);
    if (mb_take_gen == mb_gen) begin
      lo = mb_take_lo;
      hi = mb_take_hi;
    end else begin
      fail($sformatf("%s: the scoreboard holds no take of the self-test started at cycle %0d", what, mb_written));
      lo = mb_written;
      hi = mb_written;
    end
  endfunction

  function automatic void judge_mbist_read(int q, int lo, int hi, string what);
    int a = bx_accept[q];
    logic busy = bx_rdata[q][MBIST_BUSY];
    logic done = bx_rdata[q][MBIST_DONE];
    logic failed = bx_rdata[q][MBIST_FAILED];
    if (bx_err[q]) return;
    if (a < hi + MB_CROSS) begin
      if (busy !== 1'b1) fail($sformatf("%s: MBIST_BUSY reads %b at cycle %0d, as the test starts", what, busy, a));
      return;
    end
    if (done === 1'b1 && a + 3 <= lo + MB_END)
      fail($sformatf("%s: MBIST_DONE reads 1 at cycle %0d, before the test ends at cycle %0d", what, a, lo + MB_END));
    if (done !== 1'b1 && a >= hi + MB_END + MB_CROSS)
      fail($sformatf("%s: MBIST_DONE reads %b at cycle %0d, %0d cycles after the test ended", what, done, a, a - hi - MB_END));
    if (busy === 1'b1 && a >= hi + MB_END + MB_RELEASE)
      fail($sformatf("%s: MBIST_BUSY still reads 1 at cycle %0d, %0d cycles after the test ended", what, a, a - hi - MB_END));
    if (failed !== 1'b0) fail($sformatf("%s: the MBIST_FAIL bit reads %b in a test of fault-free macros", what, failed));
    if (busy !== 1'b1 && done !== 1'b1)
      fail($sformatf("%s: MBIST_BUSY clear at cycle %0d while MBIST_DONE reads %b", what, a, done));
    if (busy === 1'b1 && !mbr_busy_before) fail($sformatf("%s: MBIST_BUSY rose again at cycle %0d", what, a));
    if (done !== 1'b1 && mbr_done_before) fail($sformatf("%s: MBIST_DONE fell again at cycle %0d", what, a));
    if (mbr_first_done < 0 && done === 1'b1) mbr_first_done = a;
    if (mbr_busy_fell < 0 && busy !== 1'b1) mbr_busy_fell = a;
    mbr_busy_before = busy === 1'b1;
    mbr_done_before = done === 1'b1;
  endfunction

  // The result of a clean test, once MBIST_BUSY has fallen
  task automatic do_self_test_result();
    int m;
    bus_clear();
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 32'h2, 32'hFFFF_FFFF);
    m = bus_add(A_MBIST_FAIL, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, HS_WAITS);
    m = bus_add(A_MBIST_FIRST, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, HS_WAITS);
    bus_go();
  endtask

  // Start a test and read MBIST in every transfer until well after its end, with the flags and the record read
  // once on the way
  task automatic do_self_test_polled(string what);
    int m;
    int lo;
    int hi;
    int polls = int'($ceil((MB_END + MB_RELEASE) * period_ns / fab_period_ns)) + 20;
    self_test_watch();
    bus_clear();
    m = bus_add(A_MBIST, 1'b1, 32'h1);
    for (int n = 0; n < polls; n++) begin
      if (n == polls / 3) begin
        m = bus_add(A_MBIST_FAIL, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, HS_WAITS);
        m = bus_add(A_MBIST_FIRST, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, HS_WAITS);
      end
      m = bus_add(A_MBIST, 1'b0);
    end
    bus_go();
    take_range(lo, hi, what);
    if (bx_rdata[1][MBIST_BUSY] !== 1'b1)
      fail($sformatf("%s: MBIST_BUSY reads %b in the transfer right after the start write", what, bx_rdata[1][MBIST_BUSY]));
    for (int q = 1; q < bx_n; q++)
      if ((bx_addr[q] & 'h3FFC) == A_MBIST) judge_mbist_read(q, lo, hi, what);
    if (mbr_first_done < 0 || mbr_busy_fell < 0) fail($sformatf("%s: the test did not end over the bus", what));
    note($sformatf("%s: start written at cycle %0d, taken at edge %0d%s, MBIST_DONE read 1 from cycle %0d (take + %0d), MBIST_BUSY clear from cycle %0d",
                   what, bx_end[0], lo, lo == hi ? "" : $sformatf(" to %0d", hi), mbr_first_done, mbr_first_done - lo,
                   mbr_busy_fell));
    do_self_test_result();
  endtask

  // Poll MBIST now and then until the running test has ended, then read its result
  task automatic do_self_test_end(string what);
    int m;
    int lo;
    int hi;
    int polls = 0;
    int limit = int'($ceil((MB_END + MB_RELEASE) * period_ns / fab_period_ns)) / 7 + 20;
    forever begin
      bus_clear();
      m = bus_add(A_MBIST, 1'b0, 0, OKAY, 0, 0, 0, 0, 6);
      bus_go();
      take_range(lo, hi, what);
      judge_mbist_read(0, lo, hi, what);
      polls++;
      if (bx_rdata[0][MBIST_BUSY] !== 1'b1 || finished) break;
      if (polls >= limit) begin
        fail($sformatf("%s: MBIST_BUSY still set after %0d reads", what, polls));
        break;
      end
    end
    note($sformatf("%s: taken at edge %0d%s, MBIST_BUSY read clear at cycle %0d", what, lo,
                   lo == hi ? "" : $sformatf(" to %0d", hi), bx_accept[0]));
    do_self_test_result();
  endtask

  // Check the ports around the last test: low from S + 4, valid again at S + 5386 + d, and the first start the
  // first frame start written at or after S + 5128
  task automatic do_self_test_ports(string what, bit [2:0] enables);
    int lo;
    int hi;
    int d;
    int frame = -1;
    take_range(lo, hi, what);
    wait_until_edge(hi + MB_RETURN + 255 + 270);
    take_range(lo, hi, what);
    if (lo != hi) fail($sformatf("%s: the ports did not place the take between edges %0d and %0d", what, lo, hi));

    // find the first frame start written from S + 5128 on, while the scoreboard still holds it
    for (int w = lo + 5128; w <= main_edge && frame < 0; w++)
      if (wr_addr[(w - LAT) & RMASK] == 0) frame = w;
    for (int b = 0; b < 3; b++) begin
      if (!enables[b]) continue;
      d = int'(held_delay[8 * b +: 8]);
      if (mbw_first[b] && mbw_fell[b] != lo + MB_LOW)
        fail($sformatf("%s: sb%0d_valid fell after edge %0d, take + %0d, expected take + %0d", what, b, mbw_fell[b],
                       mbw_fell[b] - lo, MB_LOW));
      if (mbw_back[b] != lo + MB_RETURN + d)
        fail($sformatf("%s: sb%0d_valid returned after edge %0d, take + %0d, expected take + %0d", what, b, mbw_back[b],
                       mbw_back[b] - lo, MB_RETURN + d));
      if (mbw_start[b] < 0 || mbw_start[b] - READ_SIDE - d != frame)
        fail($sformatf("%s: the first sb%0d_start after the test shows the write at edge %0d, the first frame start written from take + 5128 is at %0d",
                       what, b, mbw_start[b] - READ_SIDE - d, frame));
      note($sformatf("%s: sb%0d at d = %0d low for %0d cycles, back at take + %0d, first start at edge %0d",
                     what, b, d, mbw_back[b] - (mbw_first[b] ? mbw_fell[b] : lo + MB_LOW), mbw_back[b] - lo,
                     mbw_start[b]));
    end
    mbw_on = 1'b0;
  endtask

  // Start a test and read MBIST right after the write
  task automatic do_self_test_start();
    int m;
    self_test_watch();
    bus_clear();
    m = bus_add(A_MBIST, 1'b1, 32'h1);
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 32'h1, 32'h5);
    bus_go();
  endtask

  task automatic test_mbist();
    int m;
    int taken;
    int released;
    int alone;
    start_run();

    // A clean test in the middle of a vector case at d = 0, 37 and 255
    run_case("mbist");

    // A test started during a capture, with traffic. A second start, a snapshot read and an arm during the test are
    // refused or ignored, and a commit loads as usual.
    note("mbist: a test started during a capture, with traffic");
    start_traffic(3'b111, 1, 2, 200);
    arm_capture();
    wait_until_edge(snap_start + 40);
    status_read(32'h8, 32'h18);
    self_test_watch();
    bus_clear();
    m = bus_add(A_MBIST, 1'b1, 32'h1);
    m = bus_add(A_MBIST, 1'b1, 32'h1, ERROR);
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 32'h1, 32'h5);
    m = bus_add(A_MBIST, 1'b1, 32'h0, ERROR);
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 32'h1, 32'h5);
    bus_go();
    snap_start = -1;
    snap_complete = 1'b0;
    wait_main(60);
    bus_clear();
    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 0, 32'h18);
    m = bus_add(A_SNAP + 32 * 3 + 4, 1'b0, 0, ERROR, 0, 0, 0, HS_WAITS);
    m = bus_add(A_MBIST_FAIL, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, HS_WAITS);
    m = bus_add(A_MBIST_FIRST, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, HS_WAITS);
    m = bus_add(A_MBIST, 1'b1, 32'h1, ERROR);
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 32'h1, 32'h7);
    bus_go();
    settings_writes(1, A_CAPTURE, 32'h1);
    status_read(0, 32'h18);
    wait_until_edge(next_frame_edge(main_edge + 2) + 30);
    status_read(0, 32'h18);
    random_set(0, -512, 511);
    write_shadow(0);
    commit_shadow();
    read_active();
    if (!read_equals_shadow()) fail("mbist: ACTIVE after a commit during the test differs from the committed set");
    self_test_end("mbist: test during a capture");
    status_read(0, 32'h18);
    self_test_ports("mbist: test during a capture", 3'b111);
    wait_commit_resolved(2000);
    if (commit_outcome != 2) fail("mbist: the ports do not show the set committed during the test");

    // After the test the snapshot works again
    arm_capture();
    wait (snap_complete || finished);
    wait_status(CAPTURE_DONE, 1'b1, 30);
    read_snapshot(0, 7, 1'b1);
    read_snapshot(248, 255, 1'b1);

    // Main reset in mid-test: the test stops, and MBIST_BUSY falls once the fabric sees the reset
    note("mbist: main reset in mid-test");
    self_test_start();
    wait_main(2000);
    reg_read(A_MBIST, 32'h1, 32'h7);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    wait_status(MAIN_RESET, 1'b1, 20);
    bus_clear();
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 0, 32'h7);
    m = bus_add(A_MBIST, 1'b1, 32'h1, ERROR);
    m = bus_add(A_MBIST, 1'b1, 32'h0, ERROR);
    m = bus_add(A_MBIST_FAIL, 1'b0, 0, ERROR, 0, 0, 0, HS_WAITS);
    m = bus_add(A_MBIST_FIRST, 1'b0, 0, ERROR, 0, 0, 0, HS_WAITS);
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 0, 32'h7);
    bus_go();
    wait_main(20);

    // Release, with a start in every other transfer, judged by MAIN_RESET in the reads around it
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    self_test_watch();
    bus_clear();
    for (int n = 0; n < 16; n++) begin
      m = bus_add(A_STATUS, 1'b0);
      m = bus_add(A_MBIST, 1'b1, 32'h1, EITHER);
    end
    m = bus_add(A_STATUS, 1'b0);
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 32'h1, 32'h7);
    bus_go();
    taken = -1;
    for (int n = 0; n < 16; n++) begin
      logic before_bit = bx_rdata[2 * n][MAIN_RESET];
      logic after_bit = bx_rdata[2 * n + 2][MAIN_RESET];
      if (before_bit === 1'b0 && after_bit === 1'b1) fail("mbist: MAIN_RESET rose again after the reset ended");
      if (!bx_err[2 * n + 1] && taken >= 0)
        fail($sformatf("mbist: a second start taken after the main reset (transfer %0d)", 2 * n + 1));
      if (before_bit === 1'b0 && taken < 0 && bx_err[2 * n + 1])
        fail($sformatf("mbist: start right after STATUS showed MAIN_RESET = 0 refused (transfer %0d)", 2 * n + 1));
      if (before_bit === 1'b1 && after_bit === 1'b1 && !bx_err[2 * n + 1])
        fail($sformatf("mbist: start taken while MAIN_RESET reads 1 (transfer %0d)", 2 * n + 1));
      if (!bx_err[2 * n + 1] && taken < 0) taken = n;
    end
    if (taken < 0) begin
      fail("mbist: no start was taken after the main reset");
      return;
    end
    note($sformatf("mbist: after the main reset, the start in transfer %0d was taken", 2 * taken + 1));

    // The sub-bands come on during the new test and stay low until it ends
    reapply_settings(3'b111, 1, 2, 200);
    wait_main(1500);
    reg_read(A_MBIST, 32'h1, 32'h7);

    // Fabric reset in mid-test, then a start in the first cycle after it: it waits and is refused
    note("mbist: fabric reset in mid-test, then a start in the first cycle after it");
    bus_clear();
    m = bus_add(A_MBIST, 1'b1, 32'h1, ERROR, 0, 0, 0, 3);
    bx_gap[0] = 2;
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 32'h1, 32'h7);
    @(posedge fab_clk);
    #3.0;
    fab_rst_n = 1'b0;
    bus_at_release = 1'b1;
    bus_release_other = 1'b0;
    fork
      begin
        repeat (3) @(negedge fab_clk);
        #0.5;
        fab_rst_n = 1'b1;
      end
      bus_go();
    join
    if (bx_waits[0] < 1) fail("mbist: a start in the first cycle after the fabric reset did not wait");
    self_test_end("mbist: test across a fabric reset");
    self_test_ports("mbist: test across a fabric reset", 3'b111);

    // Fabric reset with no test running, then a start in the first cycle after it: it waits and starts one
    note("mbist: fabric reset, then a start in the first cycle after it");
    bus_clear();
    m = bus_add(A_MBIST, 1'b1, 32'h1, OKAY, 0, 0, 1, 3);
    bx_gap[0] = 2;
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 32'h1, 32'h5);
    @(posedge fab_clk);
    #3.0;
    fab_rst_n = 1'b0;
    bus_at_release = 1'b1;
    bus_release_other = 1'b0;
    self_test_watch();
    fork
      begin
        repeat (3) @(negedge fab_clk);
        #0.5;
        fab_rst_n = 1'b1;
        released = main_edge;
        mb_gen++;
        mb_lo = released + 2;
        mb_hi = released + 40;
        mb_optional = 1'b0;
        mb_preset = 1'b1;
      end
      bus_go();
    join
    self_test_end("mbist: test started right after a fabric reset");
    self_test_ports("mbist: test started right after a fabric reset", 3'b111);

    // MBIST_FAIL and MBIST_FIRST do not wait for the settings handshake, as ACTIVE does not: right behind a settings
    // write each may take one wait state more than alone, where waiting for the handshake would add about four
    note("mbist: result reads right behind settings writes");
    reg_read(A_MBIST_FAIL, 0, 32'hFFFF_FFFF, OKAY, 1, HS_WAITS);
    alone = bx_waits[0];
    bus_clear();
    m = bus_add(A_CTRL, 1'b1, 32'(held_ctrl));
    m = bus_add(A_MBIST_FAIL, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, alone + 1);
    m = bus_add(A_DELAY, 1'b1, 32'(held_delay), OKAY, 0, 0, 0, HS_WAITS);
    m = bus_add(A_MBIST_FIRST, 1'b0, 0, OKAY, 0, 32'hFFFF_FFFF, 1, alone + 1);
    bus_go();
    wait_status(SETTINGS_BUSY, 1'b0);

    // In the first cycle after a fabric reset MBIST reads busy with no result, until the main domain's state is known
    note("mbist: MBIST read in the first cycle after a fabric reset");
    bus_clear();
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 32'h1, 32'h7);
    bx_gap[0] = 2;
    m = bus_add(A_MBIST, 1'b0, 0, OKAY, 32'h2, 32'h7, 0, 0, 6);
    @(posedge fab_clk);
    #3.0;
    fab_rst_n = 1'b0;
    bus_at_release = 1'b1;
    bus_release_other = 1'b0;
    fork
      begin
        repeat (3) @(negedge fab_clk);
        #0.5;
        fab_rst_n = 1'b1;
      end
      bus_go();
    join
    wait_main(100);
  endtask

  // Common tasks run in one process, so that Verilator builds each of them once; inlined at every call
  // the bench grew to hundreds of megabytes of C++
  localparam int H_WRITE_SHADOW = 1;
  localparam int H_CHECK_SHADOW = 2;
  localparam int H_READ_ACTIVE = 3;
  localparam int H_STATUS_READ = 4;
  localparam int H_WAIT_STATUS = 5;
  localparam int H_SETTINGS = 6;
  localparam int H_COMMIT = 7;
  localparam int H_RUN_CASE = 8;
  localparam int H_START_RUN = 9;
  localparam int H_START_TRAFFIC = 10;
  localparam int H_CHECK_FLAGS = 11;
  localparam int H_CLEAR_FLAGS = 12;
  localparam int H_READ_SNAPSHOT = 13;
  localparam int H_ARM_CAPTURE = 14;
  localparam int H_MAIN_RELEASE = 15;
  localparam int H_FIRST_AFTER_FAB = 16;
  localparam int H_SELF_TEST_START = 17;
  localparam int H_SELF_TEST_END = 18;
  localparam int H_SELF_TEST_PORTS = 19;

  int common_task_code = 0;
  int common_task_arg [9];
  string common_task_text = "";
  bit common_task_busy = 1'b0;

  task automatic common_task(int code, string text = "", int a0 = 0, int a1 = 0, int a2 = 0, int a3 = 0, int a4 = 0,
                        int a5 = 0, int a6 = 0, int a7 = 0, int a8 = 0);
    common_task_code = code;
    common_task_text = text;
    common_task_arg = '{a0, a1, a2, a3, a4, a5, a6, a7, a8};
    common_task_busy = 1'b1;
    wait (!common_task_busy);
  endtask

  initial begin
    forever begin
      wait (common_task_busy);
      case (common_task_code)
        H_WRITE_SHADOW: do_write_shadow(common_task_arg[0], common_task_arg[1]);
        H_CHECK_SHADOW: do_check_shadow();
        H_READ_ACTIVE: do_read_active(common_task_arg[0]);
        H_STATUS_READ: do_status_read(common_task_arg[0], common_task_arg[1]);
        H_WAIT_STATUS: do_wait_status(common_task_arg[0], common_task_arg[1][0], common_task_arg[2]);
        H_SETTINGS: do_settings_writes(common_task_arg[0], common_task_arg[1], common_task_arg[2], common_task_arg[3], common_task_arg[4],
                                       common_task_arg[5], common_task_arg[6], common_task_arg[7], common_task_arg[8]);
        H_COMMIT: do_commit_shadow(common_task_arg[0][0]);
        H_RUN_CASE: do_run_case(common_task_text, common_task_arg[0][0]);
        H_START_RUN: do_start_run();
        H_START_TRAFFIC: do_start_traffic(common_task_arg[0][2:0], common_task_arg[1], common_task_arg[2], common_task_arg[3], common_task_arg[4]);
        H_CHECK_FLAGS: do_check_flags(common_task_text);
        H_CLEAR_FLAGS: do_clear_flags(common_task_arg[0]);
        H_READ_SNAPSHOT: do_read_snapshot(common_task_arg[0], common_task_arg[1], common_task_arg[2][0]);
        H_ARM_CAPTURE: do_arm_capture();
        H_MAIN_RELEASE: do_main_release();
        H_FIRST_AFTER_FAB: do_first_after_fab_reset();
        H_SELF_TEST_START: do_self_test_start();
        H_SELF_TEST_END: do_self_test_end(common_task_text);
        H_SELF_TEST_PORTS: do_self_test_ports(common_task_text, common_task_arg[0][2:0]);
        default: fail($sformatf("bench: unknown task %0d", common_task_code));
      endcase
      common_task_busy = 1'b0;
    end
  end

  task automatic write_shadow(int which, int expect_resp = OKAY);
    common_task(H_WRITE_SHADOW, "", which, expect_resp);
  endtask

  task automatic check_shadow();
    common_task(H_CHECK_SHADOW);
  endtask

  task automatic read_active(int expect_resp = OKAY);
    common_task(H_READ_ACTIVE, "", expect_resp);
  endtask

  task automatic status_read(bit [31:0] rexp = 0, bit [31:0] rmask = 0);
    common_task(H_STATUS_READ, "", rexp, rmask);
  endtask

  task automatic wait_status(int bit_index, bit want, int limit = POLL_LIMIT);
    common_task(H_WAIT_STATUS, "", bit_index, int'(want), limit);
  endtask

  task automatic settings_writes(int count, int addr0, bit [31:0] data0, int addr1 = 0, bit [31:0] data1 = 0,
                                 int addr2 = 0, bit [31:0] data2 = 0, int addr3 = 0, bit [31:0] data3 = 0);
    common_task(H_SETTINGS, "", count, addr0, data0, addr1, data1, addr2, data2, addr3, data3);
  endtask

  task automatic apply_settings(bit [2:0] enables, int d0, int d1, int d2);
    settings_writes(2, A_DELAY, {8'h00, 8'(d2), 8'(d1), 8'(d0)}, A_CTRL, 32'(enables));
  endtask

  // After a main reset the held settings differ from the applied ones; all sub-bands off first keeps the
  // scoreboard's choices few
  task automatic reapply_settings(bit [2:0] enables, int d0, int d1, int d2);
    settings_writes(3, A_CTRL, 32'h0, A_DELAY, {8'h00, 8'(d2), 8'(d1), 8'(d0)}, A_CTRL, 32'(enables));
  endtask

  task automatic commit_shadow(bit allow_never = 1'b0);
    common_task(H_COMMIT, "", int'(allow_never));
  endtask

  task automatic run_case(string name, bit commit = 1'b0);
    common_task(H_RUN_CASE, name, int'(commit));
  endtask

  task automatic start_run();
    common_task(H_START_RUN);
  endtask

  task automatic start_traffic(bit [2:0] enables, int d0, int d1, int d2, int valid_pm = 1000);
    common_task(H_START_TRAFFIC, "", int'(enables), d0, d1, d2, valid_pm);
  endtask

  task automatic check_flags(string when);
    common_task(H_CHECK_FLAGS, when);
  endtask

  task automatic clear_flags(bit [31:0] value);
    common_task(H_CLEAR_FLAGS, "", value);
  endtask

  task automatic read_snapshot(int first, int last, bit all_words);
    common_task(H_READ_SNAPSHOT, "", first, last, int'(all_words));
  endtask

  task automatic arm_capture();
    common_task(H_ARM_CAPTURE);
  endtask

  task automatic main_release();
    common_task(H_MAIN_RELEASE);
  endtask

  task automatic first_after_fab_reset();
    common_task(H_FIRST_AFTER_FAB);
  endtask

  task automatic self_test_start();
    common_task(H_SELF_TEST_START);
  endtask

  task automatic self_test_end(string what);
    common_task(H_SELF_TEST_END, what);
  endtask

  task automatic self_test_ports(string what, bit [2:0] enables);
    common_task(H_SELF_TEST_PORTS, what, int'(enables));
  endtask

  // Run selection: +test=NAME, or several names joined by commas, run one after another
  string run_names [$];

  function automatic real run_watchdog(string name);
    case (name)
      "snapshot", "fab_reset", "commit", "mbist": return 3.0e6;
      default: return 2.0e6;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "capture_flags": test_capture_flags();
      "workload": test_workload();
      "tones": test_tones();
      "gaps": test_gaps();
      "saturation": test_saturation();
      "syncs": test_syncs();
      "delays": test_delays();
      "commit": test_commit();
      "settings": test_settings();
      "main_reset": test_main_reset();
      "read_reset": test_read_reset();
      "short_reset": test_short_reset();
      "fab_reset": test_fab_reset();
      "snapshot": test_snapshot();
      "mbist": test_mbist();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    int from = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    for (int n = 0; n <= test_name.len(); n++)
      if (n == test_name.len() || test_name[n] == ",") begin
        run_names.push_back(test_name.substr(from, n - 1));
        from = n + 1;
      end
    watchdog_ns = 0.0;
    foreach (run_names[n]) watchdog_ns += run_watchdog(run_names[n]);
    #1.0;
    note($sformatf("run %s: clk %0.3f ns, fab_clk %0.1f ns, %0d sections", test_name, period_ns, fab_period_ns, S));
    foreach (run_names[n]) begin
      if (run_names.size() > 1) note($sformatf("run %s: part %0d, %s", test_name, n + 1, run_names[n]));
      run_test(run_names[n]);
    end
    wait_main(4);
    note($sformatf("%s: ports checked in %0d cycles, %0d bus transfers of which %0d refused", test_name, port_checks,
                   bus_transfers, bus_errors_seen));
    finish_run();
  end
endmodule
