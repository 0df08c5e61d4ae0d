// Two-flop synchronizer that turns a raw active-low reset into a synchronous active-high one.
module qce_rst_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // The raw reset is sampled like data, so assertion and release both take two edges.
  always_ff @(posedge clk) begin
    stage1 <= ~raw_rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
