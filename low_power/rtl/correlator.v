// Correlator of the delay profile with the coherent sum over the peak window.
module correlator (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             start,
    input      [9:0]  window_start,
    input      [6:0]  window_length_m1,
    output            coherent_request,
    output     [9:0]  coherent_index,
    output reg        profile_request,     // one cycle after the coherent request
    output reg [9:0]  profile_index,
    output            multiplier_enable,   // operands at the multiplier
    input      [32:0] product_real,
    input      [32:0] product_imag,
    output            result_valid,
    output     [31:0] result_word,
    output            busy
);

    // CLOCK GATE

    wire correlator_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (test_mode),
        .gated_clk   (correlator_clk)
    );

    // WINDOW COUNT

    reg       active;
    reg [9:0] bin;
    reg [6:0] remaining;

    assign coherent_request = active;
    assign coherent_index = bin;

    always @(posedge correlator_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            bin <= 10'd0;
            remaining <= 7'd0;
        end else if (start) begin
            active <= 1'b1;
            bin <= window_start;
            remaining <= window_length_m1;
        end else if (active) begin
            active <= (remaining != 7'd0);
            bin <= bin + 10'd1;
            remaining <= remaining - 7'd1;
        end
    end

    always @(posedge correlator_clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_request <= 1'b0;
            profile_index <= 10'd0;
        end else begin
            profile_request <= active;
            profile_index <= bin;
        end
    end

    // PRODUCT VALIDS

    // The window request is stage 0 and the product arrives in stage 7.
    reg [7:2] product_valid;
    reg       send_real;
    reg       send_imag;

    wire accumulate = product_valid[7];
    wire last_product = product_valid[7] & ~product_valid[6];

    assign multiplier_enable = product_valid[4];

    always @(posedge correlator_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 6'd0;
            send_real <= 1'b0;
            send_imag <= 1'b0;
        end else begin
            product_valid <= {product_valid[6:2], profile_request};
            send_real <= last_product;
            send_imag <= send_real;
        end
    end

    // ACCUMULATORS

    reg [39:0] sum_real;
    reg [39:0] sum_imag;

    always @(posedge correlator_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_real <= 40'd0;
            sum_imag <= 40'd0;
        end else if (start) begin
            sum_real <= 40'd0;
            sum_imag <= 40'd0;
        end else if (accumulate) begin
            sum_real <= sum_real + {{7{product_real[32]}}, product_real};
            sum_imag <= sum_imag + {{7{product_imag[32]}}, product_imag};
        end
    end

    // PARTIAL RESULT

    assign result_valid = send_real | send_imag;
    assign result_word = send_real ? sum_real[39:8] : sum_imag[39:8];

    assign busy = active | profile_request | (|product_valid) | send_real | send_imag;

endmodule
