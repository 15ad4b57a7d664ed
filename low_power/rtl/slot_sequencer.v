// Slot sequencer that accepts slot markers and steps the four partitions through a repetition.
module slot_sequencer (
  input             clk,
  input             rst_n,
  input             test_mode,
  input             frm_slot,
  input             frm_first,
  input             frm_last,
  input      [9:0]  frm_root,
  input             ctrl_enable,
  input      [9:0]  window_start,
  input      [6:0]  window_length_m1,
  input      [3:0]  dump_shift,
  input      [15:0] drift_limit,
  input      [3:0]  partition_busy,       // from the band stage
  input      [3:0]  partition_saturated,  // from the band stage
  input             lanes_ready,
  input             lanes_silent,
  input      [7:0]  group_length,
  input             decision_valid,
  input             decision_restart,
  input      [31:0] rotation,
  input             result_busy,
  input             command_issued,
  output reg        request,
  output reg [2:0]  request_step,
  output reg [3:0]  request_argument,
  output     [31:0] request_word,
  output     [31:0] request_second_word,
  output reg [9:0]  root,
  output reg        slot_start,
  output reg        occasion_open,
  output reg        occasion_close,
  output reg        start_form,
  output reg [15:0] occasion_drift_limit,
  output            status_busy,
  output reg        set_overrun,
  output            set_no_occasion,
  output reg        set_saturated,
  output reg        rep_cycles_valid,
  output reg [15:0] rep_cycles_value
);

  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] CONFIGURE = 4'd1;
  localparam [3:0] ALIGN = 4'd2;
  localparam [3:0] ARRIVE = 4'd3;
  localparam [3:0] TRANSFORM = 4'd4;
  localparam [3:0] CORRELATE_CHECK = 4'd5;
  localparam [3:0] CORRELATE = 4'd6;
  localparam [3:0] PASS = 4'd7;
  localparam [3:0] FINISH = 4'd8;

  localparam [2:0] STEP_CONFIGURATION = 3'd1;
  localparam [2:0] STEP_ARRIVAL = 3'd2;
  localparam [2:0] STEP_STAGE = 3'd3;
  localparam [2:0] STEP_CORRELATION = 3'd4;
  localparam [2:0] STEP_ACCUMULATE = 3'd5;
  localparam [2:0] STEP_DUMP = 3'd6;

  localparam [3:0] FORM_START = 4'd2;
  localparam [9:0] BINS = 10'd839;
  localparam [9:0] STAGE_SPACING = 10'd523;  // stage requests are 524 cycles apart

  // FRAME PIN REGISTERS
  reg       frame_slot;
  reg       frame_first;
  reg       frame_last;
  reg [9:0] frame_root;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot <= 1'b0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      frame_root <= 10'd0;
    end else begin
      frame_slot <= frm_slot;
      frame_first <= frm_first;
      frame_last <= frm_last;
      frame_root <= frm_root;
    end
  end

  // PARTITION STATUS, THIRD STAGE
  reg [3:0] busy_seen;
  reg [3:0] saturated_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= 4'd0;
      saturated_seen <= 4'd0;
    end else begin
      busy_seen <= partition_busy;
      saturated_seen <= partition_saturated;
    end
  end

  // COMMAND SPACING
  // A command may follow once the partitions' busy flags have had eight
  // cycles to come back through the three stages each way.
  reg       pending;
  reg [2:0] since_command;

  wire can_issue = ~request & ~pending & (since_command == 3'd7) & (busy_seen == 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      since_command <= 3'd7;
    end else begin
      if (request)
        pending <= 1'b1;
      else if (command_issued)
        pending <= 1'b0;

      if (command_issued)
        since_command <= 3'd1;
      else if (since_command != 3'd7)
        since_command <= since_command + 3'd1;
    end
  end

  // OCCASION
  reg        occasion_is_open;
  reg [9:0]  occasion_window_start;
  reg [6:0]  occasion_window_length_m1;
  reg [3:0]  occasion_dump_shift;
  reg        slot_first;
  reg        slot_last;
  reg [3:0]  correlation_shift;

  wire        marker_enabled = frame_slot & ctrl_enable;
  reg  [3:0]  state;
  wire        accept = marker_enabled & (state == IDLE) & (occasion_is_open | frame_first);
  assign set_no_occasion = marker_enabled & (state == IDLE) & ~occasion_is_open & ~frame_first;
  wire [10:0] root_reduced = {1'b0, frame_root} - {1'b0, BINS};
  wire        group_open = (group_length != 8'd0);

  // cs = clog2(G), the bit length of G - 1
  wire [7:0] group_less_one = group_length - 8'd1;
  reg  [3:0] group_shift;

  always @(*) begin
    if (group_less_one[7])
      group_shift = 4'd8;
    else if (group_less_one[6])
      group_shift = 4'd7;
    else if (group_less_one[5])
      group_shift = 4'd6;
    else if (group_less_one[4])
      group_shift = 4'd5;
    else if (group_less_one[3])
      group_shift = 4'd4;
    else if (group_less_one[2])
      group_shift = 4'd3;
    else if (group_less_one[1])
      group_shift = 4'd2;
    else if (group_less_one[0])
      group_shift = 4'd1;
    else
      group_shift = 4'd0;
  end

  assign request_word = (request_step == STEP_CONFIGURATION) ?
                        {9'd0, occasion_window_length_m1, 6'd0, occasion_window_start} : rotation;
  assign request_second_word = {20'd0, occasion_dump_shift, 4'd0, correlation_shift};
  assign status_busy = (state != IDLE);

  // SLOT STEPS
  reg        drop_seen;
  reg        decision_seen;
  reg [3:0]  stage;
  reg [9:0]  stage_timer;
  reg [15:0] rep_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      request_step <= 3'd0;
      request_argument <= 4'd0;
      slot_start <= 1'b0;
      occasion_open <= 1'b0;
      occasion_close <= 1'b0;
      start_form <= 1'b0;
      set_overrun <= 1'b0;
      set_saturated <= 1'b0;
      rep_cycles_valid <= 1'b0;
      drop_seen <= 1'b0;
      decision_seen <= 1'b0;
      stage <= 4'd0;
      stage_timer <= 10'd0;
      rep_count <= 16'd0;
    end else begin
      request <= 1'b0;
      slot_start <= 1'b0;
      occasion_open <= 1'b0;
      occasion_close <= 1'b0;
      start_form <= 1'b0;
      set_saturated <= 1'b0;
      rep_cycles_valid <= 1'b0;
      set_overrun <= marker_enabled & (state != IDLE);

      if (state != IDLE)
        rep_count <= rep_count + 16'd1;
      if (state == TRANSFORM)
        stage_timer <= stage_timer + 10'd1;

      if (lanes_silent)
        drop_seen <= 1'b1;
      if (decision_valid)
        decision_seen <= 1'b1;

      case (state)
        IDLE: begin
          if (accept) begin
            state <= CONFIGURE;
            slot_start <= 1'b1;
            occasion_open <= frame_first;
            rep_count <= 16'd1;
            drop_seen <= 1'b0;
            decision_seen <= 1'b0;
          end
        end

        CONFIGURE: begin
          if (can_issue) begin
            request <= 1'b1;
            request_step <= STEP_CONFIGURATION;
            request_argument <= 4'd0;
            state <= ALIGN;
          end
        end

        ALIGN: begin
          if (can_issue) begin
            if (drop_seen) begin
              state <= PASS;
            end else if (lanes_ready) begin
              request <= 1'b1;
              request_step <= STEP_ARRIVAL;
              request_argument <= 4'd0;
              state <= ARRIVE;
            end
          end
        end

        ARRIVE: begin
          if (can_issue) begin
            request <= 1'b1;
            request_step <= STEP_STAGE;
            request_argument <= 4'd0;
            stage <= 4'd0;
            stage_timer <= 10'd0;
            state <= TRANSFORM;
          end
        end

        // Stages follow each other at a fixed spacing, without the busy
        // handshake, because a stage's last write lands within 12 cycles
        // of its last twiddle.
        TRANSFORM: begin
          if (stage_timer == STAGE_SPACING) begin
            request <= 1'b1;
            request_step <= STEP_STAGE;
            request_argument <= stage + 4'd1;
            stage <= stage + 4'd1;
            stage_timer <= 10'd0;
            if (stage == 4'd8)
              state <= CORRELATE_CHECK;
          end
        end

        CORRELATE_CHECK: begin
          if (can_issue) begin
            request <= 1'b1;
            request_step <= group_open ? STEP_CORRELATION : STEP_ACCUMULATE;
            request_argument <= group_open ? 4'd0 : FORM_START;
            start_form <= ~group_open;
            state <= group_open ? CORRELATE : PASS;
          end
        end

        CORRELATE: begin
          if (can_issue & decision_seen) begin
            request <= 1'b1;
            request_step <= STEP_ACCUMULATE;
            request_argument <= {3'd0, decision_restart};
            decision_seen <= 1'b0;
            state <= PASS;
          end
        end

        PASS: begin
          if (can_issue) begin
            if (slot_last & group_open) begin
              request <= 1'b1;
              request_step <= STEP_DUMP;
              request_argument <= 4'd0;
            end
            state <= FINISH;
          end
        end

        default: begin
          if (can_issue & ~result_busy) begin
            state <= IDLE;
            rep_cycles_valid <= 1'b1;
            set_saturated <= |saturated_seen;
            occasion_close <= slot_last;
          end
        end
      endcase
    end
  end

  // OCCASION AND SLOT REGISTERS
  // These change only on an accepted marker, at the configuration command
  // and at the end of a slot, so they get a clock of their own.
  wire slot_end = (state >= FINISH) & can_issue & ~result_busy;
  wire occasion_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (frame_slot | (can_issue & ((state == CONFIGURE) | (state >= FINISH)))),
    .test_enable (test_mode),
    .gated_clk   (occasion_clk)
  );

  always @(posedge occasion_clk or negedge rst_n) begin
    if (!rst_n) begin
      root <= 10'd0;
      occasion_drift_limit <= 16'd0;
      occasion_is_open <= 1'b0;
      occasion_window_start <= 10'd0;
      occasion_window_length_m1 <= 7'd0;
      occasion_dump_shift <= 4'd0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      correlation_shift <= 4'd0;
      rep_cycles_value <= 16'd0;
    end else begin
      if (accept) begin
        slot_first <= frame_first;
        slot_last <= frame_last;
        if (frame_first) begin
          occasion_is_open <= 1'b1;
          root <= root_reduced[10] ? frame_root : root_reduced[9:0];
          occasion_window_start <= window_start;
          occasion_window_length_m1 <= window_length_m1;
          occasion_dump_shift <= dump_shift;
          occasion_drift_limit <= drift_limit;
        end
      end

      if ((state == CONFIGURE) & can_issue)
        correlation_shift <= slot_first ? 4'd0 : group_shift;

      if (slot_end) begin
        rep_cycles_value <= rep_count;
        if (slot_last)
          occasion_is_open <= 1'b0;
      end
    end
  end

  // ORDERING CHECKS
  // Only a known false fails, since the state is unknown before the first reset
  always @(posedge clk) begin
    if (rst_n) begin
      // partitions run in lockstep
      assert (((busy_seen == 4'd0) | (busy_seen == 4'hF)) !== 1'b0);
      // a stage request never waits on an earlier command
      assert ((!((state == TRANSFORM) & (stage_timer == STAGE_SPACING) & pending)) !== 1'b0);
    end
  end

endmodule
