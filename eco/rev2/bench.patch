--- a/tb/mvpbs_tb.sv
+++ b/tb/mvpbs_tb.sv
@@ -5,7 +5,7 @@
 
   // design configuration under test
   localparam int TABLES_PER_PASS = 1;
-  localparam bit ROUNDING = 1'b0;
+  localparam bit ROUNDING = 1'b1;
 
   localparam int N = 2048;
   localparam int SEGMENT = 256;
@@ -344,6 +344,54 @@
     if (errors >= 4) finish_fail();
   endfunction
 
+  // STATUS.OVERRUN model: runs of wait edges since the last clear, and whether a wait met a reset
+  longint wait_run_start[$];
+  longint wait_run_end[$];
+  bit overrun_unsure = 1'b0;
+  longint reset_window_from = -100;
+  longint reset_window_until = -100;
+
+  // a wait in the cycle that ends at a given edge sets the flag at the next one
+  function automatic void overrun_wait(longint at);
+    int last;
+    last = wait_run_end.size() - 1;
+    if (at >= reset_window_from && at <= reset_window_until) overrun_unsure = 1'b1;
+    if (last >= 0 && wait_run_end[last] == at - 1) begin
+      wait_run_end[last] = at;
+    end else begin
+      wait_run_start.push_back(at);
+      wait_run_end.push_back(at);
+    end
+  endfunction
+
+  // a clear at edge C leaves only the waits from edge C - 1 on, since a set in the clear's cycle wins
+  function automatic void overrun_clear(longint clear_edge);
+    while (wait_run_end.size() != 0 && wait_run_end[0] < clear_edge - 1) begin
+      void'(wait_run_start.pop_front());
+      void'(wait_run_end.pop_front());
+    end
+    if (wait_run_start.size() != 0 && wait_run_start[0] < clear_edge - 1) wait_run_start[0] = clear_edge - 1;
+    overrun_unsure = 1'b0;
+  endfunction
+
+  // resets clear the flag at edges known only within a few cycles, so a wait inside the window leaves it open
+  function automatic void overrun_reset(longint from_edge, longint to_edge);
+    if (from_edge > reset_window_until + 1) reset_window_from = from_edge;
+    reset_window_until = to_edge;
+    foreach (wait_run_end[i])
+      if (wait_run_end[i] >= reset_window_from) overrun_unsure = 1'b1;
+    while (wait_run_end.size() != 0 && wait_run_end[0] <= to_edge) begin
+      void'(wait_run_start.pop_front());
+      void'(wait_run_end.pop_front());
+    end
+  endfunction
+
+  // the flag after the edge given
+  function automatic bit overrun_value(longint at, output bit unsure);
+    unsure = overrun_unsure;
+    return wait_run_start.size() != 0 && wait_run_start[0] + 1 <= at;
+  endfunction
+
   // register model and configuration history
   bit enable_model = 1'b0;
   logic [31:0] ts_model = TABLE_SELECT_RESET;
@@ -379,6 +427,8 @@
           frame_error_model = 0;
         end
       end
