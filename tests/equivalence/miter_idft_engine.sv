// Release and revision transform engines side by side over one memory model, each port compared where it is read.
module miter_idft_engine (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        datapath_enable,
    input        start_arrival,
    input        start_stage,
    input  [3:0] stage_number,
    input        bin_valid,
    input [17:0] arrival_real,
    input [17:0] arrival_imag,
    input [31:0] coefficient,
    input [17:0] butterfly_real,
    input [17:0] butterfly_imag,
    input        profile_request,
    input  [9:0] profile_index,
    input [31:0] memory_word_0,       // contents at the address read
    input [31:0] memory_word_1
);

    wire [247:0] inputs = {rst_n, test_mode, datapath_enable, start_arrival, start_stage, stage_number, bin_valid,
                           arrival_real, arrival_imag, coefficient, butterfly_real, butterfly_imag,
                           profile_request, profile_index, memory_word_0, memory_word_1};

    `include "environment.svh"

    // FUNCTION MODE
    always @*
        assume (!test_mode);

    wire [31:0] release_twiddle;
    wire [31:0] release_read_word;
    wire        release_read_enable_0;
    wire  [8:0] release_read_address_0;
    wire        release_write_enable_0;
    wire  [8:0] release_write_address_0;
    wire [31:0] release_write_data_0;
    wire        release_read_enable_1;
    wire  [8:0] release_read_address_1;
    wire        release_write_enable_1;
    wire  [8:0] release_write_address_1;
    wire [31:0] release_write_data_1;
    wire        release_saturation_event;
    wire        release_busy;

    wire [31:0] revision_twiddle;
    wire        revision_multiplier_enable;
    wire [31:0] revision_read_word;
    wire        revision_read_enable_0;
    wire  [8:0] revision_read_address_0;
    wire        revision_write_enable_0;
    wire  [8:0] revision_write_address_0;
    wire [31:0] revision_write_data_0;
    wire        revision_read_enable_1;
    wire  [8:0] revision_read_address_1;
    wire        revision_write_enable_1;
    wire  [8:0] revision_write_address_1;
    wire [31:0] revision_write_data_1;
    wire        revision_saturation_event;
    wire        revision_busy;

    // MEMORY MODEL
    // Read data leaves each macro on the edge that samples its read and holds
    // until its next read, and a write leaves it as it was. The contents are
    // free, and both copies share the model, since their ports are compared.
    reg [31:0] read_data_0;
    reg [31:0] read_data_1;

    always @(posedge clk) begin
        if (release_read_enable_0)
            read_data_0 <= memory_word_0;
        if (release_read_enable_1)
            read_data_1 <= memory_word_1;
    end

    // DATAPATH CLOCK
    // The partition's datapath gate is open whenever the engine is busy and
    // while the correlator or the coherent accumulator waits for a profile
    // word, which it takes three cycles after its request.
    wire      datapath_clk;
    reg [3:1] profile_wait;

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (test_mode),
        .gated_clk   (datapath_clk)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            profile_wait <= 3'd0;
        else
            profile_wait <= {profile_wait[2:1], profile_request};

    always @(posedge clk)
        if (start_arrival || start_stage || release_busy || profile_request || profile_wait != 3'd0)
            assume (datapath_enable);

    // READ DATA LANDED
    // The read registers agree once a read has reached them; before that the
    // release holds the macros' outputs and the revision its reset value.
    reg [1:0] read_landed;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            read_landed <= 2'b00;
        else
            read_landed <= {read_landed[1] | read_landed[0], release_read_enable_0 | release_read_enable_1};

    release_idft_engine u_release (
        .clk (clk), .datapath_clk (datapath_clk), .rst_n (rst_n), .start_arrival (start_arrival),
        .start_stage (start_stage), .stage_number (stage_number), .bin_valid (bin_valid),
        .arrival_real (arrival_real), .arrival_imag (arrival_imag), .coefficient (coefficient),
        .twiddle (release_twiddle), .butterfly_real (butterfly_real), .butterfly_imag (butterfly_imag),
        .profile_request (profile_request), .profile_index (profile_index), .read_word (release_read_word),
        .read_enable_0 (release_read_enable_0), .read_address_0 (release_read_address_0),
        .read_data_0 (read_data_0), .write_enable_0 (release_write_enable_0),
        .write_address_0 (release_write_address_0), .write_data_0 (release_write_data_0),
        .read_enable_1 (release_read_enable_1), .read_address_1 (release_read_address_1),
        .read_data_1 (read_data_1), .write_enable_1 (release_write_enable_1),
        .write_address_1 (release_write_address_1), .write_data_1 (release_write_data_1),
        .saturation_event (release_saturation_event), .busy (release_busy)
    );

    idft_engine u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .start_arrival (start_arrival),
        .start_stage (start_stage), .stage_number (stage_number), .bin_valid (bin_valid),
        .arrival_real (arrival_real), .arrival_imag (arrival_imag), .coefficient (coefficient),
        .twiddle (revision_twiddle), .multiplier_enable (revision_multiplier_enable),
        .butterfly_real (butterfly_real), .butterfly_imag (butterfly_imag),
        .profile_request (profile_request), .profile_index (profile_index), .read_word (revision_read_word),
        .read_enable_0 (revision_read_enable_0), .read_address_0 (revision_read_address_0),
        .read_data_0 (read_data_0), .write_enable_0 (revision_write_enable_0),
        .write_address_0 (revision_write_address_0), .write_data_0 (revision_write_data_0),
        .read_enable_1 (revision_read_enable_1), .read_address_1 (revision_read_address_1),
        .read_data_1 (read_data_1), .write_enable_1 (revision_write_enable_1),
        .write_address_1 (revision_write_address_1), .write_data_1 (revision_write_data_1),
        .saturation_event (revision_saturation_event), .busy (revision_busy)
    );

    // REGISTER CORRESPONDENCE
    // Driven from the copies' registers by the run script. The control gate
    // opens for every command, butterfly, write and read, so control agrees
    // in every cycle. Each operand register agrees while the butterfly that
    // it holds is at its stage, and the read registers once a read has landed.
    wire       release_butterfly_active, revision_butterfly_active;
    wire [8:0] release_butterfly_index, revision_butterfly_index;
    wire [3:0] release_stage, revision_stage;
    wire [2:0] release_primary_bank, revision_primary_bank;
    wire [5:0] release_butterfly_valid, revision_butterfly_valid;
    wire [2:0] release_arrival_valid, revision_arrival_valid;
    wire [9:0] release_write_index, revision_write_index;
    wire       release_zero_active, revision_zero_active;
    wire [9:0] release_zero_index, revision_zero_index;
    wire [31:0] release_read_register_0, revision_read_register_0;
    wire [31:0] release_read_register_1, revision_read_register_1;
    wire [31:0] release_twiddle_1, revision_twiddle_1;
    wire [31:0] release_lower_1, revision_lower_1;
    wire [31:0] release_lower_2, revision_lower_2;
    wire [31:0] release_lower_3, revision_lower_3;

    always @(posedge clk)
        if (settled) begin
            assert (release_butterfly_active == revision_butterfly_active
                    && release_butterfly_index == revision_butterfly_index && release_stage == revision_stage
                    && release_primary_bank == revision_primary_bank);
            assert (release_butterfly_valid == revision_butterfly_valid
                    && release_arrival_valid == revision_arrival_valid);
            assert (release_write_index == revision_write_index && release_zero_active == revision_zero_active
                    && release_zero_index == revision_zero_index);
            if (read_landed[1])
                assert (release_read_register_0 == revision_read_register_0
                        && release_read_register_1 == revision_read_register_1);
            if (release_butterfly_valid[1])
                assert (release_twiddle_1 == revision_twiddle_1);
            if (release_butterfly_valid[3])
                assert (release_lower_1 == revision_lower_1);
            if (release_butterfly_valid[4])
                assert (release_lower_2 == revision_lower_2);
            if (release_butterfly_valid[5])
                assert (release_lower_3 == revision_lower_3);
        end

    // READS
    // Every read belongs to a butterfly or a profile request of the cycle
    // before, so the datapath gate is open when its data arrives, and the
    // release's read registers then hold the macros' outputs until the next
    // read. A butterfly's operands were read two cycles before they reach
    // the multiplier, so its read has landed by then.
    always @(posedge clk)
        if (settled) begin
            if (release_read_enable_0 || release_read_enable_1)
                assert (release_butterfly_valid[0] || profile_wait[1]);
            if (release_butterfly_valid[2])
                assert (read_landed[1]);
            if (read_landed[1] && !read_landed[0])
                assert (release_read_register_0 == read_data_0 && release_read_register_1 == read_data_1);
        end

    // CONTROL, ENABLES AND STROBES
    always @(posedge clk)
        if (settled)
            assert (release_read_enable_0 == revision_read_enable_0 && release_read_address_0 == revision_read_address_0
                    && release_read_enable_1 == revision_read_enable_1
                    && release_read_address_1 == revision_read_address_1
                    && release_write_enable_0 == revision_write_enable_0
                    && release_write_enable_1 == revision_write_enable_1
                    && release_saturation_event == revision_saturation_event && release_busy == revision_busy
                    && revision_multiplier_enable == release_butterfly_valid[2]);

    // WRITE PORTS WITH THEIR ENABLES
    always @(posedge clk)
        if (settled) begin
            if (release_write_enable_0)
                assert (release_write_address_0 == revision_write_address_0
                        && release_write_data_0 == revision_write_data_0);
            if (release_write_enable_1)
                assert (release_write_address_1 == revision_write_address_1
                        && release_write_data_1 == revision_write_data_1);
        end

    // OPERANDS WHEN THE MULTIPLIER TAKES THEM
    // The multiplier takes the twiddle and the upper word of a butterfly in
    // its third cycle, and a profile word is taken three cycles after its
    // request.
    always @(posedge clk)
        if (settled) begin
            if (release_butterfly_valid[2])
                assert (release_twiddle == revision_twiddle);
            if (release_butterfly_valid[2] || profile_wait[3])
                assert (release_read_word == revision_read_word);
        end

endmodule
