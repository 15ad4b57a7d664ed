// Release and revision multipliers side by side, products compared three cycles after each enable.
module miter_complex_multiplier (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        datapath_enable,
    input        enable,
    input        conjugate,
    input        round,
    input [31:0] x,
    input [31:0] c
);

    wire [69:0] inputs = {rst_n, test_mode, datapath_enable, enable, conjugate, round, x, c};

    `include "environment.svh"

    // The partition's datapath gate is open in every cycle that loads a stage.
    reg [3:1] history;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            history <= 3'd0;
        else
            history <= {history[2:1], enable};

    always @(posedge clk)
        if (enable | history[1] | history[2])
            assume (datapath_enable);

    wire datapath_clk;

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (test_mode),
        .gated_clk   (datapath_clk)
    );

    wire [32:0] release_real;
    wire [32:0] release_imag;
    wire [32:0] revision_real;
    wire [32:0] revision_imag;

    release_complex_multiplier u_release (
        .clk (datapath_clk), .rst_n (rst_n), .conjugate (conjugate), .round (round), .x (x), .c (c),
        .product_real (release_real), .product_imag (release_imag)
    );

    complex_multiplier u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .enable (enable),
        .conjugate (conjugate), .round (round), .x (x), .c (c),
        .product_real (revision_real), .product_imag (revision_imag)
    );

    always @(posedge clk)
        if (settled & history[3])
            assert (release_real == revision_real && release_imag == revision_imag);

endmodule
