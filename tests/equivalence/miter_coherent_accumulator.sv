// Release and revision coherent accumulators side by side over one memory model, each port compared where it is read.
module miter_coherent_accumulator (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        datapath_enable,
    input        start_accumulate,
    input        start_dump,
    input        mode_correlation,
    input        mode_add,
    input        mode_restart,
    input        mode_start,
    input        mode_dump,
    input  [3:0] correlation_shift,
    input  [3:0] dump_shift,
    input [31:0] coefficient,
    input        correlation_request,
    input  [9:0] correlation_index,
    input [31:0] profile_word,
    input [32:0] product_real,
    input [17:0] product_imag,
    input [63:0] memory_word_0,       // contents at the address read
    input [63:0] memory_word_1
);

    wire [277:0] inputs = {rst_n, test_mode, datapath_enable, start_accumulate, start_dump, mode_correlation,
                           mode_add, mode_restart, mode_start, mode_dump, correlation_shift, dump_shift,
                           coefficient, correlation_request, correlation_index, profile_word, product_real,
                           product_imag, memory_word_0, memory_word_1};

    `include "environment.svh"

    // FUNCTION MODE
    always @*
        assume (!test_mode);

    wire [31:0] release_scaled_word;
    wire        release_profile_request;
    wire  [9:0] release_profile_index;
    wire [31:0] release_rotation;
    wire        release_enable_0;
    wire        release_write_enable_0;
    wire  [8:0] release_address_0;
    wire        release_enable_1;
    wire        release_write_enable_1;
    wire  [8:0] release_address_1;
    wire [63:0] release_write_data;
    wire        release_power_valid;
    wire [31:0] release_power_word;
    wire        release_saturation_event;
    wire        release_busy;

    wire [31:0] revision_scaled_word;
    wire        revision_profile_request;
    wire  [9:0] revision_profile_index;
    wire [31:0] revision_rotation;
    wire        revision_multiplier_enable;
    wire        revision_enable_0;
    wire        revision_write_enable_0;
    wire  [8:0] revision_address_0;
    wire        revision_enable_1;
    wire        revision_write_enable_1;
    wire  [8:0] revision_address_1;
    wire [63:0] revision_write_data;
    wire        revision_power_valid;
    wire [31:0] revision_power_word;
    wire        revision_saturation_event;
    wire        revision_busy;

    // MEMORY MODEL
    // Read data leaves each macro on the edge that samples its read and holds
    // until its next read, and a write leaves it as it was. The contents are
    // free, and both copies share the model, since their ports are compared.
    wire       read_0 = release_enable_0 & ~release_write_enable_0;
    wire       read_1 = release_enable_1 & ~release_write_enable_1;
    reg [63:0] read_data_0;
    reg [63:0] read_data_1;

    always @(posedge clk) begin
        if (read_0)
            read_data_0 <= memory_word_0;
        if (read_1)
            read_data_1 <= memory_word_1;
    end

    // DATAPATH CLOCK
    // The partition's datapath gate is open whenever a pass starts or runs,
    // and while the correlator waits for a scaled word, which it takes four
    // cycles after its request.
    wire      datapath_clk;
    reg [4:1] correlation_wait;

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (test_mode),
        .gated_clk   (datapath_clk)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            correlation_wait <= 4'd0;
        else
            correlation_wait <= {correlation_wait[3:1], correlation_request};

    always @(posedge clk)
        if (start_accumulate || start_dump || release_busy || correlation_request || correlation_wait != 4'd0)
            assume (datapath_enable);

    // STEPS
    // The step decoder loads a step's form in the cycle after its command and
    // holds it until the next command, which waits until the partition is
    // idle. Correlation reads come only in the correlation step, so never
    // during a pass.
    wire [4:0] modes = {mode_correlation, mode_add, mode_restart, mode_start, mode_dump};
    reg  [4:0] modes_previous;
    reg        start_previous;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            modes_previous <= 5'd0;
            start_previous <= 1'b0;
        end else begin
            modes_previous <= modes;
            start_previous <= start_accumulate | start_dump;
        end

    always @(posedge clk) begin
        if (release_busy && !start_previous)
            assume (modes == modes_previous);
        if (start_accumulate || start_dump || correlation_request)
            assume (!release_busy);
    end

    // READ DATA LANDED
    // A bank's read registers agree once a read of that bank has reached them;
    // before that the release holds the macro's output and the revision its
    // reset value.
    reg [1:0] read_landed_0;
    reg [1:0] read_landed_1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_landed_0 <= 2'b00;
            read_landed_1 <= 2'b00;
        end else begin
            read_landed_0 <= {read_landed_0[1] | read_landed_0[0], read_0};
            read_landed_1 <= {read_landed_1[1] | read_landed_1[0], read_1};
        end

    release_coherent_accumulator u_release (
        .clk (clk), .datapath_clk (datapath_clk), .rst_n (rst_n), .start_accumulate (start_accumulate),
        .start_dump (start_dump), .mode_correlation (mode_correlation), .mode_add (mode_add),
        .mode_restart (mode_restart), .mode_start (mode_start), .mode_dump (mode_dump),
        .correlation_shift (correlation_shift), .dump_shift (dump_shift), .coefficient (coefficient),
        .correlation_request (correlation_request), .correlation_index (correlation_index),
        .scaled_word (release_scaled_word), .profile_request (release_profile_request),
        .profile_index (release_profile_index), .profile_word (profile_word), .rotation (release_rotation),
        .product_real (product_real), .product_imag (product_imag),
        .enable_0 (release_enable_0), .write_enable_0 (release_write_enable_0), .address_0 (release_address_0),
        .read_data_0 (read_data_0), .enable_1 (release_enable_1), .write_enable_1 (release_write_enable_1),
        .address_1 (release_address_1), .read_data_1 (read_data_1), .write_data (release_write_data),
        .power_valid (release_power_valid), .power_word (release_power_word),
        .saturation_event (release_saturation_event), .busy (release_busy)
    );

    coherent_accumulator u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .start_accumulate (start_accumulate),
        .start_dump (start_dump), .mode_correlation (mode_correlation), .mode_add (mode_add),
        .mode_restart (mode_restart), .mode_start (mode_start), .mode_dump (mode_dump),
        .correlation_shift (correlation_shift), .dump_shift (dump_shift), .coefficient (coefficient),
        .correlation_request (correlation_request), .correlation_index (correlation_index),
        .scaled_word (revision_scaled_word), .profile_request (revision_profile_request),
        .profile_index (revision_profile_index), .profile_word (profile_word), .rotation (revision_rotation),
        .multiplier_enable (revision_multiplier_enable), .product_real (product_real),
        .product_imag (product_imag),
        .enable_0 (revision_enable_0), .write_enable_0 (revision_write_enable_0),
        .address_0 (revision_address_0), .read_data_0 (read_data_0), .enable_1 (revision_enable_1),
        .write_enable_1 (revision_write_enable_1), .address_1 (revision_address_1), .read_data_1 (read_data_1),
        .write_data (revision_write_data), .power_valid (revision_power_valid),
        .power_word (revision_power_word), .saturation_event (revision_saturation_event),
        .busy (revision_busy)
    );

    // REGISTER CORRESPONDENCE
    // Driven from the copies' registers by the run script. The control gate
    // opens for every command, pass, correlation read and memory request, so
    // control agrees in every cycle. A bank's read registers agree once a
    // read of the bank has landed.
    wire        release_lead_active, revision_lead_active;
    wire  [9:0] release_lead_index, revision_lead_index;
    wire  [9:0] release_lag_index, revision_lag_index;
    wire  [9:0] release_write_index, revision_write_index;
    wire [10:1] release_pass_valid, revision_pass_valid;
    wire  [3:1] release_read_bank, revision_read_bank;
    wire  [3:1] release_scale_valid, revision_scale_valid;
    wire [63:0] release_read_register_0, revision_read_register_0;
    wire [63:0] release_read_register_1, revision_read_register_1;
    wire        release_read_request, revision_read_request;

    always @(posedge clk)
        if (settled) begin
            assert (release_lead_active == revision_lead_active && release_lead_index == revision_lead_index
                    && release_lag_index == revision_lag_index && release_write_index == revision_write_index
                    && release_pass_valid == revision_pass_valid);
            assert (release_read_bank == revision_read_bank && release_scale_valid == revision_scale_valid
                    && release_read_request == revision_read_request);
            if (read_landed_0[1])
                assert (release_read_register_0 == revision_read_register_0);
            if (read_landed_1[1])
                assert (release_read_register_1 == revision_read_register_1);
        end

    // READS
    // The release's read registers hold the macros' outputs except in the
    // cycle after a read, since the datapath gate is open around every read.
    always @(posedge clk)
        if (settled) begin
            if (read_landed_0[1] && !read_landed_0[0])
                assert (release_read_register_0 == read_data_0);
            if (read_landed_1[1] && !read_landed_1[0])
                assert (release_read_register_1 == read_data_1);
        end

    // PASS PROGRESS
    // A pass starts while the accumulator is idle, so its indices and valids
    // follow from the cycles since its start. The lag index then runs three
    // bins ahead of the write index, and a pass read never meets a write of
    // the same bank.
    localparam [10:0] IDLE_AGE = 11'd1040;

    reg [10:0] pass_age;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            pass_age <= IDLE_AGE;
        else if (start_accumulate || start_dump)
            pass_age <= 11'd0;
        else if (pass_age != IDLE_AGE)
            pass_age <= pass_age + 11'd1;

    wire        writing = mode_add | mode_restart | mode_start;
    wire [10:0] lead_count = (pass_age > 11'd1024) ? 11'd1024 : pass_age;
    wire [10:0] lag_count = (pass_age < 11'd3) ? 11'd0 : (pass_age > 11'd1027) ? 11'd1024 : pass_age - 11'd3;
    wire [10:0] write_count = (pass_age < 11'd6) ? 11'd0 : (pass_age > 11'd1030) ? 11'd1024 : pass_age - 11'd6;

    genvar k;

    generate
        for (k = 1; k <= 10; k = k + 1) begin : pass_stage
            always @(posedge clk)
                if (settled)
                    assert (release_pass_valid[k] == (pass_age >= k && pass_age <= 1023 + k));
        end
    endgenerate

    always @(posedge clk)
        if (settled) begin
            assert (pass_age <= IDLE_AGE);
            assert (release_lead_active == (pass_age <= 11'd1023));
            assert (release_lead_index == lead_count[9:0]);
            assert (release_lag_index == lag_count[9:0]);
            if (writing || pass_age > 11'd1030)
                assert (release_write_index == write_count[9:0]);
            else
                assert (release_write_index == 10'd0);
        end

    // READS OF THE SUM
    // Each read request, of a pass or of the correlator, reaches its bank in
    // the next cycle, since neither meets a write of that bank, and its data
    // has landed in the read registers two cycles later, when the scaling or
    // the write-back takes it.
    reg  [3:1] requested;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            requested <= 3'd0;
        else
            requested <= {requested[2:1], release_read_request};

    always @(posedge clk)
        if (settled) begin
            if (requested[1])
                assert (release_read_bank[1] ? read_1 : read_0);
            if (requested[2])
                assert (release_read_bank[2] ? read_landed_1[0] : read_landed_0[0]);
            if (requested[3])
                assert (release_read_bank[3] ? read_landed_1[1] : read_landed_0[1]);
            if (release_scale_valid[3] || (release_pass_valid[6] && mode_add))
                assert (requested[3]);
        end

    // CONTROL, ENABLES AND STROBES
    always @(posedge clk)
        if (settled)
            assert (release_profile_request == revision_profile_request
                    && release_profile_index == revision_profile_index && release_rotation == revision_rotation
                    && release_enable_0 == revision_enable_0 && release_write_enable_0 == revision_write_enable_0
                    && release_address_0 == revision_address_0
                    && release_enable_1 == revision_enable_1 && release_write_enable_1 == revision_write_enable_1
                    && release_address_1 == revision_address_1
                    && release_power_valid == revision_power_valid && release_power_word == revision_power_word
                    && release_saturation_event == revision_saturation_event && release_busy == revision_busy
                    && revision_multiplier_enable == (release_pass_valid[3] | release_pass_valid[7]));

    // WRITE DATA WITH ITS ENABLE
    always @(posedge clk)
        if (settled && (release_write_enable_0 || release_write_enable_1))
            assert (release_write_data == revision_write_data);

    // SCALED WORD WHEN TAKEN
    // The scaled word is taken four cycles after the read that it scales.
    reg scaled_ready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            scaled_ready <= 1'b0;
        else
            scaled_ready <= release_scale_valid[3];

    always @(posedge clk)
        if (settled && scaled_ready)
            assert (release_scaled_word == revision_scaled_word);

endmodule
