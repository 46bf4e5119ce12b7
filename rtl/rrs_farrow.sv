// Parabolic Farrow interpolator (alpha = 1/2) for one rail.
module rrs_farrow (
  input  logic               clk,
  input  logic [3:0][15:0]   window,     // x0 to x3 at the window stage
  input  logic [7:0]         mu,
  output logic signed [17:0] y           // four cycles after the window register
);

  // WINDOW REGISTER
  logic signed [15:0] x0;
  logic signed [15:0] x1;
  logic signed [15:0] x2;
  logic signed [15:0] x3;
  logic signed [17:0] s2;
  logic signed [18:0] s1;
  logic signed [17:0] s2_window;
  logic signed [18:0] s1_window;
  logic signed [15:0] x1_window;
  logic [7:0]         mu_window;

  assign x0 = window[0];
  assign x1 = window[1];
  assign x2 = window[2];
  assign x3 = window[3];
  // A subtracted sample enters inverted, and the ones that complete the
  // negations are added as a constant.
  rrs_slot_sum #(.WIDTH(18), .TERMS(5)) u_s2 (
    .terms ({18'(x0), 18'(x3), ~18'(x1), ~18'(x2), 18'd2}),
    .total (s2)
  );

  rrs_slot_sum #(.WIDTH(19), .TERMS(6)) u_s1 (
    .terms ({19'(x2) << 1, 19'(x2), ~19'(x0), ~19'(x1), ~19'(x3), 19'd3}),
    .total (s1)
  );

  always_ff @(posedge clk) begin
    s2_window <= s2;
    s1_window <= s1;
    x1_window <= x1;
    mu_window <= mu;
  end

  // SQUARE TERM
  // t1 = s1 + ((s2 * mu) >>> 8) is taken as (s1 * 256 + s2 * mu) >>> 8,
  // which is the same number and needs one add.
  logic [27:0]        square_sum;
  logic [27:0]        square_carry;
  logic [27:0]        square_sum_q;
  logic [27:0]        square_carry_q;
  logic signed [18:0] s1_square;
  logic signed [15:0] x1_square;
  logic [7:0]         mu_square;

  rrs_slot_multiplier #(.A_W(18), .B_W(9), .OUT_W(28)) u_square (
    .a     (s2_window),
    .b     ($signed({1'b0, mu_window})),
    .sum   (square_sum),
    .carry (square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
    s1_square <= s1_window;
    x1_square <= x1_window;
    mu_square <= mu_window;
  end

  // LINEAR SUM
  logic [27:0]        t1_scaled;
  logic signed [19:0] t1;
  logic signed [15:0] x1_sum;
  logic [7:0]         mu_sum;

  rrs_slot_sum #(.WIDTH(28), .TERMS(3)) u_linear_sum (
    .terms ({{s1_square[18], s1_square, 8'd0}, square_sum_q, square_carry_q}),
    .total (t1_scaled)
  );

  always_ff @(posedge clk) begin
    t1 <= t1_scaled[27:8];
    x1_sum <= x1_square;
    mu_sum <= mu_square;
  end

  // LINEAR TERM
  logic [28:0]        linear_sum;
  logic [28:0]        linear_carry;
  logic [28:0]        linear_sum_q;
  logic [28:0]        linear_carry_q;
  logic signed [15:0] x1_linear;

  rrs_slot_multiplier #(.A_W(20), .B_W(9), .OUT_W(29)) u_linear (
    .a     (t1),
    .b     ($signed({1'b0, mu_sum})),
    .sum   (linear_sum),
    .carry (linear_carry)
  );

  always_ff @(posedge clk) begin
    linear_sum_q <= linear_sum;
    linear_carry_q <= linear_carry;
    x1_linear <= x1_sum;
  end

  // OUTPUT
  // x1 + ((t1 * mu) >>> 9) is taken as (x1 * 512 + t1 * mu) >>> 9.
  logic [28:0]        y_scaled;
  logic signed [19:0] y_wide;
  logic signed [17:0] y_saturated;

  rrs_slot_sum #(.WIDTH(29), .TERMS(3)) u_output_sum (
    .terms ({{{4{x1_linear[15]}}, x1_linear, 9'd0}, linear_sum_q, linear_carry_q}),
    .total (y_scaled)
  );
  assign y_wide = y_scaled[28:9];

  rrs_slot_saturate #(.IN_W(20), .OUT_W(18)) u_saturate (
    .value  (y_wide),
    .result (y_saturated)
  );

  always_ff @(posedge clk) begin
    y <= y_saturated;
  end

endmodule
