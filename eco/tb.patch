--- a/tb/tb_kearney_icp.sv
+++ b/tb/tb_kearney_icp.sv
@@ -23,6 +23,7 @@
   localparam logic [15:0] ADDR_PIVOT_FLOOR = 16'h0070;
   localparam logic [15:0] ADDR_STEP_MAX = 16'h0074;
   localparam logic [15:0] ADDR_STEP_EPS = 16'h0078;
+  localparam logic [15:0] ADDR_TRACK_BUDGET = 16'h007C;
   localparam logic [15:0] ADDR_POSE_R = 16'h0080;
   localparam logic [15:0] ADDR_POSE_T = 16'h00A4;
   localparam logic [15:0] ADDR_RESULT_R = 16'h00C0;
@@ -1881,7 +1882,7 @@
     write_ok(ADDR_GATE_FLOOR, 32'h0);
 
     // two-cycle errors with no effect
-    unmapped = '{16'h0008, 16'h000C, 16'h0030, 16'h003C, 16'h0054, 16'h005C, 16'h007C, 16'h00B0, 16'h00BC,
+    unmapped = '{16'h0008, 16'h000C, 16'h0030, 16'h003C, 16'h0054, 16'h0058, 16'h005C, 16'h00B0, 16'h00BC,
                  16'h00FC, 16'h0100, 16'h0110, 16'h0FFC, 16'h1010, 16'h3FFC, 16'h5000, 16'h7FFC, 16'hA000,
                  16'hC010, 16'hFFFC};
     foreach (unmapped[k]) begin
