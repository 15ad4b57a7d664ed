// Release and revision power accumulators side by side over one memory model, each port compared where it is read.
module miter_power_accumulator (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        sum_valid,
    input        sum_kind,
    input [33:0] sum,
    input        occasion_open,
    input        occasion_close,
    input        search_start,
    input        search_done,
    input        search_read_enable,
    input  [8:0] search_read_address,
    input [63:0] memory_word_0,       // contents at the address read
    input [63:0] memory_word_1
);

    wire [179:0] inputs = {rst_n, test_mode, sum_valid, sum_kind, sum, occasion_open, occasion_close,
                           search_start, search_done, search_read_enable, search_read_address,
                           memory_word_0, memory_word_1};

    `include "environment.svh"

    // FUNCTION MODE
    always @*
        assume (!test_mode);

    wire        release_search_ready;
    wire        release_discard;
    wire        release_busy;
    wire        release_enable_0;
    wire        release_write_enable_0;
    wire  [8:0] release_address_0;
    wire        release_enable_1;
    wire        release_write_enable_1;
    wire  [8:0] release_address_1;
    wire [63:0] release_write_data;
    wire [63:0] release_search_data;

    wire        revision_search_ready;
    wire        revision_discard;
    wire        revision_busy;
    wire        revision_enable_0;
    wire        revision_write_enable_0;
    wire  [8:0] revision_address_0;
    wire        revision_enable_1;
    wire        revision_write_enable_1;
    wire  [8:0] revision_address_1;
    wire [63:0] revision_write_data;
    wire [63:0] revision_search_data;

    // MEMORY MODEL
    // Read data leaves the macro on the edge that samples the read and holds
    // until the next read; a write leaves it as it was. The contents are free,
    // and both copies share the model, since their ports are compared.
    wire       read_0 = release_enable_0 & ~release_write_enable_0;
    wire       read_1 = release_enable_1 & ~release_write_enable_1;
    reg [63:0] ram_read_data_0;
    reg [63:0] ram_read_data_1;

    always @(posedge clk) begin
        if (read_0)
            ram_read_data_0 <= memory_word_0;
        if (read_1)
            ram_read_data_1 <= memory_word_1;
    end

    // DUMPS
    // A dump is 1,024 powers on consecutive cycles, and occasions open and
    // close between dumps.
    wire       power_valid = sum_valid & sum_kind;
    reg  [9:0] dump_position;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            dump_position <= 10'd0;
        else if (power_valid)
            dump_position <= dump_position + 10'd1;

    always @(posedge clk) begin
        if (dump_position != 10'd0)
            assume (power_valid);
        if (occasion_open || occasion_close)
            assume (!power_valid && !release_busy);
    end

    // SEARCH
    // The peak detector starts on search_ready and reads only between its
    // start and its done.
    reg searching;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            searching <= 1'b0;
        else if (search_start)
            searching <= 1'b1;
        else if (search_done)
            searching <= 1'b0;

    always @(posedge clk) begin
        if (search_start)
            assume (release_search_ready && !searching);
        if (search_done)
            assume (searching && !search_read_enable);
        if (search_read_enable)
            assume (searching);
    end

    // READ DATA LANDED
    // The read registers agree once a read has reached them; before that the
    // release holds the macro's output and the revision its reset value.
    reg [1:0] read_landed;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            read_landed <= 2'b00;
        else
            read_landed <= {read_landed[1] | read_landed[0], read_0 | read_1};

    release_power_accumulator u_release (
        .clk (clk), .rst_n (rst_n), .sum_valid (sum_valid), .sum_kind (sum_kind), .sum (sum),
        .occasion_open (occasion_open), .occasion_close (occasion_close),
        .search_ready (release_search_ready), .search_start (search_start), .search_done (search_done),
        .search_read_enable (search_read_enable), .search_read_address (search_read_address),
        .search_read_data (release_search_data), .set_discard (release_discard), .busy (release_busy),
        .ram_enable_0 (release_enable_0), .ram_write_enable_0 (release_write_enable_0),
        .ram_address_0 (release_address_0), .ram_read_data_0 (ram_read_data_0),
        .ram_enable_1 (release_enable_1), .ram_write_enable_1 (release_write_enable_1),
        .ram_address_1 (release_address_1), .ram_read_data_1 (ram_read_data_1),
        .ram_write_data (release_write_data)
    );

    power_accumulator u_revision (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .sum_valid (sum_valid), .sum_kind (sum_kind),
        .sum (sum), .occasion_open (occasion_open), .occasion_close (occasion_close),
        .search_ready (revision_search_ready), .search_start (search_start), .search_done (search_done),
        .search_read_enable (search_read_enable), .search_read_address (search_read_address),
        .search_read_data (revision_search_data), .set_discard (revision_discard), .busy (revision_busy),
        .ram_enable_0 (revision_enable_0), .ram_write_enable_0 (revision_write_enable_0),
        .ram_address_0 (revision_address_0), .ram_read_data_0 (ram_read_data_0),
        .ram_enable_1 (revision_enable_1), .ram_write_enable_1 (revision_write_enable_1),
        .ram_address_1 (revision_address_1), .ram_read_data_1 (ram_read_data_1),
        .ram_write_data (revision_write_data)
    );

    // STROBES AND ENABLES
    always @(posedge clk)
        if (settled)
            assert (release_search_ready == revision_search_ready && release_discard == revision_discard
                    && release_busy == revision_busy
                    && release_enable_0 == revision_enable_0 && release_write_enable_0 == revision_write_enable_0
                    && release_enable_1 == revision_enable_1 && release_write_enable_1 == revision_write_enable_1);

    // MEMORY PORTS WITH THEIR ENABLES
    always @(posedge clk)
        if (settled) begin
            if (release_enable_0)
                assert (release_address_0 == revision_address_0);
            if (release_enable_1)
                assert (release_address_1 == revision_address_1);
            if (release_write_enable_0 || release_write_enable_1)
                assert (release_write_data == revision_write_data);
        end

    // SEARCH DATA ONCE A READ HAS LANDED
    always @(posedge clk)
        if (settled && read_landed[1])
            assert (release_search_data == revision_search_data);

endmodule
