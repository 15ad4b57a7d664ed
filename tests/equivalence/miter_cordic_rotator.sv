// Release and revision rotators side by side, the coefficient compared with its valid.
module miter_cordic_rotator (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        angle_valid,
    input [15:0] angle
);

    wire [18:0] inputs = {rst_n, test_mode, angle_valid, angle};

    `include "environment.svh"

    // FUNCTION MODE
    always @*
        assume (!test_mode);

    wire        release_busy;
    wire        release_valid;
    wire [31:0] release_coefficient;
    wire        revision_busy;
    wire        revision_valid;
    wire [31:0] revision_coefficient;

    release_cordic_rotator u_release (
        .clk (clk), .rst_n (rst_n), .angle_valid (angle_valid), .angle (angle),
        .busy (release_busy), .coefficient_valid (release_valid), .coefficient (release_coefficient)
    );

    cordic_rotator u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .angle_valid (angle_valid), .angle (angle),
        .busy (revision_busy), .coefficient_valid (revision_valid), .coefficient (revision_coefficient)
    );

    // STROBES
    always @(posedge clk)
        if (settled)
            assert (release_busy == revision_busy && release_valid == revision_valid);

    // COEFFICIENT WITH ITS VALID
    always @(posedge clk)
        if (settled && release_valid)
            assert (release_coefficient == revision_coefficient);

endmodule
