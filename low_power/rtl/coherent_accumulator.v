// Coherent sum memory control for the accumulate and dump passes and correlation reads.
module coherent_accumulator (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             start_accumulate,
    input             start_dump,
    input             mode_correlation,
    input             mode_add,
    input             mode_restart,
    input             mode_start,
    input             mode_dump,
    input      [3:0]  correlation_shift,
    input      [3:0]  dump_shift,
    input      [31:0] coefficient,

    // CORRELATION READS
    input             correlation_request,
    input      [9:0]  correlation_index,
    output reg [31:0] scaled_word,          // four cycles after the request

    // PROFILE READS
    output            profile_request,
    output     [9:0]  profile_index,
    input      [31:0] profile_word,

    // MULTIPLIER
    output            multiplier_enable,    // pass operands at the multiplier
    output reg [31:0] rotation,
    input      [32:0] product_real,
    input      [17:0] product_imag,         // after the rounding shift

    // COHERENT MEMORY
    output reg        enable_0,
    output reg        write_enable_0,
    output reg [8:0]  address_0,
    input      [63:0] read_data_0,
    output reg        enable_1,
    output reg        write_enable_1,
    output reg [8:0]  address_1,
    input      [63:0] read_data_1,
    output reg [63:0] write_data,

    output            power_valid,
    output     [31:0] power_word,
    output            saturation_event,
    output            busy
);

    localparam LAST_BIN = 10'd1023;

    function [15:0] saturate_16;
        input [32:0] value;
        begin
            if (value[32] & ~(&value[31:15]))
                saturate_16 = 16'h8000;
            else if (~value[32] & (|value[31:15]))
                saturate_16 = 16'h7fff;
            else
                saturate_16 = value[15:0];
        end
    endfunction

    function clamps_16;
        input [17:0] top_bits;
        begin
            clamps_16 = ~((&top_bits) | ~(|top_bits));
        end
    endfunction

    function [31:0] saturate_32;
        input [32:0] value;
        begin
            if (value[32] & ~value[31])
                saturate_32 = 32'h8000_0000;
            else if (~value[32] & value[31])
                saturate_32 = 32'h7fff_ffff;
            else
                saturate_32 = value[31:0];
        end
    endfunction

    // PASS COUNT

    // The lead index reads the profile for the rotation. The lag index runs
    // three cycles later and reads the sum, and the write index follows three
    // cycles after that, so the read and the write are always an odd number
    // of bins apart.
    reg       lead_active;
    reg [9:0] lead_index;
    reg [9:0] lag_index;
    reg [9:0] write_index;
    reg [10:1] pass_valid;
    reg [3:1]  scale_valid;         // scaled read, one bit per cycle

    wire lag_active = pass_valid[3];
    wire write_back = pass_valid[6] & (mode_add | mode_restart | mode_start);

    // CLOCK GATES

    // The control gate also opens for correlation reads, and one cycle
    // after each memory request so that the enables return to zero.
    wire control_enable = start_accumulate | start_dump | lead_active | (|pass_valid) | correlation_request
                        | enable_0 | enable_1;

    reg read_valid_0;               // read data at the outputs of bank 0
    reg read_valid_1;

    wire control_clk;
    wire read_clk_0;
    wire read_clk_1;
    wire scaled_clk;
    wire write_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (test_mode),
        .gated_clk   (control_clk)
    );

    clock_gate u_read_gate_0 (
        .clk         (clk),
        .enable      (read_valid_0),
        .test_enable (test_mode),
        .gated_clk   (read_clk_0)
    );

    clock_gate u_read_gate_1 (
        .clk         (clk),
        .enable      (read_valid_1),
        .test_enable (test_mode),
        .gated_clk   (read_clk_1)
    );

    clock_gate u_scaled_gate (
        .clk         (clk),
        .enable      (scale_valid[3]),
        .test_enable (test_mode),
        .gated_clk   (scaled_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_back),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    // PASS CONTROL

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_active <= 1'b0;
            lead_index <= 10'd0;
            lag_index <= 10'd0;
            write_index <= 10'd0;
            pass_valid <= 10'd0;
        end else begin
            pass_valid <= {pass_valid[9:1], lead_active};

            if (start_accumulate | start_dump) begin
                lead_active <= 1'b1;
                lead_index <= 10'd0;
                lag_index <= 10'd0;
                write_index <= 10'd0;
            end else begin
                if (lead_active) begin
                    lead_active <= (lead_index != LAST_BIN);
                    lead_index <= lead_index + 10'd1;
                end

                if (lag_active)
                    lag_index <= lag_index + 10'd1;

                if (write_back)
                    write_index <= write_index + 10'd1;
            end
        end
    end

    assign profile_request = mode_add ? lead_active : lag_active & (mode_restart | mode_start);
    assign profile_index = mode_add ? lead_index : lag_index;

    assign multiplier_enable = pass_valid[3] | pass_valid[7];

    // ROTATION

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n)
            rotation <= 32'd0;
        else if (start_accumulate)
            rotation <= coefficient;
    end

    // MEMORY REQUESTS

    wire       pass_read = lag_active & (mode_add | mode_restart | mode_dump);
    wire       read_request = correlation_request | pass_read;
    wire [9:0] read_index = correlation_request ? correlation_index : lag_index;
    wire       read_scaled = correlation_request | (lag_active & (mode_restart | mode_dump));

    wire write_0 = write_back & ~write_index[0];
    wire write_1 = write_back & write_index[0];

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_0 <= 1'b0;
            write_enable_0 <= 1'b0;
            address_0 <= 9'd0;
            enable_1 <= 1'b0;
            write_enable_1 <= 1'b0;
            address_1 <= 9'd0;
        end else begin
            enable_0 <= write_0 | (read_request & ~read_index[0]);
            write_enable_0 <= write_0;
            address_0 <= write_0 ? write_index[9:1] : read_index[9:1];
            enable_1 <= write_1 | (read_request & read_index[0]);
            write_enable_1 <= write_1;
            address_1 <= write_1 ? write_index[9:1] : read_index[9:1];
        end
    end

    // READ DATA

    reg [63:0] read_register_0;
    reg [63:0] read_register_1;
    reg [3:1]  read_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= 3'd0;
            scale_valid <= 3'd0;
            read_valid_0 <= 1'b0;
            read_valid_1 <= 1'b0;
        end else begin
            read_bank <= {read_bank[2:1], read_index[0]};
            scale_valid <= {scale_valid[2:1], read_scaled};
            read_valid_0 <= enable_0 & ~write_enable_0;
            read_valid_1 <= enable_1 & ~write_enable_1;
        end
    end

    always @(posedge read_clk_0 or negedge rst_n) begin
        if (!rst_n)
            read_register_0 <= 64'd0;
        else
            read_register_0 <= read_data_0;
    end

    always @(posedge read_clk_1 or negedge rst_n) begin
        if (!rst_n)
            read_register_1 <= 64'd0;
        else
            read_register_1 <= read_data_1;
    end

    wire [63:0] sum_word = read_bank[3] ? read_register_1 : read_register_0;

    // SCALING

    // Rounding by s is a shift by s - 1, an increment and a shift by one.
    // The appended zero bit lets s = 0 take the same form.
    wire [3:0]         shift = mode_correlation ? correlation_shift : dump_shift;
    wire signed [32:0] real_extended = {sum_word[63:32], 1'b0};
    wire signed [32:0] imag_extended = {sum_word[31:0], 1'b0};
    wire signed [32:0] real_shifted = real_extended >>> shift;
    wire signed [32:0] imag_shifted = imag_extended >>> shift;
    wire signed [32:0] real_rounded = real_shifted + 33'sd1;
    wire signed [32:0] imag_rounded = imag_shifted + 33'sd1;
    wire signed [32:0] real_scaled = real_rounded >>> 1;
    wire signed [32:0] imag_scaled = imag_rounded >>> 1;

    wire scale_clamp = clamps_16(real_scaled[32:15]) | clamps_16(imag_scaled[32:15]);

    always @(posedge scaled_clk or negedge rst_n) begin
        if (!rst_n)
            scaled_word <= 32'd0;
        else
            scaled_word <= {saturate_16(real_scaled), saturate_16(imag_scaled)};
    end

    // WRITE-BACK

    wire [32:0] added_real = {sum_word[63], sum_word[63:32]} + {{15{product_real[32]}}, product_real[32:15]};
    wire [32:0] added_imag = {sum_word[31], sum_word[31:0]} + {{15{product_imag[17]}}, product_imag};

    wire add_clamp = (added_real[32] ^ added_real[31]) | (added_imag[32] ^ added_imag[31]);

    wire [63:0] profile_extended = {{16{profile_word[31]}}, profile_word[31:16], {16{profile_word[15]}}, profile_word[15:0]};

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            write_data <= 64'd0;
        else if (mode_add)
            write_data <= {saturate_32(added_real), saturate_32(added_imag)};
        else
            write_data <= profile_extended;
    end

    // POWER

    assign power_valid = pass_valid[10] & (mode_restart | mode_dump);
    assign power_word = product_real[31:0];

    assign saturation_event = (scale_valid[3] & scale_clamp) | (write_back & mode_add & add_clamp);

    assign busy = lead_active | (|pass_valid) | write_enable_0 | write_enable_1;

endmodule