@@ -2160,6 +2161,281 @@
     write_ok(ADDR_CTRL, 32'h0);
   endtask
 
+  // track budget
+  localparam int SETUP_WORDS = 64;
+  localparam longint TRACK_START_CYCLES = 19;
+  localparam longint ITERATION_FIXED_CYCLES = 281;
+  localparam logic [31:0] BUDGET_MASK = 32'h0001FFFF;
+
+  logic [31:0] setup_words [SETUP_WORDS];
+  logic [31:0] midtrack_words [2];
+  logic [31:0] setup_budget = 32'h0;
+  int          track_points = 0;
+
+  function automatic string register_name(input logic [15:0] addr);
+    if (addr == ADDR_TRACK_BUDGET) begin
+      return "TRACK_BUDGET";
+    end
+    for (int i = 0; i < CONFIG_WORDS; i++) begin
+      if (config_address(i) == addr) begin
+        return config_names[i];
+      end
+    end
+    return $sformatf("register 0x%04h", addr);
+  endfunction
+
+  task automatic write_named(input logic [15:0] addr, input logic [31:0] data, input string name);
+    xfer_clear();
+    xfer_write(addr, data);
+    xfer_expect(CHECK_OKAY, 32'h0, 32'h0, name);
+    ahb_run();
+  endtask
+
+  // A budget case on the tables that the run's own test left loaded starts without loading them again, which
+  // saves a third of a millisecond. A sample of the words is read back instead.
+  task automatic resume_case(input string name);
+    logic [31:0] index_before [INDEX_WORDS];
+    logic [31:0] bank_before [BANK_WORDS];
+    bit same;
+    index_before = index_words;
+    bank_before = bank_words;
+    load_case(name);
+    same = 1'b1;
+    for (int i = 0; i < INDEX_WORDS; i++) begin
+      same &= (index_words[i] == index_before[i]);
+    end
+    for (int i = 0; i < BANK_WORDS; i++) begin
+      same &= (bank_words[i] == bank_before[i]);
+    end
+    core_reset_pulse();
+    program_config();
+    if (same) begin
+      check_tables(61);
+    end else begin
+      load_tables(0, INDEX_WORDS + BANK_WORDS);
+    end
+    write_ok(ADDR_IRQ_ENABLE, 32'h1);
+    write_ok(ADDR_CTRL, 32'h3);
+    read_expect(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET after the core reset");
+  endtask
+
+  // registers that a case writes before a frame, as address and value pairs
+  task automatic run_setup(input int number);
+    string path;
+    int words;
+    logic [15:0] addr;
+    path = case_file(case_name, $sformatf("setup%0d.hex", number));
+    words = count_words(path);
+    if (words < 0) begin
+      return;
+    end
+    check(words > 0 && words % 2 == 0 && words <= SETUP_WORDS, {path, " is not a list of address and value pairs"});
+    $readmemh(path, setup_words);
+    for (int k = 0; k + 1 < words; k += 2) begin
+      addr = setup_words[k][15:0];
+      write_named(addr, setup_words[k + 1], $sformatf("%s before frame%0d", register_name(addr), number));
+      if (addr == ADDR_TRACK_BUDGET) begin
+        setup_budget = setup_words[k + 1];
+        read_expect(ADDR_TRACK_BUDGET, setup_budget & BUDGET_MASK, $sformatf("TRACK_BUDGET before frame%0d", number));
+      end
+    end
+  endtask
+
+  // first core cycle of iteration k of the track after frame_end, while every solve takes its full length
+  function automatic longint iteration_start(input int k);
+    return frame_end + TRACK_START_CYCLES + longint'(k) * (5 * longint'(track_points) + ITERATION_FIXED_CYCLES);
+  endfunction
+
+  task automatic wait_core_cycle(input longint cycle);
+    while (core_cycle < cycle) begin
+      core_step();
+    end
+  endtask
+
+  // The write is issued in the middle of iteration k and must complete well before the iteration's last
+  // cycles, where the track decides whether to go on.
+  task automatic midtrack_write(input int number);
+    string path;
+    int k;
+    longint issued;
+    path = case_file(case_name, $sformatf("midtrack%0d.hex", number));
+    if (count_words(path) < 0) begin
+      return;
+    end
+    check(count_words(path) == 2, {path, " is not one iteration and one value"});
+    $readmemh(path, midtrack_words);
+    k = int'(midtrack_words[0]);
+    wait_core_cycle((iteration_start(k) + iteration_start(k + 1)) / 2 - 20);
+    issued = core_cycle;
+    write_named(ADDR_TRACK_BUDGET, midtrack_words[1], $sformatf("TRACK_BUDGET during iteration %0d", k));
+    $display("TRACK_BUDGET 0x%h written during iteration %0d, core cycles %0d to %0d of the track", midtrack_words[1],
+             k, issued - frame_end, core_cycle - frame_end);
+    check(core_cycle < iteration_start(k + 1) - 40,
+          $sformatf("TRACK_BUDGET write in iteration %0d completed %0d cycles into the track, too late for its check",
+                    k, core_cycle - frame_end));
+  endtask
+
+  task automatic finish_budget_frame(input int number);
+    finish_frame(number);
+    check(result_words[12][9] == expect_words[12][9],
+          $sformatf("%s frame%0d: RESULT_STATUS.BUDGET %0d, the model gives %0d", case_name, number,
+                    result_words[12][9], expect_words[12][9]));
+    check(result_words[12][8:4] == expect_words[12][8:4],
+          $sformatf("%s frame%0d: %0d iterations, the model gives %0d", case_name, number, result_words[12][8:4],
+                    expect_words[12][8:4]));
+  endtask
+
+  task automatic run_budget_case(input string name);
+    resume_case(name);
+    for (int n = 0; n < case_frames; n++) begin
+      run_setup(n);
+      check(load_expect(n), $sformatf("%s has no expect%0d.hex", name, n));
+      send_frame(n);
+      frame_end = last_take_cycle;
+      track_points = int'(expect_words[16][25:16]);
+      midtrack_write(n);
+      finish_budget_frame(n);
+    end
+    write_ok(ADDR_CTRL, 32'h0);
+  endtask
+
+  // the specification's workload at ITER_LIMIT 31 with the grade's budget, then its two-iteration example
+  task automatic test_budget_workload();
+    string name;
+    longint grade_cycles;
+    longint latency;
+    longint predicted;
+    if (core_period_ns == 12.5) begin
+      name = "budget_workload80";
+      grade_cycles = 80000;
+    end else if (core_period_ns == 10.0) begin
+      name = "budget_workload100";
+      grade_cycles = 100000;
+    end else begin
+      fail($sformatf("no track budget case for a core period of %0.3f ns", core_period_ns));
+      return;
+    end
+
+    resume_case(name);
+    run_setup(0);
+    check(load_expect(0), {name, " has no expect0.hex"});
+    send_frame(0);
+    frame_end = last_take_cycle;
+    irq_cycle = 0;
+    fork
+      begin
+        @(posedge irq_pose_done);
+        irq_cycle = core_cycle;
+      end
+    join_none
+    finish_budget_frame(0);
+    wait (irq_cycle != 0);
+
+    latency = irq_cycle - frame_end;
+    predicted = irq_latency(frame_end, longint'(expect_words[20]));
+    $display("PERF_TRACK %0d with TRACK_BUDGET %0d, irq_pose_done %0d cycles after the frame's last transfer",
+             result_words[20], setup_budget, latency);
+    $display("FIGURE budget_irq_cycles %0d", latency);
+    check(latency == predicted, $sformatf("irq_pose_done %0d cycles after the frame, the model's track of %0d cycles gives %0d",
+                                          latency, expect_words[20], predicted));
+    check(latency <= grade_cycles, $sformatf("irq_pose_done %0d cycles after the frame, more than the %0d of 1 ms",
+                                             latency, grade_cycles));
+
+    for (int n = 1; n < case_frames; n++) begin
+      run_setup(n);
+      check(load_expect(n), $sformatf("%s has no expect%0d.hex", name, n));
+      send_frame(n);
+      finish_budget_frame(n);
+    end
+    write_ok(ADDR_CTRL, 32'h0);
+  endtask
+
+  task automatic test_budget_core_reset();
+    logic [31:0] status;
+    resume_case("budget_core_reset");
+    run_setup(0);
+    send_frame(0);
+    frame_end = last_take_cycle;
+    read_ok(ADDR_STATUS, status);
+    track_points = int'(status[25:16]);
+    wait_core_cycle(iteration_start(2) + 100);
+    read_ok(ADDR_STATUS, status);
+    check(status[0] == 1'b1, "STATUS.BUSY not set in the third iteration, before the core reset");
+    core_reset_pulse();
+    read_expect(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET, first access after a core reset in mid-track");
+
+    // the next track runs with no budget
+    program_config();
+    write_ok(ADDR_IRQ_ENABLE, 32'h1);
+    write_ok(ADDR_CTRL, 32'h3);
+    run_setup(1);
+    check(load_expect(1), "budget_core_reset has no expect1.hex");
+    send_frame(1);
+    finish_budget_frame(1);
+    read_expect(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET after the track that followed the core reset");
+    write_ok(ADDR_CTRL, 32'h0);
+  endtask
+
+  // the fabric is held in reset over two of the track's checks
+  task automatic test_budget_fabric_reset();
+    logic [31:0] status;
+    resume_case("budget_fabric_reset");
+    run_setup(0);
+    check(load_expect(0), "budget_fabric_reset has no expect0.hex");
+    send_frame(0);
+    frame_end = last_take_cycle;
+    track_points = int'(expect_words[16][25:16]);
+    wait_core_cycle(iteration_start(1) + 100);
+    read_ok(ADDR_STATUS, status);
+    check(status[0] == 1'b1, "STATUS.BUSY not set in the second iteration, before the fabric reset");
+    fabric_reset_assert();
+    wait_core_cycle(iteration_start(3) + 100);
+    check(depth_ready === 1'b0, "track ended while the fabric was in reset, before its budget stop");
+    fabric_reset_release();
+    wait_limit_on = 1'b0;
+    read_ok(ADDR_STATUS, status);
+    wait_limit_on = 1'b1;
+    check(status[0] == 1'b1, "STATUS.BUSY not set after the fabric reset, before the budget stop");
+    finish_budget_frame(0);
+    read_expect(ADDR_TRACK_BUDGET, setup_budget & BUDGET_MASK, "TRACK_BUDGET after a fabric reset in mid-track");
+    write_ok(ADDR_CTRL, 32'h0);
+  endtask
+
+  // reset value, field width and decode beside the neighbouring registers
+  task automatic test_budget_register();
+    core_reset_pulse();
+    read_expect(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET after a core reset");
+    write_named(ADDR_TRACK_BUDGET, 32'hFFFFFFFF, "TRACK_BUDGET");
+    read_expect(ADDR_TRACK_BUDGET, 32'h0001FFFF, "TRACK_BUDGET after writing all ones");
+    for (int b = 0; b < 32; b++) begin
+      write_named(ADDR_TRACK_BUDGET, 32'h1 << b, "TRACK_BUDGET");
+      read_expect(ADDR_TRACK_BUDGET, (32'h1 << b) & BUDGET_MASK, $sformatf("TRACK_BUDGET after writing bit %0d alone", b));
+    end
+
+    xfer_clear();
+    xfer_write(ADDR_TRACK_BUDGET, 32'hFFFEA5C3);
+    xfer_expect(CHECK_OKAY, 32'h0, 32'h0, "TRACK_BUDGET");
+    xfer_write(ADDR_STEP_EPS, 32'h12345678);
+    xfer_expect(CHECK_OKAY, 32'h0, 32'h0, "STEP_EPS");
+    xfer_read(ADDR_STEP_EPS);
+    xfer_expect(CHECK_VALUE, 32'h12345678, 32'hFFFFFFFF, "STEP_EPS after TRACK_BUDGET");
+    xfer_read(ADDR_TRACK_BUDGET);
+    xfer_expect(CHECK_VALUE, 32'h0000A5C3, 32'hFFFFFFFF, "TRACK_BUDGET after STEP_EPS");
+    xfer_read(ADDR_POSE_R);
+    xfer_expect(CHECK_VALUE, 32'h00004000, 32'hFFFFFFFF, "POSE_R00 after TRACK_BUDGET");
+    xfer_add(ADDR_TRACK_BUDGET, 1'b1, 32'h0, 3'd1, TRANS_NONSEQ, 1'b1, 0);
+    xfer_expect(CHECK_ERROR, 32'h0, 32'h0, "TRACK_BUDGET halfword");
+    xfer_write(ADDR_TRACK_BUDGET + 16'h2, 32'h0);
+    xfer_expect(CHECK_ERROR, 32'h0, 32'h0, "TRACK_BUDGET misaligned");
+    xfer_read(ADDR_TRACK_BUDGET);
+    xfer_expect(CHECK_VALUE, 32'h0000A5C3, 32'hFFFFFFFF, "TRACK_BUDGET after refused writes");
+    ahb_run();
+
+    write_named(ADDR_STEP_EPS, config_reset(11), "STEP_EPS");
+    write_named(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET");
+    read_expect(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET after writing 0");
+  endtask
+
   // Iteration timing at the control unit: the first point after iter_start, the point interval, the end of
   // the pass after the last point and the length of each solve. It reads the control unit inside the
   // design, so it is compiled in only for runs on the RTL, with ITERATION_TIMING defined.
@@ -2241,6 +2517,9 @@
     if ($test$plusargs("test=core_reset") || $test$plusargs("test=limits")) begin
       watchdog_ns = 6.0e6;
     end
+    if ($test$plusargs("budget")) begin
+      watchdog_ns += 3.0e6;
+    end
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     #(watchdog_ns);
     fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
@@ -2265,6 +2544,8 @@
   string limit_cases [5] = '{"limit7", "limit8", "limit9", "limit15", "limit16"};
   bit test_started = 1'b0;
   bit test_done = 1'b0;
+  bit budget_started = 1'b0;
+  bit budget_done = 1'b0;
 
   initial begin
     wait (test_started && test_id == TEST_WORKLOAD);
@@ -2316,6 +2597,20 @@
     test_done = 1'b1;
   end
 
+  // the track budget phase follows the run's own test
+  initial begin
+    wait (budget_started);
+    case (test_id)
+      TEST_CONVERGE: test_budget_workload();
+      TEST_LIMITS: run_budget_case("budget_stops");
+      TEST_CORE_RESET: test_budget_core_reset();
+      TEST_FABRIC_RESET: test_budget_fabric_reset();
+      TEST_PROTOCOL: test_budget_register();
+      default: fail({"no track budget phase for test ", test_name});
+    endcase
+    budget_done = 1'b1;
+  end
+
   initial begin
     core_rst_n = 1'b0;
     fabric_rst_n = 1'b0;
@@ -2353,6 +2648,11 @@
     end else begin
       test_started = 1'b1;
       wait (test_done);
+      if ($test$plusargs("budget")) begin
+        test_name = {test_name, " budget"};
+        budget_started = 1'b1;
+        wait (budget_done);
+      end
     end
 
     fabric_cycles(8);
