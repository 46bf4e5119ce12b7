// Complex derotator z = y * exp(-j*theta) with the NCO's cosine and sine.
module rrs_derotator (
  input  logic               clk,
  input  logic signed [17:0] y_i,
  input  logic signed [17:0] y_q,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic signed [17:0] z_i,        // four cycles after the inputs
  output logic signed [17:0] z_q
);

  // PRE-ADDS
  // Three products replace four: with k1 = C*(yi + yq), k2 = yi*(-S - C) and
  // k3 = yq*(S - C), yi*C + yq*S = k1 + k3 and yq*C - yi*S = k1 + k2.
  logic signed [18:0] y_sum;
  logic signed [16:0] cosine_sine_neg;
  logic signed [16:0] sine_cosine_diff;
  logic signed [15:0] cosine_pre;
  logic signed [17:0] y_i_pre;
  logic signed [17:0] y_q_pre;

  always_ff @(posedge clk) begin
    y_sum <= 19'(y_i) + 19'(y_q);
    cosine_sine_neg <= -17'(sine) - 17'(cosine);
    sine_cosine_diff <= 17'(sine) - 17'(cosine);
    cosine_pre <= cosine;
    y_i_pre <= y_i;
    y_q_pre <= y_q;
  end

  // PRODUCTS IN CARRY-SAVE FORM
  logic [35:0] k1_sum;
  logic [35:0] k1_carry;
  logic [35:0] k2_sum;
  logic [35:0] k2_carry;
  logic [35:0] k3_sum;
  logic [35:0] k3_carry;

  rrs_slot_multiplier #(.A_W(19), .B_W(16), .OUT_W(36)) u_k1 (
    .a     (y_sum),
    .b     (cosine_pre),
    .sum   (k1_sum),
    .carry (k1_carry)
  );

  rrs_slot_multiplier #(.A_W(18), .B_W(17), .OUT_W(36)) u_k2 (
    .a     (y_i_pre),
    .b     (cosine_sine_neg),
    .sum   (k2_sum),
    .carry (k2_carry)
  );

  rrs_slot_multiplier #(.A_W(18), .B_W(17), .OUT_W(36)) u_k3 (
    .a     (y_q_pre),
    .b     (sine_cosine_diff),
    .sum   (k3_sum),
    .carry (k3_carry)
  );

  logic [35:0] k1_sum_q;
  logic [35:0] k1_carry_q;
  logic [35:0] k2_sum_q;
  logic [35:0] k2_carry_q;
  logic [35:0] k3_sum_q;
  logic [35:0] k3_carry_q;

  always_ff @(posedge clk) begin
    k1_sum_q <= k1_sum;
    k1_carry_q <= k1_carry;
    k2_sum_q <= k2_sum;
    k2_carry_q <= k2_carry;
    k3_sum_q <= k3_sum;
    k3_carry_q <= k3_carry;
  end

  // SUMS
  logic [35:0]        total_i;
  logic [35:0]        total_q;
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;

  rrs_slot_sum #(.WIDTH(36), .TERMS(4)) u_sum_i (
    .terms ({k1_sum_q, k1_carry_q, k3_sum_q, k3_carry_q}),
    .total (total_i)
  );

  rrs_slot_sum #(.WIDTH(36), .TERMS(4)) u_sum_q (
    .terms ({k1_sum_q, k1_carry_q, k2_sum_q, k2_carry_q}),
    .total (total_q)
  );

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // SCALE AND SATURATE
  logic signed [17:0] saturated_i;
  logic signed [17:0] saturated_q;

  rrs_slot_saturate #(.IN_W(21), .OUT_W(18)) u_saturate_i (
    .value  (sum_i[35:15]),
    .result (saturated_i)
  );

  rrs_slot_saturate #(.IN_W(21), .OUT_W(18)) u_saturate_q (
    .value  (sum_q[35:15]),
    .result (saturated_q)
  );

  always_ff @(posedge clk) begin
    z_i <= saturated_i;
    z_q <= saturated_q;
  end

endmodule
