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
    // close between dumps. Dumps come a repetition apart, so a dump starts
    // only while the accumulator is idle. Without that, a dump that starts
    // one cycle after the last one loses its first pair read to the last
    // pair's write, in both copies alike.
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
        if (dump_position == 10'd0 && power_valid)
            assume (!release_busy);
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

    // REGISTER CORRESPONDENCE
    // Driven from the copies' registers by the run script. Control, the bin
    // count and the registers loaded only with a valid agree in every cycle.
    // The gated stage registers agree while their stage is valid, and the
    // read registers once a read has landed.
    wire [1:0]  release_half_state_0, revision_half_state_0;
    wire [1:0]  release_half_state_1, revision_half_state_1;
    wire        release_next_half, revision_next_half;
    wire        release_last_closed_half, revision_last_closed_half;
    wire        release_searched_half, revision_searched_half;
    wire        release_occasion_has_half, revision_occasion_has_half;
    wire        release_occasion_half, revision_occasion_half;
    wire        release_occasion_discarded, revision_occasion_discarded;
    wire        release_set_discard, revision_set_discard;
    wire [9:0]  release_bin, revision_bin;
    wire        release_word_valid, revision_word_valid;
    wire [9:0]  release_word_bin, revision_word_bin;
    wire [33:0] release_word, revision_word;
    wire [1:0]  release_mode, revision_mode;
    wire [33:0] release_even_power, revision_even_power;
    wire [33:0] release_odd_power, revision_odd_power;
    wire        release_combine_valid, revision_combine_valid;
    wire        release_combine_add, revision_combine_add;
    wire [8:0]  release_combine_address, revision_combine_address;
    wire [63:0] release_read_register_0, revision_read_register_0;
    wire [63:0] release_read_register_1, revision_read_register_1;
    wire        release_write_valid, revision_write_valid;
    wire [8:0]  release_write_address, revision_write_address;

    always @(posedge clk)
        if (settled) begin
            assert (release_half_state_0 == revision_half_state_0 && release_half_state_1 == revision_half_state_1
                    && release_next_half == revision_next_half && release_last_closed_half == revision_last_closed_half
                    && release_searched_half == revision_searched_half);
            assert (release_occasion_has_half == revision_occasion_has_half
                    && release_occasion_half == revision_occasion_half
                    && release_occasion_discarded == revision_occasion_discarded
                    && release_set_discard == revision_set_discard);
            assert (release_bin == revision_bin && release_word_valid == revision_word_valid
                    && release_word_bin == revision_word_bin && release_mode == revision_mode);
            assert (release_even_power == revision_even_power && release_odd_power == revision_odd_power
                    && release_combine_valid == revision_combine_valid && release_combine_add == revision_combine_add
                    && release_write_valid == revision_write_valid);
            if (release_word_valid)
                assert (release_word == revision_word);
            if (release_combine_valid)
                assert (release_combine_address == revision_combine_address);
            if (release_write_valid)
                assert (release_write_address == revision_write_address && release_write_data == revision_write_data);
            if (read_landed[1])
                assert (release_read_register_0 == revision_read_register_0
                        && release_read_register_1 == revision_read_register_1);
        end

    // HALVES
    // Both copies check that a dump is 1,024 consecutive powers and that the
    // half being filled is never the half under search. The bin count follows
    // the dump, an occasion's half stays filling while the occasion holds it,
    // a dump in the pipeline belongs to an occasion with a half unless it is
    // dropped, and the half under search stays searching until its done.
    wire [1:0] occasion_half_state = release_occasion_half ? release_half_state_1 : release_half_state_0;
    wire [1:0] searched_half_state = release_searched_half ? release_half_state_1 : release_half_state_0;

    always @(posedge clk)
        if (settled) begin
            assert (release_bin == dump_position);
            if (release_occasion_has_half)
                assert (occasion_half_state == 2'd1);
            if ((release_word_valid && release_mode != 2'd0) || release_combine_valid || release_write_valid)
                assert (release_occasion_has_half);
            if (searching)
                assert (searched_half_state == 2'd3);
        end

    // PAIR READS
    // An added pair sums the old pair that its even bin read, so the read
    // has landed in the read registers by the time the pair is combined.
    always @(posedge clk)
        if (settled) begin
            if (release_word_valid && release_word_bin[0] && release_mode == 2'd2)
                assert (read_landed[0]);
            if (release_combine_valid && release_combine_add)
                assert (read_landed[1]);
        end

endmodule
