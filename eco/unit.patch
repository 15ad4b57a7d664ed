--- a/tests/unit/ahb_register_file_tb.sv
+++ b/tests/unit/ahb_register_file_tb.sv
@@ -44,6 +44,7 @@
   // DATAPATH EVENTS
   logic [3:0]  set_lane_silent = 4'd0;
   logic        set_overrun = 1'b0;
+  logic        set_no_occasion = 1'b0;
   logic        set_discard = 1'b0;
   logic        set_saturated = 1'b0;
   logic        set_underrun = 1'b0;
@@ -129,6 +130,7 @@
     .shift_window_count_m1  (shift_window_count_m1),
     .set_lane_silent        (set_lane_silent),
     .set_overrun            (set_overrun),
+    .set_no_occasion        (set_no_occasion),
     .set_discard            (set_discard),
     .set_saturated          (set_saturated),
     .set_underrun           (set_underrun),
@@ -416,6 +418,17 @@
     write_register(STATUS, 32'h0000_00FF);
     expect_register(STATUS, 32'h0000_0000);
 
+    $display("TEST no occasion");
+    @(negedge clk_core);
+    set_no_occasion = 1'b1;
+    @(negedge clk_core);
+    set_no_occasion = 1'b0;
+    expect_register(STATUS, 32'h0000_0400);
+    write_register(STATUS, 32'h0000_00FF);
+    expect_register(STATUS, 32'h0000_0400);
+    write_register(STATUS, 32'h0000_0400);
+    expect_register(STATUS, 32'h0000_0000);
+
     $display("TEST repetition cycles");
     slot_end(16'd14000);
     expect_register(REP_CYCLES, 32'd14000);
