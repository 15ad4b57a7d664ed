// Release and revision drift estimators side by side, every output compared.
module miter_drift_estimator (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        sum_valid,
    input        sum_kind,
    input [33:0] sum
);

    wire [37:0] inputs = {rst_n, test_mode, sum_valid, sum_kind, sum};

    `include "environment.svh"

    // FUNCTION MODE
    always @*
        assume (!test_mode);

    // PARTIAL ORDER
    // A partial is two words in consecutive cycles, and no word of the next
    // one comes during the eight iterations that follow.
    wire       partial_valid = sum_valid & ~sum_kind;
    reg  [3:0] partial_phase;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            partial_phase <= 4'd0;
        else if (partial_phase == 4'd0)
            partial_phase <= {3'd0, partial_valid};
        else if (partial_phase == 4'd9)
            partial_phase <= 4'd0;
        else
            partial_phase <= partial_phase + 4'd1;

    always @(posedge clk) begin
        if (partial_phase == 4'd1)
            assume (partial_valid);
        if (partial_phase >= 4'd2)
            assume (!partial_valid);
    end

    wire [48:0] release_outputs;
    wire [48:0] revision_outputs;

    release_drift_estimator u_release (
        .clk (clk), .rst_n (rst_n), .sum_valid (sum_valid), .sum_kind (sum_kind), .sum (sum),
        .result_valid (release_outputs[0]), .theta (release_outputs[16:1]), .rotation (release_outputs[48:17])
    );

    drift_estimator u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .sum_valid (sum_valid), .sum_kind (sum_kind),
        .sum (sum),
        .result_valid (revision_outputs[0]), .theta (revision_outputs[16:1]), .rotation (revision_outputs[48:17])
    );

    always @(posedge clk)
        if (settled)
            assert (release_outputs == revision_outputs);

endmodule
