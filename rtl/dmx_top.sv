// Ialomita-DMX channelizer

module dmx_top
  import dmx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] adc_data,
  input  logic        adc_valid,
  input  logic        frame_sync,
  output logic [15:0] sb0_i,
  output logic [15:0] sb0_q,
  output logic        sb0_valid,
  output logic        sb0_start,
  output logic [15:0] sb1_i,
  output logic [15:0] sb1_q,
  output logic        sb1_valid,
  output logic        sb1_start,
  output logic [15:0] sb2_i,
  output logic [15:0] sb2_q,
  output logic        sb2_valid,
  output logic        sb2_start,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // command bits of the settings bundle, as ahb_regs packs them
  localparam int ARM = 0;
  localparam int CLEAR_ERROR = 1;
  localparam int CLEAR_MISSED = 2;

  // self-test results answered through the read handshake
  localparam logic [11:0] MBIST_FAIL_WORD = 12'h007;
  localparam logic [11:0] MBIST_FIRST_WORD = 12'h008;

  logic                              main_rst_n;
  logic                              fabric_rst_n;

  // fabric side
  logic [6:0][SECTIONS-1:0][COEF_W-1:0] coef_shadow;
  logic [2:0]                        held_enable;
  logic [2:0][7:0]                   held_delay;
  logic [2:0]                        held_command;
  logic [11:0]                       read_address;
  logic                              settings_request;
  logic                              commit_request;
  logic                              read_request;
  logic                              mbist_request;
  logic                              fabric_running;
  logic                              epoch_seen;

  // main side of the handshakes
  logic                              settings_pending;
  logic                              commit_pending;
  logic                              read_pending;
  logic                              mbist_pending;
  logic                              fabric_up;
  logic                              epoch_rst_n;
  logic                              epoch;
  logic                              epoch_echo;
  logic [2:0]                        settle;
  logic                              main_running;
  logic                              link_up;
  logic                              settings_take;
  logic                              settings_acknowledge;
  logic                              settings_apply;
  logic [2:0]                        settings_command;
  logic [2:0]                        active_enable;
  logic [2:0][7:0]                   active_delay;
  logic                              read_take;
  logic                              read_busy;
  logic                              read_issue;
  logic [11:0]                       read_target;
  logic                              read_finish;
  logic [COEF_W-1:0]                 active_value;
  logic [31:0]                       read_answer;
  logic [31:0]                       read_result;
  logic                              read_error;
  logic                              read_acknowledge;
  logic [LOAD_LINE:0]                load_line;
  logic                              commit_acknowledge;

  // memory self-test
  logic                              mbist_acknowledge;
  logic                              mbist_busy;
  logic                              mbist_hold;
  logic                              mbist_done;
  logic                              op_enable;
  logic                              op_write;
  logic [7:0]                        op_address;
  logic                              op_even;
  logic                              op_odd;
  logic [9:0]                        mbist_fail;
  logic [9:0]                        mbist_flags;
  logic [16:0]                       mbist_first;

  // datapath
  logic [95:0]                       word;
  logic                              word_valid;
  logic [LANES-1:0][SAMPLE_W-1:0]    branch_sample;
  logic [STATE_W-1:0]                chain [1:LANES-1][0:SECTIONS];
  logic [COEF_W-1:0]                 coef_active [1:LANES-1][1:SECTIONS];
  logic [LANES-1:0][STATE_W-1:0]     branch_y;
  logic [2:0][OUT_W-1:0]             bin_i;
  logic [2:0][OUT_W-1:0]             bin_q;
  logic                              marker;
  logic                              frame_next;
  logic                              marker_aligned;
  logic                              clean_aligned;
  logic                              sync_error;
  logic                              sync_missed;
  logic [2:0][2*OUT_W-1:0]           write_data;
  logic [2:0][OUT_W-1:0]             out_i;
  logic [2:0][OUT_W-1:0]             out_q;
  logic [2:0]                        out_valid;
  logic [2:0]                        out_start;
  logic [31:0]                       snapshot_data;
  logic                              snapshot_done;
  logic                              snapshot_error;
  logic                              capture_busy;
  logic                              capture_done;

  // synchronize both resets
  reset_sync u_main_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(main_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  // serve the bus
  ahb_regs u_ahb_regs (
    .clk(fab_clk),
    .rst_n(fabric_rst_n),
    .bus_rst_n(fab_rst_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr[13:2]),
    .transfer(htrans[1]),
    .hwrite(hwrite),
    .hwdata(hwdata[23:0]),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .coef_shadow(coef_shadow),
    .held_enable(held_enable),
    .held_delay(held_delay),
    .held_command(held_command),
    .read_address(read_address),
    .settings_request(settings_request),
    .commit_request(commit_request),
    .read_request(read_request),
    .mbist_request(mbist_request),
    .fabric_running(fabric_running),
    .epoch(epoch),
    .epoch_seen(epoch_seen),
    .settings_acknowledge(settings_acknowledge),
    .commit_acknowledge(commit_acknowledge),
    .read_acknowledge(read_acknowledge),
    .mbist_acknowledge(mbist_acknowledge),
    .read_result(read_result),
    .read_error(read_error),
    .main_running(main_running),
    .capture_busy(capture_busy),
    .capture_done(capture_done),
    .sync_error(sync_error),
    .sync_missed(sync_missed),
    .mbist_hold(mbist_hold),
    .mbist_done(mbist_done),
    .mbist_failed(mbist_first[16])
  );

  // synchronize the fabric requests and reset state
  sync_bit u_settings_request_sync (.clk(clk), .rst_n(main_rst_n), .d(settings_request), .q(settings_pending));
  sync_bit u_commit_request_sync (.clk(clk), .rst_n(main_rst_n), .d(commit_request), .q(commit_pending));
  sync_bit u_read_request_sync (.clk(clk), .rst_n(main_rst_n), .d(read_request), .q(read_pending));
  sync_bit u_mbist_request_sync (.clk(clk), .rst_n(main_rst_n), .d(mbist_request), .q(mbist_pending));
  sync_bit u_fabric_running_sync (.clk(clk), .rst_n(main_rst_n), .d(fabric_running), .q(fabric_up));
  sync_bit u_epoch_seen_sync (.clk(clk), .rst_n(main_rst_n), .d(epoch_seen), .q(epoch_echo));

  // The fabric reset, released on clk. It alone clears the epoch bit, which
  // must outlast main resets.
  reset_sync u_epoch_reset (
    .clk(clk),
    .rst_n(fab_rst_n),
    .test_mode(test_mode),
    .rst_n_out(epoch_rst_n)
  );

  // Each main reset turns the epoch bit once its synchronizers have settled,
  // unless the fabric has not yet shown the last turn, which is then still
  // on its way. The fabric samples the bit together with main_running, which
  // is low from the reset until the fabric shows the turn, so by the edge at
  // which the fabric shows it, the fabric has seen this reset and dropped
  // every request in flight. The main domain counts itself running only then,
  // and once every request is seen low, so a request left high from before
  // this reset, or raised against the fabric's old copy of main_running, is
  // never taken, whatever the ratio of the two clocks and however close the
  // main resets follow each other.
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      settle <= 3'b000;
      main_running <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      main_running <= main_running | (settle[2] & (epoch == epoch_echo) & ~settings_pending & ~commit_pending & ~read_pending & ~mbist_pending);
    end
  end

  always_ff @(posedge clk or negedge epoch_rst_n) begin
    if (!epoch_rst_n) begin
      epoch <= 1'b0;
    end else if (settle[1] & ~settle[2] & (epoch == epoch_echo)) begin
      epoch <= ~epoch;
    end
  end

  assign link_up = main_running & fabric_up;

  // take the settings, and apply the commands one edge later
  assign settings_take = settings_pending & ~settings_acknowledge & link_up;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      settings_acknowledge <= 1'b0;
      settings_apply <= 1'b0;
      settings_command <= '0;
      active_enable <= '0;
      active_delay <= '0;
    end else begin
      settings_acknowledge <= settings_take | (settings_acknowledge & settings_pending);
      settings_apply <= settings_take;
      if (settings_take) begin
        settings_command <= held_command;
        active_enable <= held_enable;
        active_delay <= held_delay;
      end
    end
  end

  // load committed coefficients
  coef_ctrl u_coef_ctrl (
    .clk(clk),
    .rst_n(main_rst_n),
    .request(commit_pending),
    .link_up(link_up),
    .frame_next(frame_next),
    .load_line(load_line),
    .acknowledge(commit_acknowledge)
  );

  // take a read and answer it from the active bank, the self-test results or the snapshot
  assign read_take = read_pending & ~read_busy & link_up;
  assign read_finish = (read_issue & ~read_target[11]) | snapshot_done;

  always_comb begin
    active_value = '0;
    for (int branch = 1; branch < LANES; branch++) begin
      for (int section = 1; section <= SECTIONS; section++) begin
        if (int'(read_target[4:2]) == branch - 1 && int'(read_target[1:0]) == section - 1) begin
          active_value = coef_active[branch][section];
        end
      end
    end
  end

  always_comb begin
    case (read_target)
      MBIST_FAIL_WORD: read_answer = {22'd0, mbist_flags};
      MBIST_FIRST_WORD: read_answer = {15'd0, mbist_first};
      default: read_answer = {{(32-COEF_W){1'b0}}, active_value};
    endcase
  end

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      read_busy <= 1'b0;
      read_issue <= 1'b0;
      read_target <= '0;
      read_acknowledge <= 1'b0;
    end else begin
      read_busy <= read_take | (read_busy & ~(read_acknowledge & ~read_pending));
      read_issue <= read_take;
      if (read_take) begin
        read_target <= read_address;
      end
      read_acknowledge <= read_finish | (read_acknowledge & read_pending);
    end
  end

  // The answer stays out of the main reset. It changes only when a taken read
  // is answered, so it holds from the acknowledge until the fabric has taken
  // it, through a main reset too: an acknowledge that the fabric still sees
  // after the reset always comes with its own answer.
  always_ff @(posedge clk) begin
    if (snapshot_done) begin
      if (!snapshot_error) begin
        read_result <= snapshot_data;
      end
      read_error <= snapshot_error;
    end else if (read_issue) begin
      read_result <= read_answer;
      read_error <= 1'b0;
    end
  end

  // register the pins
  adc_capture u_adc_capture (
    .clk(clk),
    .rst_n(main_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .word(word),
    .word_valid(word_valid)
  );

  frame_timing u_frame_timing (
    .clk(clk),
    .rst_n(main_rst_n),
    .frame_sync(frame_sync),
    .word_valid(word_valid),
    .clear_error(settings_apply & settings_command[CLEAR_ERROR]),
    .clear_missed(settings_apply & settings_command[CLEAR_MISSED]),
    .marker(marker),
    .frame_next(frame_next),
    .marker_aligned(marker_aligned),
    .clean_aligned(clean_aligned),
    .sync_error(sync_error),
    .sync_missed(sync_missed)
  );

  // filter the branches
  commutator u_commutator (
    .clk(clk),
    .rst_n(main_rst_n),
    .word(word),
    .branch_sample(branch_sample)
  );

  delay_branch u_delay_branch (
    .clk(clk),
    .rst_n(main_rst_n),
    .sample(branch_sample[0]),
    .y_out(branch_y[0])
  );

  for (genvar branch = 1; branch < LANES; branch++) begin : g_branch
    assign chain[branch][0] = {branch_sample[branch][SAMPLE_W-1], branch_sample[branch], 1'b0};

    for (genvar section = 1; section <= SECTIONS; section++) begin : g_section
      apf_section u_section (
        .clk(clk),
        .rst_n(main_rst_n),
        .scan_en(scan_en),
        .x_in(chain[branch][section-1]),
        .load_first(load_line[2*(section-1)]),
        .load_second(load_line[2*(section-1)+1]),
        .coef_shadow(coef_shadow[branch-1][section-1]),
        .y_out(chain[branch][section]),
        .coef_active(coef_active[branch][section])
      );
    end

    assign branch_y[branch] = chain[branch][SECTIONS];
  end

  // form bins 1 to 3
  dft8 u_dft8 (
    .clk(clk),
    .rst_n(main_rst_n),
    .branch_y(branch_y),
    .bin_i(bin_i),
    .bin_q(bin_q)
  );

  // buffer each sub-band
  for (genvar band = 0; band < 3; band++) begin : g_subband
    frame_buffer u_frame_buffer (
      .clk(clk),
      .rst_n(main_rst_n),
      .scan_en(scan_en),
      .enable(active_enable[band]),
      .delay(active_delay[band]),
      .sample_i(bin_i[band]),
      .sample_q(bin_q[band]),
      .marker(marker_aligned),
      .clean(clean_aligned),
      .write_data(write_data[band]),
      .out_i(out_i[band]),
      .out_q(out_q[band]),
      .out_valid(out_valid[band]),
      .out_start(out_start[band]),
      .test_busy(mbist_busy),
      .test_enable(op_enable),
      .test_write(op_write),
      .test_address(op_address),
      .test_even(op_even),
      .test_odd(op_odd),
      .test_fail(mbist_fail[2*band +: 2])
    );
  end

  // test the ten macros
  mbist u_mbist (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .request(mbist_pending),
    .link_up(link_up),
    .acknowledge(mbist_acknowledge),
    .busy(mbist_busy),
    .hold(mbist_hold),
    .done(mbist_done),
    .op_enable(op_enable),
    .op_write(op_write),
    .op_address(op_address),
    .op_even(op_even),
    .op_odd(op_odd),
    .fail(mbist_fail),
    .flags(mbist_flags),
    .first_failure(mbist_first)
  );

  assign sb0_i = out_i[0];
  assign sb0_q = out_q[0];
  assign sb0_valid = out_valid[0];
  assign sb0_start = out_start[0];
  assign sb1_i = out_i[1];
  assign sb1_q = out_q[1];
  assign sb1_valid = out_valid[1];
  assign sb1_start = out_start[1];
  assign sb2_i = out_i[2];
  assign sb2_q = out_q[2];
  assign sb2_valid = out_valid[2];
  assign sb2_start = out_start[2];

  // capture snapshots
  snapshot u_snapshot (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .arm(settings_apply & settings_command[ARM]),
    .marker(marker),
    .word(word),
    .subband_data(write_data),
    .read_request(read_issue & read_target[11]),
    .read_entry(read_target[10:3]),
    .read_word(read_target[2:0]),
    .read_data(snapshot_data),
    .read_done(snapshot_done),
    .read_error(snapshot_error),
    .busy(capture_busy),
    .done(capture_done),
    .test_busy(mbist_busy),
    .test_enable(op_enable),
    .test_write(op_write),
    .test_address(op_address),
    .test_even(op_even),
    .test_odd(op_odd),
    .test_fail(mbist_fail[9:6])
  );

  // Tie the scan outputs low. The layout stitches the chains and drives them.
  assign scan_out = '0;

endmodule
