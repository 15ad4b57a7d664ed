// Clock gate kept as a black box, so its enable can be moved onto the flops it gates.
(* blackbox *)
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
endmodule
