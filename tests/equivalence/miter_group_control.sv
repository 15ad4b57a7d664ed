// Release and revision group controls side by side, every output compared.
module miter_group_control (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        occasion_open,
    input        start_form,
    input [15:0] drift_limit,
    input        angle_valid,
    input [15:0] theta
);

    wire [36:0] inputs = {rst_n, test_mode, occasion_open, start_form, drift_limit, angle_valid, theta};

    `include "environment.svh"

    // FUNCTION MODE
    always @*
        assume (!test_mode);

    wire [10:0] release_outputs;
    wire [10:0] revision_outputs;

    release_group_control u_release (
        .clk (clk), .rst_n (rst_n), .occasion_open (occasion_open), .start_form (start_form),
        .drift_limit (drift_limit), .angle_valid (angle_valid), .theta (theta),
        .group_length (release_outputs[7:0]), .decision_valid (release_outputs[8]),
        .decision_restart (release_outputs[9]), .group_closed (release_outputs[10])
    );

    group_control u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .occasion_open (occasion_open),
        .start_form (start_form), .drift_limit (drift_limit), .angle_valid (angle_valid), .theta (theta),
        .group_length (revision_outputs[7:0]), .decision_valid (revision_outputs[8]),
        .decision_restart (revision_outputs[9]), .group_closed (revision_outputs[10])
    );

    always @(posedge clk)
        if (settled)
            assert (release_outputs == revision_outputs);

endmodule
