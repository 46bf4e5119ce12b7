module rrs_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  // The ICG keeps the wrapper's instance name.
  `ICG_CELL _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
