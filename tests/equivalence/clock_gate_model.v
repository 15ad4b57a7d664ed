// Latch and AND model of the clock gate for formal runs.
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    reg open;

    always @*
        if (!clk)
            open = enable | test_enable;

    assign gated_clk = clk & open;

endmodule
