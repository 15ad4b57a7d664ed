// Two formal steps a clock cycle. Inputs and the reset change only in the
// low phase, as they would after a rising edge, and the run starts in reset.
reg started = 1'b0;
reg settled = 1'b0;

always @($global_clock) begin
    started <= 1'b1;
    if (!started)
        assume (!rst_n && !clk);
    else
        assume (clk == !$past(clk));
    if (started && !$fell(clk))
        assume ($stable(inputs));
end

always @(posedge clk)
    settled <= rst_n;
