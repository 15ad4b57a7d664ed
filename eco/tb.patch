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
 
@@ -220,8 +225,23 @@
     end
   end
 
-  always @(posedge clk_core)
+  // The time of the last rising edge of clk_core and of the one before, in ps, for the
+  // NO_OCCASION sweep, which places transfers by the phase of hclk against clk_core.
+  longint core_edge_ps = 0;
+  longint core_step_ps = 0;
+
+  // The simulation time in ps, through a real variable, which keeps the fraction of a ns.
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always @(posedge clk_core) begin
     core_cycle = core_cycle + 1;
+    core_step_ps = now_ps() - core_edge_ps;
+    core_edge_ps = now_ps();
+  end
 
   // WATCHDOG
 
@@ -887,7 +907,7 @@
     first_access_after_core_reset(SCALE_ADDRESS, 32'h0000_0005, RESET_VALUE[4]);
     expect_reset_values("after a core reset in a slot", 4);
 
-    // markers without frm_first are ignored after a core reset
+    // markers without frm_first are ignored after a core reset, and set NO_OCCASION
     configure();
     wait_cycles(100);
     marker_edge[1] = core_cycle + 1;
@@ -895,11 +915,11 @@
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
@@ -1518,6 +1538,381 @@
       fail("no report waited while rpt_ready was low");
   endtask
 
+  // NO OCCASION
+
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
+    end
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
+  // The core's rising edges fall at core_edge_ps + k * core_step_ps, and hclk's rising
+  // edges half an hclk period after each falling edge. For an address phase that starts at
+  // the hclk falling edge at start_ps, the signature holds, for each of the next
+  // SWEEP_HCLK_EDGES rising edges of hclk, how many core rising edges lie between start_ps
+  // and it. The crossing launches a transfer at one of those hclk edges and the core takes
+  // it at a core edge that follows, so two transfers with the same signature are taken in
+  // the same core cycle counted from start_ps, whatever the ratio of the two periods.
+  // clearance_ps is the distance from start_ps or any of those hclk edges to the nearest
+  // core rising edge; a transfer is placed only where it is SWEEP_GUARD_PS or more, so that
+  // no two edges fall together.
+  localparam int SWEEP_HCLK_EDGES = 4;
+  localparam longint SWEEP_GUARD_PS = 20;
+  localparam int SWEEP_SEARCH_LIMIT = 1000;   // hclk cycles
+  localparam int SWEEP_REFERENCE_CHOICES = 64;
+
+  function automatic longint core_edges_before(input longint time_ps);
+    return (time_ps - core_edge_ps) / core_step_ps;
+  endfunction
+
+  function automatic longint core_edge_clearance(input longint time_ps);
+    longint rest;
+    rest = (time_ps - core_edge_ps) % core_step_ps;
+    return rest < core_step_ps - rest ? rest : core_step_ps - rest;
+  endfunction
+
+  task automatic hclk_signature(input longint start_ps, output longint signature [SWEEP_HCLK_EDGES],
+                                output longint clearance_ps);
+    longint edge_ps;
+    longint clearance;
+    clearance_ps = core_edge_clearance(start_ps);
+    for (int index = 0; index < SWEEP_HCLK_EDGES; index++) begin
+      edge_ps = start_ps + longint'(HCLK_PERIOD * 500.0) + index * longint'(HCLK_PERIOD * 1000.0);
+      signature[index] = core_edges_before(edge_ps) - core_edges_before(start_ps);
+      clearance = core_edge_clearance(edge_ps);
+      if (clearance < clearance_ps)
+        clearance_ps = clearance;
+    end
+  endtask
+
+  function automatic bit same_signature(input longint first [SWEEP_HCLK_EDGES], input longint second [SWEEP_HCLK_EDGES]);
+    for (int index = 0; index < SWEEP_HCLK_EDGES; index++)
+      if (first[index] != second[index])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // The first hclk falling edge, from the one lead hclk cycles ahead on, whose signature is
+  // the reference and whose clearance is SWEEP_GUARD_PS or more. It is taken at least lead
+  // hclk cycles ahead, so that a marker before the transfer can still be sent.
+  task automatic next_transfer_start(input longint reference [SWEEP_HCLK_EDGES], input int lead,
+                                     output longint start_ps, output longint start_cycle);
+    longint signature [SWEEP_HCLK_EDGES];
+    longint clearance_ps;
+    @(negedge hclk);
+    #1;
+    if (core_step_ps <= 0)
+      fail("clk_core has not run for two cycles before the sweep");
+    start_ps = now_ps() - 1000 + lead * longint'(HCLK_PERIOD * 1000.0);
+    for (int step = 0; step < SWEEP_SEARCH_LIMIT; step++) begin
+      hclk_signature(start_ps, signature, clearance_ps);
+      if (same_signature(signature, reference) && clearance_ps >= SWEEP_GUARD_PS) begin
+        start_cycle = core_cycle + core_edges_before(start_ps) - core_edges_before(now_ps());
+        return;
+      end
+      start_ps += longint'(HCLK_PERIOD * 1000.0);
+    end
+    fail($sformatf("no hclk falling edge within %0d hclk cycles has the sweep's phase against clk_core",
+                   SWEEP_SEARCH_LIMIT));
+  endtask
+
+  // The crossing gives no control over the core cycle of a transfer, so the marker is swept
+  // over every core edge around one. The phase of hclk against clk_core is measured at each
+  // trial, and every transfer starts at an hclk falling edge of the same signature, so a read
+  // and a write at the same offset take the same core cycle. A write of one must then clear
+  // exactly what the read would have returned: a set that the read misses falls in the
+  // transfer's own cycle or later, and must survive the write.
+  task automatic sweep_clear_against_set();
+    bit seen [SWEEP_OFFSETS];
+    bit kept [SWEEP_OFFSETS];
+    logic [31:0] data;
+    logic [31:0] after;
+    longint reference [SWEEP_HCLK_EDGES];
+    longint signature [SWEEP_HCLK_EDGES];
+    longint clearance_ps;
+    longint reference_clearance_ps;
+    longint reference_phase_ps;
+    longint candidate_ps;
+    longint start_ps;
+    longint start_cycle;
+    int lead;
+    int offset;
+    int missed;
+
+    // The transfer starts far enough ahead for a marker SWEEP_FIRST_OFFSET core edges before it.
+    lead = 2 + int'((1 - SWEEP_FIRST_OFFSET) * core_period / HCLK_PERIOD);
+
+    // The reference is the signature of the hclk falling edge, among the next
+    // SWEEP_REFERENCE_CHOICES, that lies furthest from any core edge, so that the signature
+    // recurs often.
+    @(negedge hclk);
+    #1;
+    if (core_step_ps <= 0)
+      fail("clk_core has not run for two cycles before the sweep");
+    reference_clearance_ps = -1;
+    candidate_ps = now_ps() - 1000 + lead * longint'(HCLK_PERIOD * 1000.0);
+    for (int step = 0; step < SWEEP_REFERENCE_CHOICES; step++) begin
+      hclk_signature(candidate_ps, signature, clearance_ps);
+      if (clearance_ps > reference_clearance_ps) begin
+        reference = signature;
+        reference_clearance_ps = clearance_ps;
+        reference_phase_ps = (core_step_ps - (candidate_ps - core_edge_ps) % core_step_ps) % core_step_ps;
+      end
+      candidate_ps += longint'(HCLK_PERIOD * 1000.0);
+    end
+    if (reference_clearance_ps < SWEEP_GUARD_PS)
+      fail($sformatf("every hclk edge of the next %0d hclk cycles lies within %0d ps of a clk_core edge",
+                     SWEEP_REFERENCE_CHOICES, SWEEP_GUARD_PS));
+    $write("NO_OCCASION sweep: clk_core %0d ps, transfers start %0d ps before a clk_core rising edge,",
+           core_step_ps, reference_phase_ps);
+    $write(" hclk rising edges after");
+    for (int index = 0; index < SWEEP_HCLK_EDGES; index++)
+      $write(" %0d", reference[index]);
+    $write(" core edges, %0d ps or more from any\n", reference_clearance_ps);
+
+    for (int trial = 0; trial < 2 * SWEEP_OFFSETS; trial++) begin
+      offset = SWEEP_FIRST_OFFSET + trial / 2;
+      next_transfer_start(reference, lead, start_ps, start_cycle);
+      marker_against_transfer(trial % 2 == 1, start_ps / 1000.0, start_cycle + offset, data);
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
+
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
   // A run may name several tests, separated by commas, which run in turn.
   task automatic run_test(input string name);
     ready_random = 1'b0;
@@ -1586,6 +1981,8 @@
         run_stalled_search();
       "test_mode":
         run_test_mode();
+      "no_occasion":
+        run_no_occasion();
       default:
         fail({"unknown test ", name});
     endcase
