// Result adder that sums the four partitions' result words, signed partials or unsigned powers.
module result_adder (
  input              clk,
  input              rst_n,
  input              test_mode,
  input      [3:0]   res_valid,   // from the band stage
  input      [3:0]   res_kind,
  input      [127:0] res_data,
  output             sum_valid,
  output             sum_kind,
  output     [33:0]  sum,
  output             busy
);

  reg input_valid;
  reg pair_valid;
  reg total_valid;

  // VALID PIPELINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      input_valid <= res_valid[0];
      pair_valid <= input_valid;
      total_valid <= pair_valid;
    end
  end

  // CLOCK GATE
  // Every reader takes a stage's data only with that stage's valid, so the
  // data registers load only while a word is in the pipeline.
  wire data_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (res_valid[0] | input_valid | pair_valid),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  // THIRD STAGE
  reg         input_kind;
  reg [127:0] input_data;

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_kind <= 1'b0;
      input_data <= 128'd0;
    end else begin
      input_kind <= res_kind[0];
      input_data <= res_data;
    end
  end

  // Partials (kind 0) are signed, powers (kind 1) are not
  wire        extend = ~input_kind;
  wire [32:0] word_0 = {extend & input_data[31], input_data[31:0]};
  wire [32:0] word_1 = {extend & input_data[63], input_data[63:32]};
  wire [32:0] word_2 = {extend & input_data[95], input_data[95:64]};
  wire [32:0] word_3 = {extend & input_data[127], input_data[127:96]};

  // PAIR SUMS
  reg        pair_kind;
  reg [32:0] pair_low;
  reg [32:0] pair_high;

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_kind <= 1'b0;
      pair_low <= 33'd0;
      pair_high <= 33'd0;
    end else begin
      pair_kind <= input_kind;
      pair_low <= word_0 + word_1;
      pair_high <= word_2 + word_3;
    end
  end

  // TOTAL
  wire        pair_extend = ~pair_kind;
  reg         total_kind;
  reg [33:0]  total;

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_kind <= 1'b0;
      total <= 34'd0;
    end else begin
      total_kind <= pair_kind;
      total <= {pair_extend & pair_low[32], pair_low} + {pair_extend & pair_high[32], pair_high};
    end
  end

  assign sum_valid = total_valid;
  assign sum_kind = total_kind;
  assign sum = total;
  assign busy = input_valid | pair_valid | total_valid;

  // LOCKSTEP CHECKS
  // Only a known false fails, since the state is unknown before the first reset
  always @(posedge clk) begin
    if (rst_n) begin
      assert (((res_valid == 4'd0) | (res_valid == 4'hF)) !== 1'b0);
      assert ((!res_valid[0] | (res_kind == 4'd0) | (res_kind == 4'hF)) !== 1'b0);
    end
  end

endmodule
