// Release and revision step decoders side by side, every output compared.
module miter_step_decoder (
    input        clk,
    input        rst_n,
    input        test_mode,
    input  [7:0] command,
    input [31:0] coefficient,
    input        coefficient_valid,
    input        saturation_event
);

    wire [44:0] inputs = {rst_n, test_mode, command, coefficient, coefficient_valid, saturation_event};

    `include "environment.svh"

    wire [48:0] release_outputs;
    wire [48:0] revision_outputs;

    release_step_decoder u_release (
        .clk (clk), .rst_n (rst_n), .command (command), .coefficient (coefficient),
        .coefficient_valid (coefficient_valid), .saturation_event (saturation_event),
        .start_arrival (release_outputs[0]), .start_stage (release_outputs[1]),
        .start_correlation (release_outputs[2]), .start_accumulate (release_outputs[3]),
        .start_dump (release_outputs[4]), .mode_arrival (release_outputs[5]),
        .mode_stage (release_outputs[6]), .mode_correlation (release_outputs[7]),
        .mode_add (release_outputs[8]), .mode_restart (release_outputs[9]),
        .mode_start (release_outputs[10]), .mode_dump (release_outputs[11]),
        .window_start (release_outputs[21:12]), .window_length_m1 (release_outputs[28:22]),
        .correlation_shift (release_outputs[32:29]), .dump_shift (release_outputs[36:33]),
        .saturated (release_outputs[37]), .busy (release_outputs[38])
    );

    step_decoder u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .command (command), .coefficient (coefficient),
        .coefficient_valid (coefficient_valid), .saturation_event (saturation_event),
        .start_arrival (revision_outputs[0]), .start_stage (revision_outputs[1]),
        .start_correlation (revision_outputs[2]), .start_accumulate (revision_outputs[3]),
        .start_dump (revision_outputs[4]), .mode_arrival (revision_outputs[5]),
        .mode_stage (revision_outputs[6]), .mode_correlation (revision_outputs[7]),
        .mode_add (revision_outputs[8]), .mode_restart (revision_outputs[9]),
        .mode_start (revision_outputs[10]), .mode_dump (revision_outputs[11]),
        .window_start (revision_outputs[21:12]), .window_length_m1 (revision_outputs[28:22]),
        .correlation_shift (revision_outputs[32:29]), .dump_shift (revision_outputs[36:33]),
        .saturated (revision_outputs[37]), .busy (revision_outputs[38])
    );

    assign release_outputs[48:39] = 10'd0;
    assign revision_outputs[48:39] = 10'd0;

    always @(posedge clk)
        if (settled)
            assert (release_outputs == revision_outputs);

endmodule
