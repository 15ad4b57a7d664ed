// Release and revision correlators side by side, every release output compared.
module miter_correlator (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        datapath_enable,
    input        start,
    input  [9:0] window_start,
    input  [6:0] window_length_m1,
    input [32:0] product_real,
    input [32:0] product_imag
);

    wire [86:0] inputs = {rst_n, test_mode, datapath_enable, start, window_start, window_length_m1,
                          product_real, product_imag};

    `include "environment.svh"

    // The partition's datapath gate is open whenever the correlator is busy.
    wire datapath_clk;

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (test_mode),
        .gated_clk   (datapath_clk)
    );

    wire [56:0] release_outputs;
    wire [56:0] revision_outputs;
    wire        release_busy = release_outputs[56];

    always @(posedge clk)
        if (start | release_busy)
            assume (datapath_enable);

    release_correlator u_release (
        .clk (clk), .datapath_clk (datapath_clk), .rst_n (rst_n), .start (start),
        .window_start (window_start), .window_length_m1 (window_length_m1),
        .coherent_request (release_outputs[0]), .coherent_index (release_outputs[10:1]),
        .profile_request (release_outputs[11]), .profile_index (release_outputs[21:12]),
        .product_real (product_real), .product_imag (product_imag),
        .result_valid (release_outputs[22]), .result_word (release_outputs[54:23]),
        .busy (release_outputs[56])
    );

    wire revision_multiplier_enable;

    correlator u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .start (start),
        .window_start (window_start), .window_length_m1 (window_length_m1),
        .coherent_request (revision_outputs[0]), .coherent_index (revision_outputs[10:1]),
        .profile_request (revision_outputs[11]), .profile_index (revision_outputs[21:12]),
        .multiplier_enable (revision_multiplier_enable),
        .product_real (product_real), .product_imag (product_imag),
        .result_valid (revision_outputs[22]), .result_word (revision_outputs[54:23]),
        .busy (revision_outputs[56])
    );

    assign release_outputs[55] = 1'b0;
    assign revision_outputs[55] = 1'b0;

    always @(posedge clk)
        if (settled)
            assert (release_outputs == revision_outputs);

endmodule
