// AHB-Lite register slave

module ahb_regs
  import dmx_pkg::SECTIONS, dmx_pkg::COEF_W;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 bus_rst_n,
  input  logic                                 scan_en,
  input  logic                                 hsel,
  input  logic [13:2]                          haddr,
  input  logic                                 transfer,
  input  logic                                 hwrite,
  input  logic [23:0]                          hwdata,
  input  logic                                 hready,
  output logic                                 hreadyout,
  output logic                                 hresp,
  output logic [31:0]                          hrdata,
  output logic [6:0][SECTIONS-1:0][COEF_W-1:0] coef_shadow,
  output logic [2:0]                           held_enable,
  output logic [2:0][7:0]                      held_delay,
  output logic [2:0]                           held_command,
  output logic [11:0]                          read_address,
  output logic                                 settings_request,
  output logic                                 commit_request,
  output logic                                 read_request,
  output logic                                 mbist_request,
  output logic                                 fabric_running,
  output logic                                 epoch_seen,
  input  logic                                 settings_acknowledge,
  input  logic                                 commit_acknowledge,
  input  logic                                 read_acknowledge,
  input  logic                                 mbist_acknowledge,
  input  logic [31:0]                          read_result,
  input  logic                                 read_error,
  input  logic                                 main_running,
  input  logic                                 epoch,
  input  logic                                 capture_busy,
  input  logic                                 capture_done,
  input  logic                                 sync_error,
  input  logic                                 sync_missed,
  input  logic                                 mbist_hold,
  input  logic                                 mbist_done,
  input  logic                                 mbist_failed
);

  // word addresses
  localparam logic [11:0] ID_WORD = 12'h000;
  localparam logic [11:0] CTRL_WORD = 12'h001;
  localparam logic [11:0] DELAY_WORD = 12'h002;
  localparam logic [11:0] CAPTURE_WORD = 12'h003;
  localparam logic [11:0] COMMIT_WORD = 12'h004;
  localparam logic [11:0] STATUS_WORD = 12'h005;
  localparam logic [11:0] MBIST_WORD = 12'h006;
  localparam logic [11:0] MBIST_FAIL_WORD = 12'h007;
  localparam logic [11:0] MBIST_FIRST_WORD = 12'h008;
  localparam logic [6:0]  COEF_BLOCK = 7'h02;
  localparam logic [6:0]  ACTIVE_BLOCK = 7'h04;
  localparam logic [31:0] ID_VALUE = {24'h444D00, 8'(SECTIONS)};

  // command bits of the settings bundle
  localparam int ARM = 0;
  localparam int CLEAR_ERROR = 1;
  localparam int CLEAR_MISSED = 2;

  // data phase operations
  typedef enum logic [3:0] {
    OP_NONE,
    OP_COEF,
    OP_CTRL,
    OP_DELAY,
    OP_CAPTURE,
    OP_STATUS,
    OP_COMMIT,
    OP_ACTIVE,
    OP_SNAPSHOT,
    OP_MBIST,
    OP_RESULT
  } op_t;

  logic        settings_done;
  logic        commit_done;
  logic        read_done;
  logic        test_done;
  logic        main_up;
  logic        epoch_now;
  logic        busy_flag;
  logic        done_flag;
  logic        error_flag;
  logic        missed_flag;
  logic        test_hold;
  logic        complete_flag;
  logic        failed_flag;
  logic        main_known;
  logic        ready;
  logic        parked_first;
  logic        parked_second;
  logic        parked;
  logic        address_write;

  logic [11:0] address_word;
  logic        write_bit;
  logic        slot_valid;
  op_t         address_op;
  logic [31:0] plain_value;
  logic [COEF_W-1:0] coef_value;
  logic [31:0] written_value;
  logic        bypass;

  op_t         op;
  logic        accept;
  logic        finishing;
  logic        waiting;
  logic        error_first;
  logic        write_held;
  logic        write_commit;
  logic        write_coef;
  logic        write_mbist;
  logic        commit_busy;
  logic        test_busy;
  logic        settings_busy;
  logic        main_down;
  logic        met_reset;
  logic        reset_kept;
  logic        status_read;

  op_t         subject;
  op_t         next_op;
  logic        next_ready;
  logic        next_resp;
  logic        fail;
  logic        hold;
  logic        load_plain;
  logic        load_result;
  logic        start_read;
  logic        stop_read;
  logic        clk_address;
  logic        clk_enable;
  logic        clk_delay;
  logic        clk_command;
  logic        clk_read_data;

  // synchronize the main-domain state
  sync_bit u_settings_done_sync (.clk(clk), .rst_n(rst_n), .d(settings_acknowledge), .q(settings_done));
  sync_bit u_commit_done_sync (.clk(clk), .rst_n(rst_n), .d(commit_acknowledge), .q(commit_done));
  sync_bit u_read_done_sync (.clk(clk), .rst_n(rst_n), .d(read_acknowledge), .q(read_done));
  sync_bit u_main_up_sync (.clk(clk), .rst_n(rst_n), .d(main_running), .q(main_up));
  sync_bit u_epoch_sync (.clk(clk), .rst_n(rst_n), .d(epoch), .q(epoch_now));
  sync_bit u_busy_sync (.clk(clk), .rst_n(rst_n), .d(capture_busy), .q(busy_flag));
  sync_bit u_done_sync (.clk(clk), .rst_n(rst_n), .d(capture_done), .q(done_flag));
  sync_bit u_error_sync (.clk(clk), .rst_n(rst_n), .d(sync_error), .q(error_flag));
  sync_bit u_missed_sync (.clk(clk), .rst_n(rst_n), .d(sync_missed), .q(missed_flag));
  sync_bit u_mbist_done_sync (.clk(clk), .rst_n(rst_n), .d(mbist_acknowledge), .q(test_done));
  sync_bit u_mbist_hold_sync (.clk(clk), .rst_n(rst_n), .d(mbist_hold), .q(test_hold));
  sync_bit u_mbist_complete_sync (.clk(clk), .rst_n(rst_n), .d(mbist_done), .q(complete_flag));
  sync_bit u_mbist_failed_sync (.clk(clk), .rst_n(rst_n), .d(mbist_failed), .q(failed_flag));

  // An address phase taken while the reset synchronizer still held the slave
  // is parked with hreadyout low and decided at the first edge out of reset.
  // The parking flops have no reset, so that they record the edges right
  // after the bus reset rises. The bus reset itself masks them, so that
  // hreadyout is high from its assertion, before fab_clk has cleared them.
  // The mask acts on the port alone, so that the bus reset reaches no
  // register and no clock gate except through its synchronizer.
  assign parked = parked_first | parked_second;
  assign hreadyout = ready & ~(parked & bus_rst_n);

  // decode the address phase
  assign address_word = parked ? read_address : haddr;
  assign write_bit = parked ? address_write : hwrite;
  assign slot_valid = (address_word[4:2] != 3'd7) && (int'(address_word[1:0]) < SECTIONS);

  always_comb begin
    address_op = OP_NONE;
    if (address_word[11]) begin
      address_op = write_bit ? OP_NONE : OP_SNAPSHOT;
    end else if (address_word[11:5] == COEF_BLOCK && slot_valid) begin
      address_op = write_bit ? OP_COEF : OP_NONE;
    end else if (address_word[11:5] == ACTIVE_BLOCK && slot_valid) begin
      address_op = write_bit ? OP_NONE : OP_ACTIVE;
    end else if (address_word == MBIST_FAIL_WORD || address_word == MBIST_FIRST_WORD) begin
      address_op = write_bit ? OP_NONE : OP_RESULT;
    end else if (write_bit) begin
      case (address_word)
        CTRL_WORD: address_op = OP_CTRL;
        DELAY_WORD: address_op = OP_DELAY;
        CAPTURE_WORD: address_op = OP_CAPTURE;
        COMMIT_WORD: address_op = OP_COMMIT;
        STATUS_WORD: address_op = OP_STATUS;
        MBIST_WORD: address_op = OP_MBIST;
        default: address_op = OP_NONE;
      endcase
    end
  end

  // track the data phase
  assign accept = hsel & hready & transfer;
  assign finishing = ready & ~parked & ~hresp;
  assign waiting = ~ready & ~hresp;
  assign error_first = ~ready & hresp;

  // find writes ending here
  assign write_held = finishing & (op == OP_CTRL || op == OP_DELAY || op == OP_CAPTURE || op == OP_STATUS);
  assign write_commit = finishing & (op == OP_COMMIT) & hwdata[0];
  assign write_coef = finishing & (op == OP_COEF);
  assign write_mbist = finishing & (op == OP_MBIST) & hwdata[0];

  // A handshake is in flight while its request or its acknowledge is high.
  // A write completing at this edge counts, so the next transfer sees it. A
  // self-test also counts until the main domain's hold falls, which covers
  // a test whose request a fabric reset dropped.
  assign commit_busy = commit_request | commit_done | write_commit;
  assign settings_busy = settings_request | settings_done | write_held;
  assign test_busy = mbist_request | test_done | test_hold | write_mbist;
  assign main_down = main_known & ~main_up;

  // A main reset that meets a settings, commit or self-test handshake in
  // flight drops it. MAIN_RESET then stays set until a read of STATUS has
  // shown it, so that the first read that shows the handshake ended also
  // shows the reset, however short the reset and however slow the polling.
  assign met_reset = main_down & (settings_busy | commit_busy | test_busy);
  assign status_read = load_plain & (address_word == STATUS_WORD);

  // read the plain registers
  // The main domain changes the capture's busy and done one edge apart, so
  // the two flags seen here pass through both set, never through both clear.
  // CAPTURE_BUSY is masked by CAPTURE_DONE, so a read shows one of them.
  always_comb begin
    coef_value = '0;
    for (int branch = 0; branch < 7; branch++) begin
      for (int section = 0; section < SECTIONS; section++) begin
        if (int'(address_word[4:2]) == branch && int'(address_word[1:0]) == section) begin
          coef_value = coef_shadow[branch][section];
        end
      end
    end
  end

  always_comb begin
    plain_value = '0;
    if (address_word[11:5] == COEF_BLOCK && slot_valid) begin
      plain_value = {{(32-COEF_W){1'b0}}, coef_value};
    end else begin
      case (address_word)
        ID_WORD: plain_value = ID_VALUE;
        CTRL_WORD: plain_value = {29'd0, held_enable};
        DELAY_WORD: plain_value = {8'd0, held_delay};
        STATUS_WORD: plain_value = {24'd0, ~main_up | reset_kept, missed_flag, error_flag, done_flag, busy_flag & ~done_flag, settings_busy, 1'b0, commit_busy};
        MBIST_WORD: plain_value = {29'd0, failed_flag, complete_flag, test_busy | ~main_known};
        default: plain_value = '0;
      endcase
    end
  end

  // Forward a write to a read of the same register in the next transfer.
  assign bypass = finishing & (op == OP_COEF || op == OP_CTRL || op == OP_DELAY) & (read_address == address_word);

  always_comb begin
    case (op)
      OP_COEF: written_value = {{(32-COEF_W){1'b0}}, hwdata[COEF_W-1:0]};
      OP_CTRL: written_value = {29'd0, hwdata[2:0]};
      default: written_value = {8'd0, hwdata[23:0]};
    endcase
  end

  // decide the response
  always_comb begin
    subject = waiting ? op : address_op;
    next_op = OP_NONE;
    next_ready = 1'b1;
    next_resp = 1'b0;
    fail = 1'b0;
    hold = 1'b0;
    load_plain = 1'b0;
    load_result = 1'b0;
    start_read = 1'b0;
    stop_read = 1'b0;

    if (error_first) begin
      next_resp = 1'b1;
    end else if (waiting || accept || parked) begin
      next_op = subject;
      case (subject)
        OP_COEF: begin
          fail = commit_busy;
        end
        OP_COMMIT: begin
          fail = commit_busy | main_down;
          hold = ~commit_busy & ~main_known;
        end
        OP_MBIST: begin
          fail = test_busy | main_down;
          hold = ~test_busy & ~main_known;
        end
        OP_CTRL, OP_DELAY, OP_CAPTURE, OP_STATUS: begin
          hold = ~main_known | settings_busy;
          fail = ~hold & main_down;
        end
        OP_ACTIVE, OP_RESULT, OP_SNAPSHOT: begin
          if (read_request) begin
            stop_read = read_done | main_down;
            load_result = read_done;
            fail = read_done ? read_error : main_down;
            hold = ~stop_read;
            next_op = stop_read ? OP_NONE : subject;
          end else begin
            hold = 1'b1;
            if (main_known && !read_done && !(subject == OP_SNAPSHOT && settings_busy)) begin
              fail = main_down;
              start_read = ~main_down;
            end
          end
        end
        default: begin
          load_plain = ~write_bit;
        end
      endcase

      if (fail) begin
        next_op = OP_NONE;
        next_ready = 1'b0;
        next_resp = 1'b1;
      end else if (hold) begin
        next_ready = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b1;
      hresp <= 1'b0;
      op <= OP_NONE;
      settings_request <= 1'b0;
      commit_request <= 1'b0;
      read_request <= 1'b0;
      mbist_request <= 1'b0;
      fabric_running <= 1'b0;
      main_known <= 1'b0;
      epoch_seen <= 1'b0;
      reset_kept <= 1'b0;
    end else begin
      ready <= next_ready;
      hresp <= next_resp;
      op <= next_op;

      // An abandoned request drops at once. The main domain, once out of
      // reset, waits until it sees every request low.
      settings_request <= write_held | (settings_request & ~settings_done & ~main_down);
      commit_request <= write_commit | (commit_request & ~commit_done & ~main_down);
      read_request <= start_read | (read_request & ~stop_read);
      mbist_request <= write_mbist | (mbist_request & ~test_done & ~main_down);

      // The copy of the main state is known two edges after this reset ends.
      fabric_running <= 1'b1;
      main_known <= fabric_running;

      // Show the main domain its epoch bit one edge after taking it. The bit
      // turns only while main_running is low, so main_up is low by the edge
      // that takes a turn, and every request raised against the old copy of
      // main_running has dropped by the edge that shows it.
      epoch_seen <= epoch_now;
      reset_kept <= met_reset | (reset_kept & ~status_read);
    end
  end

  // load the read data only when a read answers
  clock_gate u_gate_read_data (
    .clk(clk),
    .enable(load_plain | load_result | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_read_data)
  );

  always_ff @(posedge clk_read_data or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= load_plain ? (bypass ? written_value : plain_value) : read_result;
    end
  end

  // Record every address phase, in reset too, so that one taken in the two
  // edges before the reset synchronizer releases is not lost.
  always_ff @(posedge clk) begin
    parked_first <= accept & ~rst_n;
    parked_second <= parked_first & ~rst_n;
  end

  clock_gate u_gate_address (
    .clk(clk),
    .enable(accept & ~waiting),
    .test_enable(scan_en),
    .gated_clk(clk_address)
  );

  always_ff @(posedge clk_address) begin
    read_address <= haddr;
    address_write <= hwrite;
  end

  // Keep the shadow bank and the held settings out of reset, so that a fabric
  // reset cannot change what the main domain is loading. Their gates open
  // only for a write, never for a reset, and each register loads at every
  // edge that its gate lets through.
  for (genvar branch = 0; branch < 7; branch++) begin : g_shadow
    // Every word of a branch loads on its own gated clock, and no two words
    // share a bit, so the drivers of this array never meet.
    /* verilator lint_off MULTIDRIVEN */
    logic [SECTIONS-1:0][COEF_W-1:0] words;
    /* verilator lint_on MULTIDRIVEN */

    for (genvar section = 0; section < SECTIONS; section++) begin : g_word
      logic clk_word;

      clock_gate u_gate (
        .clk(clk),
        .enable(write_coef & (read_address[4:2] == 3'(branch)) & (read_address[1:0] == 2'(section))),
        .test_enable(scan_en),
        .gated_clk(clk_word)
      );

      always_ff @(posedge clk_word) begin
        words[section] <= hwdata[COEF_W-1:0];
      end
    end

    assign coef_shadow[branch] = words;
  end

  clock_gate u_gate_enable (
    .clk(clk),
    .enable(write_held & (op == OP_CTRL)),
    .test_enable(scan_en),
    .gated_clk(clk_enable)
  );

  always_ff @(posedge clk_enable) begin
    held_enable <= hwdata[2:0];
  end

  clock_gate u_gate_delay (
    .clk(clk),
    .enable(write_held & (op == OP_DELAY)),
    .test_enable(scan_en),
    .gated_clk(clk_delay)
  );

  always_ff @(posedge clk_delay) begin
    held_delay <= hwdata[23:0];
  end

  // Write the commands at every settings write, so that a command is sent
  // once and the bits of other registers go out clear.
  clock_gate u_gate_command (
    .clk(clk),
    .enable(write_held),
    .test_enable(scan_en),
    .gated_clk(clk_command)
  );

  always_ff @(posedge clk_command) begin
    held_command[ARM] <= (op == OP_CAPTURE) & hwdata[0];
    held_command[CLEAR_ERROR] <= (op == OP_STATUS) & hwdata[5];
    held_command[CLEAR_MISSED] <= (op == OP_STATUS) & hwdata[6];
  end

endmodule
