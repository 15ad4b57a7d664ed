// Group control that judges the drift of each repetition and keeps the coherent group's length.
module group_control (
  input             clk,
  input             rst_n,
  input             test_mode,
  input             occasion_open,
  input             start_form,
  input      [15:0] drift_limit,     // the occasion's limit
  input             angle_valid,
  input      [15:0] theta,           // held until the next correlation
  output reg [7:0]  group_length,
  output reg        decision_valid,
  output reg        decision_restart,
  output reg        group_closed
);

  reg [15:0] theta_previous;
  reg [15:0] delta_previous;
  reg        delta_previous_valid;
  reg        delta_valid;

  // CLOCK GATE
  wire decision_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (angle_valid | delta_valid | occasion_open | start_form),
    .test_enable (test_mode),
    .gated_clk   (decision_clk)
  );

  // INCREMENT
  reg [15:0] delta;

  always @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n)
      delta <= 16'd0;
    else if (angle_valid)
      delta <= theta - theta_previous;
  end

  // STEADINESS
  wire [15:0] error = delta - delta_previous;
  wire [16:0] error_magnitude = error[15] ? 17'h10000 - {1'b0, error} : {1'b0, error};
  wire        unsteady = delta_previous_valid & (error_magnitude > {1'b0, drift_limit});

  // STROBES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      decision_valid <= 1'b0;
      group_closed <= 1'b0;
    end else begin
      delta_valid <= angle_valid;
      decision_valid <= delta_valid;
      group_closed <= delta_valid & unsteady;
    end
  end

  // GROUP HISTORY
  always @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_length <= 8'd0;
      theta_previous <= 16'd0;
      delta_previous <= 16'd0;
      delta_previous_valid <= 1'b0;
      decision_restart <= 1'b0;
    end else begin
      if (occasion_open) begin
        group_length <= 8'd0;
        theta_previous <= 16'd0;
        delta_previous_valid <= 1'b0;
      end else if (start_form | (delta_valid & unsteady)) begin
        group_length <= 8'd1;
        theta_previous <= 16'd0;
        delta_previous_valid <= 1'b0;
      end else if (delta_valid) begin
        if (group_length != 8'd255)
          group_length <= group_length + 8'd1;
        theta_previous <= theta;
        delta_previous <= delta;
        delta_previous_valid <= 1'b1;
      end

      if (delta_valid)
        decision_restart <= unsteady;
    end
  end

endmodule