+    end else if (word == 12'h008) begin
+      if (strb[0] && data[1]) overrun_clear(accept + 2);
     end else if (word == 12'h004) begin
       ts_model = merge(ts_model, data, strb);
       ts_changes.push_back('{ts_model, accept, resp, maybe});
@@ -448,6 +498,12 @@
   int wait_cycles = 0;
   bit ready_before = 1'b0;
 
+  // an engine that presents beat 2 only while the unit is ready, or in one chosen cycle
+  bit hold_mask_start = 1'b0;
+  longint mask_start_pulse = -1;
+  bit pulse_armed = 1'b0;
+  int pulse_offset = 0;
+
   // monitor and scoreboard
   bit judge = 1'b0;
   accumulator loading = null;
@@ -709,7 +765,9 @@
     if (rst_history != 3'b111) begin
       acc_count_model = 0;
       frame_error_model = 0;
+      overrun_reset(cycle - 1, cycle + 3);
     end
+    if (axi_history != 2'b11) overrun_reset(cycle - 3, cycle + 3);
     if (!rst_history[2] && !was_in_reset) begin
       ts_model = TABLE_SELECT_RESET;
       enable_model = 1'b0;
@@ -734,6 +792,15 @@
       fail($sformatf("streams out of step: last %b", res_last));
   endfunction
 
+  // in_valid high at beat 2 while the unit is not ready: the bank has not been released
+  function automatic void watch_mask_start();
+    bit loaded;
+    loaded = loading != null;
+    if (loaded) begin
+      if (load_beat == 2) overrun_wait(cycle);
+    end
+  endfunction
+
   function automatic void drive_engine(bit taken);
     if (taken) begin
       if (sending.stall_after.exists(send_beat)) stall_left = sending.stall_after[send_beat];
@@ -741,6 +808,7 @@
       if (send_beat == sending.length) sending = null;
       in_valid = 1'b0;
     end
+    if (in_valid && hold_mask_start && send_beat == 2) in_valid = 1'b0;
     if (in_valid && !in_ready) wait_cycles++;
     else wait_cycles = 0;
     if (in_valid || !judge) return;
@@ -754,6 +822,7 @@
       send_beat = 0;
     end
     if (send_beat == 0 && cycle < sending.start_at) return;
+    if (hold_mask_start && send_beat == 2 && !in_ready && cycle != mask_start_pulse) return;
     if (sending.hold_last && send_beat == BEATS - 1 && !lanes_idle()) return;
     if (sending.gap_percent > 0 && $urandom_range(99) < sending.gap_percent) return;
     in_valid = 1'b1;
@@ -766,6 +835,7 @@
     bit taken;
     if (!rst_history[2]) judge = 1'b1;
     taken = judge && in_valid && ready_before;
+    if (judge && in_valid && !ready_before && rst_history == 3'b111) watch_mask_start();
     if (taken) monitor_beat(in_first, in_last, in_data);
     if (judge) begin
       check_outputs();
@@ -919,6 +989,14 @@
     status = AXI_DONE;
   endtask
 
+  // the awready seen here gives the handshake two edges on, and the pulse is placed against it
+  always @(negedge clk) begin
+    if (pulse_armed && axi_clk && s_axi_awvalid && s_axi_awready) begin
+      mask_start_pulse = cycle + 2 + pulse_offset;
+      pulse_armed = 1'b0;
+    end
+  end
+
   // responses only for a transaction in flight, none while the port is in reset
   always @(negedge clk) begin
     if (axi_clk == 1'b0 && axi_judge) begin
@@ -999,11 +1077,26 @@
 
   task automatic status_check(input logic [31:0] value, input logic [31:0] care, input string when);
     logic [31:0] data;
+    bit unsure;
     reg_read(12'h008, data);
+    value[1] = overrun_value(accept_edge + 1, unsure);
+    if (unsure) care[1] = 1'b0;
     if ((data & care) != (value & care))
       fail($sformatf("STATUS reads %08h %s, expected %08h under mask %08h", data, when, value, care));
   endtask
 
+  // STATUS as the test states it, with the bench's OVERRUN model held to the same bit
+  task automatic overrun_check(input logic [31:0] value, input string when);
+    logic [31:0] data;
+    bit model;
+    bit unsure;
+    reg_read(12'h008, data);
+    model = overrun_value(accept_edge + 1, unsure);
+    if (data != value) fail($sformatf("STATUS reads %08h %s, expected %08h", data, when, value));
+    if (unsure || model != value[1])
+      fail($sformatf("bench: OVERRUN model gives %0b%s %s, the test expects %0b", model, unsure ? " or either" : "", when, value[1]));
+  endtask
+
   // sequencing helpers
   task automatic clocks(int n);
     repeat (n) @(negedge clk);
@@ -1211,6 +1304,10 @@
     wait_for("delivered", 8000);
     rate = steady_rate(2, frames - 1);
     $display("workload: accumulators completed at edges %0d to %0d", done_edges[2], done_edges[frames - 1]);
+
+    // each accumulator after the second waits at beat 2 for its bank
+    overrun_check(32'h2, "after accumulators back to back");
+    $display("workload: OVERRUN set by ingress at full rate");
     $display("FIGURE cycles_per_acc %0d", rate);
   endtask
 
@@ -1376,6 +1473,12 @@
           2 * (t % TABLES_PER_PASS) + (p / SEGMENT) % 2, ROUNDING ? round_top(value) : value, name);
   endfunction
 
+  // the same place, with the value as delivered
+  function automatic void probe_delivered(int acc, int t, int p, word_t value, string name);
+    probe(acc, p / (2 * SEGMENT), (t / TABLES_PER_PASS) * PASS_SLOTS + p % SEGMENT,
+          2 * (t % TABLES_PER_PASS) + (p / SEGMENT) % 2, value, name);
+  endfunction
+
   // the body rides in word 2 of the last mask beat of the pass with one table a pass
   function automatic void probe_body(int acc, int stream, int t, word_t value, string name);
     if (TABLES_PER_PASS == 1) probe(acc, stream, t * PASS_SLOTS + SEGMENT - 1, 2, value, name);
@@ -1487,6 +1590,255 @@
     wait_for("delivered", 8000);
   endtask
 
+  // segment matrix of one factor, C[s] = sum over u of M[s][u] A[u], inverted modulo 2^64. The
+  // inverse exists when an odd number of the factor's weights are odd.
+  word_t segment_inverse[8][8];
+
+  function automatic void invert_segments(logic [31:0] factor);
+    word_t rows[8][16];
+    word_t swap;
+    word_t pivot_inverse;
+    word_t scale;
+    int pivot;
+    for (int s = 0; s < 8; s++) begin
+      for (int u = 0; u < 8; u++) begin
+        rows[s][u] = (u <= s) ? weight(factor, (s - u + 8) % 8) : -weight(factor, (s - u + 8) % 8);
+        rows[s][u + 8] = (u == s) ? 64'd1 : 64'd0;
+      end
+    end
+    for (int c = 0; c < 8; c++) begin
+      pivot = -1;
+      for (int r = 7; r >= c; r--)
+        if (rows[r][c][0]) pivot = r;
+      if (pivot < 0) begin
+        fail($sformatf("bench: factor %08h has no odd pivot", factor));
+        return;
+      end
+      for (int u = 0; u < 16; u++) begin
+        swap = rows[c][u];
+        rows[c][u] = rows[pivot][u];
+        rows[pivot][u] = swap;
+      end
+
+      // an odd x is its own inverse to 3 bits, and each Newton step doubles that
+      pivot_inverse = rows[c][c];
+      repeat (5) pivot_inverse = pivot_inverse * (64'd2 - rows[c][c] * pivot_inverse);
+      for (int u = 0; u < 16; u++) rows[c][u] = rows[c][u] * pivot_inverse;
+      for (int r = 0; r < 8; r++) begin
+        if (r == c) continue;
+        scale = rows[r][c];
+        for (int u = 0; u < 16; u++) rows[r][u] = rows[r][u] - scale * rows[c][u];
+      end
+    end
+    for (int u = 0; u < 8; u++)
+      for (int s = 0; s < 8; s++) segment_inverse[u][s] = rows[u][s + 8];
+  endfunction
+
+  function automatic logic [31:0] rotate_taps(logic [31:0] factor, int taps);
+    return (factor << (4 * taps)) | (factor >> (32 - 4 * taps));
+  endfunction
+
+  // every C one below, at or one above a tie, from A with random low bits, one factor for all tables
+  task automatic send_boundaries(int index, logic [31:0] factor);
+    accumulator frame;
+    word_t target[8][SEGMENT];
+    int misses;
+    invert_segments(factor);
+    reg_write(12'h400 + 12'(4 * index), factor);
+    frame = new_frame();
+    for (int o = 0; o < SEGMENT; o++) begin
+      for (int s = 0; s < 8; s++) target[s][o] = {16'($urandom()), 48'h8000_0000_0000} + 64'($urandom_range(2)) - 64'd1;
+      for (int u = 0; u < 8; u++) begin
+        frame.a[SEGMENT * u + o] = '0;
+        for (int s = 0; s < 8; s++) frame.a[SEGMENT * u + o] += segment_inverse[u][s] * target[s][o];
+      end
+    end
+    misses = 0;
+    for (int p = 0; p < N; p++)
+      if (frame.coefficient(factor, p) != target[p / SEGMENT][p % SEGMENT]) misses++;
+    if (misses != 0) fail($sformatf("bench: %0d coefficients off their rounding boundary with factor %08h", misses, factor));
+    send_with_select(frame, {4{8'(index)}});
+  endtask
+
+  task automatic test_rounding();
+    accumulator frame;
+    logic [31:0] select;
+    int codes[$];
+    start();
+
+    // w_0 = 1, w_0 = -1, w_0 = 3 and w_1 = 1: a'[0] is A[0], -A[0], 3 A[0] and -A[1792]
+    reg_write(12'h400, 32'h0000_0001);
+    reg_write(12'h404, 32'h0000_000F);
+    reg_write(12'h408, 32'h0000_0003);
+    reg_write(12'h40C, 32'h0000_0010);
+
+    // ties in both directions, near ties and wraps, at offset 0 of every lane and beside it
+    frame = new_frame();
+    frame.a[0] = 64'h1234_8000_0000_0000;
+    frame.a[256] = 64'h0000_8000_0000_0000;
+    frame.a[512] = 64'h0000_8000_0000_0000;
+    frame.a[1024] = 64'h0000_8000_0000_0000;
+    frame.a[1792] = 64'h0000_8000_0000_0000;
+    frame.a[1] = 64'h0000_8000_0000_0000;
+    frame.a[2] = 64'hFFFF_8000_0000_0000;
+    frame.a[3] = 64'h0000_8000_0000_0001;
+    frame.a[4] = 64'h0000_7FFF_FFFF_FFFF;
+    frame.a[5] = 64'h0000_C000_0000_0000;
+    frame.a[7] = 64'h0000_0000_0000_0001;
+    frame.a[255] = 64'h0000_8000_0000_0000;
+    foreach (frame.b[j]) frame.b[j] = '0;
+    frame.b[0] = 64'h0000_8000_0000_0000;
+    probe_delivered(0, 0, 0, 64'h1235_0000_0000_0000, "a'[0] = 0x1234_8000_0000_0000, a tie, rounds up");
+    probe_delivered(0, 1, 0, 64'hEDCC_0000_0000_0000, "a'[0] = -0x1234_8000_0000_0000, a tie, rounds up");
+    probe_delivered(0, 3, 0, 64'h0, "a'[0] = -2^47, a tie, rounds up across 2^64");
+    probe_delivered(0, 0, 256, 64'h0, "a'[1792] = -2^47 from lane 0's second segment at offset 0");
+    probe_delivered(0, 1, 256, 64'h0001_0000_0000_0000, "a'[1792] = 2^47, a tie, rounds up");
+    probe_delivered(0, 3, 256, 64'hEDCC_0000_0000_0000, "a'[1792] = -0x1234_8000_0000_0000 with w_1 = 1");
+    probe_delivered(0, 0, 512, 64'h0, "a'[1536] = -2^47 from lane 1 at offset 0");
+    probe_delivered(0, 0, 1024, 64'h0, "a'[1024] = -2^47 from lane 2 at offset 0");
+    probe_delivered(0, 0, 1792, 64'h0, "a'[256] = -2^47 from lane 3 at offset 0");
+    probe_delivered(0, 0, 1, 64'h0, "a'[2047] = -2^47 from lane 0 at offset 1");
+    probe_delivered(0, 0, 2, 64'h0001_0000_0000_0000, "a'[2046] = 2^47, a tie, rounds up");
+    probe_delivered(0, 0, 3, 64'hFFFF_0000_0000_0000, "a'[2045] = -2^47 - 1 rounds down");
+    probe_delivered(0, 1, 3, 64'h0001_0000_0000_0000, "a'[2045] = 2^47 + 1 rounds up");
+    probe_delivered(0, 2, 3, 64'hFFFE_0000_0000_0000, "a'[2045] = -3 (2^47 + 1) rounds down");
+    probe_delivered(0, 0, 4, 64'h0, "a'[2044] = -2^47 + 1 rounds up across 2^64");
+    probe_delivered(0, 1, 4, 64'h0, "a'[2044] = 2^47 - 1 rounds down");
+    probe_delivered(0, 0, 5, 64'hFFFF_0000_0000_0000, "a'[2043] = -0xC000_0000_0000 rounds down");
+    probe_delivered(0, 1, 5, 64'h0001_0000_0000_0000, "a'[2043] = 0xC000_0000_0000 rounds up");
+    probe_delivered(0, 0, 7, 64'h0, "a'[2041] = -1 rounds up across 2^64");
+    probe_delivered(0, 0, 255, 64'h0, "a'[1793] = -2^47 from lane 0 at offset 255");
+    probe_body(0, 0, 0, 64'h0000_8000_0000_0000, "b'_0 = 2^47, not rounded");
+    send_with_select(frame, 32'h0302_0100);
+
+    // every weight, each value a single term w x with bit 47, 46, 45 or 44 the lowest set in x
+    frame = new_frame();
+    foreach (frame.a[i]) frame.a[i] = '0;
+    for (int o = 0; o < SEGMENT; o++)
+      frame.a[SEGMENT * (o % 8) + o] = {16'($urandom()), 48'h0} | (64'h1 << (47 - (o / 8) % 4));
+    for (int t = 0; t < 4; t++) begin
+      logic [31:0] factor;
+      if (t % 2 == 0) begin
+        codes.delete();
+        for (int v = -8; v < 8; v++) codes.push_back(v);
+        codes.shuffle();
+      end
+      for (int j = 0; j < 8; j++) factor[4*j +: 4] = 4'(codes[8 * (t % 2) + j]);
+      reg_write(12'h410 + 12'(4 * t), factor);
+      select[8*t +: 8] = 8'(4 + t);
+    end
+    send_with_select(frame, select);
+
+    // a'[0] beside a tie and at the top of the range
+    frame = new_frame();
+    frame.a[0] = 64'h0000_7FFF_FFFF_FFFF;
+    probe_delivered(2, 0, 0, 64'h0, "a'[0] = 2^47 - 1 rounds down");
+    probe_delivered(2, 1, 0, 64'h0, "a'[0] = -2^47 + 1 rounds up across 2^64");
+    probe_delivered(2, 2, 0, 64'h0001_0000_0000_0000, "a'[0] = 3 (2^47 - 1) rounds down");
+    send_with_select(frame, 32'h0302_0100);
+    frame = new_frame();
+    frame.a[0] = 64'hFFFF_FFFF_FFFF_FFFF;
+    probe_delivered(3, 0, 0, 64'h0, "a'[0] = 2^64 - 1 rounds up across 2^64");
+    probe_delivered(3, 1, 0, 64'h0, "a'[0] = 1 rounds down");
+    send_with_select(frame, 32'h0302_0100);
+
+    // An error in any bit of the product array moves a value across its boundary. The two factors
+    // and their rotations by 2, 4 and 6 taps give each magnitude at every odd or every even tap, so
+    // every lane uses every multiple of every source.
+    for (int r = 0; r < 8; r += 2) begin
+      send_boundaries(8 + r, rotate_taps(32'h0EDC_BA89, r));
+      send_boundaries(9 + r, rotate_taps(32'h7654_32F1, r));
+    end
+    wanted = 12;
+    wait_for("delivered", 8000);
+    $display("rounding: %0d probes at ties, near ties and wraps; every weight in accumulators 1 and 4 to 11", probes.size());
+    $display("rounding: every coefficient of accumulators 4 to 11 one below, at or one above a tie");
+  endtask
+
+  // accumulators back to back, until the third holds beat 2 for its bank
+  task automatic load_two_and_start_third(output accumulator third);
+    for (int i = 0; i < 3; i++) begin
+      third = new_frame();
+      send(third);
+    end
+    while (sending != third) @(negedge clk);
+    while (send_beat < 2) @(negedge clk);
+    clocks(4);
+  endtask
+
+  task automatic test_overrun();
+    accumulator frame;
+    string sides[3] = '{"one cycle before", "in the cycle of", "one cycle after"};
+    start();
+    overrun_check(32'h0, "after reset");
+
+    // a workload that the lanes keep up with: one accumulator every 1,024 cycles
+    for (int i = 0; i < 4; i++) begin
+      frame = new_frame();
+      frame.start_at = cycle + 100 + SLOTS * i;
+      send(frame);
+    end
+    wanted = 4;
+    wait_for("delivered", 8000);
+    if (wait_run_start.size() != 0) fail("bench: ingress waited at beat 2 with accumulators 1,024 cycles apart");
+    overrun_check(32'h0, "after accumulators 1,024 cycles apart");
+
+    // the engine holds beat 2 until the unit is ready, then starts the buffer in one cycle before its release
+    hold_mask_start = 1'b1;
+    load_two_and_start_third(frame);
+    overrun_check(32'h4, "while the engine holds beat 2");
+    mask_start_pulse = cycle + 1;
+    clocks(4);
+    overrun_check(32'h6, "after beat 2 was presented for one cycle before the release");
+
+    // a clear against a wait of one cycle: the set wins in the clear's own cycle
+    for (int offset = -1; offset <= 1; offset++) begin
+      mask_start_pulse = cycle + 1;
+      clocks(4);
+      pulse_offset = offset;
+      pulse_armed = 1'b1;
+      reg_write(12'h008, 32'h2);
+      if (pulse_armed) fail("bench: no write handshake seen for the pulse");
+      overrun_check(offset < 0 ? 32'h4 : 32'h6, $sformatf("after a clear %s the set", sides[offset + 1]));
+    end
+    if (sending != frame || send_beat != 2) fail("bench: beat 2 taken during the clear trials");
+    hold_mask_start = 1'b0;
+    wanted = 20;
+    wait_for("waiting", 2000);
+    overrun_check(32'h7, "while ingress waits at beat 2");
+
+    // sticky once idle, and left set by writes that do not clear it
+    wait_for("idle", 8000);
+    overrun_check(32'h2, "when idle");
+    clocks(300);
+    overrun_check(32'h2, "300 cycles later");
+    reg_write(12'h008, 32'hFFFF_FFFD);
+    overrun_check(32'h2, "after a write of 0 to bit 1");
+    reg_write(12'h008, 32'h0000_0002, 4'b1110);
+    overrun_check(32'h2, "after a write to bit 1 without its byte strobe");
+    reg_write(12'h000, 32'h3);
+    overrun_check(32'h2, "after CTRL.CLEAR");
+    reg_write(12'h008, 32'h0000_0002);
+    overrun_check(32'h0, "after a write of 1 to bit 1");
+
+    // the core reset alone clears it
+    load_two_and_start_third(frame);
+    wait_for("idle", 8000);
+    overrun_check(32'h2, "before a core reset");
+    core_reset(1);
+    overrun_check(32'h0, "after a core reset");
+    restart_traffic();
+
+    // the register-port reset alone clears it, while the core runs on
+    load_two_and_start_third(frame);
+    while (send_beat <= 2) @(negedge clk);
+    clocks(4);
+    overrun_check(32'h6, "before a register-port reset");
+    axi_reset(1);
+    overrun_check(32'h4, "after a register-port reset");
+    $display("overrun: set by one cycle at beat 2, held, cleared by a write, by rst_n and by axi_rst_n; a clear before, in and after the set's cycle gave 0, 1, 1");
+  endtask
+
   task automatic test_regs();
     accumulator frame;
     logic [31:0] data;
@@ -2216,6 +2568,8 @@
       "reset_core": test_reset_core();
       "reset_axi": test_reset_axi();
       "reset_both": test_reset_both();
+      "rounding": test_rounding();
+      "overrun": test_overrun();
       default: begin
         $display("unknown test %s", test_name);
         finish_fail();
