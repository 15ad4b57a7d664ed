// Register stage in the top band on the coefficient, lane and result buses.
module band_stage (
  input              clk,
  input              rst_n,
  input              test_mode,
  input      [7:0]   seq_cmd_in,
  input              coef_valid_in,
  input      [31:0]  coef_data_in,
  input      [15:0]  lane_data_in,
  input      [3:0]   lane_valid_in,
  input      [127:0] res_data_in,
  input      [3:0]   res_valid_in,
  input      [3:0]   res_kind_in,
  input      [3:0]   sts_busy_in,
  input      [3:0]   sts_saturated_in,
  output reg [7:0]   seq_cmd_out,
  output reg         coef_valid_out,
  output reg [31:0]  coef_data_out,
  output reg [15:0]  lane_data_out,
  output reg [3:0]   lane_valid_out,
  output reg [127:0] res_data_out,
  output reg [3:0]   res_valid_out,
  output reg [3:0]   res_kind_out,
  output reg [3:0]   sts_busy_out,
  output reg [3:0]   sts_saturated_out
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_cmd_out <= 8'd0;
      coef_valid_out <= 1'b0;
      coef_data_out <= 32'd0;
      lane_data_out <= 16'd0;
      lane_valid_out <= 4'd0;
      res_valid_out <= 4'd0;
      sts_busy_out <= 4'd0;
      sts_saturated_out <= 4'd0;
    end else begin
      seq_cmd_out <= seq_cmd_in;
      coef_valid_out <= coef_valid_in;
      coef_data_out <= coef_data_in;
      lane_data_out <= lane_data_in;
      lane_valid_out <= lane_valid_in;
      res_valid_out <= res_valid_in;
      sts_busy_out <= sts_busy_in;
      sts_saturated_out <= sts_saturated_in;
    end
  end

  // RESULT WORDS
  // The result adder takes all four words with the first valid only, so the
  // result registers load only with that valid.
  wire result_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (res_valid_in[0]),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data_out <= 128'd0;
      res_kind_out <= 4'd0;
    end else begin
      res_data_out <= res_data_in;
      res_kind_out <= res_kind_in;
    end
  end

endmodule
