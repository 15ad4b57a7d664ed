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

    // REGISTER CORRESPONDENCE
    // Driven from the copies' registers by the run script. The occasion gate
    // opens on every marker, at the configuration command and at the end of
    // a slot, which are the only cycles in which release 1.1 loads those
    // registers, so every register agrees in every cycle.
    wire        release_frame_slot, revision_frame_slot;
    wire        release_frame_first, revision_frame_first;
    wire        release_frame_last, revision_frame_last;
    wire [9:0]  release_frame_root, revision_frame_root;
    wire [3:0]  release_busy_seen, revision_busy_seen;
    wire [3:0]  release_saturated_seen, revision_saturated_seen;
    wire        release_pending, revision_pending;
    wire [2:0]  release_since_command, revision_since_command;
    wire [3:0]  release_state, revision_state;
    wire        release_occasion_is_open, revision_occasion_is_open;
    wire [9:0]  release_occasion_window_start, revision_occasion_window_start;
    wire [6:0]  release_occasion_window_length_m1, revision_occasion_window_length_m1;
    wire [3:0]  release_occasion_dump_shift, revision_occasion_dump_shift;
    wire        release_slot_first, revision_slot_first;
    wire        release_slot_last, revision_slot_last;
    wire [3:0]  release_correlation_shift, revision_correlation_shift;
    wire        release_drop_seen, revision_drop_seen;
    wire        release_decision_seen, revision_decision_seen;
    wire [3:0]  release_stage, revision_stage;
    wire [9:0]  release_stage_timer, revision_stage_timer;
    wire [15:0] release_rep_count, revision_rep_count;

    always @(posedge clk)
        if (settled) begin
            assert (release_frame_slot == revision_frame_slot && release_frame_first == revision_frame_first
                    && release_frame_last == revision_frame_last && release_frame_root == revision_frame_root);
            assert (release_busy_seen == revision_busy_seen && release_saturated_seen == revision_saturated_seen
                    && release_pending == revision_pending && release_since_command == revision_since_command);
            assert (release_state == revision_state && release_stage == revision_stage
                    && release_stage_timer == revision_stage_timer && release_rep_count == revision_rep_count
                    && release_drop_seen == revision_drop_seen && release_decision_seen == revision_decision_seen);
            assert (release_occasion_is_open == revision_occasion_is_open
                    && release_occasion_window_start == revision_occasion_window_start
                    && release_occasion_window_length_m1 == revision_occasion_window_length_m1
                    && release_occasion_dump_shift == revision_occasion_dump_shift);
            assert (release_slot_first == revision_slot_first && release_slot_last == revision_slot_last
                    && release_correlation_shift == revision_correlation_shift);
        end

    // COMMAND PENDING IN A TRANSFORM
    // Both copies check that a stage request never finds a command pending.
    // A command is pending exactly while the generator owes it, and within a
    // transform the stage timer has then run one cycle longer than the wait.
    always @(posedge clk)
        if (settled) begin
            assert (release_pending == command_outstanding);
            assert (command_wait <= 4'd11);
            if (release_state == 4'd4 && release_pending)
                assert (release_stage_timer == {6'd0, command_wait} + 10'd1);
        end

endmodule
