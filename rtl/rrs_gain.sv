// Coupling gain of a resampler slot, with the estimate forced to zero when not live.
module rrs_gain (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [17:0] z_i,
  input  logic signed [17:0] z_q,
  input  logic [15:0]        gain,        // 14 fraction bits
  input  logic               live,        // the sample in the second stage may leave
  output logic signed [17:0] est_i,       // two cycles after z
  output logic signed [17:0] est_q
);

  // PRODUCTS IN CARRY-SAVE FORM
  logic signed [16:0] gain_signed;
  logic [34:0]        i_sum;
  logic [34:0]        i_carry;
  logic [34:0]        q_sum;
  logic [34:0]        q_carry;
  logic [34:0]        i_sum_q;
  logic [34:0]        i_carry_q;
  logic [34:0]        q_sum_q;
  logic [34:0]        q_carry_q;

  assign gain_signed = {1'b0, gain};

  rrs_slot_multiplier #(.A_W(18), .B_W(17), .OUT_W(35)) u_i (
    .a     (z_i),
    .b     (gain_signed),
    .sum   (i_sum),
    .carry (i_carry)
  );

  rrs_slot_multiplier #(.A_W(18), .B_W(17), .OUT_W(35)) u_q (
    .a     (z_q),
    .b     (gain_signed),
    .sum   (q_sum),
    .carry (q_carry)
  );

  always_ff @(posedge clk) begin
    i_sum_q <= i_sum;
    i_carry_q <= i_carry;
    q_sum_q <= q_sum;
    q_carry_q <= q_carry;
  end

  // SUM, SCALE AND SATURATE
  logic [34:0]        product_i;
  logic [34:0]        product_q;
  logic signed [17:0] saturated_i;
  logic signed [17:0] saturated_q;

  assign product_i = i_sum_q + i_carry_q;
  assign product_q = q_sum_q + q_carry_q;

  rrs_slot_saturate #(.IN_W(21), .OUT_W(18)) u_saturate_i (
    .value  (product_i[34:14]),
    .result (saturated_i)
  );

  rrs_slot_saturate #(.IN_W(21), .OUT_W(18)) u_saturate_q (
    .value  (product_q[34:14]),
    .result (saturated_q)
  );

  always_ff @(posedge clk) begin
    if (rst || !live) begin
      est_i <= '0;
      est_q <= '0;
    end else begin
      est_i <= saturated_i;
      est_q <= saturated_q;
    end
  end

endmodule
