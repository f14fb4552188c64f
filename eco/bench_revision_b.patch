--- a/tb/dmx_tb.sv
+++ b/tb/dmx_tb.sv
@@ -12,7 +12,7 @@
   // Bench sizes
   localparam int RING = 1024;
   localparam int RMASK = RING - 1;
-  localparam int NL = 32;
+  localparam int NL = 4;
   localparam int NS = 512;
   localparam int NCHG = 1024;
   localparam int MAXT = 16384;
@@ -23,6 +23,11 @@
   localparam int HI_DEFAULT = 90;
   localparam int BQ = 2560;
 
+  // Deferred load: the switch of a lane that waits for a frame start, and the latest sample at which the main
+  // domain takes a commit after the bench starts its write
+  localparam int LATER = 32'h7FFF_FFFF;
+  localparam int TAKE_SPAN = 31;
+
   // Register map
   localparam int A_ID = 'h0000;
   localparam int A_CTRL = 'h0004;
@@ -331,7 +336,6 @@
   // Case playback, owned by the main-clock process
   bit [99:0] vin [MAXT];
   bit [103:0] vout [MAXT];
-  bit [103:0] vcand [17][MAXT];
   bit case_request = 1'b0;
   bit case_on = 1'b0;
   bit case_done = 1'b0;
@@ -345,8 +349,6 @@
   int case_len = 0;
   int case_tc = -1;
   string case_name = "";
-  bit cand_alive [17];
-  int cand_last_line [17];
 
   // Drive the word that edge e captures
   function automatic void drive_word(int e);
@@ -402,6 +404,12 @@
   bit w_mark [RING];
   int frame_pos = 0;
   bit pos_known = 1'b0;
+
+  // The free-running counter, known from a main reset on; the word held in reset has position 0
+  int count_pos = 0;
+  bit count_known = 1'b0;
+  int count_held = 0;
+  bit count_wrap = 1'b0;
   bit locked = 1'b0;
   int sync_error_edge = -1;
   int sync_missed_edge = -1;
@@ -421,6 +429,7 @@
   int lane_switch [NL];
   int lane_first [NL];
   int lane_last [NL];
+  int lane_wait [NL];
   int lx [NL][8][4];
   int ly [NL][8][4];
   bit [31:0] lsmp [NL][3][RING];
@@ -551,9 +560,15 @@
         wr_addr[k] = -1;
         for (int b = 0; b < 3; b++) lsmp[0][b][k] = '0;
       end
-      for (int l = 0; l < lane_limit; l++) lane_alive[l] = 1'b0;
+      for (int l = 0; l < lane_limit; l++) begin
+        lane_alive[l] = 1'b0;
+        lane_wait[l] = -1;
+      end
       lane_alive[0] = 1'b1;
       lane_switch[0] = -1;
+      count_pos = 0;
+      count_known = 1'b1;
+      count_held = test_mode === 1'b1 ? 0 : 2;
       lane_count = 1;
       for (int n = 0; n < 8; n++)
         for (int s = 0; s < 4; s++) begin
@@ -679,6 +694,7 @@
       lane_alive[survivor] = 1'b0;
       lane_alive[0] = 1'b1;
       lane_switch[0] = -1;
+      lane_wait[0] = -1;
     end else if (commit_outcome == 0) begin
       commit_outcome = 1;
     end
@@ -848,6 +864,24 @@
     w_valid[slot] = valid;
     w_mark[slot] = mark;
 
+    // Position by the counter alone; a word that follows position 255 starts a frame whatever the sync
+    count_wrap = 1'b0;
+    if (count_held > 0) begin
+      count_held--;
+    end else begin
+      count_wrap = count_pos == 255;
+      count_pos = sync ? 0 : (count_pos + 1) & 255;
+    end
+
+    // Switch the lanes that wait for the frame start
+    for (int l = 0; l < lane_limit; l++)
+      if (lane_alive[l] && lane_wait[l] >= 0 && count_wrap && t >= lane_wait[l]) begin
+        lane_switch[l] = t;
+        lane_first[l] = t;
+        lane_last[l] = t;
+        lane_wait[l] = -1;
+      end
+
     // Filter and transform
     for (int l = 0; l < lane_limit; l++) begin
       if (!lane_alive[l]) continue;
@@ -1014,22 +1048,8 @@
                              port_diff(vout[line], predict_ports(n, 0, t))));
             end
         end
-      end else begin
-        int alive = 0;
-        int best = 1;
-        for (int c = 1; c <= 16; c++) begin
-          if (!cand_alive[c]) continue;
-          if (got !== vcand[c][line]) begin
-            cand_alive[c] = 1'b0;
-            cand_last_line[c] = line;
-          end else alive++;
-        end
-        if (alive == 0) begin
-          for (int c = 1; c <= 16; c++) if (cand_last_line[c] > cand_last_line[best]) best = c;
-          fail($sformatf("case %s line %0d: no switch candidate matches; out_%02d held longest, to line %0d:%s",
-                         case_name, line, best, cand_last_line[best], port_diff(vcand[best][line], got)));
-          for (int c = 1; c <= 16; c++) cand_alive[c] = 1'b1;
-        end
+      end else if (line < case_tc + 1 + LAT + READ_SIDE) begin
+        if (got !== vout[line]) fail($sformatf("case %s line %0d:%s", case_name, line, port_diff(vout[line], got)));
       end
     end
     if (line >= case_len - 1) begin
@@ -1585,28 +1605,38 @@
     commit_outcome = 0;
   endfunction
 
-  // One lane per possible switch sample, and one that never switches where the commit may be dropped
+  // The load waits for the first frame start of the counter after the main domain takes the request. Where that
+  // frame start lies within TAKE_SPAN samples of the write, the request may be taken after it, so one lane switches
+  // at the first frame start and one at the first after TAKE_SPAN. One more never switches where the commit may be
+  // dropped.
   function automatic void lanes_spawn(int t, bit allow_never);
     if (lane_count != 1 || lane_switch[0] >= 0) begin
       fail("bench: a commit started before the previous one was resolved");
       return;
     end
+    if (!count_known) fail("bench: a commit started while the frame counter is unknown to the scoreboard");
     for (int n = 0; n < 8; n++)
       for (int s = 0; s < 4; s++) coef_new[n][s] = (n == 0 || s >= S) ? 0 : shadow[n][s];
     for (int l = 1; l < lane_limit; l++) begin
+      lane_alive[l] = 1'b0;
+      lane_wait[l] = -1;
+    end
+    for (int l = 1; l <= 2; l++) begin
       lane_copy(l, 0);
       lane_alive[l] = 1'b1;
-      lane_switch[l] = t + l;
-      lane_first[l] = t + l;
-      lane_last[l] = t + l;
+      lane_switch[l] = LATER;
+      lane_wait[l] = l == 1 ? t + 1 : t + TAKE_SPAN + 1;
+      lane_first[l] = -1;
+      lane_last[l] = -1;
     end
     for (int one = 0; one < lane_limit; one++)
       for (int two = 0; two < lane_limit; two++) lane_apart[one][two] = -1;
     lane_alive[0] = allow_never;
     lane_switch[0] = -1;
