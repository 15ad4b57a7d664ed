// Vectoring CORDIC that turns the summed partial correlation into the drift angle and its rotation.
module drift_estimator (
  input             clk,
  input             rst_n,
  input             test_mode,
  input             sum_valid,
  input             sum_kind,
  input      [33:0] sum,
  output reg        result_valid,
  output     [15:0] theta,
  output     [31:0] rotation
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT_QUADRATURE = 2'd1;
  localparam [1:0] ITERATE = 2'd2;

  localparam signed [17:0] GAIN_START = 18'sd19898;

  function automatic [15:0] arctangent(input [3:0] index);
    case (index)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      4'd13:   arctangent = 16'd1;
      4'd14:   arctangent = 16'd1;
      default: arctangent = 16'd0;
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

  reg [1:0]         state;
  reg [2:0]         count;
  reg signed [35:0] x;
  reg signed [35:0] y;
  reg [15:0]        z;
  reg signed [17:0] u;
  reg signed [17:0] v;

  wire signed [35:0] sum_wide = {{2{sum[33]}}, sum};
  wire [3:0]         first_index = {count, 1'b0};
  wire [3:0]         second_index = {count, 1'b1};

  // FIRST MICRO-ROTATION
  wire               first_down = ~y[35];
  wire signed [35:0] x_first_shift = x >>> first_index;
  wire signed [35:0] y_first_shift = y >>> first_index;
  wire signed [17:0] u_first_shift = u >>> first_index;
  wire signed [17:0] v_first_shift = v >>> first_index;
  wire signed [35:0] x_middle = first_down ? x + y_first_shift : x - y_first_shift;
  wire signed [35:0] y_middle = first_down ? y - x_first_shift : y + x_first_shift;
  wire [15:0]        z_middle = first_down ? z + arctangent(first_index) : z - arctangent(first_index);
  wire signed [17:0] u_middle = first_down ? u - v_first_shift : u + v_first_shift;
  wire signed [17:0] v_middle = first_down ? v + u_first_shift : v - u_first_shift;

  // SECOND MICRO-ROTATION
  wire               second_down = ~y_middle[35];
  wire signed [35:0] x_second_shift = x_middle >>> second_index;
  wire signed [35:0] y_second_shift = y_middle >>> second_index;
  wire signed [17:0] u_second_shift = u_middle >>> second_index;
  wire signed [17:0] v_second_shift = v_middle >>> second_index;
  wire signed [35:0] x_out = second_down ? x_middle + y_second_shift : x_middle - y_second_shift;
  wire signed [35:0] y_out = second_down ? y_middle - x_second_shift : y_middle + x_second_shift;
  wire [15:0]        z_out = second_down ? z_middle + arctangent(second_index) : z_middle - arctangent(second_index);
  wire signed [17:0] u_out = second_down ? u_middle - v_second_shift : u_middle + v_second_shift;
  wire signed [17:0] v_out = second_down ? v_middle + u_second_shift : v_middle - u_second_shift;

  // CLOCK GATE
  // In IDLE nothing moves until the first word of a partial comes
  wire partial_valid = sum_valid & ~sum_kind;
  wire iteration_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (partial_valid | (state != IDLE)),
    .test_enable (test_mode),
    .gated_clk   (iteration_clk)
  );

  // RESULT STROBE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= (state == ITERATE) & (count == 3'd7);
  end

  // ITERATION
  always @(posedge iteration_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 3'd0;
      x <= 36'sd0;
      y <= 36'sd0;
      z <= 16'd0;
      u <= 18'sd0;
      v <= 18'sd0;
    end else begin
      case (state)
        IDLE: begin
          if (partial_valid) begin
            x <= sum_wide;
            state <= WAIT_QUADRATURE;
          end
        end

        // Fold the left half plane over before the first micro-rotation
        WAIT_QUADRATURE: begin
          if (partial_valid) begin
            count <= 3'd0;
            v <= 18'sd0;
            if (x[35]) begin
              x <= -x;
              y <= -sum_wide;
              z <= 16'd32768;
              u <= -GAIN_START;
            end else begin
              y <= sum_wide;
              z <= 16'd0;
              u <= GAIN_START;
            end
            state <= ITERATE;
          end
        end

        default: begin
          x <= x_out;
          y <= y_out;
          z <= z_out;
          u <= u_out;
          v <= v_out;
          count <= count + 3'd1;
          if (count == 3'd7)
            state <= IDLE;
        end
      endcase
    end
  end

  assign theta = z;
  assign rotation = {clamp15(u), clamp15(v)};

  // ORDERING CHECKS
  // The two words of a partial come in consecutive cycles, and the next
  // correlation is at least a pass away
  // Only a known false fails, since the state is unknown before the first reset
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((!((state == WAIT_QUADRATURE) & ~partial_valid)) !== 1'b0);
      assert ((!((state == ITERATE) & partial_valid)) !== 1'b0);
    end
  end

endmodule
