--- a/design.json
+++ b/design.json
@@ -49,7 +49,7 @@
       "+test=special +seed=5",
       "+test=errors +seed=6",
       "+test=resets +seed=7",
-      "+test=registers +seed=8",
+      "+test=registers,freeze +seed=8",
       "+test=idle +seed=9",
       "+test=partial +seed=10",
       "+test=thru +seed=11",
--- a/tb/spgemm_tb.sv
+++ b/tb/spgemm_tb.sv
@@ -13,6 +13,7 @@
   localparam bit [11:0] ADDRESS_ELEMS_OUT = 12'h01C;
   localparam bit [11:0] ADDRESS_ERR_LONG_COUNT = 12'h020;
   localparam bit [11:0] ADDRESS_ERR_STRAY_COUNT = 12'h024;
+  localparam bit [23:0] IDENTITY_PREFIX = 24'h534702;
 
   localparam int SPECIAL_COUNT = 28;
   localparam bit [31:0] SPECIAL [SPECIAL_COUNT] = '{
@@ -386,6 +387,30 @@
   int rows_out_count = 0;
   int elems_out_count = 0;
 
+  // CTRL.FREEZE: events that the design drops while frozen, and events inside the window of
+  // a CTRL write, which it may count or not
+  bit freeze_expected = 1'b0;
+  bit control_write_open = 1'b0;
+  int counter_lost [5] = '{default: 0};
+  int counter_unsure [5] = '{default: 0};
+  int frozen_events [5] = '{default: 0};
+  int window_events = 0;
+  int core_flushes = 0;
+  realtime pending_event_ns [$];
+  int pending_event_counter [$];
+  // for each A row taken and its C row not yet started, whether it was long
+  bit c_row_long [$];
+
+  function automatic void count_event(int which);
+    if (control_write_open) begin
+      pending_event_ns.push_back($realtime);
+      pending_event_counter.push_back(which);
+    end else if (freeze_expected) begin
+      counter_lost[which]++;
+      frozen_events[which]++;
+    end
+  endfunction
+
   function automatic void leaf_stream(int position, bit [31:0] number, bit [31:0] scale);
     bit [31:0] offset;
     bit [31:0] index;
@@ -562,12 +587,15 @@
       if (a_row_long) begin
         err_expected |= 32'h1;
         long_count_expected++;
+        count_event(3);
       end
       expect_row();
+      c_row_long.push_back(a_row_long);
       tree_numbers.delete();
       tree_scales.delete();
       a_row_long = 1'b0;
       rows_in_count++;
+      count_event(0);
     end
   endfunction
 
@@ -596,12 +624,15 @@
     index = expected_index.pop_front();
     value = expected_value.pop_front();
     final_beat = expected_last.pop_front();
+    if (c_beat_in_row == 0 && c_row_long.size() > 0)
+      void'(c_row_long.pop_front());
     if (data[63:32] !== index || data[31:0] !== value || last !== final_beat)
       fail($sformatf("C row %0d beat %0d: expected index %h value %h last %0d, seen index %h value %h last %0d",
                      rows_out_count, c_beat_in_row, index, value, final_beat, data[63:32], data[31:0], last));
     if (index != RESERVED_INDEX) begin
       elems_out_count++;
       window_elements++;
+      count_event(2);
     end
     if (window_beats >= STEADY_BEATS)
       window_late_gaps += int'(cycle - window_last_c - 1);
@@ -616,6 +647,7 @@
     window_last_c_ns = longint'($realtime);
     if (final_beat) begin
       rows_out_count++;
+      count_event(1);
       c_beat_in_row = 0;
     end else begin
       c_beat_in_row++;
@@ -898,6 +930,13 @@
     err_expected = 32'h0;
     long_count_expected = 0;
     stray_count_expected = 0;
+    freeze_expected = 1'b0;
+    counter_lost = '{default: 0};
+    counter_unsure = '{default: 0};
+    pending_event_ns.delete();
+    pending_event_counter.delete();
+    c_row_long.delete();
+    core_flushes++;
     enable_known_off = 1'b1;
     drop_fragments();
     fill_current = -1;
