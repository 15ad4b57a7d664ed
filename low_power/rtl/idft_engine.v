// Transform memory control for the arrival writes, the butterflies and profile reads.
module idft_engine (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             start_arrival,
    input             start_stage,
    input      [3:0]  stage_number,         // command argument, with start_stage

    // ARRIVAL
    input             bin_valid,
    input      [17:0] arrival_real,         // product after the rounding shift
    input      [17:0] arrival_imag,

    // BUTTERFLIES
    input      [31:0] coefficient,
    output     [31:0] twiddle,
    output            multiplier_enable,    // butterfly operands at the multiplier
    input      [17:0] butterfly_real,
    input      [17:0] butterfly_imag,

    // PROFILE READS
    input             profile_request,
    input      [9:0]  profile_index,
    output     [31:0] read_word,            // three cycles after the request

    // TRANSFORM MEMORY
    output reg        read_enable_0,
    output reg [8:0]  read_address_0,
    input      [31:0] read_data_0,
    output reg        write_enable_0,
    output reg [8:0]  write_address_0,
    output reg [31:0] write_data_0,
    output reg        read_enable_1,
    output reg [8:0]  read_address_1,
    input      [31:0] read_data_1,
    output reg        write_enable_1,
    output reg [8:0]  write_address_1,
    output reg [31:0] write_data_1,

    output            saturation_event,
    output            busy
);

    localparam LAST_BUTTERFLY = 9'd511;
    localparam FIRST_ZERO_BIN = 10'd839;
    localparam LAST_ZERO_BIN  = 10'd1023;

    // Butterfly i of stage s reads word a, which is i with a zero inserted
    // at bit s. The mask has ones below bit s, and the row drops bit 0.
    function [8:0] lower_row;
        input [8:0] index;
        input [8:0] mask;
        begin
            lower_row = ({1'b0, index[8:1]} & (mask >> 1)) | (index & ~mask);
        end
    endfunction

    // Row of word bitrev10(k), without its bit 0.
    function [8:0] reversed_row;
        input [8:0] value;
        integer     m;
        begin
            for (m = 0; m < 9; m = m + 1)
                reversed_row[m] = value[8 - m];
        end
    endfunction

    function [15:0] saturate_16;
        input [17:0] value;
        begin
            if (value[17] & ~(&value[16:15]))
                saturate_16 = 16'h8000;
            else if (~value[17] & (|value[16:15]))
                saturate_16 = 16'h7fff;
            else
                saturate_16 = value[15:0];
        end
    endfunction

    function clamps_16;
        input [2:0] top_bits;
        begin
            clamps_16 = ~((&top_bits) | ~(|top_bits));
        end
    endfunction

    // CLOCK GATES

    reg        butterfly_active;
    reg [5:0]  butterfly_valid;    // address, memory, read register, three multiplier stages
    reg [2:0]  arrival_valid;      // three multiplier stages
    reg        zero_active;
    reg        read_valid;         // read data at the memory outputs

    wire butterfly_write = butterfly_valid[5];
    wire arrival_write = arrival_valid[2];

    wire control_enable = start_arrival | start_stage | butterfly_active | butterfly_write | arrival_write
                        | zero_active | profile_request | read_enable_0 | read_enable_1;
    wire operand_enable = |butterfly_valid[4:0];
    wire write_port_enable = butterfly_write | arrival_write | zero_active | write_enable_0 | write_enable_1;

    wire control_clk;
    wire read_clk;
    wire operand_clk;
    wire write_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (test_mode),
        .gated_clk   (control_clk)
    );

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_enable),
        .test_enable (test_mode),
        .gated_clk   (operand_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_port_enable),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    // READ SIDE

    reg [8:0] butterfly_index;
    reg [3:0] stage;

    wire       read_butterfly = start_stage | butterfly_active;
    wire [8:0] read_index = start_stage ? 9'd0 : butterfly_index;
    wire [3:0] read_stage = start_stage ? stage_number : stage;
    wire [8:0] read_mask = (9'd1 << read_stage) - 9'd1;
    wire [8:0] lower_row_read = lower_row(read_index, read_mask);
    wire [8:0] upper_row_read = lower_row_read | (read_mask ^ (read_mask >> 1));
    wire       read_lower_bank = ^read_index;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            butterfly_active <= 1'b0;
            butterfly_index <= 9'd0;
            stage <= 4'd0;
        end else if (start_stage) begin
            butterfly_active <= 1'b1;
            butterfly_index <= 9'd1;
            stage <= stage_number;
        end else if (butterfly_active) begin
            butterfly_active <= (butterfly_index != LAST_BUTTERFLY);
            butterfly_index <= butterfly_index + 9'd1;
        end
    end

    // Both banks read for a butterfly, the bank of the profile word otherwise.
    wire profile_bank = ^profile_index;

    reg [2:0] primary_bank;        // bank of b or p, one bit per cycle of the read

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            primary_bank <= 3'd0;
            read_valid <= 1'b0;
        end else begin
            primary_bank <= {primary_bank[1:0], read_butterfly ? ~read_lower_bank : profile_bank};
            read_valid <= read_enable_0 | read_enable_1;
        end
    end

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable_0 <= 1'b0;
            read_address_0 <= 9'd0;
            read_enable_1 <= 1'b0;
            read_address_1 <= 9'd0;
        end else begin
            read_enable_0 <= read_butterfly | (profile_request & ~profile_bank);
            read_enable_1 <= read_butterfly | (profile_request & profile_bank);

            if (read_butterfly) begin
                read_address_0 <= read_lower_bank ? upper_row_read : lower_row_read;
                read_address_1 <= read_lower_bank ? lower_row_read : upper_row_read;
            end else if (profile_request) begin
                read_address_0 <= profile_index[9:1];
                read_address_1 <= profile_index[9:1];
            end
        end
    end

    // READ DATA

    reg [31:0] read_register_0;
    reg [31:0] read_register_1;

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_register_0 <= 32'd0;
            read_register_1 <= 32'd0;
        end else begin
            read_register_0 <= read_data_0;
            read_register_1 <= read_data_1;
        end
    end

    assign read_word = primary_bank[2] ? read_register_1 : read_register_0;

    wire [31:0] lower_word = primary_bank[2] ? read_register_0 : read_register_1;

    // TWIDDLE AND LOWER OPERAND DELAY

    reg [31:0] twiddle_1;
    reg [31:0] twiddle_2;
    reg [31:0] lower_1;
    reg [31:0] lower_2;
    reg [31:0] lower_3;

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_1 <= 32'd0;
            twiddle_2 <= 32'd0;
            lower_1 <= 32'd0;
            lower_2 <= 32'd0;
            lower_3 <= 32'd0;
        end else begin
            twiddle_1 <= coefficient;
            twiddle_2 <= twiddle_1;
            lower_1 <= lower_word;
            lower_2 <= lower_1;
            lower_3 <= lower_2;
        end
    end

    assign twiddle = twiddle_2;

    // PIPELINE VALIDS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            butterfly_valid <= 6'd0;
            arrival_valid <= 3'd0;
        end else begin
            butterfly_valid <= {butterfly_valid[4:0], read_butterfly};
            arrival_valid <= {arrival_valid[1:0], bin_valid};
        end
    end

    assign multiplier_enable = butterfly_valid[2];

    // BUTTERFLY SUM AND SCALING

    wire signed [17:0] lower_real = {{2{lower_3[31]}}, lower_3[31:16]};
    wire signed [17:0] lower_imag = {{2{lower_3[15]}}, lower_3[15:0]};
    wire signed [17:0] product_real = butterfly_real;
    wire signed [17:0] product_imag = butterfly_imag;

    wire signed [17:0] sum_real = lower_real + product_real + 18'sd1;
    wire signed [17:0] sum_imag = lower_imag + product_imag + 18'sd1;
    wire signed [17:0] difference_real = lower_real - product_real + 18'sd1;
    wire signed [17:0] difference_imag = lower_imag - product_imag + 18'sd1;

    wire signed [17:0] sum_real_half = sum_real >>> 1;
    wire signed [17:0] sum_imag_half = sum_imag >>> 1;
    wire signed [17:0] difference_real_half = difference_real >>> 1;
    wire signed [17:0] difference_imag_half = difference_imag >>> 1;

    wire [31:0] lower_result = {saturate_16(sum_real_half), saturate_16(sum_imag_half)};
    wire [31:0] upper_result = {saturate_16(difference_real_half), saturate_16(difference_imag_half)};

    wire butterfly_clamp = clamps_16(sum_real_half[17:15]) | clamps_16(sum_imag_half[17:15])
                         | clamps_16(difference_real_half[17:15]) | clamps_16(difference_imag_half[17:15]);

    // ARRIVAL SCALING

    wire [31:0] arrival_result = {saturate_16(arrival_real), saturate_16(arrival_imag)};

    wire arrival_clamp = clamps_16(arrival_real[17:15]) | clamps_16(arrival_imag[17:15]);

    assign saturation_event = (butterfly_write & butterfly_clamp) | (arrival_write & arrival_clamp);

    // WRITE INDEX

    reg [9:0] write_index;         // bin of the arrival, butterfly of the stage
    reg [9:0] zero_index;

    wire zero_write = zero_active & ~arrival_write;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 10'd0;
            zero_active <= 1'b0;
            zero_index <= 10'd0;
        end else begin
            if (start_arrival | start_stage)
                write_index <= 10'd0;
            else if (arrival_write | butterfly_write)
                write_index <= write_index + 10'd1;

            if (start_arrival) begin
                zero_active <= 1'b1;
                zero_index <= FIRST_ZERO_BIN;
            end else if (zero_write) begin
                zero_active <= (zero_index != LAST_ZERO_BIN);
                zero_index <= zero_index + 10'd1;
            end
        end
    end

    // WRITE PORTS

    wire [8:0] write_mask = (9'd1 << stage) - 9'd1;
    wire [8:0] lower_row_write = lower_row(write_index[8:0], write_mask);
    wire [8:0] upper_row_write = lower_row_write | (write_mask ^ (write_mask >> 1));
    wire       write_lower_bank = ^write_index[8:0];

    wire [8:0] arrival_row = reversed_row(write_index[8:0]);
    wire [8:0] zero_row = reversed_row(zero_index[8:0]);
    wire       arrival_bank = ^write_index;
    wire       zero_bank = ^zero_index;

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable_0 <= 1'b0;
            write_address_0 <= 9'd0;
            write_enable_1 <= 1'b0;
            write_address_1 <= 9'd0;
        end else if (butterfly_write) begin
            write_enable_0 <= 1'b1;
            write_address_0 <= write_lower_bank ? upper_row_write : lower_row_write;
            write_enable_1 <= 1'b1;
            write_address_1 <= write_lower_bank ? lower_row_write : upper_row_write;
        end else if (arrival_write) begin
            write_enable_0 <= ~arrival_bank;
            write_address_0 <= arrival_row;
            write_enable_1 <= arrival_bank;
            write_address_1 <= arrival_row;
        end else begin
            write_enable_0 <= zero_write & ~zero_bank;
            write_address_0 <= zero_row;
            write_enable_1 <= zero_write & zero_bank;
            write_address_1 <= zero_row;
        end
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data_0 <= 32'd0;
            write_data_1 <= 32'd0;
        end else if (butterfly_write) begin
            write_data_0 <= write_lower_bank ? upper_result : lower_result;
            write_data_1 <= write_lower_bank ? lower_result : upper_result;
        end else if (arrival_write) begin
            write_data_0 <= arrival_result;
            write_data_1 <= arrival_result;
        end else begin
            write_data_0 <= 32'd0;
            write_data_1 <= 32'd0;
        end
    end

    assign busy = butterfly_active | (|butterfly_valid) | (|arrival_valid) | zero_active
                | write_enable_0 | write_enable_1;

endmodule
