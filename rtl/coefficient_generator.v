// Coefficient generator that drives the command and coefficient bus from its output register.
module coefficient_generator (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         request,
  input  [2:0]  request_step,
  input  [3:0]  request_argument,
  input  [31:0] request_word,         // configuration word 0 or the rotation
  input  [31:0] request_second_word,  // configuration word 1, held by the sequencer
  input  [9:0]  root,                 // Zadoff-Chu root, already below 839
  output reg    lane_start,
  output reg [7:0]  seq_cmd,
  output reg        coef_valid,
  output reg [31:0] coef_data
);

  localparam [2:0] STEP_CONFIGURATION = 3'd1;
  localparam [2:0] STEP_ARRIVAL = 3'd2;
  localparam [2:0] STEP_STAGE = 3'd3;
  localparam [2:0] STEP_ACCUMULATE = 3'd5;

  localparam [9:0]  BINS = 10'd839;
  localparam [9:0]  LAST_BIN = 10'd838;
  localparam [31:0] ROOT_STEP = 32'd5119151;  // 2^32 / 839, rounded
  localparam [9:0]  HALF = 10'd420;            // 1/2 modulo 839

  // Cycles from the request to the command in the output register, less two.
  // Root k leaves the rotator eight cycles after the arrival command and
  // twiddle i one cycle after the stage command, as the partition expects.
  localparam [3:0] ARRIVAL_DELAY = 4'd1;
  localparam [3:0] STAGE_DELAY = 4'd8;

  wire arrival_request = request & (request_step == STEP_ARRIVAL);
  wire stage_request = request & (request_step == STEP_STAGE);
  wire direct_request = request & ~arrival_request & ~stage_request;

  wire       engine_clk;
  wire       rotator_busy;
  reg        root_active;
  reg        twiddle_active;

  // CLOCK GATE
  wire engine_enable = arrival_request | stage_request | root_active | twiddle_active | rotator_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  // ROOT ANGLES
  // The coefficient of bin k is the 839-point DFT of the root sequence, up
  // to a constant phase: exp(+j*2*pi*m(k)/839) with m(k) = (k*k/u + k)/2
  // mod 839, where 1/u is the root's inverse modulo 839 and 1/2 is 420.
  // Steps: m(0) = 0, d(0) = (1/u + 1)/2, m(k+1) = m(k) + d(k),
  // d(k+1) = d(k) + 1/u, all mod 839. Bin k takes eight cycles. Phase 0
  // sends the angle of m(k) and steps m and d. Phases 1 to 5 form
  // m(k+1) * ROOT_STEP two bits of m at a time.
  wire [9:0] inverse;

  root_inverse u_root_inverse (
    .root    (root),
    .inverse (inverse)
  );

  // Half of an odd value modulo 839 is (value - 1) / 2 + 420.
  wire [9:0] inverse_next = (inverse == LAST_BIN) ? 10'd0 : inverse + 10'd1;
  wire [9:0] first_d = {1'b0, inverse_next[9:1]} + (inverse_next[0] ? HALF : 10'd0);

  reg [2:0]  root_phase;
  reg [9:0]  root_bin;
  reg [9:0]  root_m;
  reg [9:0]  root_d;
  reg [31:0] root_product;

  wire [10:0] m_sum = {1'b0, root_m} + {1'b0, root_d};
  wire [10:0] d_sum = {1'b0, root_d} + {1'b0, inverse};
  wire [9:0]  m_next = (m_sum >= {1'b0, BINS}) ? m_sum[9:0] - BINS : m_sum[9:0];
  wire [9:0]  d_next = (d_sum >= {1'b0, BINS}) ? d_sum[9:0] - BINS : d_sum[9:0];

  reg [1:0] root_digit;

  always @(*) begin
    case (root_phase)
      3'd1:    root_digit = root_m[9:8];
      3'd2:    root_digit = root_m[7:6];
      3'd3:    root_digit = root_m[5:4];
      3'd4:    root_digit = root_m[3:2];
      default: root_digit = root_m[1:0];
    endcase
  end

  reg [31:0] digit_multiple;

  always @(*) begin
    case (root_digit)
      2'd0:    digit_multiple = 32'd0;
      2'd1:    digit_multiple = ROOT_STEP;
      2'd2:    digit_multiple = ROOT_STEP << 1;
      default: digit_multiple = ROOT_STEP * 3;
    endcase
  end

  wire        root_multiply = (root_phase != 3'd0) & (root_phase <= 3'd5);
  wire [15:0] root_rounded = root_product[31:16] + {15'd0, root_product[15]};
  wire [15:0] root_angle = root_rounded;
  wire        root_send = root_active & (root_phase == 3'd0);

  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_active <= 1'b0;
      root_phase <= 3'd0;
      root_bin <= 10'd0;
      root_m <= 10'd0;
      root_d <= 10'd0;
      root_product <= 32'd0;
    end else if (arrival_request) begin
      root_active <= 1'b1;
      root_phase <= 3'd0;
      root_bin <= 10'd0;
      root_m <= 10'd0;
      root_d <= first_d;
      root_product <= 32'd0;
    end else if (root_active) begin
      root_phase <= root_phase + 3'd1;

      if (root_send) begin
        root_m <= m_next;
        root_d <= d_next;
        root_product <= 32'd0;
        root_bin <= root_bin + 10'd1;
        if (root_bin == LAST_BIN)
          root_active <= 1'b0;
      end else if (root_multiply) begin
        root_product <= {root_product[29:0], 2'b00} + digit_multiple;
      end
    end
  end

  // TWIDDLE ANGLES
  reg [8:0] twiddle_index;
  reg [3:0] twiddle_stage;

  wire [14:0] twiddle_shifted = {6'd0, twiddle_index} << (4'd15 - twiddle_stage);
  wire [15:0] twiddle_angle = {1'b0, twiddle_shifted};

  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_active <= 1'b0;
      twiddle_index <= 9'd0;
      twiddle_stage <= 4'd0;
    end else if (stage_request) begin
      twiddle_active <= 1'b1;
      twiddle_index <= 9'd0;
      twiddle_stage <= request_argument;
    end else if (twiddle_active) begin
      twiddle_index <= twiddle_index + 9'd1;
      if (twiddle_index == 9'd511)
        twiddle_active <= 1'b0;
    end
  end

  // ROTATOR
  wire        rotator_valid;
  wire [31:0] rotator_coefficient;

  cordic_rotator u_cordic_rotator (
    .clk               (engine_clk),
    .rst_n             (rst_n),
    .angle_valid       (root_send | twiddle_active),
    .angle             (root_active ? root_angle : twiddle_angle),
    .busy              (rotator_busy),
    .coefficient_valid (rotator_valid),
    .coefficient       (rotator_coefficient)
  );

  // DELAYED COMMANDS
  reg       pending;
  reg       pending_arrival;
  reg [3:0] pending_delay;
  reg [7:0] pending_command;

  wire pending_issue = pending & (pending_delay == 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_arrival <= 1'b0;
      pending_delay <= 4'd0;
      pending_command <= 8'd0;
      lane_start <= 1'b0;
    end else begin
      lane_start <= pending & pending_arrival & (pending_delay == 4'd1);

      if (arrival_request | stage_request) begin
        pending <= 1'b1;
        pending_arrival <= arrival_request;
        pending_delay <= arrival_request ? ARRIVAL_DELAY : STAGE_DELAY;
        pending_command <= {1'b1, request_step, request_argument};
      end else if (pending_issue) begin
        pending <= 1'b0;
      end else if (pending) begin
        pending_delay <= pending_delay - 4'd1;
      end
    end
  end

  // GENERATOR REGISTER
  reg second_word;

  wire word_with_command = (request_step == STEP_CONFIGURATION) |
                           ((request_step == STEP_ACCUMULATE) & (request_argument == 4'd0));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_word <= 1'b0;
      seq_cmd <= 8'd0;
      coef_valid <= 1'b0;
      coef_data <= 32'd0;
    end else begin
      second_word <= direct_request & (request_step == STEP_CONFIGURATION);

      if (direct_request)
        seq_cmd <= {1'b1, request_step, request_argument};
      else if (pending_issue)
        seq_cmd <= pending_command;
      else
        seq_cmd <= 8'd0;

      if (rotator_valid) begin
        coef_valid <= 1'b1;
        coef_data <= rotator_coefficient;
      end else if (direct_request & word_with_command) begin
        coef_valid <= 1'b1;
        coef_data <= request_word;
      end else if (second_word) begin
        coef_valid <= 1'b1;
        coef_data <= request_second_word;
      end else begin
        coef_valid <= 1'b0;
        coef_data <= 32'd0;
      end
    end
  end

  // ORDERING CHECKS
  // The schedule keeps commands, words and coefficients apart in the register
  // Only a known false fails, since the state is unknown before the first reset
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((!(rotator_valid & (direct_request | second_word))) !== 1'b0);
      assert ((!(direct_request & pending_issue)) !== 1'b0);
      assert ((!(request & pending)) !== 1'b0);
    end
  end

endmodule
