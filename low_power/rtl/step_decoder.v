// Step decoder of the antenna partition.
module step_decoder (
    input             clk,
    input             rst_n,
    input             test_mode,
    input      [7:0]  command,
    // verilator lint_off UNUSEDSIGNAL
    input      [31:0] coefficient,      // configuration words use only some fields
    // verilator lint_on UNUSEDSIGNAL
    input             coefficient_valid,
    input             saturation_event,
    output            start_arrival,
    output            start_stage,
    output            start_correlation,
    output            start_accumulate,
    output            start_dump,
    output reg        mode_arrival,
    output reg        mode_stage,
    output reg        mode_correlation,
    output reg        mode_add,
    output reg        mode_restart,
    output reg        mode_start,
    output reg        mode_dump,
    output reg [9:0]  window_start,
    output reg [6:0]  window_length_m1,
    output reg [3:0]  correlation_shift,
    output reg [3:0]  dump_shift,
    output reg        saturated,
    output            busy
);

    localparam STEP_CONFIGURATION = 3'd1;
    localparam STEP_ARRIVAL       = 3'd2;
    localparam STEP_STAGE         = 3'd3;
    localparam STEP_CORRELATION   = 3'd4;
    localparam STEP_ACCUMULATE    = 3'd5;
    localparam STEP_DUMP          = 3'd6;

    localparam LAST_STAGE   = 4'd9;

    localparam FORM_ADD     = 4'd0;
    localparam FORM_RESTART = 4'd1;
    localparam FORM_START   = 4'd2;

    reg second_word;                 // configuration word 1 expected

    // DECODE

    wire       command_valid = command[7];
    wire [2:0] step = command[6:4];
    wire [3:0] argument = command[3:0];

    wire start_configuration = command_valid & (step == STEP_CONFIGURATION);

    assign start_arrival = command_valid & (step == STEP_ARRIVAL);
    // Stage arguments 10 to 15 do nothing.
    assign start_stage = command_valid & (step == STEP_STAGE) & (argument <= LAST_STAGE);
    assign start_correlation = command_valid & (step == STEP_CORRELATION);
    assign start_accumulate = command_valid & (step == STEP_ACCUMULATE);
    assign start_dump = command_valid & (step == STEP_DUMP);

    assign busy = second_word;

    // CLOCK GATE

    wire step_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (command_valid | second_word),
        .test_enable (test_mode),
        .gated_clk   (step_clk)
    );

    // CURRENT STEP

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_arrival <= 1'b0;
            mode_stage <= 1'b0;
            mode_correlation <= 1'b0;
            mode_add <= 1'b0;
            mode_restart <= 1'b0;
            mode_start <= 1'b0;
            mode_dump <= 1'b0;
        end else if (command_valid) begin
            mode_arrival <= start_arrival;
            mode_stage <= start_stage;
            mode_correlation <= start_correlation;
            mode_add <= start_accumulate & (argument == FORM_ADD);
            mode_restart <= start_accumulate & (argument == FORM_RESTART);
            mode_start <= start_accumulate & (argument == FORM_START);
            mode_dump <= start_dump;
        end
    end

    // CONFIGURATION WORDS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            second_word <= 1'b0;
        else
            second_word <= start_configuration;
    end

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_start <= 10'd0;
            window_length_m1 <= 7'd0;
            correlation_shift <= 4'd0;
            dump_shift <= 4'd0;
        end else begin
            if (start_configuration & coefficient_valid) begin
                window_start <= coefficient[9:0];
                window_length_m1 <= coefficient[22:16];
            end

            if (second_word & coefficient_valid) begin
                correlation_shift <= coefficient[3:0];
                dump_shift <= coefficient[11:8];
            end
        end
    end

    // SATURATION FLAG

    // A clamp in the cycle of the clearing command still sets the flag.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            saturated <= 1'b0;
        else
            saturated <= (saturated & ~start_configuration) | saturation_event;
    end

endmodule
