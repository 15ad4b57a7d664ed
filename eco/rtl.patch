--- a/rtl/bluetail_prach.v
+++ b/rtl/bluetail_prach.v
@@ -88,6 +88,7 @@
   wire [5:0]  shift_window_count_m1;
   wire [3:0]  set_lane_silent;
   wire        set_overrun;
+  wire        set_no_occasion;
   wire        set_discard;
   wire        set_saturated;
   wire        set_underrun;
@@ -122,6 +123,7 @@
     .shift_window_count_m1  (shift_window_count_m1),
     .set_lane_silent        (set_lane_silent),
     .set_overrun            (set_overrun),
+    .set_no_occasion        (set_no_occasion),
     .set_discard            (set_discard),
     .set_saturated          (set_saturated),
     .set_underrun           (set_underrun),
@@ -240,6 +242,7 @@
     .occasion_drift_limit (occasion_drift_limit),
     .status_busy          (status_busy),
     .set_overrun          (set_overrun),
+    .set_no_occasion      (set_no_occasion),
     .set_saturated        (set_saturated),
     .rep_cycles_valid     (rep_cycles_valid),
     .rep_cycles_value     (rep_cycles_value)
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -21,6 +21,7 @@
   output [5:0]  shift_window_count_m1,
   input  [3:0]  set_lane_silent,
   input         set_overrun,
+  input         set_no_occasion,
   input         set_discard,
   input         set_saturated,
   input         set_underrun,
@@ -205,6 +206,18 @@
     end
   end
 
+  // STATUS.NO_OCCASION
+  reg no_occasion;
+  wire clear_no_occasion = write_status & request_write_data[10];
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      no_occasion <= 1'b0;
+    end else begin
+      no_occasion <= (no_occasion & ~clear_no_occasion) | set_no_occasion;
+    end
+  end
+
   // REPETITION CYCLES
   reg [15:0] rep_cycles;
 
@@ -256,7 +269,7 @@
     case (request_address)
       ADDRESS_ID:           read_value = ID_VALUE;
       ADDRESS_CTRL:         read_value = {24'd0, lane_enable, 2'b00, phy_enable, enable};
-      ADDRESS_STATUS:       read_value = {22'd0, status_searching, status_busy, sticky};
+      ADDRESS_STATUS:       read_value = {21'd0, no_occasion, status_searching, status_busy, sticky};
       ADDRESS_WINDOW:       read_value = {9'd0, length_m1, 6'd0, start};
       ADDRESS_SCALE:        read_value = {28'd0, shift};
       ADDRESS_DRIFT:        read_value = {16'd0, limit};
--- a/rtl/slot_sequencer.v
+++ b/rtl/slot_sequencer.v
@@ -34,6 +34,7 @@
   output reg [15:0] occasion_drift_limit,
   output            status_busy,
   output reg        set_overrun,
+  output            set_no_occasion,
   output reg        set_saturated,
   output reg        rep_cycles_valid,
   output reg [15:0] rep_cycles_value
@@ -131,6 +132,7 @@
   wire        marker_enabled = frame_slot & ctrl_enable;
   reg  [3:0]  state;
   wire        accept = marker_enabled & (state == IDLE) & (occasion_is_open | frame_first);
+  assign set_no_occasion = marker_enabled & (state == IDLE) & ~occasion_is_open & ~frame_first;
   wire [10:0] root_reduced = {1'b0, frame_root} - {1'b0, BINS};
   wire        group_open = (group_length != 8'd0);
 
