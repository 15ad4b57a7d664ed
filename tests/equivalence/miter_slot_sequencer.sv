// Release and revision slot sequencers side by side, every output compared.
module miter_slot_sequencer (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        frm_slot,
    input        frm_first,
    input        frm_last,
    input  [9:0] frm_root,
    input        ctrl_enable,
    input  [9:0] window_start,
    input  [6:0] window_length_m1,
    input  [3:0] dump_shift,
    input [15:0] drift_limit,
    input  [3:0] partition_busy,
    input  [3:0] partition_saturated,
    input        lanes_ready,
    input        lanes_silent,
    input  [7:0] group_length,
    input        decision_valid,
    input        decision_restart,
    input [31:0] rotation,
    input        result_busy,
    input        command_issued
);

    wire [106:0] inputs = {rst_n, test_mode, frm_slot, frm_first, frm_last, frm_root, ctrl_enable,
                           window_start, window_length_m1, dump_shift, drift_limit, partition_busy,
                           partition_saturated, lanes_ready, lanes_silent, group_length, decision_valid,
                           decision_restart, rotation, result_busy, command_issued};

    `include "environment.svh"

    // FUNCTION MODE
    always @*
        assume (!test_mode);

    wire [122:0] release_outputs;
    wire [122:0] revision_outputs;
    wire         release_request = release_outputs[0];

    // PARTITIONS IN LOCKSTEP
    always @(posedge clk)
        assume (partition_busy == 4'd0 || partition_busy == 4'hF);

    // COMMAND AFTER EACH REQUEST
    // The generator issues a request's command one to twelve cycles later,
    // well inside the 524-cycle spacing of stage requests.
    reg       command_outstanding;
    reg [3:0] command_wait;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            command_outstanding <= 1'b0;
            command_wait <= 4'd0;
        end else if (release_request) begin
            command_outstanding <= 1'b1;
            command_wait <= 4'd0;
        end else if (command_issued) begin
            command_outstanding <= 1'b0;
        end else if (command_outstanding) begin
            command_wait <= command_wait + 4'd1;
        end

    always @(posedge clk) begin
        if (!command_outstanding || release_request)
            assume (!command_issued);
        if (command_outstanding && command_wait == 4'd11)
            assume (command_issued);
    end

    release_slot_sequencer u_release (
        .clk (clk), .rst_n (rst_n), .frm_slot (frm_slot), .frm_first (frm_first), .frm_last (frm_last),
        .frm_root (frm_root), .ctrl_enable (ctrl_enable), .window_start (window_start),
        .window_length_m1 (window_length_m1), .dump_shift (dump_shift), .drift_limit (drift_limit),
        .partition_busy (partition_busy), .partition_saturated (partition_saturated),
        .lanes_ready (lanes_ready), .lanes_silent (lanes_silent), .group_length (group_length),
        .decision_valid (decision_valid), .decision_restart (decision_restart), .rotation (rotation),
        .result_busy (result_busy), .command_issued (command_issued),
        .request (release_outputs[0]), .request_step (release_outputs[3:1]),
        .request_argument (release_outputs[7:4]), .request_word (release_outputs[39:8]),
        .request_second_word (release_outputs[71:40]), .root (release_outputs[81:72]),
        .slot_start (release_outputs[82]), .occasion_open (release_outputs[83]),
        .occasion_close (release_outputs[84]), .start_form (release_outputs[85]),
        .occasion_drift_limit (release_outputs[101:86]), .status_busy (release_outputs[102]),
        .set_overrun (release_outputs[103]), .set_no_occasion (release_outputs[104]),
        .set_saturated (release_outputs[105]), .rep_cycles_valid (release_outputs[106]),
        .rep_cycles_value (release_outputs[122:107])
    );

    slot_sequencer u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .frm_slot (frm_slot), .frm_first (frm_first),
        .frm_last (frm_last), .frm_root (frm_root), .ctrl_enable (ctrl_enable), .window_start (window_start),
        .window_length_m1 (window_length_m1), .dump_shift (dump_shift), .drift_limit (drift_limit),
        .partition_busy (partition_busy), .partition_saturated (partition_saturated),
        .lanes_ready (lanes_ready), .lanes_silent (lanes_silent), .group_length (group_length),
        .decision_valid (decision_valid), .decision_restart (decision_restart), .rotation (rotation),
        .result_busy (result_busy), .command_issued (command_issued),
        .request (revision_outputs[0]), .request_step (revision_outputs[3:1]),
        .request_argument (revision_outputs[7:4]), .request_word (revision_outputs[39:8]),
        .request_second_word (revision_outputs[71:40]), .root (revision_outputs[81:72]),
        .slot_start (revision_outputs[82]), .occasion_open (revision_outputs[83]),
        .occasion_close (revision_outputs[84]), .start_form (revision_outputs[85]),
        .occasion_drift_limit (revision_outputs[101:86]), .status_busy (revision_outputs[102]),
        .set_overrun (revision_outputs[103]), .set_no_occasion (revision_outputs[104]),
        .set_saturated (revision_outputs[105]), .rep_cycles_valid (revision_outputs[106]),
        .rep_cycles_value (revision_outputs[122:107])
    );

    always @(posedge clk)
        if (settled)
            assert (release_outputs == revision_outputs);

endmodule
