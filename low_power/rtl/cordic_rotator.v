// Pipelined rotation CORDIC that turns a binary angle into a Q1.15 coefficient.
module cordic_rotator (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         angle_valid,
  input  [15:0] angle,
  output        busy,
  output        coefficient_valid,
  output [31:0] coefficient
);

  localparam integer STAGES = 8;
  localparam signed [17:0] GAIN_START = 18'sd19898;

  function automatic signed [16:0] arctangent(input integer index);
    case (index)
      0:       arctangent = 17'sd8192;
      1:       arctangent = 17'sd4836;
      2:       arctangent = 17'sd2555;
      3:       arctangent = 17'sd1297;
      4:       arctangent = 17'sd651;
      5:       arctangent = 17'sd326;
      6:       arctangent = 17'sd163;
      7:       arctangent = 17'sd81;
      8:       arctangent = 17'sd41;
      9:       arctangent = 17'sd20;
      10:      arctangent = 17'sd10;
      11:      arctangent = 17'sd5;
      12:      arctangent = 17'sd3;
      13:      arctangent = 17'sd1;
      14:      arctangent = 17'sd1;
      default: arctangent = 17'sd0;
    endcase
  endfunction

  function automatic [15:0] clamp15(input signed [17:0] value);
    if (value > 18'sd32767)
      clamp15 = 16'h7FFF;
    else if (value < -18'sd32767)
      clamp15 = 16'h8001;
    else
      clamp15 = value[15:0];
  endfunction

  // QUADRANT START
  reg signed [17:0] x_start;
  reg signed [17:0] y_start;

  always @(*) begin
    case (angle[15:14])
      2'd0: begin
        x_start = GAIN_START;
        y_start = 18'sd0;
      end
      2'd1: begin
        x_start = 18'sd0;
        y_start = GAIN_START;
      end
      2'd2: begin
        x_start = -GAIN_START;
        y_start = 18'sd0;
      end
      default: begin
        x_start = 18'sd0;
        y_start = -GAIN_START;
      end
    endcase
  end

  wire [STAGES:0]        valid_chain;
  wire [18*STAGES+17:0]  x_chain;
  wire [18*STAGES+17:0]  y_chain;
  wire [17*STAGES-1:0]   z_chain;

  reg               input_valid;
  reg signed [17:0] input_x;
  reg signed [17:0] input_y;
  reg signed [16:0] input_z;

  // Each stage reads the one before only with its valid, so every stage's
  // data registers load only when a valid angle enters them
  wire input_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (angle_valid),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= angle_valid;
  end

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_x <= 18'sd0;
      input_y <= 18'sd0;
      input_z <= 17'sd0;
    end else begin
      input_x <= x_start;
      input_y <= y_start;
      input_z <= {3'b000, angle[13:0]};
    end
  end

  assign valid_chain[0] = input_valid;
  assign x_chain[17:0] = input_x;
  assign y_chain[17:0] = input_y;
  assign z_chain[16:0] = input_z;

  // MICRO-ROTATIONS, TWO A STAGE
  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      localparam integer FIRST = 2 * stage;
      localparam integer SECOND = 2 * stage + 1;
      localparam signed [16:0] FIRST_ANGLE = arctangent(FIRST);
      localparam signed [16:0] SECOND_ANGLE = arctangent(SECOND);

      wire signed [17:0] x_in = x_chain[18*stage +: 18];
      wire signed [17:0] y_in = y_chain[18*stage +: 18];
      wire signed [16:0] z_in = z_chain[17*stage +: 17];

      wire               first_positive = ~z_in[16];
      wire signed [17:0] x_middle = first_positive ? x_in - (y_in >>> FIRST) : x_in + (y_in >>> FIRST);
      wire signed [17:0] y_middle = first_positive ? y_in + (x_in >>> FIRST) : y_in - (x_in >>> FIRST);
      wire               second_positive;
      wire signed [17:0] x_out = second_positive ? x_middle - (y_middle >>> SECOND) : x_middle + (y_middle >>> SECOND);
      wire signed [17:0] y_out = second_positive ? y_middle + (x_middle >>> SECOND) : y_middle - (x_middle >>> SECOND);

      reg               valid_q;
      reg signed [17:0] x_q;
      reg signed [17:0] y_q;
      wire              stage_clk;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (valid_chain[stage]),
        .test_enable (test_mode),
        .gated_clk   (stage_clk)
      );

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= valid_chain[stage];
      end

      always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          x_q <= 18'sd0;
          y_q <= 18'sd0;
        end else begin
          x_q <= x_out;
          y_q <= y_out;
        end
      end

      assign valid_chain[stage+1] = valid_q;
      assign x_chain[18*(stage+1) +: 18] = x_q;
      assign y_chain[18*(stage+1) +: 18] = y_q;

      // The angle is spent after the last micro-rotation
      if (stage < STAGES - 1) begin : g_angle
        wire signed [16:0] z_middle = first_positive ? z_in - FIRST_ANGLE : z_in + FIRST_ANGLE;
        wire signed [16:0] z_out = second_positive ? z_middle - SECOND_ANGLE : z_middle + SECOND_ANGLE;
        reg signed [16:0]  z_q;

        always @(posedge stage_clk or negedge rst_n) begin
          if (!rst_n)
            z_q <= 17'sd0;
          else
            z_q <= z_out;
        end

        assign second_positive = ~z_middle[16];
        assign z_chain[17*(stage+1) +: 17] = z_q;
      end else begin : g_sign
        assign second_positive = first_positive ? (z_in >= FIRST_ANGLE) : (z_in >= -FIRST_ANGLE);
      end
    end
  endgenerate

  // OUTPUT
  assign busy = |valid_chain;
  assign coefficient_valid = valid_chain[STAGES];
  assign coefficient = {clamp15(x_chain[18*STAGES +: 18]), clamp15(y_chain[18*STAGES +: 18])};

endmodule
