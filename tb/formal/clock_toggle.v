// Clock of a multiclock check that toggles in every step, read by the Yosys front end for $global_clock.
module clock_toggle (
  input clk
);

  reg clk_past = 1'b0;

  always @($global_clock) clk_past <= clk;

  always @* assume (clk != clk_past);

endmodule
