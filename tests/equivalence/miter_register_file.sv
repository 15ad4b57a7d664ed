// Release and revision register files side by side, the read data compared with the acknowledge.
module miter_register_file (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        request,
    input  [9:0] request_address,
    input        request_write,
    input [31:0] request_write_data,
    input  [3:0] set_lane_silent,
    input        set_overrun,
    input        set_no_occasion,
    input        set_discard,
    input        set_saturated,
    input        set_underrun,
    input        status_busy,
    input        status_searching,
    input        rep_cycles_valid,
    input [15:0] rep_cycles_value,
    input        occasion_closed,
    input        group_closed,
    input        angle_valid,
    input [15:0] angle_value
);

    wire [92:0] inputs = {rst_n, test_mode, request, request_address, request_write, request_write_data,
                          set_lane_silent, set_overrun, set_no_occasion, set_discard, set_saturated,
                          set_underrun, status_busy, status_searching, rep_cycles_valid, rep_cycles_value,
                          occasion_closed, group_closed, angle_valid, angle_value};

    `include "environment.svh"

    // FUNCTION MODE
    always @*
        assume (!test_mode);

    wire [92:0] release_outputs;
    wire [92:0] revision_outputs;
    wire [31:0] release_read_data;
    wire [31:0] revision_read_data;
    wire        release_acknowledge = release_outputs[0];

    release_register_file u_release (
        .clk (clk), .rst_n (rst_n), .request (request), .request_address (request_address),
        .request_write (request_write), .request_write_data (request_write_data),
        .acknowledge (release_outputs[0]), .response_read_data (release_read_data),
        .core_ready (release_outputs[1]), .ctrl_enable (release_outputs[2]),
        .ctrl_phy_enable (release_outputs[3]), .ctrl_lane_enable (release_outputs[7:4]),
        .window_start (release_outputs[17:8]), .window_length_m1 (release_outputs[24:18]),
        .dump_shift (release_outputs[28:25]), .drift_limit (release_outputs[44:29]),
        .threshold (release_outputs[76:45]), .shift_window_length_m1 (release_outputs[86:77]),
        .shift_window_count_m1 (release_outputs[92:87]),
        .set_lane_silent (set_lane_silent), .set_overrun (set_overrun), .set_no_occasion (set_no_occasion),
        .set_discard (set_discard), .set_saturated (set_saturated), .set_underrun (set_underrun),
        .status_busy (status_busy), .status_searching (status_searching),
        .rep_cycles_valid (rep_cycles_valid), .rep_cycles_value (rep_cycles_value),
        .occasion_closed (occasion_closed), .group_closed (group_closed),
        .angle_valid (angle_valid), .angle_value (angle_value)
    );

    register_file u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .request (request),
        .request_address (request_address), .request_write (request_write),
        .request_write_data (request_write_data),
        .acknowledge (revision_outputs[0]), .response_read_data (revision_read_data),
        .core_ready (revision_outputs[1]), .ctrl_enable (revision_outputs[2]),
        .ctrl_phy_enable (revision_outputs[3]), .ctrl_lane_enable (revision_outputs[7:4]),
        .window_start (revision_outputs[17:8]), .window_length_m1 (revision_outputs[24:18]),
        .dump_shift (revision_outputs[28:25]), .drift_limit (revision_outputs[44:29]),
        .threshold (revision_outputs[76:45]), .shift_window_length_m1 (revision_outputs[86:77]),
        .shift_window_count_m1 (revision_outputs[92:87]),
        .set_lane_silent (set_lane_silent), .set_overrun (set_overrun), .set_no_occasion (set_no_occasion),
        .set_discard (set_discard), .set_saturated (set_saturated), .set_underrun (set_underrun),
        .status_busy (status_busy), .status_searching (status_searching),
        .rep_cycles_valid (rep_cycles_valid), .rep_cycles_value (rep_cycles_value),
        .occasion_closed (occasion_closed), .group_closed (group_closed),
        .angle_valid (angle_valid), .angle_value (angle_value)
    );

    always @(posedge clk)
        if (settled)
            assert (release_outputs == revision_outputs);

    // READ ANSWER
    // The response register has no reset, and the host interface takes it
    // only while the acknowledge of a read is up. The acknowledge rises on
    // the edge that executes the access, so the direction is the one sampled
    // on that edge.
    reg acknowledge_previous;
    reg write_previous;
    reg read_answer;
    wire answer_is_read = (release_acknowledge && !acknowledge_previous) ? !write_previous : read_answer;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            acknowledge_previous <= 1'b0;
            write_previous <= 1'b0;
            read_answer <= 1'b0;
        end else begin
            acknowledge_previous <= release_acknowledge;
            write_previous <= request_write;
            read_answer <= answer_is_read;
        end

    always @(posedge clk)
        if (settled && release_acknowledge && answer_is_read)
            assert (release_read_data == revision_read_data);

    // REGISTER CORRESPONDENCE
    // Driven from the copies' registers by the run script. The gate opens for
    // every access and status event, so each gated register agrees with
    // release 1.1's in every cycle. The response agrees from the first read
    // on, since neither copy resets it.
    wire [1:0]  release_settle, revision_settle;
    wire        release_ready, revision_ready;
    wire        release_acknowledge_register, revision_acknowledge_register;
    wire        release_enable, revision_enable;
    wire        release_phy_enable, revision_phy_enable;
    wire [3:0]  release_lane_enable, revision_lane_enable;
    wire [9:0]  release_start, revision_start;
    wire [6:0]  release_length_m1, revision_length_m1;
    wire [3:0]  release_shift, revision_shift;
    wire [15:0] release_limit, revision_limit;
    wire [31:0] release_threshold_register, revision_threshold_register;
    wire [9:0]  release_window_length, revision_window_length;
    wire [5:0]  release_window_count, revision_window_count;
    wire [7:0]  release_sticky, revision_sticky;
    wire        release_no_occasion, revision_no_occasion;
    wire [15:0] release_rep_cycles, revision_rep_cycles;
    wire [15:0] release_occasions, revision_occasions;
    wire [15:0] release_groups, revision_groups;
    wire [15:0] release_angle, revision_angle;
    wire [31:0] release_response, revision_response;
    wire        release_read_strobe, revision_read_strobe;

    reg response_loaded;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            response_loaded <= 1'b0;
        else if (release_read_strobe)
            response_loaded <= 1'b1;

    always @(posedge clk)
        if (settled) begin
            assert (release_settle == revision_settle && release_ready == revision_ready
                    && release_acknowledge_register == revision_acknowledge_register);
            assert (release_enable == revision_enable && release_phy_enable == revision_phy_enable
                    && release_lane_enable == revision_lane_enable);
            assert (release_start == revision_start && release_length_m1 == revision_length_m1
                    && release_shift == revision_shift && release_limit == revision_limit
                    && release_threshold_register == revision_threshold_register
                    && release_window_length == revision_window_length
                    && release_window_count == revision_window_count);
            assert (release_sticky == revision_sticky && release_no_occasion == revision_no_occasion);
            assert (release_rep_cycles == revision_rep_cycles && release_occasions == revision_occasions
                    && release_groups == revision_groups && release_angle == revision_angle);
            assert (release_read_strobe == revision_read_strobe);
            if (response_loaded)
                assert (release_response == revision_response);
        end

endmodule
