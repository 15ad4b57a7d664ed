// Release and revision report ports side by side, every output compared.
module miter_report_port (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        searching,
    input        report_valid,
    input [47:0] report_data,
    input        rpt_ready
);

    wire [52:0] inputs = {rst_n, test_mode, searching, report_valid, report_data, rpt_ready};

    `include "environment.svh"

    // FUNCTION MODE
    always @*
        assume (!test_mode);

    wire [49:0] release_outputs;
    wire [49:0] revision_outputs;
    wire        release_ready = release_outputs[0];

    // The peak detector raises report_valid only while it searches and only
    // with report_ready, both through its own logic.
    always @(posedge clk)
        if (report_valid)
            assume (searching && release_ready);

    release_report_port u_release (
        .clk (clk), .rst_n (rst_n), .report_valid (report_valid), .report_data (report_data),
        .report_ready (release_outputs[0]), .rpt_valid (release_outputs[1]), .rpt_data (release_outputs[49:2]),
        .rpt_ready (rpt_ready)
    );

    report_port u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .searching (searching),
        .report_valid (report_valid), .report_data (report_data),
        .report_ready (revision_outputs[0]), .rpt_valid (revision_outputs[1]), .rpt_data (revision_outputs[49:2]),
        .rpt_ready (rpt_ready)
    );

    always @(posedge clk)
        if (settled)
            assert (release_outputs == revision_outputs);

endmodule
