// Unit bench that checks the generator's root coefficients against the DFT of the root sequence.
module root_spectrum_tb;

  localparam integer ROOTS = 5;
  localparam integer BINS = 839;
  localparam integer WAIT_LIMIT = 8 * BINS + 100;
  localparam real    PI = 3.14159265358979;
  localparam real    TURN = 65536.0;   // binary-angle units in a turn
  localparam real    LIMIT = 4.5;      // binary-angle units

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         request = 1'b0;
  reg  [2:0]  request_step = 3'd0;
  reg  [3:0]  request_argument = 4'd0;
  reg  [9:0]  root = 10'd0;
  wire        lane_start;
  wire [7:0]  seq_cmd;
  wire        coef_valid;
  wire [31:0] coef_data;

  reg  [9:0]  roots [0:ROOTS-1];
  reg  [31:0] spectrum_angle [0:ROOTS*BINS-1];
  real        difference [0:BINS-1];
  integer     errors = 0;
  string      vectors;

  coefficient_generator dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .request             (request),
    .request_step        (request_step),
    .request_argument    (request_argument),
    .request_word        (32'd0),
    .request_second_word (32'd0),
    .root                (root),
    .lane_start          (lane_start),
    .seq_cmd             (seq_cmd),
    .coef_valid          (coef_valid),
    .coef_data           (coef_data)
  );

  always #5 clk = ~clk;

  function automatic real wrapped(input real units);
    wrapped = units - TURN * $floor(units / TURN + 0.5);
  endfunction

  // Angle of a Q1.15 coefficient word in binary-angle units
  function automatic real word_angle(input [31:0] word);
    real i;
    real q;
    i = $itor($signed(word[31:16]));
    q = $itor($signed(word[15:0]));
    word_angle = $atan2(q, i) * TURN / (2.0 * PI);
  endfunction

  task automatic check_root(input integer index);
    integer bin;
    integer waited;
    real    cosine_sum;
    real    sine_sum;
    real    mean;
    real    offset;
    real    worst;
    integer worst_bin;

    @(negedge clk);
    root = roots[index];
    request = 1'b1;
    request_step = 3'd2;
    request_argument = 4'd0;
    @(negedge clk);
    request = 1'b0;

    // COLLECT THE WORDS
    bin = 0;
    waited = 0;
    cosine_sum = 0.0;
    sine_sum = 0.0;
    while (bin < BINS && waited < WAIT_LIMIT) begin
      @(posedge clk);
      #1;
      waited++;
      if (coef_valid) begin
        difference[bin] = wrapped(word_angle(coef_data) - $itor(spectrum_angle[index * BINS + bin]) * TURN / 4294967296.0);
        cosine_sum += $cos(difference[bin] * 2.0 * PI / TURN);
        sine_sum += $sin(difference[bin] * 2.0 * PI / TURN);
        bin++;
      end
    end
    if (bin != BINS) begin
      errors++;
      $display("root %0d: %0d coefficient words, expected %0d", roots[index], bin, BINS);
      return;
    end

    // ONE PHASE OVER ALL BINS
    mean = $atan2(sine_sum, cosine_sum) * TURN / (2.0 * PI);
    worst = 0.0;
    worst_bin = 0;
    for (int k = 0; k < BINS; k++) begin
      offset = wrapped(difference[k] - mean);
      if (offset < 0.0)
        offset = -offset;
      if (offset > worst) begin
        worst = offset;
        worst_bin = k;
      end
    end
    $display("root %0d: phase %.1f, worst bin %0d off by %.2f binary-angle units", roots[index], mean, worst_bin, worst);
    if (worst > LIMIT)
      errors++;
    repeat (16) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "no +vectors file");
    $readmemh({vectors, ".roots"}, roots);
    $readmemh({vectors, ".hex"}, spectrum_angle);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    for (int index = 0; index < ROOTS; index++)
      check_root(index);

    if (errors != 0)
      $display("UNIT FAIL root_spectrum: %0d of %0d roots off the DFT", errors, ROOTS);
    else
      $display("UNIT PASS root_spectrum: %0d roots within %.1f binary-angle units of one phase", ROOTS, LIMIT);
    $finish;
  end

endmodule