+    lane_wait[0] = -1;
     lane_first[0] = -1;
     lane_last[0] = -1;
-    lane_count = NL - 1 + int'(allow_never);
+    lane_count = 2 + int'(allow_never);
     commit_switch_lo = -1;
     commit_switch_hi = -1;
   endfunction
@@ -1622,13 +1652,13 @@
                      limit, lane_count));
   endtask
 
-  // Commit the shadow bank; the STATUS read in the next transfer must see COMMIT_BUSY
+  // Commit the shadow bank; the STATUS read in the next transfer must see COMMIT_BUSY and LOAD_PENDING
   task automatic do_commit_shadow(bit allow_never = 1'b0);
     int m;
     sb_commit_start(allow_never);
     bus_clear();
     m = bus_add(A_COMMIT, 1'b1, 32'h1);
-    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h1 << COMMIT_BUSY, 32'h1 << COMMIT_BUSY);
+    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h3, 32'h3);
     bus_go();
     do_wait_status(COMMIT_BUSY, 1'b0);
   endtask
@@ -1718,7 +1748,6 @@
   // Load the files of one case; a missing or short file fails the run
   function automatic bit load_case(string name, bit commit);
     int lines;
-    string path;
     if (!need_file({case_folder, "/sections.hex"})) return 1'b0;
     vsections[0] = 4'hF;
     $readmemh({case_folder, "/sections.hex"}, vsections);
@@ -1772,17 +1801,6 @@
         fail($sformatf("case %s: coef2.hex or sw.hex unreadable", name));
         return 1'b0;
       end
-      for (int c = 1; c <= 16; c++) begin
-        path = case_file(name, $sformatf("out_%02d", c));
-        if (!need_file(path)) return 1'b0;
-        if (hex_lines_104(path) != case_len) begin
-          fail($sformatf("case %s: %s has another length", name, path));
-          return 1'b0;
-        end
-        for (int n = 0; n < case_len; n++) vcand[c][n] = vtmp[n];
-        cand_alive[c] = 1'b1;
-        cand_last_line[c] = case_len;
-      end
     end
     case_name = name;
     for (int b = 0; b < 3; b++) case_delay[b] = int'(vset[b + 1]);
@@ -1840,23 +1858,15 @@
     wait_main(2);
 
     if (commit) begin
-      string kept = "";
-      int lo;
-      int hi;
-      bit overlap = 1'b0;
+      int frame_line = case_tc + 1;
+      while (frame_line < case_len && vin[frame_line][97] !== 1'b1) frame_line++;
       wait_commit_resolved();
-      lo = commit_switch_lo - case_t0 - case_tc;
-      hi = commit_switch_hi - case_t0 - case_tc;
-      for (int c = 1; c <= 16; c++)
-        if (cand_alive[c]) begin
-          kept = {kept, $sformatf(" out_%02d", c)};
-          if (c >= lo && c <= hi) overlap = 1'b1;
-        end
-      note($sformatf("case %s: candidates that match every line:%s; the scoreboard switched at t_c + %0d to %0d",
-                     name, kept == "" ? " none" : kept, lo, hi));
+      note($sformatf("case %s: commit written at line %0d, the scoreboard switched at line %0d, next frame start at line %0d",
+                     name, case_tc, commit_switch_lo - case_t0, frame_line));
       if (commit_outcome != 2) fail($sformatf("case %s: the scoreboard saw no coefficient switch", name));
-      else if (!overlap && kept != "")
-        fail($sformatf("case %s: scoreboard and vectors disagree on the switch sample", name));
+      else if (commit_switch_lo - case_t0 != frame_line || commit_switch_hi != commit_switch_lo)
+        fail($sformatf("case %s: the load switched at lines %0d to %0d, not at the frame start of line %0d", name,
+                       commit_switch_lo - case_t0, commit_switch_hi - case_t0, frame_line));
     end
     if (errors == errors_before) note($sformatf("case %s: every line matches", name));
     else note($sformatf("case %s: %0d mismatches", name, errors - errors_before));
@@ -2210,10 +2220,34 @@
     if (clamps_section == before_section) fail("saturation: the square data did not reach the section clamp");
   endtask
 
+  // A commit written while frame_sync is held high waits: COMMIT_BUSY and LOAD_PENDING read 1 and ACTIVE the old
+  // set for as long as the syncs go on
+  task automatic held_high_commit(int frame);
+    int m;
+    int busy_reads = 0;
+    random_set(0, -512, 511);
+    write_shadow(0);
+    wait_until_edge(frame + 40);
+    coef_before = coef_old;
+    sb_commit_start(1'b0);
+    bus_clear();
+    m = bus_add(A_COMMIT, 1'b1, 32'h1);
+    for (int n = 0; n < 120; n++) begin
+      if (n == 60) m = bus_add(coef_addr(A_ACTIVE, 4, 0), 1'b0, 0, OKAY, 32'(coef_before[4][0]) & 32'h3FF, 32'hFFFF_FFFF,
+                               1, HS_WAITS);
+      m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h3, 32'h3);
+    end
+    bus_go();
+    if (main_edge >= frame + 700) fail("bench: the reads of the commit outlasted frame_sync held high");
+    note($sformatf("syncs: commit written at cycle %0d while frame_sync is held high, pending over %0d reads", bx_end[0],
+                   bx_n - 2));
+  endtask
+
   task automatic test_syncs();
     int frame;
     int released;
     int high_valid;
+    int last_sync;
     start_run();
     forget_flag_clears();
     run_case("syncs");
@@ -2285,14 +2319,29 @@
     note($sformatf("syncs: frame_sync held high from cycle %0d for 700 cycles", frame));
     syncs_every(1, frame);
     high_valid = 0;
-    while (main_edge < frame + 700 && !finished) begin
-      @(negedge clk);
-      if (main_edge > frame + LAT + 4 && (sb0_valid === 1'b1 || sb1_valid === 1'b1 || sb2_valid === 1'b1)) high_valid++;
-    end
+    fork
+      while (main_edge < frame + 700 && !finished) begin
+        @(negedge clk);
+        if (main_edge > frame + LAT + 4 && (sb0_valid === 1'b1 || sb1_valid === 1'b1 || sb2_valid === 1'b1)) high_valid++;
+      end
+      held_high_commit(frame);
+    join
     tr_next_sync = -1;
+    last_sync = sync_ring[(sync_seen - 1) % 16];
     if (high_valid != 0) fail($sformatf("syncs: a sub-band was valid in %0d cycles while frame_sync was held high", high_valid));
     check_flags("frame_sync held high");
     if (status_now[SYNC_ERROR] !== 1'b1) fail("SYNC_ERROR is not set while frame_sync is held high");
+
+    // The commit loads at the counter's first frame start, 256 words after the last sync
+    wait_commit_resolved();
+    note($sformatf("syncs: the commit written while frame_sync was held high switched at sample %0d, the last sync was at %0d",
+                   commit_switch_lo, last_sync));
+    if (commit_outcome != 2 || commit_switch_lo != last_sync + 256 || commit_switch_hi != commit_switch_lo)
+      fail($sformatf("syncs: the commit switched at samples %0d to %0d, expected %0d, 256 after the last sync",
+                     commit_switch_lo, commit_switch_hi, last_sync + 256));
+    wait_status(COMMIT_BUSY, 1'b0);
+    read_active();
+    if (!read_equals_shadow()) fail("syncs: ACTIVE after the load differs from the set committed while frame_sync was held high");
     wait_until_edge(frame + 700 + 256 + 40);
     check_flags("frame_sync low again");
     wait_valid(3'b111, 1300);
@@ -2385,141 +2434,245 @@
     repeat (step) @(negedge fab_clk);
   endtask
 
+  // The counter's next frame start at or after the given edge; a word held in reset keeps position 0
+  function automatic int next_wrap_edge(int after);
+    int edge_at = last_model_edge + count_held + 256 - count_pos;
+    while (edge_at < after) edge_at += 256;
+    return edge_at;
+  endfunction
+
+  // STATUS and ACTIVE reads of one deferred load, judged once the ports have placed the load
+  localparam int PQ = 512;
+  localparam int ACK_CROSS = 12;
+
+  int pq_n = 0;
+  int pq_accept [PQ];
+  int pq_end [PQ];
+  int pq_addr [PQ];
+  logic [31:0] pq_data [PQ];
+  int commit_written = -1;
+  int load_wait_most = -1000;
+
+  // The commit request rises at the fab_clk edge 10 ns after the bench sees the write end, and is synchronized at
+  // the second clk edge after it, at most this many edges after the bench's cycle count
+  localparam int REQUEST_SYNC = 4;
+  int coef_before [8][4];
+
+  function automatic void pending_log(int first, int last);
+    pq_n = 0;
+    for (int m = first; m <= last && m < bx_n; m++)
+      if (!bx_write[m] && !bx_err[m] && bx_end[m] >= 0 && pq_n < PQ) begin
+        pq_accept[pq_n] = bx_accept[m];
+        pq_end[pq_n] = bx_end[m];
+        pq_addr[pq_n] = bx_addr[m] & 'h3FFC;
+        pq_data[pq_n] = bx_rdata[m];
+        pq_n++;
+      end
+  endfunction
+
+  // LOAD_PENDING reads 1 in every read sampled before the last load edge, with COMMIT_BUSY, and 0 once the
+  // acknowledge has crossed back. COMMIT_BUSY falls once. An ACTIVE read that ends before the switch sample returns
+  // the old value, and one that starts after the last load edge the new value.
+  function automatic void judge_pending(string what);
+    int load_end = commit_switch_lo - 1 + 2 * S;
+    int ones = 0;
+    int rises = 0;
+    bit fell = 1'b0;
+    bit busy_fell = 1'b0;
+    if (commit_outcome != 2) begin
+      fail($sformatf("%s: the ports show no load", what));
+      return;
+    end
+    for (int q = 0; q < pq_n; q++) begin
+      if (pq_addr[q] == A_STATUS) begin
+        logic pending = pq_data[q][LOAD_PENDING];
+        if (pending === 1'b1) ones++;
+        if (pending === 1'b1 && pq_data[q][COMMIT_BUSY] !== 1'b1)
+          fail($sformatf("%s: LOAD_PENDING reads 1 with COMMIT_BUSY 0 (read at cycle %0d)", what, pq_accept[q]));
+        if ((q == 0 || pq_accept[q] + 3 <= load_end) && pending !== 1'b1)
+          fail($sformatf("%s: LOAD_PENDING reads %b at cycle %0d, the load ends at cycle %0d", what, pending,
+                         pq_accept[q], load_end));
+        if (pq_accept[q] >= load_end + ACK_CROSS && pending !== 1'b0)
+          fail($sformatf("%s: LOAD_PENDING reads %b at cycle %0d, %0d cycles after the load ended", what, pending,
+                         pq_accept[q], pq_accept[q] - load_end));
+        if (fell && pending === 1'b1) fail($sformatf("%s: LOAD_PENDING rose again at cycle %0d", what, pq_accept[q]));
+        if (pending === 1'b0) fell = 1'b1;
+        if (busy_fell && pq_data[q][COMMIT_BUSY] === 1'b1 && pq_data[q - 1][COMMIT_BUSY] !== 1'b1) rises++;
+        if (pq_data[q][COMMIT_BUSY] === 1'b0) busy_fell = 1'b1;
+      end else begin
+        int n = (pq_addr[q] - A_ACTIVE) / 16 + 1;
+        int s = ((pq_addr[q] - A_ACTIVE) % 16) / 4;
+        int value = coef_value(pq_data[q][9:0]);
+        if (pq_end[q] <= commit_switch_lo && value != coef_before[n][s])
+          fail($sformatf("%s: ACTIVE[%0d][%0d] read before the load returns %0d, the old value is %0d", what, n, s + 1,
+                         value, coef_before[n][s]));
+        if (pq_accept[q] >= load_end && value != coef_old[n][s])
+          fail($sformatf("%s: ACTIVE[%0d][%0d] read after the load returns %0d, the new value is %0d", what, n, s + 1,
+                         value, coef_old[n][s]));
+      end
+    end
+    if (rises > 0) fail($sformatf("%s: COMMIT_BUSY rose again %0d times with no commit", what, rises));
+    note($sformatf("%s: load at sample %0d, %0d cycles after the commit write; LOAD_PENDING read 1 %0d times", what,
+                   commit_switch_lo, commit_switch_lo - commit_written, ones));
+  endfunction
+
+  // Commit a new random set with the counter's frame start lead cycles after the write starts, read STATUS in
+  // every transfer until well after the load and ACTIVE now and then, and judge them by the load at the ports. With
+  // a phase step, the write then waits for that fab_clk phase, which brings the frame start closer.
+  task automatic pending_commit(int lead, string what, int step = -1);
+    int m;
+    int frame;
+    int reads = (lead + 300) * 5 / 14;
+    random_set(0, -512, 511);
+    write_shadow(0);
+    coef_before = coef_old;
+    frame = next_wrap_edge(main_edge + lead + 4);
+    wait_until_edge(frame - lead);
+    if (step >= 0) begin
+      wait_fab_phase(step);
+      lead = frame - main_edge;
+    end
+    sb_commit_start(1'b0);
+    bus_clear();
+    m = bus_add(A_COMMIT, 1'b1, 32'h1);
+    for (int n = 0; n < reads; n++) begin
+      if (n % 16 == 8) m = bus_add(coef_addr(A_ACTIVE, 1 + n % 7, n % S), 1'b0, 0, OKAY, 0, 32'hFFFF_FC00, 1, HS_WAITS);
+      m = bus_add(A_STATUS, 1'b0);
+    end
+    bus_go();
+    commit_written = bx_end[0];
+    pending_log(1, bx_n - 1);
+    wait_status(COMMIT_BUSY, 1'b0);
+    wait_commit_resolved();
+    judge_pending($sformatf("%s, frame start %0d cycles behind the write", what, lead));
+    if (commit_outcome == 2 && commit_switch_lo - 1 > commit_written + REQUEST_SYNC + 256)
+      fail($sformatf("%s: the load came %0d cycles after the request was synchronized", what,
+                     commit_switch_lo - 1 - commit_written - REQUEST_SYNC));
+    if (commit_outcome == 2 && commit_switch_lo - 1 - commit_written - REQUEST_SYNC > load_wait_most)
+      load_wait_most = commit_switch_lo - 1 - commit_written - REQUEST_SYNC;
+    read_active();
+    if (!read_equals_shadow()) fail($sformatf("%s: ACTIVE after the load differs from the committed set", what));
+  endtask
+
+  // A shadow write or a second commit o transfers after the commit write, with STATUS read in between. It is refused
+  // while the load is still to come, and taken once a STATUS read before it shows COMMIT_BUSY clear.
+  localparam int OFFSET_LEAD = 40;
+
+  task automatic offset_commit(bit second, int o, output bit taken);
+    int m;
+    int w;
+    int late = -1;
+    int frame;
+    int load_end;
+    int n1 = 1 + o % 7;
+    int s1 = o % S;
+    int poison;
+    string what = "shadow write";
+    string response = "ERROR";
+    if (second) what = "second commit";
+    random_set(0, -512, 511);
+    write_shadow(0);
+    poison = coef_value(10'(shadow[n1][s1] ^ 'h155));
+    coef_before = coef_old;
+    frame = next_wrap_edge(main_edge + OFFSET_LEAD + 4);
+    wait_until_edge(frame - OFFSET_LEAD);
+    sb_commit_start(1'b0);
+    bus_clear();
+    m = bus_add(A_COMMIT, 1'b1, 32'h1);
+    for (int n = 0; n < o; n++) m = bus_add(A_STATUS, 1'b0);
+    if (second) w = bus_add(A_COMMIT, 1'b1, 32'h1, EITHER);
+    else w = bus_add(coef_addr(A_COEF, n1, s1), 1'b1, 32'(poison) & 32'h3FF, EITHER);
+    if (second) late = w + 2 + o % 2;
+    for (int n = w + 1; n <= w + 40; n++) begin
+      if (n == late) m = bus_add(coef_addr(A_COEF, n1, s1), 1'b1, 32'(poison) & 32'h3FF, EITHER);
+      else m = bus_add(A_STATUS, 1'b0);
+    end
+    bus_go();
+    taken = !bx_err[w];
+    commit_written = bx_end[0];
+    if (taken) response = "OKAY";
+    pending_log(1, second && taken ? w - 1 : bx_n - 1);
+    if (second && taken && bx_rdata[w + 1][LOAD_PENDING] !== 1'b1)
+      fail($sformatf("a second commit taken %0d transfers after the first: the next STATUS read shows LOAD_PENDING = 0", o));
+    if (!second && taken) shadow[n1][s1] = poison;
+    if (late >= 0 && !bx_err[late]) shadow[n1][s1] = poison;
+    wait_commit_resolved();
+    load_end = commit_switch_lo - 1 + 2 * S;
+    judge_pending($sformatf("%s %0d transfers after a commit", what, o));
+    note($sformatf("%s %0d transfers after a commit: %s, address phase %0d cycles after the load ended", what, o,
+                   response, bx_accept[w] - load_end));
+
+    // Judge the response by the load and by the STATUS reads on either side
+    if (taken && bx_accept[w] + 3 <= load_end)
+      fail($sformatf("%s %0d transfers after a commit: taken at cycle %0d, before the load ends at cycle %0d", what, o,
+                     bx_accept[w], load_end));
+    if (!taken && o > 0 && bx_rdata[w - 1][COMMIT_BUSY] === 1'b0)
+      fail($sformatf("%s %0d transfers after a commit: refused after a STATUS read showed COMMIT_BUSY clear", what, o));
+    if (!second && taken && o > 0 && bx_rdata[w - 1][COMMIT_BUSY] === 1'b1 && bx_rdata[w + 1][COMMIT_BUSY] === 1'b1)
+      fail($sformatf("shadow write %0d transfers after a commit: taken between two STATUS reads with COMMIT_BUSY set", o));
+
+    // Judge the shadow write behind a second commit. A second commit that was taken waits for the next frame start,
+    // so the shadow write must be refused.
+    if (late >= 0) begin
+      what = $sformatf("shadow write %0d transfers after a second commit %0d transfers after the first", late - w, o);
+      response = "ERROR";
+      if (!bx_err[late]) response = "OKAY";
+      note($sformatf("%s: %s", what, response));
+      if (taken && !bx_err[late]) fail($sformatf("%s: taken while the second commit waits for its load", what));
+      if (!bx_err[late] && bx_accept[late] + 3 <= load_end)
+        fail($sformatf("%s: taken at cycle %0d, before the load ends at cycle %0d", what, bx_accept[late], load_end));
+      if (!taken && bx_err[late] && bx_rdata[late - 1][COMMIT_BUSY] === 1'b0)
+        fail($sformatf("%s: refused after a STATUS read showed COMMIT_BUSY clear", what));
+      if (!bx_err[late] && bx_rdata[late - 1][COMMIT_BUSY] === 1'b1 && bx_rdata[late + 1][COMMIT_BUSY] === 1'b1)
+        fail($sformatf("%s: taken between two STATUS reads with COMMIT_BUSY set", what));
+    end
+
+    // The active bank holds the committed set, and the shadow bank what was taken
+    wait_status(COMMIT_BUSY, 1'b0);
+    wait_commit_resolved();
+    reg_read(coef_addr(A_ACTIVE, n1, s1), 32'(set_a[n1][s1]) & 32'h3FF, 32'hFFFF_FFFF, OKAY, 1, HS_WAITS);
+    reg_read(coef_addr(A_COEF, n1, s1), 32'(shadow[n1][s1]) & 32'h3FF, 32'hFFFF_FFFF);
+  endtask
+
   task automatic test_commit();
-    int busy_len;
-    int busy_min;
-    int busy_max;
-    int rises;
     int m;
-    int late;
+    int frame;
     int n1;
     int s1;
-    int poison;
-    int expect_resp;
-    int clear_at;
     int old_value;
     int new_value;
+    int taken_run;
+    bit taken;
+    int leads [6] = '{30, 40, 60, 120, 200, 250};
     start_run();
     run_case("commit_dc", 1'b1);
     run_case("commit_random", 1'b1);
 
-    // Measure how long COMMIT_BUSY stays high, with the commit write placed at five successive fab_clk phases. The
-    // read right after the write must see it, and it must fall once. A main reset first clears the filter state, so
-    // that with no input every coefficient set gives the same ports.
-    traffic(TR_IDLE);
-    main_reset();
-    wait_main(8);
-    busy_min = 80;
-    busy_max = 0;
-    for (int step = 0; step < 5; step++) begin
-      random_set(0, -512, 511);
-      write_shadow(0);
-      wait_fab_phase(step);
-      sb_commit_start(1'b0);
-      bus_clear();
-      m = bus_add(A_COMMIT, 1'b1, 32'h1);
-      for (int n = 0; n < 80; n++) m = bus_add(A_STATUS, 1'b0);
-      bus_go();
-      busy_len = -1;
-      rises = 0;
-      for (int n = 0; n < 80; n++) begin
-        if (busy_len < 0 && bx_rdata[n + 1][COMMIT_BUSY] !== 1'b1) busy_len = n;
-        else if (busy_len >= 0 && bx_rdata[n + 1][COMMIT_BUSY] === 1'b1 && bx_rdata[n][COMMIT_BUSY] !== 1'b1) rises++;
-      end
-      if (rises > 0)
-        fail($sformatf("COMMIT_BUSY rose again %0d times with no commit (write at phase %0d)", rises, step));
-      if (busy_len == 0) fail("the STATUS read in the transfer after a commit write shows COMMIT_BUSY = 0");
-      if (busy_len < 0) begin
-        fail("COMMIT_BUSY stayed high for 80 reads");
-        wait_status(COMMIT_BUSY, 1'b0);
-        busy_len = 80;
-      end
-      note($sformatf("commit: COMMIT_BUSY reads 1 in %0d back-to-back STATUS reads (write at phase %0d)", busy_len,
-                     step));
-      if (busy_len < busy_min) busy_min = busy_len;
-      if (busy_len > busy_max) busy_max = busy_len;
-      wait_commit_resolved();
-      read_active();
-      if (!read_equals_shadow())
-        fail($sformatf("ACTIVE differs from the committed shadow bank (write at phase %0d)", step));
-    end
-
-    // A shadow write at every offset inside the handshake is refused and changes nothing
-    for (int o = 0; o <= busy_max + 3; o++) begin
-      n1 = 1 + o % 7;
-      s1 = o % S;
-      expect_resp = o <= busy_min - 2 ? ERROR : (o >= busy_max + 2 ? OKAY : EITHER);
-      random_set(0, -512, 511);
-      write_shadow(0);
-      poison = coef_value(10'(shadow[n1][s1] ^ 'h155));
-      sb_commit_start(1'b0);
-      bus_clear();
-      m = bus_add(A_COMMIT, 1'b1, 32'h1);
-      m = bus_add(coef_addr(A_COEF, n1, s1), 1'b1, 32'(poison) & 32'h3FF, expect_resp, 0, 0, 0, 0, o);
-      for (int n = 0; n < busy_max + 6; n++) m = bus_add(A_STATUS, 1'b0);
-      bus_go();
-      if (!bx_err[1]) shadow[n1][s1] = poison;
-      wait_status(COMMIT_BUSY, 1'b0);
-      wait_commit_resolved();
-      read_active();
-      for (int n = 1; n < 8; n++)
-        for (int s = 0; s < S; s++)
-          if (set_read[n][s] != set_a[n][s])
-            fail($sformatf("commit with a shadow write %0d cycles later: ACTIVE[%0d][%0d] reads %0d, committed %0d",
-                           o, n, s + 1, set_read[n][s], set_a[n][s]));
-      check_shadow();
-    end
+    // Traffic on every sub-band, so that the ports place each load
+    start_traffic(3'b111, 0, 1, 2);
+    wait_settled();
 
-    // A second commit at every offset inside the handshake is refused and starts nothing. A shadow write two or
-    // three transfers behind it must be refused after a second commit that was taken, and between two STATUS reads
-    // with COMMIT_BUSY set.
-    for (int o = 0; o <= busy_max + 3; o++) begin
-      n1 = 1 + o % 7;
-      s1 = o % S;
-      expect_resp = o <= busy_min - 2 ? ERROR : EITHER;
-      random_set(0, -512, 511);
-      write_shadow(0);
-      poison = coef_value(10'(shadow[n1][s1] ^ 'h2AA));
-      sb_commit_start(1'b0);
-      bus_clear();
-      m = bus_add(A_COMMIT, 1'b1, 32'h1);
-      m = bus_add(A_COMMIT, 1'b1, 32'h1, expect_resp, 0, 0, 0, 0, o);
-      late = 3 + o % 2;
-      for (int n = 2; n < busy_max + 12; n++) begin
-        if (n == late) m = bus_add(coef_addr(A_COEF, n1, s1), 1'b1, 32'(poison) & 32'h3FF, EITHER);
-        else m = bus_add(A_STATUS, 1'b0);
+    // LOAD_PENDING with the frame start at every distance from 0 to 24 cycles behind the write, across the
+    // synchronization of the request, and at longer distances
+    note("commit: LOAD_PENDING from the commit write to the load");
+    for (int lead = 0; lead <= 24; lead++) pending_commit(lead, "commit");
+    foreach (leads[n]) pending_commit(leads[n], "commit");
+
+    // The same with the write at five successive fab_clk phases
+    note("commit: COMMIT_BUSY and LOAD_PENDING with the write at five fab_clk phases");
+    for (int step = 0; step < 5; step++) pending_commit(70, $sformatf("commit at phase %0d", step), step);
+    note($sformatf("commit: every load came at most %0d cycles after the synchronized request", load_wait_most));
+
+    // A shadow write and a second commit at every offset, until three in a row are taken
+    for (int kind = 0; kind < 2; kind++) begin
+      if (kind == 0) note("commit: shadow write at every offset from the commit write");
+      else note("commit: second commit at every offset from the commit write");
+      taken_run = 0;
+      for (int o = 0; o < 60 && taken_run < 3 && !finished; o++) begin
+        offset_commit(kind == 1, o, taken);
+        taken_run = taken ? taken_run + 1 : 0;
       end
-      bus_go();
-      if (!bx_err[late]) shadow[n1][s1] = poison;
-
-      // Judge the second commit by the STATUS reads behind it
-      clear_at = -1;
-      for (int n = 0; n < busy_max + 10; n++)
-        if (clear_at < 0 && n + 2 != late && bx_rdata[n + 2][COMMIT_BUSY] !== 1'b1) clear_at = n;
-      if (bx_err[1] && clear_at >= 0 && clear_at + o + 2 > busy_max + 3)
-        fail($sformatf("a refused second commit %0d cycles after the first kept COMMIT_BUSY high %0d reads longer",
-                       o, clear_at + o + 2 - busy_max));
-      if (!bx_err[1] && bx_rdata[2][COMMIT_BUSY] !== 1'b1)
-        fail($sformatf("a second commit taken %0d cycles after the first: the next STATUS read shows COMMIT_BUSY = 0", o));
-
-      // Judge the shadow write
-      if (!bx_err[1] && !bx_err[late])
-        fail($sformatf("second commit taken %0d cycles after the first: a shadow write %0d transfers later is taken",
-                       o, late - 1));
-      if (!bx_err[late] && bx_rdata[late - 1][COMMIT_BUSY] === 1'b1 && bx_rdata[late + 1][COMMIT_BUSY] === 1'b1)
-        fail($sformatf("second commit %0d cycles after the first: a shadow write between two busy STATUS reads is taken",
-                       o));
-
-      // The active bank holds the committed set, and the shadow bank what was taken
-      wait_status(COMMIT_BUSY, 1'b0);
-      wait_commit_resolved();
-      read_active();
-      for (int n = 1; n < 8; n++)
-        for (int s = 0; s < S; s++)
-          if (set_read[n][s] != set_a[n][s])
-            fail($sformatf("commit with a second commit %0d cycles later: ACTIVE[%0d][%0d] reads %0d, committed %0d",
-                           o, n, s + 1, set_read[n][s], set_a[n][s]));
-      check_shadow();
+      if (taken_run < 3) fail("commit: writes were still refused 60 transfers after the commit");
     end
 
     // A commit write with bit 0 clear does nothing
@@ -2527,40 +2680,363 @@
     write_shadow(0);
     bus_clear();
     m = bus_add(A_COMMIT, 1'b1, 32'hFFFF_FFFE);
-    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 0, 32'h1 << COMMIT_BUSY);
+    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 0, 32'h3);
     bus_go();
-    wait_fab(30);
-    status_read(0, 32'h1 << COMMIT_BUSY);
+    wait_main(300);
+    status_read(0, 32'h3);
     read_active();
     if (!read_equals_model()) fail("a commit write with bit 0 clear changed the active bank");
 
-    // ACTIVE read during a commit returns the old or the new value
+    // ACTIVE read while the load waits for a frame start 200 cycles away
     n1 = 5;
     s1 = S - 1;
     old_value = coef_old[n1][s1];
     new_value = shadow[n1][s1];
+    frame = next_wrap_edge(main_edge + 204);
+    wait_until_edge(frame - 200);
     sb_commit_start(1'b0);
     bus_clear();
     m = bus_add(A_COMMIT, 1'b1, 32'h1);
     m = bus_add(coef_addr(A_ACTIVE, n1, s1), 1'b0, 0, OKAY, 0, 32'hFFFF_FC00, 1, HS_WAITS);
+    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h3, 32'h3);
     bus_go();
-    if (coef_value(bx_rdata[1][9:0]) != old_value && coef_value(bx_rdata[1][9:0]) != new_value)
-      fail($sformatf("ACTIVE read during a commit: %0d, neither old %0d nor new %0d", coef_value(bx_rdata[1][9:0]),
-                     old_value, new_value));
+    if (bx_end[1] < frame && coef_value(bx_rdata[1][9:0]) != old_value)
+      fail($sformatf("ACTIVE read %0d cycles before the load: %0d, the old value is %0d", frame - bx_end[1],
+                     coef_value(bx_rdata[1][9:0]), old_value));
     wait_status(COMMIT_BUSY, 1'b0);
     wait_commit_resolved();
     read_active();
     if (!read_equals_shadow()) fail("ACTIVE differs from the committed shadow bank");
-    if (status_now[LOAD_PENDING] !== 1'b0) fail("LOAD_PENDING reads 1 in the base revision");
+    if (set_read[n1][s1] != new_value) fail("ACTIVE after the load does not hold the new value");
+    if (status_now[LOAD_PENDING] !== 1'b0) fail("LOAD_PENDING reads 1 after COMMIT_BUSY has cleared");
 
     // The last set at the ports
-    traffic(TR_RANDOM);
-    syncs_every(256, next_frame_edge(main_edge + 4));
     apply_settings(3'b111, 2, 4, 6);
     wait_valid(3'b111);
     wait_main(200);
   endtask
 
+  // Compare the set read back with a stored one
+  function automatic bit read_equals(int which);
+    for (int n = 1; n < 8; n++)
+      for (int s = 0; s < S; s++)
+        if (set_read[n][s] != (which == 0 ? set_a[n][s] : coef_before[n][s])) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic string set_name(int outcome);
+    if (outcome == 2) return "committed";
+    return "old";
+  endfunction
+
+  // Fabric reset of 100 ns asserted in the cycle back cycles before the frame start that is to load a pending commit,
+  // then a new set written from the first transfer after it. The bus master decides at falling edges, so a release
+  // that falls while fab_clk is high waits for the low phase. The request falls at once and its fall reaches the main
+  // domain after two or three cycles, so a reset four or more cycles ahead cancels the load, one two cycles ahead or
+  // later cannot stop it, and one three cycles ahead may go either way.
+  task automatic fab_reset_pending(int back, bit at_third);
+    int m;
+    int frame;
+    int expected;
+    int outcome;
+    int lead = back + 45 < 245 ? back + 45 : 245;
+    string what = $sformatf("fabric reset %0d cycles before the frame start", back);
+    random_set(0, -512, 511);
+    write_shadow(0);
+    random_set(1, -512, 511);
+    coef_before = coef_old;
+    frame = next_wrap_edge(main_edge + lead + 4);
+    wait_until_edge(frame - lead);
+    sb_commit_start(1'b1);
+    bus_clear();
+    m = bus_add(A_COMMIT, 1'b1, 32'h1);
+    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h3, 32'h3);
+    bus_go();
+    wait_until_edge(frame - back);
+    #0.2;
+    fab_rst_n = 1'b0;
+
+    // Write the new set from the first edge after the release, where the slave parks it, or from the third
+    bus_clear();
+    for (int n = 1; n < 8; n++)
+      for (int s = 0; s < S; s++)
+        m = bus_add(coef_addr(A_COEF, n, s), 1'b1, 32'(set_b[n][s]) & 32'h3FF);
+    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 0, 32'h3);
+    if (at_third) bx_gap[0] = 2;
+    bx_wmin[0] = at_third ? 0 : 2;
+    bx_wmax[0] = bx_wmin[0];
+    bus_at_release = 1'b1;
+    bus_release_other = 1'b0;
+    fork
+      begin
+        #100.0;
+        if (fab_clk === 1'b1) begin
+          @(negedge fab_clk);
+          #0.5;
+        end
+        fab_rst_n = 1'b1;
+      end
+      bus_go();
+    join
+    for (int n = 1; n < 8; n++)
+      for (int s = 0; s < S; s++)
+        if (!bx_err[(n - 1) * S + s]) shadow[n][s] = set_b[n][s];
+
+    // The active bank holds one whole set, by ACTIVE and by the ports, and keeps it over two more frame starts
+    read_active();
+    outcome = read_equals(0) ? 2 : (read_equals(1) ? 1 : 0);
+    expected = back >= 4 ? 1 : (back <= 2 ? 2 : 0);
+    if (outcome == 0) fail($sformatf("%s: ACTIVE holds neither the old set nor the committed one", what));
+    else if (expected != 0 && outcome != expected)
+      fail($sformatf("%s: ACTIVE holds the %s set, expected the %s one", what, set_name(outcome), set_name(expected)));
+    wait_commit_resolved();
+    if (outcome != 0 && commit_outcome != outcome)
+      fail($sformatf("%s: ACTIVE shows the %s set, the ports the %s set", what, set_name(outcome),
+                     set_name(commit_outcome)));
+    if (commit_outcome == 2) note($sformatf("%s: the committed set is active", what));
+    else note($sformatf("%s: the old set stays active", what));
+    wait_until_edge(frame + 520);
+    status_read(0, 32'h3);
+    read_active();
+    if (!read_equals(outcome == 2 ? 0 : 1)) fail($sformatf("%s: ACTIVE changed over the next two frame starts", what));
+    check_shadow();
+  endtask
+
+  // Main reset in the cycle back cycles before the frame start that is to load a pending commit, with a new set
+  // written during it and an access in every transfer after it
+  task automatic main_reset_pending(int back);
+    int m;
+    int frame;
+    int first_ok = -1;
+    string what = $sformatf("main reset %0d cycles before the frame start", back);
+    random_set(0, -512, 511);
+    write_shadow(0);
+    random_set(1, -512, 511);
+    frame = next_wrap_edge(main_edge + back + 49);
+    wait_until_edge(frame - back - 45);
+    sb_commit_start(1'b1);
+    bus_clear();
+    m = bus_add(A_COMMIT, 1'b1, 32'h1);
+    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h3, 32'h3);
+    bus_go();
+    wait_until_edge(frame - back);
+    #0.2;
+    rst_n = 1'b0;
+
+    // The request drops once the fabric sees the reset, and shadow writes are taken again
+    wait_status(MAIN_RESET, 1'b1, 20);
+    wait_status(COMMIT_BUSY, 1'b0, 20);
+    bus_clear();
+    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h80, 32'h83);
+    for (int n = 1; n < 8; n++)
+      for (int s = 0; s < S; s++) m = bus_add(coef_addr(A_COEF, n, s), 1'b1, 32'(set_b[n][s]) & 32'h3FF);
+    m = bus_add(coef_addr(A_ACTIVE, 3, 0), 1'b0, 0, ERROR, 0, 0, 0, HS_WAITS);
+    m = bus_add(A_COMMIT, 1'b1, 32'h1, ERROR);
+    bus_go();
+    for (int n = 1; n < 8; n++)
+      for (int s = 0; s < S; s++) shadow[n][s] = set_b[n][s];
+    wait_main(10);
+
+    // Release, with a STATUS read and an ACTIVE read in turn from the first transfer on
+    @(negedge clk);
+    #0.5;
+    rst_n = 1'b1;
+    bus_clear();
+    for (int n = 0; n < 12; n++) begin
+      m = bus_add(A_STATUS, 1'b0);
+      m = bus_add(coef_addr(A_ACTIVE, 1 + n % 7, n % S), 1'b0, 0, EITHER, 0, 32'hFFFF_FFFF, 0, HS_WAITS);
+    end
+    m = bus_add(A_STATUS, 1'b0);
+    bus_go();
+    for (int n = 0; n < 12; n++) begin
+      logic before_bit = bx_rdata[2 * n][MAIN_RESET];
+      if (before_bit === 1'b0 && bx_err[2 * n + 1])
+        fail($sformatf("%s: ACTIVE read right after STATUS showed MAIN_RESET = 0: ERROR response", what));
+      if (before_bit === 1'b1 && bx_rdata[2 * n + 2][MAIN_RESET] === 1'b1 && !bx_err[2 * n + 1])
+        fail($sformatf("%s: ACTIVE read while MAIN_RESET reads 1: OKAY response", what));
+      if (!bx_err[2 * n + 1] && bx_rdata[2 * n + 1] !== 32'h0)
+        fail($sformatf("%s: ACTIVE reads 0x%08h after the reset", what, bx_rdata[2 * n + 1]));
+      if (bx_rdata[2 * n][1:0] !== 2'b00) fail($sformatf("%s: STATUS reads 0x%08h after the reset", what, bx_rdata[2 * n]));
+      if (first_ok < 0 && before_bit === 1'b0) first_ok = n;
+    end
+    note($sformatf("%s: MAIN_RESET read 0 first in STATUS read %0d after the release", what, first_ok));
+    if (first_ok < 0) wait_status(MAIN_RESET, 1'b0);
+
+    // The old commit never loads: the bank stays zero over two frame starts, with the sub-bands on again
+    settings_polled(3'b111, 3, 9, 27);
+    wait_until_edge(frame + 540);
+    status_read(0, 32'h3);
+    read_active();
+    if (!read_is_zero()) fail($sformatf("%s: ACTIVE is not zero two frame starts after the reset", what));
+    wait_valid(3'b111, 1300);
+    check_shadow();
+  endtask
+
+  // A sync 60 cycles ahead of the frame start that a pending load waits for realigns the counter, which moves the
+  // load to the realigned counter's next frame start
+  task automatic realigned_commit();
+    int m;
+    int frame;
+    random_set(0, -512, 511);
+    write_shadow(0);
+    coef_before = coef_old;
+    frame = next_wrap_edge(main_edge + 154);
+    wait_until_edge(frame - 150);
+    tr_next_sync = frame - 60;
+    sb_commit_start(1'b0);
+    bus_clear();
+    m = bus_add(A_COMMIT, 1'b1, 32'h1);
+    for (int n = 0; n < 160; n++) m = bus_add(A_STATUS, 1'b0);
+    bus_go();
+    commit_written = bx_end[0];
+    pending_log(1, bx_n - 1);
+    wait_status(COMMIT_BUSY, 1'b0);
+    wait_commit_resolved();
+    judge_pending("sync 60 cycles before the frame start");
+    if (commit_switch_lo != frame + 196)
+      fail($sformatf("sync 60 cycles before the frame start: the load switched at sample %0d, the realigned frame starts at %0d",
+                     commit_switch_lo, frame + 196));
+    read_active();
+    if (!read_equals_shadow()) fail("sync 60 cycles before the frame start: ACTIVE differs from the committed set");
+  endtask
+
+  // Settings written one at a time with STATUS read in every transfer after each: SETTINGS_BUSY reads 1 at once,
+  // falls once and stays clear, because a handshake ends only once
+  task automatic settings_polled(bit [2:0] enables, int d0, int d1, int d2);
+    int addrs [3] = '{A_CTRL, A_DELAY, A_CTRL};
+    bit [31:0] values [3] = '{32'h0, {8'h00, 8'(d2), 8'(d1), 8'(d0)}, 32'(enables)};
+    int m;
+    int fell;
+    foreach (addrs[k]) begin
+      bus_clear();
+      m = bus_add(addrs[k], 1'b1, values[k], OKAY, 0, 0, 0, HS_WAITS);
+      for (int n = 0; n < 40; n++) m = bus_add(A_STATUS, 1'b0);
+      bus_go();
+      fell = -1;
+      if (bx_rdata[1][SETTINGS_BUSY] !== 1'b1) fail($sformatf("%s write: the next STATUS read shows SETTINGS_BUSY = 0", reg_name(addrs[k])));
+      for (int n = 1; n <= 40; n++) begin
+        if (fell >= 0 && bx_rdata[n][SETTINGS_BUSY] !== 1'b0)
+          fail($sformatf("%s write: SETTINGS_BUSY reads %b again %0d reads after it fell", reg_name(addrs[k]),
+                         bx_rdata[n][SETTINGS_BUSY], n - fell));
+        if (fell < 0 && bx_rdata[n][SETTINGS_BUSY] === 1'b0) fell = n;
+      end
+      if (fell < 0) begin
+        fail($sformatf("%s write: SETTINGS_BUSY stayed high for 40 reads", reg_name(addrs[k])));
+        wait_status(SETTINGS_BUSY, 1'b0);
+      end else begin
+        sb_settings_done(bx_end[fell]);
+      end
+    end
+  endtask
+
+  task automatic test_deferred();
+    int backs [10] = '{200, 40, 6, 5, 4, 3, 2, 1, 0, -2};
+    int mains [3] = '{150, 2, 0};
+    start_run();
+    run_case(cross_case);
+    start_traffic(3'b111, 3, 9, 27);
+    wait_settled();
+
+    // With frame_sync held low the counter's own frame starts load the commits
+    note("deferred: frame_sync held low");
+    tr_next_sync = -1;
+    wait_main(600);
+    for (int lead = 6; lead <= 14; lead += 2) pending_commit(lead, "frame_sync held low");
+    pending_commit(100, "frame_sync held low");
+
+    // A main reset with frame_sync held low: the counter runs on from the reset and loads the next commit
+    note("deferred: main reset with frame_sync held low");
+    main_reset();
+    wait_status(MAIN_RESET, 1'b0, 20);
+    pending_commit(100, "after a main reset with frame_sync held low");
+
+    // Resume the syncs off the counter's grid. The scoreboard places frames after a main reset only from the first
+    // sync, so that sync must realign the write address in the design too.
+    syncs_every(256, next_wrap_edge(main_edge + 4) + 100);
+    reapply_settings(3'b111, 3, 9, 27);
+    wait_valid(3'b111, 1300);
+    wait_settled();
+
+    note($sformatf("deferred: every load came at most %0d cycles after the synchronized request", load_wait_most));
+
+    // Fabric resets while the load waits
+    foreach (backs[n]) begin
+      note($sformatf("deferred: fabric reset %0d cycles before the frame start", backs[n]));
+      fab_reset_pending(backs[n], n % 2 == 1);
+    end
+
+    // Main resets while the load waits
+    foreach (mains[n]) begin
+      note($sformatf("deferred: main reset %0d cycles before the frame start", mains[n]));
+      main_reset_pending(mains[n]);
+    end
+
+    // A sync that realigns the counter while the load waits
+    note("deferred: early sync while the load waits");
+    realigned_commit();
+
+    // A commit after all that loads at the next frame start
+    pending_commit(60, "deferred, last commit");
+    wait_main(100);
+  endtask
+
+  int pending_reset_polls = 0;
+
+  // Commit so that the load waits for a frame start, read STATUS, and assert a main reset of length cycles back
+  // cycles after that read. Then poll STATUS every pace ns until LOAD_PENDING reads 0: that read must show
+  // MAIN_RESET, and the bank must be zero and stay so over the next frame start.
+  task automatic pending_reset_try(int back, int length, real pace_ns);
+    int m;
+    int polls = 0;
+    string what = $sformatf("main reset of %0d cycles %0d cycles after the STATUS read, STATUS polled every %0.0f ns",
+                            length, back, pace_ns);
+    wait_until_edge(next_wrap_edge(main_edge + 4) + 8);
+    sb_commit_start(1'b1);
+    bus_clear();
+    m = bus_add(A_COMMIT, 1'b1, 32'h1);
+    m = bus_add(A_STATUS, 1'b0, 0, OKAY, 32'h3, 32'h83);
+    bus_go();
+    wait_until_edge(bx_end[1] + back);
+    #(period_ns * 0.2);
+    rst_n = 1'b0;
+    #(length * period_ns);
+    @(negedge clk);
+    #0.5;
+    rst_n = 1'b1;
+
+    // Poll at the given pace
+    do begin
+      #(pace_ns);
+      status_read();
+      polls++;
+    end while (status_now[LOAD_PENDING] !== 1'b0 && polls < 100 && !finished);
+    if (status_now[LOAD_PENDING] !== 1'b0) fail($sformatf("%s: LOAD_PENDING still reads 1 after %0d reads", what, polls));
+    else if (status_now[MAIN_RESET] !== 1'b1)
+      fail($sformatf("%s: the first STATUS read with LOAD_PENDING clear (read %0d) shows 0x%02h, without MAIN_RESET",
+                     what, polls, status_now[7:0]));
+    pending_reset_polls += polls;
+
+    // The dropped commit never loads
+    wait_status(MAIN_RESET, 1'b0, 40);
+    wait_until_edge(next_wrap_edge(main_edge + 4) + 20);
+    read_active();
+    if (!read_is_zero()) fail($sformatf("%s: ACTIVE is not zero after the next frame start", what));
+  endtask
+
+  task automatic test_pending_reset();
+    int backs [4] = '{5, 12, 20, 30};
+    real paces [4] = '{0.0, 300.0, 1000.0, 3000.0};
+    start_run();
+    random_set(0, 1, 511);
+    write_shadow(0);
+    foreach (paces[p]) begin
+      note($sformatf("pending_reset: STATUS polled every %0.0f ns after the reset", paces[p]));
+      foreach (backs[b])
+        for (int length = 2; length <= 5; length++) pending_reset_try(backs[b], length, paces[p]);
+    end
+    note($sformatf("pending_reset: 64 resets, %0d STATUS reads until LOAD_PENDING read 0", pending_reset_polls));
+  endtask
+
   task automatic register_map();
     int m;
     int unmapped [12] = '{'h0024, 'h0028, 'h0040, 'h0080, 'h00FC, 'h0170, 'h01FC, 'h0270, 'h02FC, 'h0300, 'h1000, 'h1FFC};
@@ -4170,7 +4646,7 @@
 
   function automatic real run_watchdog(string name);
     case (name)
-      "snapshot", "fab_reset", "commit", "mbist": return 3.0e6;
+      "snapshot", "fab_reset", "commit", "mbist", "deferred": return 3.0e6;
       default: return 2.0e6;
     endcase
   endfunction
@@ -4192,6 +4668,8 @@
       "fab_reset": test_fab_reset();
       "snapshot": test_snapshot();
       "mbist": test_mbist();
+      "deferred": test_deferred();
+      "pending_reset": test_pending_reset();
       default: fail({"unknown test ", name});
     endcase
   endtask