@@ -1002,6 +1041,7 @@
           fragment_due[fill_current] = 64'h7FFF_FFFF_FFFF_FFFF;
       end else if (fill_current == -2 && !quiet) begin
         stray_count_expected++;
+        count_event(4);
         err_expected |= 32'h4;
       end
       fill_current = -1;
@@ -1164,6 +1204,7 @@
   longint apb_start_cycle = 0;
   realtime apb_start_ns = 0;
   longint apb_end_cycle = 0;
+  realtime apb_end_ns = 0;
   int apb_low_edges = 0;
   int apb_high_edges = 0;
 
@@ -1195,11 +1236,54 @@
   int apb_issued = 0;
   int apb_completed = 0;
 
+  // The new FREEZE acts at one clk edge from the pclk edge that starts the write's setup phase
+  // to the edge with pready high, so an event in that window may be counted by either value.
+  function automatic void settle_control_write(bit core_reset_met);
+    bit old_freeze;
+    bit new_freeze;
+    realtime event_ns;
+    int which;
+    bit lost;
+    old_freeze = freeze_expected;
+    new_freeze = apb_request_data[1];
+    if (core_reset_met) begin
+      new_freeze = 1'b0;
+    end else if (apb_result_error || apb_aborted) begin
+      if (new_freeze != old_freeze)
+        fail("bench: a write to CTRL.FREEZE met a reset, and its outcome is not modelled");
+      new_freeze = old_freeze;
+    end
+    while (pending_event_ns.size() > 0) begin
+      event_ns = pending_event_ns.pop_front();
+      which = pending_event_counter.pop_front();
+      if (event_ns < apb_start_ns - DRIVE_DELAY)
+        lost = old_freeze;
+      else if (event_ns > apb_end_ns)
+        lost = new_freeze;
+      else if (old_freeze == new_freeze)
+        lost = old_freeze;
+      else begin
+        counter_unsure[which]++;
+        window_events++;
+        lost = 1'b0;
+      end
+      if (lost) begin
+        counter_lost[which]++;
+        frozen_events[which]++;
+      end
+    end
+    freeze_expected = new_freeze;
+    control_write_open = 1'b0;
+  endfunction
+
   initial begin
     int waited;
     int limit;
+    int flushes_before;
     forever begin
       wait (apb_issued != apb_completed);
+      control_write_open = apb_request_write && apb_request_address[11:2] == ADDRESS_CTRL[11:2] && apb_request_strobe[0];
+      flushes_before = core_flushes;
       apb_result_data = 32'h0;
       apb_result_error = 1'b0;
       apb_aborted = 1'b0;
@@ -1257,6 +1341,9 @@
         end
       end
       apb_end_cycle = cycle;
+      apb_end_ns = $realtime;
+      if (control_write_open)
+        settle_control_write(core_flushes != flushes_before);
       if (apb_request_mode != APB_RAW && apb_result_error && !apb_aborted)
         fail($sformatf("%s of %h at %h ended with pslverr", apb_request_write ? "write" : "read", apb_request_data,
                        apb_request_address));
@@ -1337,6 +1424,8 @@
     elems_out_count = 0;
     long_count_expected = 0;
     stray_count_expected = 0;
+    counter_lost = '{default: 0};
+    counter_unsure = '{default: 0};
   endtask
 
   task automatic clear_errors(bit [31:0] bits);
@@ -1346,11 +1435,11 @@
 
   function automatic bit [31:0] counter_expected(int which);
     case (which)
-      0: return 32'(rows_in_count);
-      1: return 32'(rows_out_count);
-      2: return 32'(elems_out_count);
-      3: return 32'(long_count_expected);
-      4: return 32'(stray_count_expected);
+      0: return 32'(rows_in_count - counter_lost[0]);
+      1: return 32'(rows_out_count - counter_lost[1]);
+      2: return 32'(elems_out_count - counter_lost[2]);
+      3: return 32'(long_count_expected - counter_lost[3]);
+      4: return 32'(stray_count_expected - counter_lost[4]);
       default: return err_expected;
     endcase
   endfunction
@@ -1407,7 +1496,7 @@
   task automatic read_leaves();
     bit [31:0] value;
     apb_read(ADDRESS_ID, value);
