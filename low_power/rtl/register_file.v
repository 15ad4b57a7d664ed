// Configuration and status registers, with the core end of the AHB-Lite crossing.
module register_file (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         request,
  input  [9:0]  request_address,
  input         request_write,
  input  [31:0] request_write_data,
  output        acknowledge,
  output [31:0] response_read_data,
  output        core_ready,
  output        ctrl_enable,
  output        ctrl_phy_enable,
  output [3:0]  ctrl_lane_enable,
  output [9:0]  window_start,
  output [6:0]  window_length_m1,
  output [3:0]  dump_shift,
  output [15:0] drift_limit,
  output [31:0] threshold,
  output [9:0]  shift_window_length_m1,
  output [5:0]  shift_window_count_m1,
  input  [3:0]  set_lane_silent,
  input         set_overrun,
  input         set_no_occasion,
  input         set_discard,
  input         set_saturated,
  input         set_underrun,
  input         status_busy,
  input         status_searching,
  input         rep_cycles_valid,
  input  [15:0] rep_cycles_value,
  input         occasion_closed,
  input         group_closed,
  input         angle_valid,
  input  [15:0] angle_value
);

  // WORD ADDRESSES
  localparam [9:0] ADDRESS_ID = 10'd0;
  localparam [9:0] ADDRESS_CTRL = 10'd1;
  localparam [9:0] ADDRESS_STATUS = 10'd2;
  localparam [9:0] ADDRESS_WINDOW = 10'd3;
  localparam [9:0] ADDRESS_SCALE = 10'd4;
  localparam [9:0] ADDRESS_DRIFT = 10'd5;
  localparam [9:0] ADDRESS_THRESHOLD = 10'd6;
  localparam [9:0] ADDRESS_SHIFT_WINDOW = 10'd7;
  localparam [9:0] ADDRESS_REP_CYCLES = 10'd8;
  localparam [9:0] ADDRESS_OCCASIONS = 10'd9;
  localparam [9:0] ADDRESS_GROUPS = 10'd10;
  localparam [9:0] ADDRESS_ANGLE = 10'd11;

  localparam [31:0] ID_VALUE = 32'h4250_5201;

  // REQUEST HANDSHAKE
  wire request_synchronized;

  synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  reg [1:0] settle;
  reg       ready;
  reg       acknowledge_register;

  // The synchronizer reads 0 for two cycles after reset whatever the request
  // line does, so the low request that makes the core ready is only believed
  // once both stages hold real samples.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (settle[1] && !request_synchronized) begin
      ready <= 1'b1;
    end
  end

  wire execute = ready & request_synchronized & ~acknowledge_register;
  wire write_strobe = execute & request_write;
  wire read_strobe = execute & ~request_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_register <= 1'b0;
    end else if (execute) begin
      acknowledge_register <= 1'b1;
    end else if (!request_synchronized) begin
      acknowledge_register <= 1'b0;
    end
  end

  assign acknowledge = acknowledge_register;
  assign core_ready = ready;

  // CLOCK GATE
  // Configuration, counters and the response change only on an access or on
  // a status event. The synchronizer itself stays on the free clock. The gate
  // is also open in reset, because a simulation that starts with the reset
  // already low sets the nonzero reset values only on a clock edge.
  wire register_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | execute | occasion_closed | group_closed | angle_valid | rep_cycles_valid),
    .test_enable (test_mode),
    .gated_clk   (register_clk)
  );

  // WRITE DECODE
  wire write_ctrl = write_strobe && request_address == ADDRESS_CTRL;
  wire write_status = write_strobe && request_address == ADDRESS_STATUS;
  wire write_window = write_strobe && request_address == ADDRESS_WINDOW;
  wire write_scale = write_strobe && request_address == ADDRESS_SCALE;
  wire write_drift = write_strobe && request_address == ADDRESS_DRIFT;
  wire write_threshold = write_strobe && request_address == ADDRESS_THRESHOLD;
  wire write_shift_window = write_strobe && request_address == ADDRESS_SHIFT_WINDOW;
  wire write_rep_cycles = write_strobe && request_address == ADDRESS_REP_CYCLES;

  // CONFIGURATION
  reg        enable;
  reg        phy_enable;
  reg [3:0]  lane_enable;
  reg [9:0]  start;
  reg [6:0]  length_m1;
  reg [3:0]  shift;
  reg [15:0] limit;
  reg [31:0] threshold_register;
  reg [9:0]  window_length;           // WIN_LEN - 1
  reg [5:0]  window_count;            // WIN_COUNT - 1

  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      phy_enable <= 1'b0;
      lane_enable <= 4'h0;
    end else if (write_ctrl) begin
      enable <= request_write_data[0];
      phy_enable <= request_write_data[1];
      lane_enable <= request_write_data[7:4];
    end
  end

  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 10'd0;
      length_m1 <= 7'd63;
    end else if (write_window) begin
      start <= request_write_data[9:0];
      length_m1 <= request_write_data[22:16];
    end
  end

  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 4'd0;
    end else if (write_scale) begin
      shift <= request_write_data[3:0];
    end
  end

  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= 16'h0800;
    end else if (write_drift) begin
      limit <= request_write_data[15:0];
    end
  end

  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_register <= 32'h0001_0000;
    end else if (write_threshold) begin
      threshold_register <= request_write_data;
    end
  end

  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_length <= 10'd63;
      window_count <= 6'd15;
    end else if (write_shift_window) begin
      window_length <= request_write_data[9:0];
      window_count <= request_write_data[21:16];
    end
  end

  assign ctrl_enable = enable;
  assign ctrl_phy_enable = phy_enable;
  assign ctrl_lane_enable = lane_enable;
  assign window_start = start;
  assign window_length_m1 = length_m1;
  assign dump_shift = shift;
  assign drift_limit = limit;
  assign threshold = threshold_register;
  assign shift_window_length_m1 = window_length;
  assign shift_window_count_m1 = window_count;

  // STATUS
  reg  [7:0] sticky;
  wire [7:0] sticky_set = {set_underrun, set_saturated, set_discard, set_overrun, set_lane_silent};
  wire [7:0] sticky_clear = write_status ? request_write_data[7:0] : 8'h00;

  // A bit set in the cycle of a clearing write stays set
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 8'h00;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // STATUS.NO_OCCASION
  reg no_occasion;
  wire clear_no_occasion = write_status & request_write_data[10];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      no_occasion <= 1'b0;
    end else begin
      no_occasion <= (no_occasion & ~clear_no_occasion) | set_no_occasion;
    end
  end

  // REPETITION CYCLES
  reg [15:0] rep_cycles;

  // A write in the cycle in which a slot ends leaves that slot's figure
  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_cycles <= 16'd0;
    end else if (rep_cycles_valid && (write_rep_cycles || rep_cycles_value > rep_cycles)) begin
      rep_cycles <= rep_cycles_value;
    end else if (write_rep_cycles) begin
      rep_cycles <= 16'd0;
    end
  end

  // COUNTERS AND ANGLE
  reg [15:0] occasions;
  reg [15:0] groups;
  reg [15:0] angle;

  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      occasions <= 16'd0;
    end else if (occasion_closed) begin
      occasions <= occasions + 16'd1;
    end
  end

  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      groups <= 16'd0;
    end else if (group_closed) begin
      groups <= groups + 16'd1;
    end
  end

  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= 16'd0;
    end else if (angle_valid) begin
      angle <= angle_value;
    end
  end

  // READ
  reg [31:0] read_value;
  reg [31:0] response;

  always @(*) begin
    case (request_address)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_CTRL:         read_value = {24'd0, lane_enable, 2'b00, phy_enable, enable};
      ADDRESS_STATUS:       read_value = {21'd0, no_occasion, status_searching, status_busy, sticky};
      ADDRESS_WINDOW:       read_value = {9'd0, length_m1, 6'd0, start};
      ADDRESS_SCALE:        read_value = {28'd0, shift};
      ADDRESS_DRIFT:        read_value = {16'd0, limit};
      ADDRESS_THRESHOLD:    read_value = threshold_register;
      ADDRESS_SHIFT_WINDOW: read_value = {10'd0, window_count, 6'd0, window_length};
      ADDRESS_REP_CYCLES:   read_value = {16'd0, rep_cycles};
      ADDRESS_OCCASIONS:    read_value = {16'd0, occasions};
      ADDRESS_GROUPS:       read_value = {16'd0, groups};
      ADDRESS_ANGLE:        read_value = {16'd0, angle};
      default:              read_value = 32'd0;
    endcase
  end

  // Crossing data has no reset, since a reset must not disturb an answer
  // that the AHB-Lite side is sampling
  always @(posedge register_clk) begin
    if (read_strobe) begin
      response <= read_value;
    end
  end

  assign response_read_data = response;

  // HANDSHAKE CHECKS
  // Checked only out of reset, since a netlist starts from a random state
  // and the reset may reach these registers without an edge.
  always @(posedge clk) begin
    if (rst_n) begin
      if (acknowledge_register) begin
        acknowledge_needs_ready: assert (ready);
      end
      if (acknowledge_register && !$past(acknowledge_register)) begin
        acknowledge_follows_request: assert ($past(request_synchronized));
      end
      if (ready && !acknowledge_register && $past(acknowledge_register)) begin
        acknowledge_follows_release: assert (!$past(request_synchronized));
      end
    end
  end

endmodule
