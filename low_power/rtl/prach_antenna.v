// Antenna partition that transforms one lane and adds it into its coherent sum.
module prach_antenna #(
    parameter MULTIPLIER_COUNT = 2
) (
    input             clk_core,
    input             rst_core_n,
    // verilator lint_off UNUSEDSIGNAL
    input             scan_en,
    input      [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    input             test_mode,
    output     [3:0]  scan_out,
    input      [3:0]  lane_data,
    input             lane_valid,
    input      [31:0] coef_data,
    input             coef_valid,
    input      [7:0]  seq_cmd,
    output reg [31:0] res_data,
    output reg        res_valid,
    output reg        res_kind,
    output reg        sts_busy,
    output            sts_saturated
);

    localparam [0:0] ARRIVAL_SHARED = (MULTIPLIER_COUNT < 2);
    localparam [0:0] PASSES_SHARED  = (MULTIPLIER_COUNT < 3);

    // Scan chains are stitched in the layout.
    assign scan_out = 4'd0;

    // INPUT REGISTERS

    reg [3:0]  lane_register;
    reg        lane_valid_register;
    reg [31:0] coefficient;
    reg        coefficient_valid;
    reg [7:0]  command;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            lane_register <= 4'd0;
            lane_valid_register <= 1'b0;
            coefficient <= 32'd0;
            coefficient_valid <= 1'b0;
            command <= 8'd0;
        end else begin
            lane_register <= lane_data;
            lane_valid_register <= lane_valid;
            coefficient_valid <= coef_valid;
            command <= seq_cmd;

            if (coef_valid)
                coefficient <= coef_data;
        end
    end

    // DATAPATH CLOCK

    wire datapath_enable;
    wire datapath_clk;

    clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (datapath_enable),
        .test_enable (test_mode),
        .gated_clk   (datapath_clk)
    );

    // STEP DECODER

    wire       start_arrival;
    wire       start_stage;
    wire       start_correlation;
    wire       start_accumulate;
    wire       start_dump;
    wire       mode_arrival;
    wire       mode_stage;
    wire       mode_correlation;
    wire       mode_add;
    wire       mode_restart;
    wire       mode_start;
    wire       mode_dump;
    wire [9:0] window_start;
    wire [6:0] window_length_m1;
    wire [3:0] correlation_shift;
    wire [3:0] dump_shift;
    wire       decoder_busy;
    wire       saturation_event;

    step_decoder u_step_decoder (
        .clk               (clk_core),
        .rst_n             (rst_core_n),
        .test_mode         (test_mode),
        .command           (command),
        .coefficient       (coefficient),
        .coefficient_valid (coefficient_valid),
        .saturation_event  (saturation_event),
        .start_arrival     (start_arrival),
        .start_stage       (start_stage),
        .start_correlation (start_correlation),
        .start_accumulate  (start_accumulate),
        .start_dump        (start_dump),
        .mode_arrival      (mode_arrival),
        .mode_stage        (mode_stage),
        .mode_correlation  (mode_correlation),
        .mode_add          (mode_add),
        .mode_restart      (mode_restart),
        .mode_start        (mode_start),
        .mode_dump         (mode_dump),
        .window_start      (window_start),
        .window_length_m1  (window_length_m1),
        .correlation_shift (correlation_shift),
        .dump_shift        (dump_shift),
        .saturated         (sts_saturated),
        .busy              (decoder_busy)
    );

    // LANE DESERIALIZER

    wire        bin_valid;
    wire [31:0] bin_word;
    wire        deserializer_busy;

    lane_deserializer u_lane_deserializer (
        .clk          (clk_core),
        .datapath_clk (datapath_clk),
        .rst_n        (rst_core_n),
        .start        (start_arrival),
        .lane_data    (lane_register),
        .lane_valid   (lane_valid_register),
        .bin_valid    (bin_valid),
        .bin_word     (bin_word),
        .busy         (deserializer_busy)
    );

    // COMPLEX MULTIPLIERS

    wire [32:0] shared_real;
    wire [32:0] shared_imag;
    wire [32:0] pass_real;
    // verilator lint_off UNUSEDSIGNAL
    wire [32:0] arrival_real;           // rounded, so the low bits go unused
    wire [32:0] arrival_imag;
    wire [32:0] pass_imag;
    // verilator lint_on UNUSEDSIGNAL
    wire [31:0] twiddle;
    wire [31:0] read_word;
    wire [31:0] scaled_word;
    wire [31:0] rotation;
    wire        transform_multiplier_enable;
    wire        correlation_multiplier_enable;
    wire        pass_multiplier_enable;

    wire arrival_on_shared = ARRIVAL_SHARED & mode_arrival;
    wire power_on_shared = PASSES_SHARED & (mode_restart | mode_dump);
    wire add_on_shared = PASSES_SHARED & mode_add;
    wire scaled_on_shared = mode_correlation | power_on_shared;

    wire [31:0] shared_x = arrival_on_shared ? bin_word
                         : scaled_on_shared ? scaled_word
                         : read_word;

    wire [31:0] shared_c = arrival_on_shared ? coefficient
                         : mode_correlation ? read_word
                         : power_on_shared ? scaled_word
                         : add_on_shared ? rotation
                         : twiddle;

    // Each multiplier takes its operands only in the cycles whose products
    // are read, and holds them otherwise.
    wire shared_enable = (ARRIVAL_SHARED & bin_valid) | transform_multiplier_enable
                       | correlation_multiplier_enable | (PASSES_SHARED & pass_multiplier_enable);

    complex_multiplier u_shared_multiplier (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .test_mode    (test_mode),
        .enable       (shared_enable),
        .conjugate    (arrival_on_shared | mode_correlation | power_on_shared),
        .round        (arrival_on_shared | mode_stage | add_on_shared),
        .x            (shared_x),
        .c            (shared_c),
        .product_real (shared_real),
        .product_imag (shared_imag)
    );

    generate
        if (MULTIPLIER_COUNT >= 2) begin : arrival_multiplier
            complex_multiplier u_arrival_multiplier (
                .clk          (clk_core),
                .rst_n        (rst_core_n),
                .test_mode    (test_mode),
                .enable       (bin_valid),
                .conjugate    (1'b1),
                .round        (1'b1),
                .x            (bin_word),
                .c            (coefficient),
                .product_real (arrival_real),
                .product_imag (arrival_imag)
            );
        end else begin : arrival_on_shared_multiplier
            assign arrival_real = shared_real;
            assign arrival_imag = shared_imag;
        end

        if (MULTIPLIER_COUNT >= 3) begin : pass_multiplier
            wire power_pass = mode_restart | mode_dump;

            complex_multiplier u_pass_multiplier (
                .clk          (clk_core),
                .rst_n        (rst_core_n),
                .test_mode    (test_mode),
                .enable       (pass_multiplier_enable),
                .conjugate    (power_pass),
                .round        (~power_pass),
                .x            (power_pass ? scaled_word : read_word),
                .c            (power_pass ? scaled_word : rotation),
                .product_real (pass_real),
                .product_imag (pass_imag)
            );
        end else begin : pass_on_shared_multiplier
            assign pass_real = shared_real;
            assign pass_imag = shared_imag;
        end
    endgenerate

    // TRANSFORM

    wire        transform_read_enable_0;
    wire [8:0]  transform_read_address_0;
    wire [31:0] transform_read_data_0;
    wire        transform_write_enable_0;
    wire [8:0]  transform_write_address_0;
    wire [31:0] transform_write_data_0;
    wire        transform_read_enable_1;
    wire [8:0]  transform_read_address_1;
    wire [31:0] transform_read_data_1;
    wire        transform_write_enable_1;
    wire [8:0]  transform_write_address_1;
    wire [31:0] transform_write_data_1;
    wire        correlation_profile_request;
    wire [9:0]  correlation_profile_index;
    wire        pass_profile_request;
    wire [9:0]  pass_profile_index;
    wire        transform_saturation;
    wire        transform_busy;

    wire       profile_request = correlation_profile_request | pass_profile_request;
    wire [9:0] profile_index = correlation_profile_request ? correlation_profile_index : pass_profile_index;

    idft_engine u_idft_engine (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .test_mode       (test_mode),
        .start_arrival   (start_arrival),
        .start_stage     (start_stage),
        .stage_number    (command[3:0]),
        .bin_valid       (bin_valid),
        .arrival_real    (arrival_real[32:15]),
        .arrival_imag    (arrival_imag[32:15]),
        .coefficient     (coefficient),
        .twiddle         (twiddle),
        .multiplier_enable(transform_multiplier_enable),
        .butterfly_real  (shared_real[32:15]),
        .butterfly_imag  (shared_imag[32:15]),
        .profile_request (profile_request),
        .profile_index   (profile_index),
        .read_word       (read_word),
        .read_enable_0   (transform_read_enable_0),
        .read_address_0  (transform_read_address_0),
        .read_data_0     (transform_read_data_0),
        .write_enable_0  (transform_write_enable_0),
        .write_address_0 (transform_write_address_0),
        .write_data_0    (transform_write_data_0),
        .read_enable_1   (transform_read_enable_1),
        .read_address_1  (transform_read_address_1),
        .read_data_1     (transform_read_data_1),
        .write_enable_1  (transform_write_enable_1),
        .write_address_1 (transform_write_address_1),
        .write_data_1    (transform_write_data_1),
        .saturation_event(transform_saturation),
        .busy            (transform_busy)
    );

    sram_2p_512x32 u_idft_ram_0 (
        .clk           (clk_core),
        .test_mode     (test_mode),
        .read_enable   (transform_read_enable_0),
        .read_address  (transform_read_address_0),
        .read_data     (transform_read_data_0),
        .write_enable  (transform_write_enable_0),
        .write_address (transform_write_address_0),
        .write_data    (transform_write_data_0)
    );

    sram_2p_512x32 u_idft_ram_1 (
        .clk           (clk_core),
        .test_mode     (test_mode),
        .read_enable   (transform_read_enable_1),
        .read_address  (transform_read_address_1),
        .read_data     (transform_read_data_1),
        .write_enable  (transform_write_enable_1),
        .write_address (transform_write_address_1),
        .write_data    (transform_write_data_1)
    );

    // CORRELATION

    wire        correlation_request;
    wire [9:0]  correlation_index;
    wire        correlation_valid;
    wire [31:0] correlation_word;
    wire        correlator_busy;

    correlator u_correlator (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .test_mode        (test_mode),
        .start            (start_correlation),
        .window_start     (window_start),
        .window_length_m1 (window_length_m1),
        .coherent_request (correlation_request),
        .coherent_index   (correlation_index),
        .profile_request  (correlation_profile_request),
        .profile_index    (correlation_profile_index),
        .multiplier_enable(correlation_multiplier_enable),
        .product_real     (shared_real),
        .product_imag     (shared_imag),
        .result_valid     (correlation_valid),
        .result_word      (correlation_word),
        .busy             (correlator_busy)
    );

    // COHERENT SUM

    wire        coherent_enable_0;
    wire        coherent_write_enable_0;
    wire [8:0]  coherent_address_0;
    wire [63:0] coherent_read_data_0;
    wire        coherent_enable_1;
    wire        coherent_write_enable_1;
    wire [8:0]  coherent_address_1;
    wire [63:0] coherent_read_data_1;
    wire [63:0] coherent_write_data;
    wire        power_valid;
    wire [31:0] power_word;
    wire        coherent_saturation;
    wire        coherent_busy;

    coherent_accumulator u_coherent_accumulator (
        .clk                 (clk_core),
        .rst_n               (rst_core_n),
        .test_mode           (test_mode),
        .start_accumulate    (start_accumulate),
        .start_dump          (start_dump),
        .mode_correlation    (mode_correlation),
        .mode_add            (mode_add),
        .mode_restart        (mode_restart),
        .mode_start          (mode_start),
        .mode_dump           (mode_dump),
        .correlation_shift   (correlation_shift),
        .dump_shift          (dump_shift),
        .coefficient         (coefficient),
        .correlation_request (correlation_request),
        .correlation_index   (correlation_index),
        .scaled_word         (scaled_word),
        .profile_request     (pass_profile_request),
        .profile_index       (pass_profile_index),
        .profile_word        (read_word),
        .multiplier_enable   (pass_multiplier_enable),
        .rotation            (rotation),
        .product_real        (pass_real),
        .product_imag        (pass_imag[32:15]),
        .enable_0            (coherent_enable_0),
        .write_enable_0      (coherent_write_enable_0),
        .address_0           (coherent_address_0),
        .read_data_0         (coherent_read_data_0),
        .enable_1            (coherent_enable_1),
        .write_enable_1      (coherent_write_enable_1),
        .address_1           (coherent_address_1),
        .read_data_1         (coherent_read_data_1),
        .write_data          (coherent_write_data),
        .power_valid         (power_valid),
        .power_word          (power_word),
        .saturation_event    (coherent_saturation),
        .busy                (coherent_busy)
    );

    sram_1p_512x64 u_coherent_ram_0 (
        .clk          (clk_core),
        .test_mode    (test_mode),
        .enable       (coherent_enable_0),
        .write_enable (coherent_write_enable_0),
        .address      (coherent_address_0),
        .write_data   (coherent_write_data),
        .read_data    (coherent_read_data_0)
    );

    sram_1p_512x64 u_coherent_ram_1 (
        .clk          (clk_core),
        .test_mode    (test_mode),
        .enable       (coherent_enable_1),
        .write_enable (coherent_write_enable_1),
        .address      (coherent_address_1),
        .write_data   (coherent_write_data),
        .read_data    (coherent_read_data_1)
    );

    // STATUS

    assign saturation_event = transform_saturation | coherent_saturation;

    assign datapath_enable = command[7] | decoder_busy | deserializer_busy | transform_busy
                           | correlator_busy | coherent_busy;

    // OUTPUT REGISTERS

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            res_data <= 32'd0;
            res_valid <= 1'b0;
            res_kind <= 1'b0;
            sts_busy <= 1'b0;
        end else begin
            res_valid <= correlation_valid | power_valid;
            sts_busy <= datapath_enable;

            if (correlation_valid | power_valid) begin
                res_data <= correlation_valid ? correlation_word : power_word;
                res_kind <= power_valid;
            end
        end
    end

endmodule
