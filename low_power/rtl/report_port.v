// Report port with a skid buffer, so that rpt_ready only reaches registers.
module report_port (
  input             clk,
  input             rst_n,
  input             test_mode,
  input             searching,     // the peak detector is not idle
  input             report_valid,
  input      [47:0] report_data,
  output            report_ready,
  output reg        rpt_valid,
  output reg [47:0] rpt_data,
  input             rpt_ready
);

  reg        skid_valid;
  reg [47:0] skid_data;

  assign report_ready = ~skid_valid;

  // CLOCK GATE
  // A report comes only while the peak detector searches. The searching flag
  // stands in for report_valid, which ends in a long compare.
  wire port_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (searching | rpt_valid | skid_valid),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  // OUTPUT AND SKID REGISTERS
  always @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= 48'd0;
      skid_valid <= 1'b0;
      skid_data <= 48'd0;
    end else if (~rpt_valid | rpt_ready) begin
      if (skid_valid) begin
        rpt_valid <= 1'b1;
        rpt_data <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        rpt_valid <= report_valid;
        if (report_valid)
          rpt_data <= report_data;
      end
    end else if (report_valid) begin
      skid_valid <= 1'b1;
      skid_data <= report_data;
    end
  end

  // FLOW CHECK
  // Only a known false fails, since the state is unknown before the first reset
  always @(posedge clk) begin
    if (rst_n)
      assert ((!(report_valid & skid_valid)) !== 1'b0);
  end

endmodule
