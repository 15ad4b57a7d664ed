--- a/tb/bluetail_prach_tb.sv
+++ b/tb/bluetail_prach_tb.sv
@@ -54,6 +54,11 @@
   localparam logic [31:0] STATUS_UNDERRUN = 32'h0000_0080;
   localparam logic [31:0] STATUS_BUSY = 32'h0000_0100;
   localparam logic [31:0] STATUS_SEARCHING = 32'h0000_0200;
+  localparam logic [31:0] STATUS_NO_OCCASION = 32'h0000_0400;
+
+  localparam int SWEEP_FIRST_OFFSET = -4;   // core edges from the start of a transfer
+  localparam int SWEEP_OFFSETS = 28;
+  localparam int SLOT_END_SPREAD = 8;       // core edges either side of a slot's end
 
   // DESIGN PORTS
 
@@ -876,7 +881,7 @@
     first_access_after_core_reset(SCALE_ADDRESS, 32'h0000_0005, RESET_VALUE[4]);
     expect_reset_values("after a core reset in a slot", 4);
 
-    // markers without frm_first are ignored after a core reset
+    // markers without frm_first are ignored after a core reset, and set NO_OCCASION
     configure();
     wait_cycles(100);
     marker_edge[1] = core_cycle + 1;
@@ -884,11 +889,11 @@
     send_marker(1'b0, 1'b1, slot_root(1));
     wait_for_edge(marker_edge[1] + 300);
     ahb_read(STATUS_ADDRESS, read_data);
-    if (read_data != 32'h0)
+    if (read_data != STATUS_NO_OCCASION)
       fail($sformatf("STATUS 0x%08h after a marker without frm_first", read_data));
     wait_for_edge(marker_edge[1] + NIBBLE_COUNT + 200);
     expect_register(REP_CYCLES_ADDRESS, 32'h0, "slot after a marker without frm_first");
-    expect_register(STATUS_ADDRESS, 32'h0, "marker without frm_first");
+    expect_register(STATUS_ADDRESS, STATUS_NO_OCCASION, "marker without frm_first");
     expect_register(OCCASIONS_ADDRESS, 32'h0, "marker without frm_first");
 
     // reset in the final dump, once the occasion holds a power half
@@ -1313,26 +1318,307 @@
       fail("no report waited while rpt_ready was low");
   endtask
 
-  // MAIN
+  // NO OCCASION
 
-  initial begin
-    for (int lane = 0; lane < 4; lane++) begin
-      lane_valid[lane] = 1'b0;
-      lane_nibble[lane] = 4'h0;
-      lane_armed[lane] = 1'b0;
-      lane_start_edge[lane] = 0;
-      lane_word_base[lane] = 0;
-      lane_length[lane] = 0;
+  // The bit is set, the core is reset with a marker during the reset, and STATUS is read
+  // from the first falling edge of hclk after the core leaves reset. A read that starts that
+  // early may still get ERROR, so the next try starts one hclk cycle later, until one is taken.
+  task automatic first_status_after_core_reset();
+    logic [31:0] data;
+    int response;
+
+    for (int delay = 0; delay <= 16; delay++) begin
+      ahb_write(CTRL_ADDRESS, 32'h0000_0001);
+      wait_cycles(20);
+      send_marker(1'b0, 1'b0, next_random());
+      wait_cycles(20);
+      expect_register(STATUS_ADDRESS, STATUS_NO_OCCASION, "marker without frm_first before a core reset");
+
+      @(negedge clk_core);
+      rst_core_n = 1'b0;
+      wait_cycles(10);
+      send_marker(1'b0, 1'b0, next_random());
+      wait_cycles(10);
+      rst_core_n = 1'b1;
+      repeat (2)
+        @(posedge clk_core);
+      repeat (delay + 1)
+        @(negedge hclk);
+      ahb_transfer(1'b0, STATUS_ADDRESS, 32'h0, 3'd2, 1'b1, data, response);
+      if (response == OKAY) begin
+        if (data !== 32'h0)
+          fail($sformatf("STATUS reads 0x%08h in the first transfer taken after a core reset", data));
+        $display("first STATUS read taken after a core reset: address phase at hclk falling edge %0d after the core left reset, reads 0",
+                 delay + 1);
+        return;
+      end
+      #(CORE_READY_NS);
     end
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
-    if (random_state == 0)
-      random_state = 32'h1;
-    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
-    arm_watchdog(400000);
+    fail("no STATUS read taken within 16 hclk cycles after a core reset");
+  endtask
+
+  // A slot with every lane silent ends within the lane window, so it is cheap to repeat.
+  task automatic silent_slot(input bit first, input bit last);
+    wait_cycles(20);
+    send_marker(first, last, next_random());
+    wait_until_idle(core_cycle + LANE_WINDOW);
+  endtask
+
+  // One marker without frm_first at a given core edge, against one transfer to STATUS whose
+  // address phase starts at a given falling edge of hclk.
+  task automatic marker_against_transfer(input bit write, input real start, input longint marker_at,
+                                         output logic [31:0] read_data);
+    int response;
+    fork
+      begin
+        #(start - $realtime - 1.0);
+        @(negedge hclk);
+        ahb_transfer(write, STATUS_ADDRESS, STATUS_NO_OCCASION, 3'd2, 1'b1, read_data, response);
+        if (response != OKAY)
+          fail($sformatf("transfer to STATUS in the sweep got response %0d", response));
+      end
+      begin
+        wait_for_edge(marker_at);
+        send_marker(1'b0, 1'b0, next_random());
+      end
+    join
+  endtask
+
+  function automatic longint common_period_ps(input longint first, input longint second);
+    longint a = first;
+    longint b = second;
+    longint rest;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return first / a * second;
+  endfunction
+
+  // The crossing gives no control over the core cycle of a transfer, so the marker is swept
+  // over every core edge around one. Each trial starts where both clocks have the same phase
+  // again, so a read and a write at the same offset take the same core cycle. A write of one
+  // must then clear exactly what the read would have returned: a set that the read misses
+  // falls in the transfer's own cycle or later, and must survive the write.
+  task automatic sweep_clear_against_set();
+    bit seen [SWEEP_OFFSETS];
+    bit kept [SWEEP_OFFSETS];
+    logic [31:0] data;
+    logic [31:0] after;
+    longint half_ps;
+    longint common_ps;
+    longint period_ps;
+    longint period_cycles;
+    longint first_cycle;
+    real first_time;
+    int offset;
+    int missed;
+
+    half_ps = longint'(core_period * 500.0);
+    common_ps = common_period_ps(2 * half_ps, longint'(HCLK_PERIOD * 1000.0));
+    if (common_ps > 20_000_000)
+      fail($sformatf("clk_core and hclk line up only every %0d ps", common_ps));
+    period_ps = common_ps;
+    while (period_ps < 4_000_000)
+      period_ps += common_ps;
+    period_cycles = period_ps / (2 * half_ps);
+
+    @(negedge hclk);
+    first_time = $realtime;
+    first_cycle = core_cycle;
+    for (int trial = 0; trial < 2 * SWEEP_OFFSETS; trial++) begin
+      offset = SWEEP_FIRST_OFFSET + trial / 2;
+      marker_against_transfer(trial % 2 == 1, first_time + (trial + 1) * period_ps / 1000.0,
+                              first_cycle + (trial + 1) * period_cycles + offset, data);
+      wait_cycles(40);
+      ahb_read(STATUS_ADDRESS, after);
+      if (trial % 2 == 0) begin
+        seen[offset - SWEEP_FIRST_OFFSET] = data[10];
+        if ((data & ~STATUS_NO_OCCASION) != 32'h0 || after !== STATUS_NO_OCCASION)
+          fail($sformatf("STATUS 0x%08h at and 0x%08h after a read against a marker at offset %0d",
+                         data, after, offset));
+      end else begin
+        kept[offset - SWEEP_FIRST_OFFSET] = after[10];
+        if ((after & ~STATUS_NO_OCCASION) != 32'h0)
+          fail($sformatf("STATUS 0x%08h after a write against a marker at offset %0d", after, offset));
+      end
+      ahb_write(STATUS_ADDRESS, STATUS_NO_OCCASION);
+      expect_register(STATUS_ADDRESS, 32'h0, "write of one to NO_OCCASION in the sweep");
+    end
+
+    $write("NO_OCCASION sweep from offset %0d, read sees:  ", SWEEP_FIRST_OFFSET);
+    for (int index = 0; index < SWEEP_OFFSETS; index++)
+      $write("%0d", seen[index]);
+    $write("\nNO_OCCASION sweep from offset %0d, write keeps: ", SWEEP_FIRST_OFFSET);
+    for (int index = 0; index < SWEEP_OFFSETS; index++)
+      $write("%0d", kept[index]);
+    $write("\n");
+
+    // checks over the sweep
+    missed = -1;
+    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
+      if (!seen[index] && missed < 0)
+        missed = index;
+      if (seen[index] && missed >= 0)
+        fail($sformatf("a read sees a marker at offset %0d but not one at offset %0d",
+                       SWEEP_FIRST_OFFSET + index, SWEEP_FIRST_OFFSET + missed));
+    end
+    if (missed <= 0)
+      fail($sformatf("the sweep from offset %0d holds no marker that a read sees and one that it misses",
+                     SWEEP_FIRST_OFFSET));
+    for (int index = 0; index < SWEEP_OFFSETS; index++)
+      if (kept[index] == seen[index])
+        fail($sformatf("marker at offset %0d: a read %s it and a write of one %s the bit",
+                       SWEEP_FIRST_OFFSET + index, seen[index] ? "sees" : "misses", kept[index] ? "leaves" : "clears"));
+    $display("NO_OCCASION sweep: a marker at offset %0d sets the bit in the write's own core cycle, and it stays set",
+             SWEEP_FIRST_OFFSET + missed);
+  endtask
+
+  task automatic run_no_occasion();
+    logic [31:0] data;
+    longint slot_cycles;
+    longint offset;
+    int overruns;
 
-    case (test_name)
+    load_case("no_occasion");
+    reset_both();
+    arm_watchdog(200000);
+
+    // CTRL.ENABLE low
+    wait_cycles(20);
+    send_marker(1'b0, 1'b1, next_random());
+    wait_cycles(20);
+    send_marker(1'b1, 1'b0, next_random());
+    wait_cycles(100);
+    expect_register(STATUS_ADDRESS, 32'h0, "markers while CTRL.ENABLE is low");
+    expect_register(OCCASIONS_ADDRESS, 32'h0, "markers while CTRL.ENABLE is low");
+
+    // Lanes stay disabled up to the case, and every slot drops its repetition.
+    ahb_write(CTRL_ADDRESS, 32'h0000_0001);
+
+    // after a core reset
+    wait_cycles(20);
+    send_marker(1'b0, 1'b1, next_random());
+    wait_cycles(20);
+    expect_register(STATUS_ADDRESS, STATUS_NO_OCCASION, "marker without frm_first after a core reset");
+    ahb_write(STATUS_ADDRESS, ~STATUS_NO_OCCASION);
+    expect_register(STATUS_ADDRESS, STATUS_NO_OCCASION, "write of zero to NO_OCCASION");
+    ahb_write(STATUS_ADDRESS, STATUS_NO_OCCASION);
+    expect_register(STATUS_ADDRESS, 32'h0, "write of one to NO_OCCASION");
+    wait_cycles(20);
+    send_marker(1'b0, 1'b0, next_random());
+    wait_cycles(20);
+    expect_register(STATUS_ADDRESS, STATUS_NO_OCCASION, "second marker without frm_first");
+
+    // first read after a core reset
+    first_status_after_core_reset();
+    wait_cycles(20);
+    send_marker(1'b0, 1'b0, next_random());
+    wait_cycles(20);
+    expect_register(STATUS_ADDRESS, 32'h0, "marker without frm_first while CTRL.ENABLE is low after a core reset");
+
+    // an open occasion accepts markers without frm_first
+    ahb_write(CTRL_ADDRESS, 32'h0000_0001);
+    silent_slot(1'b1, 1'b0);
+    expect_register(STATUS_ADDRESS, STATUS_LANE_SILENT, "slot that opens an occasion");
+    ahb_write(STATUS_ADDRESS, STATUS_LANE_SILENT);
+    silent_slot(1'b0, 1'b0);
+    expect_register(STATUS_ADDRESS, STATUS_LANE_SILENT, "marker without frm_first in an open occasion");
+    expect_register(OCCASIONS_ADDRESS, 32'h0, "occasion still open");
+
+    // a core reset closes it
+    reset_core_alone(20);
+    ahb_write(CTRL_ADDRESS, 32'h0000_0001);
+    wait_cycles(20);
+    send_marker(1'b0, 1'b0, next_random());
+    wait_cycles(20);
+    expect_register(STATUS_ADDRESS, STATUS_NO_OCCASION, "marker without frm_first after a core reset in an occasion");
+
+    // A marker without frm_first at the end of a closing slot sets OVERRUN while the slot
+    // is in progress and NO_OCCASION after it, never both and never neither.
+    ahb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
+    silent_slot(1'b1, 1'b1);
+    ahb_read(REP_CYCLES_ADDRESS, data);
+    slot_cycles = data[15:0];
+    if (slot_cycles < LANE_WINDOW || slot_cycles > 4 * LANE_WINDOW)
+      fail($sformatf("REP_CYCLES %0d after a slot with every lane silent", slot_cycles));
+    overruns = 0;
+    for (int index = 0; index <= 2 * SLOT_END_SPREAD; index++) begin
+      offset = slot_cycles - SLOT_END_SPREAD + index;
+      ahb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
+      wait_cycles(20);
+      marker_edge[0] = core_cycle + 1;
+      send_marker(1'b1, 1'b1, next_random());
+      wait_for_edge(marker_edge[0] + offset);
+      send_marker(1'b0, next_random() % 2, next_random());
+      wait_until_idle(core_cycle + LANE_WINDOW);
+      ahb_read(STATUS_ADDRESS, data);
+      if (data == (STATUS_LANE_SILENT | STATUS_OVERRUN)) begin
+        if (overruns != index)
+          fail($sformatf("marker %0d cycles after a closing marker sets OVERRUN after one that did not", offset));
+        overruns++;
+      end else if (data != (STATUS_LANE_SILENT | STATUS_NO_OCCASION)) begin
+        fail($sformatf("STATUS 0x%08h after a marker without frm_first %0d cycles after a closing marker", data, offset));
+      end
+    end
+    if (overruns == 0 || overruns > 2 * SLOT_END_SPREAD)
+      fail($sformatf("markers from %0d to %0d cycles after a closing marker all set %s", slot_cycles - SLOT_END_SPREAD,
+                     slot_cycles + SLOT_END_SPREAD, overruns == 0 ? "NO_OCCASION" : "OVERRUN"));
+    $display("slot of %0d cycles: a marker up to %0d cycles after its own sets OVERRUN, and later ones NO_OCCASION",
+             slot_cycles, slot_cycles - SLOT_END_SPREAD + overruns - 1);
+
+    // clear in the cycle of a set
+    ahb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
+    sweep_clear_against_set();
+
+    // in traffic
+    reset_both();
+    configure();
+    arm_watchdog(case_cycles() + 60000);
+    fork
+      play_slots();
+      begin
+        wait (markers_sent > 0);
+        wait_for_edge(marker_edge[0] + 100);
+        expect_register(STATUS_ADDRESS, STATUS_NO_OCCASION, "marker without frm_first before the first occasion");
+        ahb_write(STATUS_ADDRESS, STATUS_NO_OCCASION);
+
+        wait (markers_sent > 1);
+        wait_for_edge(marker_edge[1] + 1000 + next_random() % 4000);
+        send_marker(1'b0, 1'b0, next_random());
+        wait_cycles(1 + next_random() % 8);
+        send_marker(1'b1, 1'b1, next_random());
+        wait_cycles(20);
+        expect_register(STATUS_ADDRESS, STATUS_OVERRUN | STATUS_BUSY, "markers during the first slot of an occasion");
+        ahb_write(STATUS_ADDRESS, STATUS_OVERRUN | STATUS_NO_OCCASION);
+        expect_register(STATUS_ADDRESS, STATUS_BUSY, "write of ones to OVERRUN and NO_OCCASION during a slot");
+
+        wait (markers_sent > 2);
+        wait_for_edge(marker_edge[2] + 9000 + next_random() % 4000);
+        send_marker(1'b0, 1'b1, next_random());
+        wait_cycles(20);
+        expect_register(STATUS_ADDRESS, STATUS_OVERRUN | STATUS_BUSY, "marker during the closing slot of an occasion");
+
+        wait (markers_sent > 3);
+        wait_for_edge(marker_edge[3] + 20);
+        ahb_read(STATUS_ADDRESS, data);
+        if ((data & ~STATUS_SEARCHING) != (STATUS_OVERRUN | STATUS_NO_OCCASION))
+          fail($sformatf("STATUS 0x%08h after a marker without frm_first once an occasion closed", data));
+        $display("marker without frm_first after an occasion closed: STATUS 0x%08h", data);
+      end
+    join
+    wait_until_idle(marker_edge[slot_count - 1] + SLOT_LIMIT);
+    check_case_end(STATUS_OVERRUN);
+  endtask
+
+  // A run may name several tests, separated by commas, which run in turn.
+  task automatic run_test(input string name);
+    ready_random = 1'b0;
+    extra_nibbles = 1'b0;
+    random_starts = 1'b0;
+    ready_release_edge = 0;
+    case (name)
       "workload":
         run_workload();
       "core_reset":
@@ -1373,9 +1659,40 @@
       end
       "test_mode":
         run_test_mode();
+      "no_occasion":
+        run_no_occasion();
       default:
-        fail({"unknown test ", test_name});
+        fail({"unknown test ", name});
     endcase
+  endtask
+
+  // MAIN
+
+  initial begin
+    int first;
+
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_valid[lane] = 1'b0;
+      lane_nibble[lane] = 4'h0;
+      lane_armed[lane] = 1'b0;
+      lane_start_edge[lane] = 0;
+      lane_word_base[lane] = 0;
+      lane_length[lane] = 0;
+    end
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
+    if (random_state == 0)
+      random_state = 32'h1;
+    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
+    arm_watchdog(400000);
+
+    first = 0;
+    for (int position = 0; position <= test_name.len(); position++)
+      if (position == test_name.len() || test_name.getc(position) == ",") begin
+        run_test(test_name.substr(first, position - 1));
+        first = position + 1;
+      end
 
     $display("FIGURE cycles %0d", core_cycle);
     $display("reports checked: %0d, cycles with a report waiting: %0d", reports_checked, stall_cycles);