-    if (value[31:8] !== 24'h534701 || value[7:0] < 4 || value[7:0] > 8) begin
+    if (value[31:8] !== IDENTITY_PREFIX || value[7:0] < 4 || value[7:0] > 8) begin
       fail($sformatf("ID reads %h", value));
       finish_run();
     end
@@ -2283,8 +2372,8 @@
     int first;
     traffic_defaults();
     garbage = 1'b1;
-    check_read(ADDRESS_ID, {24'h534701, 8'(leaves)}, "ID");
-    check_read(ADDRESS_ID | 12'h3, {24'h534701, 8'(leaves)}, "ID with paddr[1:0] set");
+    check_read(ADDRESS_ID, {IDENTITY_PREFIX, 8'(leaves)}, "ID");
+    check_read(ADDRESS_ID | 12'h3, {IDENTITY_PREFIX, 8'(leaves)}, "ID with paddr[1:0] set");
     check_read(ADDRESS_CTRL, 32'h1, "CTRL");
     check_read(ADDRESS_CLEAR, 32'h0, "CLEAR");
     check_idle();
@@ -2295,7 +2384,7 @@
     check_read(ADDRESS_CTRL, 32'h0, "CTRL after a write without byte 0");
     enable_known_off = 1'b0;
     apb_write(ADDRESS_CTRL | 12'h2, 32'hFFFF_FFFF, 4'h1);
-    check_read(ADDRESS_CTRL, 32'h1, "CTRL after a write of all ones to byte 0");
+    check_read(ADDRESS_CTRL, 32'h3, "CTRL after a write of all ones to byte 0");
     set_enable(1'b0);
     first = make_pool(8, 8, 40, random_word() & 32'h7FFF_FFFF, 100, 0);
     pick_rows(2, first, 8, 0);
@@ -2314,7 +2403,7 @@
       if (error)
         fail($sformatf("write to read-only %h ended with pslverr", READ_ONLY[i]));
     end
-    check_read(ADDRESS_ID, {24'h534701, 8'(leaves)}, "ID after a write");
+    check_read(ADDRESS_ID, {IDENTITY_PREFIX, 8'(leaves)}, "ID after a write");
     check_idle();
 
     // unmapped offsets
@@ -2423,7 +2512,7 @@
     latency_high = 120;
     garbage = 1'b1;
     hold_stray_in_reset = 1'b1;
-    id = {24'h534701, 8'(leaves)};
+    id = {IDENTITY_PREFIX, 8'(leaves)};
     reset_pool_first = make_pool(40, 0, 150, 32'h1000, 400, 0);
 
     // core reset alone at each phase of clk
@@ -2682,6 +2771,260 @@
     check_idle();
   endtask
 
+  // CTRL.FREEZE
+  int freeze_pool_first = 0;
+  bit freeze_wide = 1'b1;
+
+  // Rows and stray fill words that give every counter events. A stray word is certain only with
+  // a leaf tag of LEAVES or more, or for a leaf that no row uses, so with eight leaves the long
+  // rows and the strays go to different trials.
+  function automatic void queue_freeze_traffic(int rows, bit wide, bit errors);
+    if (wide)
+      queue_random_rows(rows, 1, errors ? leaves + 2 : leaves, freeze_pool_first, 40, 0, 10);
+    else
+      queue_random_rows(rows, 1, 2, freeze_pool_first, 40, 0, 10);
+    if (errors && leaves < 8)
+      queue_strays(rows / 2, leaves, 7);
+    else if (errors && !wide)
+      queue_strays(rows / 2, 2, 7);
+  endfunction
+
+  // The design counts a long row when it leaves the A queue, which can be long after its beats
+  // crossed A in. A write to FREEZE therefore waits until every long row sent so far has started
+  // its C row and none is left to send, so that no long row meets the window.
+  function automatic bit long_row_waiting();
+    int nonzeros;
+    if (a_mid_row && a_row_long)
+      return 1'b1;
+    foreach (c_row_long[i])
+      if (c_row_long[i])
+        return 1'b1;
+    nonzeros = a_mid_row ? tree_numbers.size() : 0;
+    foreach (a_queue_data[i]) begin
+      if (a_queue_data[i][63:32] != RESERVED_INDEX)
+        nonzeros++;
+      if (nonzeros > leaves)
+        return 1'b1;
+      if (a_queue_last[i])
+        nonzeros = 0;
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic wait_long_rows(int limit);
+    int waited;
+    waited = 0;
+    while (long_row_waiting()) begin
+      wait_cycles(10);
+      waited += 10;
+      if (waited > limit) begin
+        fail($sformatf("long rows still waiting after %0d cycles", limit));
+        stop_requested = 1'b1;
+        wait (0);
+      end
+    end
+  endtask
+
+  task automatic write_control(bit [31:0] value, bit [3:0] strobe);
+    if (strobe[0] && value[0])
+      enable_known_off = 1'b0;
+    apb_write(ADDRESS_CTRL, value, strobe);
+    if (strobe[0] && !value[0]) begin
+      wait_cycles(4);
+      enable_known_off = 1'b1;
+    end
+  endtask
+
+  // A counter with events inside a CTRL write's window is read once it is still, frozen or
+  // idle, and the bench then goes on from the value read.
+  task automatic settle_counters();
+    bit [31:0] value;
+    int highest;
+    for (int which = 0; which < 5; which++) begin
+      if (counter_unsure[which] != 0) begin
+        apb_read(COUNTER_ADDRESS[which], value);
+        highest = int'(counter_expected(which));
+        if (int'(value) > highest || int'(value) < highest - counter_unsure[which])
+          fail($sformatf("%s reads %0d, expected %0d to %0d with %0d events inside the CTRL write", COUNTER_NAME[which],
+                         value, highest - counter_unsure[which], highest, counter_unsure[which]));
+        counter_lost[which] += highest - int'(value);
+        counter_unsure[which] = 0;
+      end
+    end
+  endtask
+
+  task automatic check_held_counters(string when);
+    for (int which = 0; which < 5; which++)
+      check_read(COUNTER_ADDRESS[which], counter_expected(which), {COUNTER_NAME[which], " ", when});
+  endtask
+
+  // the counters held over many events, read back each time
+  task automatic hold_frozen(int rounds, string when);
+    int events_before;
+    events_before = frozen_events.sum();
+    for (int round = 0; round < rounds; round++) begin
+      if (a_queue_data.size() < 40)
+        queue_freeze_traffic(8, freeze_wide, 1'b1);
+      wait_cycles(random_range(150, 300));
+      check_held_counters(when);
+    end
+    if (frozen_events.sum() == events_before)
+      fail($sformatf("bench: no counter event while frozen (%s)", when));
+  endtask
+
+  // ERR bits still rise with their errors: every bit set before the read, none after it
+  task automatic check_errors_rising(string when);
+    bit [31:0] earlier;
+    bit [31:0] value;
+    earlier = err_expected;
+    apb_read(ADDRESS_ERR, value);
+    if ((value & earlier) !== earlier || (value & ~err_expected) !== 32'h0)
+      fail($sformatf("ERR reads %h %s, expected at least %h and at most %h", value, when, earlier, err_expected));
+  endtask
+
+  task automatic freeze_trial(int trial);
+    bit wide;
+    bit early_errors;
+    wide = leaves < 8 || trial % 2 == 0;
+    freeze_wide = wide;
+    early_errors = trial % 2 == 1;
+    clear_errors(32'h1F);
+    clear_counters();
+
+    // counting, then frozen under traffic, with every error after the freeze in even trials
+    queue_freeze_traffic(12, wide, early_errors);
+    queue_freeze_traffic(12, wide, 1'b0);
+    wait_cycles(random_range(300, 600));
+    wait_long_rows(20000);
+    write_control(32'h3, 4'h1);
+    queue_freeze_traffic(40, wide, 1'b1);
+    queue_freeze_traffic(12, wide, 1'b0);
+    settle_counters();
+    check_read(ADDRESS_CTRL, 32'h3, "CTRL while frozen");
+    hold_frozen(5, "while frozen");
+    check_errors_rising("while frozen");
+    if (!early_errors && err_expected == 32'h0)
+      fail("bench: no error while frozen");
+
+    // writes without byte 0 leave FREEZE set
+    write_control(32'h0, 4'hE);
+    write_control(32'h0, 4'h0);
+    check_read(ADDRESS_CTRL, 32'h3, "CTRL after writes without byte 0 while frozen");
+    hold_frozen(2, "after writes without byte 0");
+
+    // clear while frozen, then the counters stay 0
+    if (trial >= 2) begin
+      clear_counters();
+      check_held_counters("after a clear while frozen");
+      hold_frozen(3, "after a clear while frozen");
+    end
+
+    // counting on from the held values
+    wait_long_rows(20000);
+    queue_freeze_traffic(12, wide, 1'b0);
+    write_control(32'h1, 4'h1);
+    queue_freeze_traffic(12, wide, 1'b1);
+    check_read(ADDRESS_CTRL, 32'h1, "CTRL after FREEZE is cleared");
+    write_control(32'hFFFF_FFFE, 4'hE);
+    wait_drained(40000);
+    settle_counters();
+    check_idle();
+  endtask
+
+  task automatic freeze_core_reset();
+    freeze_wide = 1'b1;
+    clear_errors(32'h1F);
+    clear_counters();
+    queue_freeze_traffic(16, 1'b1, 1'b1);
+    queue_freeze_traffic(16, 1'b1, 1'b0);
+    wait_cycles(random_range(200, 400));
+    wait_long_rows(20000);
+    write_control(32'h3, 4'h1);
+    queue_freeze_traffic(24, 1'b1, 1'b1);
+    settle_counters();
+    hold_frozen(2, "before a core reset");
+
+    // rst_n alone in mid-traffic, then an access as early as one is carried out normally
+    core_reset_pulse(random_range(0, 800) / 1000.0, 40.0);
+    #(40.0);
+    check_read(ADDRESS_CTRL, 32'h0, "CTRL in the first access after a core reset while frozen");
+    if (freeze_expected)
+      fail("bench: the core reset did not clear the model's FREEZE");
+
+    // every event after the reset counts
+    wait (stray_leaf.size() == 0 && fill_current == -1);
+    wait_cycles(30);
+    check_counters();
+    set_enable(1'b1);
+    queue_freeze_traffic(12, 1'b1, 1'b1);
+    wait_drained(40000);
+    if (rows_in_count == 0 || elems_out_count == 0)
+      fail("bench: no rows after the core reset");
+    check_idle();
+  endtask
+
+  task automatic freeze_apb_reset();
+    clear_errors(32'h1F);
+    clear_counters();
+    queue_freeze_traffic(16, 1'b1, 1'b1);
+    queue_freeze_traffic(16, 1'b1, 1'b0);
+    wait_cycles(random_range(200, 400));
+    wait_long_rows(20000);
+    write_control(32'h3, 4'h1);
+    queue_freeze_traffic(24, 1'b1, 1'b1);
+    settle_counters();
+    check_held_counters("before an APB reset");
+
+    // presetn alone, then an access in the first pclk cycle after it
+    apb_reset_pulse(40.0);
+    check_read(ADDRESS_CTRL, 32'h3, "CTRL in the first access after an APB reset while frozen");
+    hold_frozen(3, "after an APB reset");
+
+    wait_long_rows(20000);
+    queue_freeze_traffic(12, 1'b1, 1'b0);
+    write_control(32'h1, 4'h1);
+    queue_freeze_traffic(12, 1'b1, 1'b1);
+    wait_drained(40000);
+    settle_counters();
+    check_idle();
+  endtask
+
+  task automatic test_freeze();
+    traffic_defaults();
+    latency_low = 20;
+    latency_high = 100;
+    // rows and strays spread out, so that events go on through every hold
+    a_row_period = 60;
+    stray_percent = 1;
+    freeze_pool_first = make_pool(40, 2, 40, random_word() & 32'h7FFF_FFFF, 120, 0);
+
+    // identity and control bits
+    check_read(ADDRESS_ID, {IDENTITY_PREFIX, 8'(leaves)}, "ID");
+    check_read(ADDRESS_CTRL, 32'h1, "CTRL");
+    write_control(32'h3, 4'h1);
+    check_read(ADDRESS_CTRL, 32'h3, "CTRL after writing ENABLE and FREEZE");
+    write_control(32'hFFFF_FFFE, 4'h1);
+    check_read(ADDRESS_CTRL, 32'h2, "CTRL after writing FREEZE alone");
+    write_control(32'hFFFF_FFFD, 4'h0);
+    check_read(ADDRESS_CTRL, 32'h2, "CTRL after a write without strobes");
+    write_control(32'hFFFF_FFFD, 4'hF);
+    check_read(ADDRESS_CTRL, 32'h1, "CTRL after writing ENABLE alone");
+    write_control(32'h2, 4'hE);
+    check_read(ADDRESS_CTRL, 32'h1, "CTRL after a write of FREEZE without byte 0");
+    check_idle();
+
+    for (int trial = 0; trial < 4; trial++)
+      freeze_trial(trial);
+    freeze_core_reset();
+    freeze_apb_reset();
+    for (int which = 0; which < 5; which++)
+      if (frozen_events[which] == 0)
+        fail($sformatf("bench: %s had no event while frozen", COUNTER_NAME[which]));
+    $display("freeze: ROWS_IN %0d, ROWS_OUT %0d, ELEMS_OUT %0d, ERR_LONG_COUNT %0d and ERR_STRAY_COUNT %0d events while frozen, %0d inside CTRL writes",
+             frozen_events[0], frozen_events[1], frozen_events[2], frozen_events[3], frozen_events[4], window_events);
+    stray_percent = 2;
+  endtask
+
   // watchdog
   initial begin
     int limit_us;
@@ -2692,7 +3035,30 @@
     finish_run();
   end
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "throughput": test_throughput();
+      "single_leaf": test_single_leaf();
+      "backpressure": test_backpressure();
+      "special": test_special();
+      "errors": test_errors();
+      "resets": test_resets();
+      "registers": test_registers();
+      "idle": test_idle();
+      "partial": test_partial();
+      "thru": test_thru();
+      "random": test_random();
+      "smoke": test_smoke();
+      "freeze": test_freeze();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
+    string tests_left;
+    string current_test;
+    int split;
     void'($value$plusargs("test=%s", test_name));
     if (!$value$plusargs("seed=%d", seed))
       seed = int'($urandom() & 32'h7FFF_FFFF);
@@ -2707,22 +3073,16 @@
 
     start_up();
     b_row_base = random_word() & 32'h3FFF_FFFF;
-    case (test_name)
-      "workload": test_workload();
-      "throughput": test_throughput();
-      "single_leaf": test_single_leaf();
-      "backpressure": test_backpressure();
-      "special": test_special();
-      "errors": test_errors();
-      "resets": test_resets();
-      "registers": test_registers();
-      "idle": test_idle();
-      "partial": test_partial();
-      "thru": test_thru();
-      "random": test_random();
-      "smoke": test_smoke();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // a run may chain tests, as in +test=registers,freeze
+    tests_left = test_name;
+    while (tests_left.len() > 0) begin
+      split = 0;
+      while (split < tests_left.len() && tests_left.getc(split) != 8'h2C)
+        split++;
+      current_test = tests_left.substr(0, split - 1);
+      tests_left = split + 1 < tests_left.len() ? tests_left.substr(split + 1, tests_left.len() - 1) : "";
+      run_test(current_test);
+    end
     finish_run();
   end
 
--- a/tb/spgemm_xcheck_tb.sv
+++ b/tb/spgemm_xcheck_tb.sv
@@ -564,8 +564,9 @@
 
     // idle
     repeat (IDLE_PCLK_CYCLES) @(negedge pclk);
-    expect_register(ADDRESS_ID, {16'h5347, 8'h01, 8'(expected_leaves)}, "ID");
+    expect_register(ADDRESS_ID, {16'h5347, 8'h02, 8'(expected_leaves)}, "ID");
     expect_register(ADDRESS_STATUS, STATUS_IDLE, "STATUS after reset");
+    expect_register(ADDRESS_CTRL, 32'h0, "CTRL after reset");
 
     // traffic
     rows = {3, 10};
