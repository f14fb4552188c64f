// Bus register gating test

// Release 1.2's ungated slave, with what the interface has added since: the
// bus reset's mask on hreadyout, the epoch echo, CAPTURE_BUSY masked by
// CAPTURE_DONE and MAIN_RESET kept for a STATUS read
module ahb_regs_reference
  import dmx_pkg::SECTIONS, dmx_pkg::COEF_W;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 bus_rst_n,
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
  output logic                                 fabric_running,
  output logic                                 epoch_seen,
  input  logic                                 settings_acknowledge,
  input  logic                                 commit_acknowledge,
  input  logic                                 read_acknowledge,
  input  logic [31:0]                          read_result,
  input  logic                                 read_error,
  input  logic                                 main_running,
  input  logic                                 epoch,
  input  logic                                 capture_busy,
  input  logic                                 capture_done,
  input  logic                                 sync_error,
  input  logic                                 sync_missed
);

  localparam logic [11:0] STATUS_WORD = 12'h005;

  logic        ungated_hreadyout;
  logic [31:0] ungated_hrdata;
  logic [2:0]  epoch_stages;
  logic        status_load;
  logic        reset_kept;
  logic        kept_shown;
  logic        holds_status;

  ahb_regs_ungated ungated (
    .clk(clk),
    .rst_n(rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .transfer(transfer),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(ungated_hreadyout),
    .hresp(hresp),
    .hrdata(ungated_hrdata),
    .coef_shadow(coef_shadow),
    .held_enable(held_enable),
    .held_delay(held_delay),
    .held_command(held_command),
    .read_address(read_address),
    .settings_request(settings_request),
    .commit_request(commit_request),
    .read_request(read_request),
    .fabric_running(fabric_running),
    .settings_acknowledge(settings_acknowledge),
    .commit_acknowledge(commit_acknowledge),
    .read_acknowledge(read_acknowledge),
    .read_result(read_result),
    .read_error(read_error),
    .main_running(main_running),
    .capture_busy(capture_busy),
    .capture_done(capture_done),
    .sync_error(sync_error),
    .sync_missed(sync_missed)
  );

  // high from the assertion of the bus reset
  assign hreadyout = ungated_hreadyout | ~bus_rst_n;

  // synchronize the epoch bit and show it one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_stages <= '0;
    end else begin
      epoch_stages <= {epoch_stages[1:0], epoch};
    end
  end

  assign epoch_seen = epoch_stages[2];

  // Keep MAIN_RESET after a main reset that met a settings or commit
  // handshake, until a STATUS read has returned it. Release 1.2 has no
  // self-test, and the compared part starts none.
  assign status_load = ungated.load_plain & (ungated.address_word == STATUS_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_kept <= 1'b0;
      kept_shown <= 1'b0;
      holds_status <= 1'b0;
    end else begin
      if (ungated.main_down && (ungated.settings_busy || ungated.commit_busy)) begin
        reset_kept <= 1'b1;
      end else if (status_load) begin
        reset_kept <= 1'b0;
      end

      // note what hrdata is loaded with
      if (ungated.load_plain || ungated.load_result) begin
        holds_status <= status_load;
        kept_shown <= reset_kept;
      end
    end
  end

  // amend a STATUS value
  always_comb begin
    hrdata = ungated_hrdata;
    if (holds_status) begin
      hrdata[3] = ungated_hrdata[3] & ~ungated_hrdata[4];
      hrdata[7] = ungated_hrdata[7] | kept_shown;
    end
  end

endmodule

module ahb_regs_tb;

  import dmx_pkg::SECTIONS, dmx_pkg::COEF_W;

  localparam longint CYCLES = 1_500_000;
  localparam longint REPORT_EVERY = 250_000;
  localparam longint MISMATCH_LIMIT = 10;

  // word addresses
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

  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic                                 bus_rst_n = 1'b0;
  logic                                 scan_en = 1'b0;
  logic                                 hsel = 1'b0;
  logic [13:2]                          haddr = '0;
  logic                                 transfer = 1'b0;
  logic                                 hwrite = 1'b0;
  logic [23:0]                          hwdata = '0;
  logic                                 hready;
  logic                                 settings_acknowledge = 1'b0;
  logic                                 commit_acknowledge = 1'b0;
  logic                                 read_acknowledge = 1'b0;
  logic [31:0]                          read_result = '0;
  logic                                 read_error = 1'b0;
  logic                                 main_running = 1'b0;
  logic                                 epoch = 1'b0;
  logic                                 capture_busy = 1'b0;
  logic                                 capture_done = 1'b0;
  logic                                 sync_error = 1'b0;
  logic                                 sync_missed = 1'b0;
  logic                                 mbist_acknowledge = 1'b0;
  logic                                 mbist_hold = 1'b0;
  logic                                 mbist_done = 1'b0;
  logic                                 mbist_failed = 1'b0;

  // gated outputs
  logic                                 hreadyout;
  logic                                 hresp;
  logic [31:0]                          hrdata;
  logic [6:0][SECTIONS-1:0][COEF_W-1:0] coef_shadow;
  logic [2:0]                           held_enable;
  logic [2:0][7:0]                      held_delay;
  logic [2:0]                           held_command;
  logic [11:0]                          read_address;
  logic                                 settings_request;
  logic                                 commit_request;
  logic                                 read_request;
  logic                                 mbist_request;
  logic                                 fabric_running;
  logic                                 epoch_seen;

  // reference outputs
  logic                                 reference_hreadyout;
  logic                                 reference_hresp;
  logic [31:0]                          reference_hrdata;
  logic [6:0][SECTIONS-1:0][COEF_W-1:0] reference_coef_shadow;
  logic [2:0]                           reference_held_enable;
  logic [2:0][7:0]                      reference_held_delay;
  logic [2:0]                           reference_held_command;
  logic [11:0]                          reference_read_address;
  logic                                 reference_settings_request;
  logic                                 reference_commit_request;
  logic                                 reference_read_request;
  logic                                 reference_fabric_running;
  logic                                 reference_epoch_seen;

  ahb_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .bus_rst_n(bus_rst_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .transfer(transfer),
    .hwrite(hwrite),
    .hwdata(hwdata),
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
    .epoch_seen(epoch_seen),
    .settings_acknowledge(settings_acknowledge),
    .commit_acknowledge(commit_acknowledge),
    .read_acknowledge(read_acknowledge),
    .mbist_acknowledge(mbist_acknowledge),
    .read_result(read_result),
    .read_error(read_error),
    .main_running(main_running),
    .epoch(epoch),
    .capture_busy(capture_busy),
    .capture_done(capture_done),
    .sync_error(sync_error),
    .sync_missed(sync_missed),
    .mbist_hold(mbist_hold),
    .mbist_done(mbist_done),
    .mbist_failed(mbist_failed)
  );

  ahb_regs_reference reference (
    .clk(clk),
    .rst_n(rst_n),
    .bus_rst_n(bus_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .transfer(transfer),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(reference_hreadyout),
    .hresp(reference_hresp),
    .hrdata(reference_hrdata),
    .coef_shadow(reference_coef_shadow),
    .held_enable(reference_held_enable),
    .held_delay(reference_held_delay),
    .held_command(reference_held_command),
    .read_address(reference_read_address),
    .settings_request(reference_settings_request),
    .commit_request(reference_commit_request),
    .read_request(reference_read_request),
    .fabric_running(reference_fabric_running),
    .epoch_seen(reference_epoch_seen),
    .settings_acknowledge(settings_acknowledge),
    .commit_acknowledge(commit_acknowledge),
    .read_acknowledge(read_acknowledge),
    .read_result(read_result),
    .read_error(read_error),
    .main_running(main_running),
    .epoch(epoch),
    .capture_busy(capture_busy),
    .capture_done(capture_done),
    .sync_error(sync_error),
    .sync_missed(sync_missed)
  );

  always #5 clk = ~clk;

  // data phase owner
  typedef enum int {
    OWNER_NONE,
    OWNER_SLAVE,
    OWNER_OTHER
  } owner_t;

  // completed transfer kinds
  typedef enum int {
    DONE_COEF_WRITE,
    DONE_HELD_WRITE,
    DONE_COMMIT_WRITE,
    DONE_PLAIN_READ,
    DONE_COEF_READ,
    DONE_HANDSHAKE_READ,
    DONE_ERROR,
    KINDS
  } kind_t;

  // take the slave's hreadyout as the bus ready in its own data phase
  owner_t owner;
  logic   other_ready;
  bit     directed = 1'b0;
  assign hready = directed ? hreadyout : (owner == OWNER_SLAVE) ? reference_hreadyout : (owner == OWNER_OTHER) ? other_ready : 1'b1;

  longint cycle;
  longint checks;
  longint mismatches;
  longint completed [KINDS];
  longint back_to_back_writes;
  longint stalled_by_other;
  longint resets;
  longint resets_in_write;
  longint accesses_after_reset;
  longint parked_phases;
  longint parked_first_edge;
  longint main_resets;
  longint epoch_turns;
  longint turns_skipped;
  longint status_both_flags;
  longint status_kept;

  bit          ready_seen;
  bit          first_after_reset;
  bit          data_write;
  logic [11:0] data_address;
  logic [11:0] last_address;
  int          density;
  int          reset_wait;
  bit          reset_in_write;
  bit          main_up;
  bit          turn_decided;
  int          main_down_wait;
  int          main_reset_wait;
  int          settings_wait;
  int          commit_wait;
  int          read_wait;

  task automatic check(string name, logic [255:0] seen, logic [255:0] wanted);
    checks++;
    if (seen !== wanted) begin
      mismatches++;
      $display("ahb_regs_tb: MISMATCH in cycle %0d: %s is %h, the reference gives %h", cycle, name, seen, wanted);
      if (mismatches >= MISMATCH_LIMIT) begin
        $display("ahb_regs_tb: FAIL, stopped after %0d mismatches", mismatches);
        $fatal(1, "mismatch");
      end
    end
  endtask

  task automatic compare_outputs();
    check("hreadyout", 256'(hreadyout), 256'(reference_hreadyout));
    check("hresp", 256'(hresp), 256'(reference_hresp));
    check("hrdata", 256'(hrdata), 256'(reference_hrdata));
    check("coef_shadow", 256'(coef_shadow), 256'(reference_coef_shadow));
    check("held_enable", 256'(held_enable), 256'(reference_held_enable));
    check("held_delay", 256'(held_delay), 256'(reference_held_delay));
    check("held_command", 256'(held_command), 256'(reference_held_command));
    check("read_address", 256'(read_address), 256'(reference_read_address));
    check("settings_request", 256'(settings_request), 256'(reference_settings_request));
    check("commit_request", 256'(commit_request), 256'(reference_commit_request));
    check("read_request", 256'(read_request), 256'(reference_read_request));
    check("fabric_running", 256'(fabric_running), 256'(reference_fabric_running));
    check("epoch_seen", 256'(epoch_seen), 256'(reference_epoch_seen));
    check("mbist_request", 256'(mbist_request), 256'(0));
  endtask

  function automatic bit in_coef_block(logic [11:0] address);
    return address[11:5] == COEF_BLOCK && address[4:2] != 3'd7 && int'(address[1:0]) < SECTIONS;
  endfunction

  // Tally a transfer that completed at the last edge.
  function automatic void tally(logic [11:0] address, bit write, bit error);
    if (error) begin
      completed[DONE_ERROR]++;
    end else if (write && in_coef_block(address)) begin
      completed[DONE_COEF_WRITE]++;
    end else if (write && (address == CTRL_WORD || address == DELAY_WORD || address == CAPTURE_WORD || address == STATUS_WORD)) begin
      completed[DONE_HELD_WRITE]++;
    end else if (write && address == COMMIT_WORD) begin
      completed[DONE_COMMIT_WRITE]++;
    end else if (!write && in_coef_block(address)) begin
      completed[DONE_COEF_READ]++;
    end else if (!write && (address[11] || address[11:5] == ACTIVE_BLOCK)) begin
      completed[DONE_HANDSHAKE_READ]++;
    end else if (!write) begin
      completed[DONE_PLAIN_READ]++;
    end
  endfunction

  // The random stimulus stays off the self-test registers, which the
  // reference does not have. The directed part at the end covers them.
  function automatic logic [11:0] random_address();
    logic [2:0] branch;
    logic [1:0] section;
    branch = 3'($urandom_range(6));
    section = 2'($urandom_range(SECTIONS - 1));
    case ($urandom_range(15))
      0, 1: return 12'($urandom_range(5));
      2: return 12'($urandom_range(9, 31));
      3, 4, 5, 6: return {COEF_BLOCK, branch, section};
      7: return {COEF_BLOCK, ($urandom_range(1) == 0) ? 3'd7 : branch, 2'd3};
      8, 9: return {ACTIVE_BLOCK, branch, section};
      10: return {1'b1, 11'($urandom())};
      11: begin
        logic [11:0] address = 12'($urandom());
        return (address >= MBIST_WORD && address <= MBIST_FIRST_WORD) ? 12'h009 : address;
      end
      default: return 12'($urandom_range(1, 5));
    endcase
  endfunction

  // Put a new address phase on the bus, idle while the bus reset is low.
  task automatic new_address_phase();
    transfer = bus_rst_n && $urandom_range(99) < density;
    if (transfer && $urandom_range(4) == 0) begin
      hsel = 1'b0;
      haddr = 12'($urandom());
      hwrite = 1'($urandom());
      return;
    end
    hsel = transfer ? 1'b1 : 1'($urandom());

    // Repeat the last address in the other direction now and then, so that
    // a write is often read back at once.
    if ($urandom_range(3) == 0) begin
      haddr = last_address;
      hwrite = ~hwrite;
    end else begin
      haddr = random_address();
      hwrite = 1'($urandom());
    end
    if (transfer && hsel) begin
      last_address = haddr;
    end
  endtask

  // Move the bus on by the edge that has just passed.
  task automatic advance_bus();
    if (ready_seen) begin
      if (owner == OWNER_SLAVE && data_write && transfer && hsel && hwrite) begin
        back_to_back_writes++;
      end
      if (owner == OWNER_SLAVE) begin
        tally(data_address, data_write, reference_hresp);
      end
      owner = !transfer ? OWNER_NONE : hsel ? OWNER_SLAVE : OWNER_OTHER;
      data_write = hwrite;
      data_address = haddr;
      hwdata = 24'($urandom());
      other_ready = $urandom_range(2) != 0;
      if ($urandom_range(5000) == 0) begin
        density = $urandom_range(3) == 0 ? 10 : $urandom_range(3) == 0 ? 50 : 90;
      end
      new_address_phase();
    end else begin
      if (owner == OWNER_OTHER) begin
        stalled_by_other++;
        other_ready = $urandom_range(2) != 0;
      end

      // Drop the next transfer now and then in the first cycle of an error
      // response, as a master may.
      if (owner == OWNER_SLAVE && reference_hresp && !reference_hreadyout && $urandom_range(1) == 0) begin
        transfer = 1'b0;
      end
    end
  endtask

  // Answer each request as the main domain does, with an acknowledge that
  // follows the request after a few cycles.
  task automatic answer_main();
    if (!main_up) begin
      settings_acknowledge = 1'b0;
      commit_acknowledge = 1'b0;
      read_acknowledge = 1'b0;
      capture_busy = 1'b0;
      capture_done = 1'b0;
      sync_error = 1'b0;
      sync_missed = 1'b0;
      if (main_down_wait > 0) begin
        main_down_wait--;
      end else if (!turn_decided) begin
        // Turn the epoch bit once, unless the fabric has not yet shown the
        // last turn or the bus reset still holds the bit.
        turn_decided = 1'b1;
        if (epoch != reference_epoch_seen) begin
          turns_skipped++;
        end else if (bus_rst_n) begin
          epoch = ~epoch;
          epoch_turns++;
        end
      end else if (epoch != reference_epoch_seen) begin
        // Reset again now and then before the fabric shows the turn.
        if ($urandom_range(7) == 0) begin
          main_down_wait = $urandom_range(1);
          turn_decided = 1'b0;
          main_resets++;
        end
      end else if (!reference_settings_request && !reference_commit_request && !reference_read_request) begin
        main_up = 1'b1;
        main_reset_wait = $urandom_range(2000, 20_000);
      end
      main_running = main_up;
      return;
    end

    if (reference_settings_request == settings_acknowledge) begin
      settings_wait = $urandom_range(1, 8);
    end else if (settings_wait > 0) begin
      settings_wait--;
    end else begin
      settings_acknowledge = reference_settings_request;
    end

    if (reference_commit_request == commit_acknowledge) begin
      commit_wait = ($urandom_range(3) == 0) ? $urandom_range(10, 60) : $urandom_range(1, 6);
    end else if (commit_wait > 0) begin
      commit_wait--;
    end else begin
      commit_acknowledge = reference_commit_request;
    end

    // hold the result from one rising acknowledge to the next
    if (reference_read_request == read_acknowledge) begin
      read_wait = $urandom_range(1, 10);
    end else if (read_wait > 0) begin
      read_wait--;
    end else begin
      if (reference_read_request) begin
        read_result = $urandom();
        read_error = $urandom_range(5) == 0;
      end
      read_acknowledge = reference_read_request;
    end

    if ($urandom_range(300) == 0) capture_busy = ~capture_busy;
    if ($urandom_range(300) == 0) capture_done = ~capture_done;
    if ($urandom_range(500) == 0) sync_error = ~sync_error;
    if ($urandom_range(500) == 0) sync_missed = ~sync_missed;

    // take the main domain through a reset now and then
    if (main_reset_wait > 0) begin
      main_reset_wait--;
    end else begin
      main_up = 1'b0;
      main_down_wait = $urandom_range(5, 60);
      turn_decided = 1'b0;
      main_resets++;
    end
    main_running = main_up;
  endtask

  // Count the address phases parked at the last edge.
  task automatic count_parked();
    if (reference.ungated.parked_first) begin
      parked_phases++;
    end
    if (reference.ungated.parked_second) begin
      parked_first_edge++;
    end
  endtask

  // Assert the bus reset alone in mid-cycle. The master goes idle and the
  // data phase in flight ends. The slave's own reset follows the bus reset
  // and is released two edges after it, as by its synchronizer, and the
  // master may start transfers at those two edges.
  task automatic apply_reset();
    int length;
    length = $urandom_range(1, 4);
    #2;
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    epoch = 1'b0;
    transfer = 1'b0;
    resets++;
    if (owner == OWNER_SLAVE && data_write) begin
      resets_in_write++;
    end
    owner = OWNER_NONE;
    for (int edge_number = 1; edge_number <= length + 2; edge_number++) begin
      @(negedge clk);
      ready_seen = hready;
      count_parked();
      @(posedge clk);
      #1;
      cycle++;
      compare_outputs();
      advance_bus();
      answer_main();

      // release the bus reset
      if (edge_number == length) begin
        #1;
        bus_rst_n = 1'b1;
        if (ready_seen) begin
          new_address_phase();
        end
      end
    end

    // Release the slave, and start a transfer to it in the first cycle after
    // when the bus allows a new address phase.
    #1;
    rst_n = 1'b1;
    first_after_reset = 1'b1;
    if (ready_seen && $urandom_range(1) == 0) begin
      transfer = 1'b1;
      hsel = 1'b1;
      haddr = random_address();
      hwrite = 1'($urandom());
      last_address = haddr;
    end
  endtask

  // One cycle of random traffic, compared with the reference
  task automatic random_cycle(bit resets_allowed);
    @(negedge clk);
    ready_seen = hready;
    count_parked();
    if (reference.status_load && reference.ungated.busy_flag && reference.ungated.done_flag) begin
      status_both_flags++;
    end
    if (reference.status_load && reference.reset_kept && !reference.ungated.main_down) begin
      status_kept++;
    end
    if (first_after_reset && transfer && hsel && hready) begin
      accesses_after_reset++;
    end
    first_after_reset = 1'b0;

    @(posedge clk);
    #1;
    cycle++;
    compare_outputs();
    advance_bus();
    answer_main();

    // Reset at a random time or in the data phase of a write to the slave.
    if (reset_wait > 0 || !resets_allowed) begin
      reset_wait -= reset_wait > 0;
    end else if (!reset_in_write || (owner == OWNER_SLAVE && data_write)) begin
      apply_reset();
      reset_wait = $urandom_range(500, 6000);
      reset_in_write = $urandom_range(1) == 0;
    end
  endtask

  // Directed part: the main domain answers the slave's own requests, each
  // acknowledge one cycle behind its request unless mbist_held keeps the
  // self-test's acknowledge low.
  bit          mbist_held;
  longint      directed_errors;

  task automatic directed_cycle();
    @(posedge clk);
    #1;
    cycle++;
    settings_acknowledge = settings_request;
    commit_acknowledge = commit_request;
    if (read_request && !read_acknowledge) begin
      read_result = $urandom();
      read_error = 1'b0;
    end
    read_acknowledge = read_request;
    mbist_acknowledge = mbist_request & ~mbist_held;
  endtask

  function automatic void directed_fail(string what);
    directed_errors++;
    $display("ahb_regs_tb: MISMATCH in cycle %0d: %s", cycle, what);
  endfunction

  // One transfer to the slave, with its address phase at the next edge
  task automatic directed_transfer(logic [11:0] address, bit write, logic [23:0] data, output bit error,
                                   output logic [31:0] rdata, output int waits);
    hsel = 1'b1;
    transfer = 1'b1;
    haddr = address;
    hwrite = write;
    directed_cycle();
    hsel = 1'b0;
    transfer = 1'b0;
    hwdata = data;
    error = 1'b0;
    waits = 0;
    forever begin
      @(negedge clk);
      if (hreadyout === 1'b1) begin
        error |= hresp === 1'b1;
        rdata = hrdata;
        directed_cycle();
        rdata = hrdata;
        break;
      end
      if (hresp === 1'b1) error = 1'b1;
      else waits++;
      directed_cycle();
      if (waits > 100) begin
        directed_fail("no response within 100 wait states");
        break;
      end
    end
  endtask

  task automatic expect_transfer(string what, logic [11:0] address, bit write, logic [23:0] data, bit want_error,
                                 logic [31:0] want_data = 0, logic [31:0] mask = 0);
    bit error;
    logic [31:0] rdata;
    int waits;
    directed_transfer(address, write, data, error, rdata, waits);
    if (error != want_error) directed_fail($sformatf("%s: %s response", what, error ? "ERROR" : "OKAY"));
    if (!error && !write && (rdata & mask) !== (want_data & mask))
      directed_fail($sformatf("%s: read %h, expected %h under mask %h", what, rdata, want_data, mask));
  endtask

  // The self-test registers, with the main domain answered by hand
  task automatic self_test_check();
    logic [31:0] result;
    bit error;
    int waits;
    $display("ahb_regs_tb: self-test registers");
    directed = 1'b1;
    directed_errors = 0;
    mbist_held = 1'b1;
    main_running = 1'b1;
    mbist_hold = 1'b0;
    mbist_done = 1'b0;
    mbist_failed = 1'b0;
    repeat (4) directed_cycle();

    expect_transfer("MBIST after reset", MBIST_WORD, 1'b0, 0, 1'b0, 32'h0, 32'hFFFF_FFFF);
    expect_transfer("MBIST written 0", MBIST_WORD, 1'b1, 24'hFFFFFE, 1'b0);
    if (mbist_request !== 1'b0) directed_fail("a write of 0 to MBIST raised the request");

    // a start: busy from the write on, and every write while busy refused
    expect_transfer("start", MBIST_WORD, 1'b1, 24'h000001, 1'b0);
    if (mbist_request !== 1'b1) directed_fail("the start did not raise the request");
    expect_transfer("MBIST after the start", MBIST_WORD, 1'b0, 0, 1'b0, 32'h1, 32'h1);
    expect_transfer("second start", MBIST_WORD, 1'b1, 24'h000001, 1'b1);
    expect_transfer("write of 0 while busy", MBIST_WORD, 1'b1, 24'h000000, 1'b1);

    // the main domain runs the test, then ends it with a failure flagged
    mbist_hold = 1'b1;
    repeat (6) directed_cycle();
    expect_transfer("MBIST while the test runs", MBIST_WORD, 1'b0, 0, 1'b0, 32'h1, 32'h7);
    expect_transfer("MBIST_FAIL while the test runs", MBIST_FAIL_WORD, 1'b0, 0, 1'b0);
    if (read_address !== MBIST_FAIL_WORD) directed_fail($sformatf("read_address %h for MBIST_FAIL", read_address));
    mbist_hold = 1'b0;
    mbist_done = 1'b1;
    mbist_failed = 1'b1;
    mbist_held = 1'b0;
    repeat (12) directed_cycle();
    if (mbist_request !== 1'b0) directed_fail("the request did not fall after the acknowledge");
    expect_transfer("MBIST after the test", MBIST_WORD, 1'b0, 0, 1'b0, 32'h6, 32'hFFFF_FFFF);

    // the result registers go through the read handshake
    directed_transfer(MBIST_FIRST_WORD, 1'b0, 0, error, result, waits);
    if (error || waits == 0) directed_fail($sformatf("MBIST_FIRST: %s after %0d wait states", error ? "ERROR" : "OKAY", waits));
    if (read_address !== MBIST_FIRST_WORD) directed_fail($sformatf("read_address %h for MBIST_FIRST", read_address));
    if (result !== read_result) directed_fail($sformatf("MBIST_FIRST read %h, the main domain gave %h", result, read_result));
    expect_transfer("write to MBIST_FAIL", MBIST_FAIL_WORD, 1'b1, 24'hFFFFFF, 1'b0);
    expect_transfer("write to MBIST_FIRST", MBIST_FIRST_WORD, 1'b1, 24'hFFFFFF, 1'b0);

    // the main domain in reset refuses a start and the result reads
    main_running = 1'b0;
    mbist_done = 1'b0;
    mbist_failed = 1'b0;
    repeat (6) directed_cycle();
    expect_transfer("start during a main reset", MBIST_WORD, 1'b1, 24'h000001, 1'b1);
    expect_transfer("write of 0 during a main reset", MBIST_WORD, 1'b1, 24'h000000, 1'b1);
    expect_transfer("MBIST_FAIL during a main reset", MBIST_FAIL_WORD, 1'b0, 0, 1'b1);
    expect_transfer("MBIST_FIRST during a main reset", MBIST_FIRST_WORD, 1'b0, 0, 1'b1);
    expect_transfer("MBIST during a main reset", MBIST_WORD, 1'b0, 0, 1'b0, 32'h0, 32'h7);
    if (mbist_request !== 1'b0) directed_fail("a start during a main reset raised the request");
    main_running = 1'b1;
    repeat (6) directed_cycle();

    // MAIN_RESET clears with the main reset when no handshake was in flight
    expect_transfer("STATUS after a main reset with nothing in flight", STATUS_WORD, 1'b0, 0, 1'b0, 32'h00, 32'h80);

    // a main reset that meets a self-test keeps MAIN_RESET for one STATUS read
    mbist_held = 1'b1;
    expect_transfer("start before a main reset", MBIST_WORD, 1'b1, 24'h000001, 1'b0);
    main_running = 1'b0;
    repeat (6) directed_cycle();
    if (mbist_request !== 1'b0) directed_fail("the main reset did not drop the self-test request");
    main_running = 1'b1;
    repeat (6) directed_cycle();
    expect_transfer("MBIST after the main reset", MBIST_WORD, 1'b0, 0, 1'b0, 32'h0, 32'h1);
    expect_transfer("STATUS after a main reset that met a self-test", STATUS_WORD, 1'b0, 0, 1'b0, 32'h80, 32'h80);
    expect_transfer("STATUS read again", STATUS_WORD, 1'b0, 0, 1'b0, 32'h00, 32'h80);
    mbist_held = 1'b0;

    if (directed_errors != 0) begin
      $display("ahb_regs_tb: FAIL, %0d self-test register checks failed", directed_errors);
      $fatal(1, "self-test");
    end
  endtask

  // Shift mode: with scan_en high every gate passes the clock, so each gated
  // register loads its data input at every edge.
  logic [SECTIONS*7-1:0] word_clocks;

  for (genvar branch = 0; branch < 7; branch++) begin : g_branch
    for (genvar section = 0; section < SECTIONS; section++) begin : g_section
      assign word_clocks[branch * SECTIONS + section] = dut.g_shadow[branch].g_word[section].clk_word;
    end
  end

  task automatic shift_check();
    logic [23:0] value = 24'h5A_C3_96;
    $display("ahb_regs_tb: shift mode");
    directed_errors = 0;
    hsel = 1'b0;
    transfer = 1'b0;
    hwdata = value;
    scan_en = 1'b1;
    directed_cycle();
    repeat (20) begin
      directed_cycle();
      if (dut.clk_read_data !== 1'b1 || dut.clk_address !== 1'b1 || dut.clk_enable !== 1'b1 || dut.clk_delay !== 1'b1
          || dut.clk_command !== 1'b1 || word_clocks !== '1)
        directed_fail("a gate is closed while scan_en is high");
    end
    foreach (coef_shadow[branch, section])
      if (coef_shadow[branch][section] !== value[COEF_W-1:0])
        directed_fail($sformatf("shadow word %0d.%0d did not load while scan_en was high", branch, section));
    if (held_enable !== value[2:0] || held_delay !== value) directed_fail("a held setting did not load while scan_en was high");
    scan_en = 1'b0;
    if (directed_errors != 0) begin
      $display("ahb_regs_tb: FAIL, %0d shift mode checks failed", directed_errors);
      $fatal(1, "shift");
    end
  endtask

  initial begin
    cycle = 0;
    checks = 0;
    mismatches = 0;
    foreach (completed[kind]) completed[kind] = 0;
    back_to_back_writes = 0;
    stalled_by_other = 0;
    resets = 0;
    resets_in_write = 0;
    accesses_after_reset = 0;
    parked_phases = 0;
    parked_first_edge = 0;
    main_resets = 0;
    epoch_turns = 0;
    turns_skipped = 0;
    status_both_flags = 0;
    status_kept = 0;
    owner = OWNER_NONE;
    other_ready = 1'b1;
    ready_seen = 1'b0;
    first_after_reset = 1'b0;
    data_write = 1'b0;
    data_address = '0;
    last_address = CTRL_WORD;
    density = 90;
    reset_wait = $urandom_range(500, 6000);
    reset_in_write = 1'b0;
    main_up = 1'b1;
    turn_decided = 1'b1;
    main_down_wait = 0;
    main_reset_wait = $urandom_range(2000, 20_000);
    settings_wait = 0;
    commit_wait = 0;
    read_wait = 0;

    $display("ahb_regs_tb: reset");
    main_running = 1'b1;
    @(posedge clk);
    #2;
    bus_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #2;
    rst_n = 1'b1;

    $display("ahb_regs_tb: %0d random cycles", CYCLES);
    while (cycle < CYCLES) begin
      random_cycle(1'b1);
      if (cycle % REPORT_EVERY == 0) begin
        $display("ahb_regs_tb: cycle %0d, %0d coefficient and %0d held writes, %0d reads, %0d resets, %0d mismatches",
                 cycle, completed[DONE_COEF_WRITE], completed[DONE_HELD_WRITE],
                 completed[DONE_PLAIN_READ] + completed[DONE_COEF_READ] + completed[DONE_HANDSHAKE_READ], resets, mismatches);
      end
    end

    // let the bus run dry, then check the self-test registers and the shift mode
    density = 0;
    repeat (200) random_cycle(1'b0);
    self_test_check();
    shift_check();

    $display("ahb_regs_tb: %0d checks, writes completed: %0d coefficient, %0d held, %0d commit, %0d back to back",
             checks, completed[DONE_COEF_WRITE], completed[DONE_HELD_WRITE], completed[DONE_COMMIT_WRITE], back_to_back_writes);
    $display("ahb_regs_tb: reads completed: %0d plain, %0d coefficient, %0d by handshake, %0d error responses",
             completed[DONE_PLAIN_READ], completed[DONE_COEF_READ], completed[DONE_HANDSHAKE_READ], completed[DONE_ERROR]);
    $display("ahb_regs_tb: %0d fabric resets, %0d in a write data phase, %0d with a transfer in the first cycle after, %0d address phases parked, %0d at the first edge",
             resets, resets_in_write, accesses_after_reset, parked_phases, parked_first_edge);
    $display("ahb_regs_tb: %0d cycles stalled by another slave, %0d main resets, %0d epoch turns, %0d turns left out",
             stalled_by_other, main_resets, epoch_turns, turns_skipped);
    $display("ahb_regs_tb: STATUS read %0d times with both capture flags set, %0d times with MAIN_RESET kept",
             status_both_flags, status_kept);
    foreach (completed[kind]) begin
      if (completed[kind] == 0) begin
        $display("ahb_regs_tb: FAIL, no transfer of kind %0d completed", kind);
        $fatal(1, "coverage");
      end
    end
    if (back_to_back_writes == 0 || resets_in_write == 0 || accesses_after_reset == 0 || parked_phases == 0
        || parked_first_edge == 0 || parked_first_edge == parked_phases || main_resets == 0 || epoch_turns == 0
        || turns_skipped == 0 || status_both_flags == 0 || status_kept == 0) begin
      $display("ahb_regs_tb: FAIL, stimulus did not reach every case");
      $fatal(1, "coverage");
    end
    if (mismatches != 0) begin
      $display("ahb_regs_tb: FAIL, %0d mismatches", mismatches);
      $fatal(1, "mismatch");
    end
    $display("ahb_regs_tb: PASS");
    $finish;
  end

endmodule
