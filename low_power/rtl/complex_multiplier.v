// Complex 16 x 16 multiplier with three register stages.
module complex_multiplier (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             enable,           // operands taken this cycle
    input             conjugate,        // x * conj(c) instead of x * c
    input             round,            // add 2^14 ahead of a shift by 15
    input      [31:0] x,                // {I, Q}
    input      [31:0] c,                // {I, Q}
    output reg [32:0] product_real,
    output reg [32:0] product_imag
);

    // STAGE CLOCKS

    // Each stage loads only in the cycle that its product needs, so the
    // registers of a stage hold their last operands at other times.
    reg enable_1;
    reg enable_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_1 <= 1'b0;
            enable_2 <= 1'b0;
        end else begin
            enable_1 <= enable;
            enable_2 <= enable_1;
        end
    end

    wire operand_clk;
    wire partial_clk;
    wire sum_clk;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (operand_clk)
    );

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (enable_1),
        .test_enable (test_mode),
        .gated_clk   (partial_clk)
    );

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (enable_2),
        .test_enable (test_mode),
        .gated_clk   (sum_clk)
    );

    // OPERAND REGISTERS

    reg signed [15:0] x_real;
    reg signed [15:0] x_imag;
    reg signed [15:0] c_real;
    reg signed [15:0] c_imag;
    reg               conjugate_1;
    reg               round_1;

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_real <= 16'sd0;
            x_imag <= 16'sd0;
            c_real <= 16'sd0;
            c_imag <= 16'sd0;
            conjugate_1 <= 1'b0;
            round_1 <= 1'b0;
        end else begin
            x_real <= x[31:16];
            x_imag <= x[15:0];
            c_real <= c[31:16];
            c_imag <= c[15:0];
            conjugate_1 <= conjugate;
            round_1 <= round;
        end
    end

    // PARTIAL PRODUCTS

    reg signed [31:0] real_real;
    reg signed [31:0] imag_imag;
    reg signed [31:0] real_imag;        // xI * cQ
    reg signed [31:0] imag_real;        // xQ * cI
    reg               conjugate_2;
    reg               round_2;

    always @(posedge partial_clk or negedge rst_n) begin
        if (!rst_n) begin
            real_real <= 32'sd0;
            imag_imag <= 32'sd0;
            real_imag <= 32'sd0;
            imag_real <= 32'sd0;
            conjugate_2 <= 1'b0;
            round_2 <= 1'b0;
        end else begin
            real_real <= x_real * c_real;
            imag_imag <= x_imag * c_imag;
            real_imag <= x_real * c_imag;
            imag_real <= x_imag * c_real;
            conjugate_2 <= conjugate_1;
            round_2 <= round_1;
        end
    end

    // SUMS

    wire [32:0] real_real_wide = {real_real[31], real_real};
    wire [32:0] imag_imag_wide = {imag_imag[31], imag_imag};
    wire [32:0] real_imag_wide = {real_imag[31], real_imag};
    wire [32:0] imag_real_wide = {imag_real[31], imag_real};

    // A subtraction adds the inverted term and a carry into bit 0. The
    // rounding constant sits at bit 14, so both fold into one addend.
    wire        subtract_real = ~conjugate_2;
    wire        subtract_imag = conjugate_2;
    wire [32:0] real_term = imag_imag_wide ^ {33{subtract_real}};
    wire [32:0] imag_term = real_imag_wide ^ {33{subtract_imag}};
    wire [32:0] real_constant = {18'd0, round_2, 13'd0, subtract_real};
    wire [32:0] imag_constant = {18'd0, round_2, 13'd0, subtract_imag};

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_real <= 33'd0;
            product_imag <= 33'd0;
        end else begin
            product_real <= real_real_wide + real_term + real_constant;
            product_imag <= imag_real_wide + imag_term + imag_constant;
        end
    end

endmodule
