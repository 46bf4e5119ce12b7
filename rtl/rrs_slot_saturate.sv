// Signed saturation to a narrower width, by testing the dropped bits.
module rrs_slot_saturate #(
  parameter int IN_W = 20,
  parameter int OUT_W = 18
) (
  input  logic signed [IN_W-1:0]  value,
  output logic signed [OUT_W-1:0] result
);

  logic overflow;

  assign overflow = value[IN_W-1:OUT_W-1] != {(IN_W - OUT_W + 1){value[IN_W-1]}};
  assign result = overflow ? {value[IN_W-1], {(OUT_W - 1){~value[IN_W-1]}}} : value[OUT_W-1:0];

endmodule
