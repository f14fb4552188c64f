--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -117,6 +117,7 @@
   logic        write_coef;
   logic        write_mbist;
   logic        commit_busy;
+  logic        load_pending;
   logic        test_busy;
   logic        settings_busy;
   logic        main_down;
@@ -221,6 +222,11 @@
   assign met_reset = main_down & (settings_busy | commit_busy | test_busy);
   assign status_read = load_plain & (address_word == STATUS_WORD);
 
+  // Read the load as pending until the acknowledge that follows it comes
+  // back. The request flop is used rather than the main domain's pending
+  // flop, so the bit is set from the transfer after the commit write.
+  assign load_pending = commit_request | write_commit;
+
   // read the plain registers
   // The main domain changes the capture's busy and done one edge apart, so
   // the two flags seen here pass through both set, never through both clear.
@@ -245,7 +251,7 @@
         ID_WORD: plain_value = ID_VALUE;
         CTRL_WORD: plain_value = {29'd0, held_enable};
         DELAY_WORD: plain_value = {8'd0, held_delay};
-        STATUS_WORD: plain_value = {24'd0, ~main_up | reset_kept, missed_flag, error_flag, done_flag, busy_flag & ~done_flag, settings_busy, 1'b0, commit_busy};
+        STATUS_WORD: plain_value = {24'd0, ~main_up | reset_kept, missed_flag, error_flag, done_flag, busy_flag & ~done_flag, settings_busy, load_pending, commit_busy};
         MBIST_WORD: plain_value = {29'd0, failed_flag, complete_flag, test_busy | ~main_known};
         default: plain_value = '0;
       endcase
--- a/rtl/coef_ctrl.sv
+++ b/rtl/coef_ctrl.sv
@@ -7,34 +7,35 @@
   input  logic               rst_n,
   input  logic               request,
   input  logic               link_up,
-  // The frame start is not used in this revision. Revision B drives coef_load
-  // from a pending flop and this input, so the port stays.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic               frame_next,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [LOAD_LINE:0] load_line,
   output logic               acknowledge
 );
 
   logic                 take;
   logic                 busy;
+  logic                 pending;
   logic                 coef_load;
   logic [LOAD_LINE:1]   line;
 
   // take each request once
   assign take = request & ~busy & link_up;
 
+  // Load in the cycle before the counter's next frame start. A request that
+  // falls while the load waits cancels it, so the active bank stays all old.
+  assign coef_load = pending & request & frame_next;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy <= 1'b0;
-      coef_load <= 1'b0;
+      pending <= 1'b0;
       line <= '0;
       acknowledge <= 1'b0;
     end else begin
-      busy <= take | (busy & ~(acknowledge & ~request));
-      coef_load <= take;
+      busy <= take | (busy & request);
+      pending <= take | (pending & request & ~frame_next);
       line <= {line[LOAD_LINE-1:1], coef_load};
-      acknowledge <= line[LOAD_LINE] | (acknowledge & request);
+      acknowledge <= request & (line[LOAD_LINE] | acknowledge);
     end
   end
 
