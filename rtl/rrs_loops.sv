// Timing, carrier and gain loop filters of a resampler slot, with their lock flags.
module rrs_loops (
  input  logic               clk,
  input  logic               rst,
  input  logic               est_valid,         // the estimate register holds a carried sample
  input  logic               est_live,          // and its estimate was not forced to zero
  input  logic signed [17:0] est_i,
  input  logic signed [17:0] est_q,
  input  logic               res_valid,         // residual of that sample, one cycle later
  input  logic signed [15:0] res_i,
  input  logic signed [15:0] res_q,
  input  logic               kill,              // drop the updates in flight
  input  logic               run,               // armed, enabled and no resync running
  input  logic               rearm,             // load the re-arm values
  input  logic               freeze_timing,
  input  logic               freeze_carrier,
  input  logic               freeze_gain,
  input  logic [4:0]         kti,
  input  logic [4:0]         ktp,
  input  logic [4:0]         kci,
  input  logic [4:0]         kcp,
  input  logic [4:0]         kg,
  input  logic [15:0]        initial_gain,
  input  logic [15:0]        lock_thr,
  output logic signed [23:0] rate,
  output logic signed [23:0] corr,              // proportional timing term
  output logic               corr_valid,        // a timing update is in this cycle
  output logic signed [31:0] ifreq,
  output logic signed [31:0] pcorr,             // proportional carrier term
  output logic               pcorr_valid,       // a carrier update is in this cycle
  output logic [15:0]        gain,
  output logic               lock_timing,
  output logic               lock_carrier,
  output logic               lock_gain,
  output logic               busy
);

  // ESTIMATE AND DIFFERENCE
  // They wait one cycle in step with the residual of the same sample.
  logic signed [17:0] last_i;
  logic signed [17:0] last_q;
  logic               last_live;
  logic signed [17:0] e_i;
  logic signed [18:0] e_diff;             // eq - ei
  logic signed [18:0] e_sum;              // ei + eq
  logic signed [18:0] d_i;
  logic signed [18:0] d_q;
  logic               usable;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_i <= '0;
      last_q <= '0;
      last_live <= 1'b0;
      usable <= 1'b0;
    end else begin
      if (est_valid) begin
        last_i <= est_i;
        last_q <= est_q;
        last_live <= est_live;
      end
      usable <= est_valid && est_live && last_live && !kill;
    end
    e_i <= est_i;
    e_diff <= 19'(est_q) - 19'(est_i);
    e_sum <= 19'(est_i) + 19'(est_q);
    d_i <= 19'(est_i) - 19'(last_i);
    d_q <= 19'(est_q) - 19'(last_q);
  end

  // RESIDUAL PRE-ADD
  // The carrier and gain errors are the parts of conj(r) * e, taken with
  // three products: k1 = ei*(ri - rq), k2 = ri*(eq - ei) and
  // k3 = rq*(ei + eq) give ep = k1 + k2 and eg = k1 + k3.
  logic               valid_residual;
  logic signed [15:0] ri;
  logic signed [15:0] rq;
  logic signed [16:0] r_diff;
  logic signed [17:0] e_i_residual;
  logic signed [18:0] e_diff_residual;
  logic signed [18:0] e_sum_residual;
  logic signed [18:0] d_i_residual;
  logic signed [18:0] d_q_residual;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_residual <= 1'b0;
    end else begin
      valid_residual <= res_valid && usable && !kill;
    end
    ri <= res_i;
    rq <= res_q;
    r_diff <= 17'(res_i) - 17'(res_q);
    e_i_residual <= e_i;
    e_diff_residual <= e_diff;
    e_sum_residual <= e_sum;
    d_i_residual <= d_i;
    d_q_residual <= d_q;
  end

  // PRODUCTS IN CARRY-SAVE FORM
  logic [35:0] di_sum;
  logic [35:0] di_carry;
  logic [35:0] dq_sum;
  logic [35:0] dq_carry;
  logic [35:0] k1_sum;
  logic [35:0] k1_carry;
  logic [35:0] k2_sum;
  logic [35:0] k2_carry;
  logic [35:0] k3_sum;
  logic [35:0] k3_carry;

  rrs_slot_multiplier #(.A_W(19), .B_W(16), .OUT_W(36)) u_ri_di (
    .a     (d_i_residual),
    .b     (ri),
    .sum   (di_sum),
    .carry (di_carry)
  );

  rrs_slot_multiplier #(.A_W(19), .B_W(16), .OUT_W(36)) u_rq_dq (
    .a     (d_q_residual),
    .b     (rq),
    .sum   (dq_sum),
    .carry (dq_carry)
  );

  rrs_slot_multiplier #(.A_W(18), .B_W(17), .OUT_W(36)) u_k1 (
    .a     (e_i_residual),
    .b     (r_diff),
    .sum   (k1_sum),
    .carry (k1_carry)
  );

  rrs_slot_multiplier #(.A_W(19), .B_W(16), .OUT_W(36)) u_k2 (
    .a     (e_diff_residual),
    .b     (ri),
    .sum   (k2_sum),
    .carry (k2_carry)
  );

  rrs_slot_multiplier #(.A_W(19), .B_W(16), .OUT_W(36)) u_k3 (
    .a     (e_sum_residual),
    .b     (rq),
    .sum   (k3_sum),
    .carry (k3_carry)
  );

  logic        valid_product;
  logic [35:0] di_sum_q;
  logic [35:0] di_carry_q;
  logic [35:0] dq_sum_q;
  logic [35:0] dq_carry_q;
  logic [35:0] k1_sum_q;
  logic [35:0] k1_carry_q;
  logic [35:0] k2_sum_q;
  logic [35:0] k2_carry_q;
  logic [35:0] k3_sum_q;
  logic [35:0] k3_carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= valid_residual && !kill;
    end
    di_sum_q <= di_sum;
    di_carry_q <= di_carry;
    dq_sum_q <= dq_sum;
    dq_carry_q <= dq_carry;
    k1_sum_q <= k1_sum;
    k1_carry_q <= k1_carry;
    k2_sum_q <= k2_sum;
    k2_carry_q <= k2_carry;
    k3_sum_q <= k3_sum;
    k3_carry_q <= k3_carry;
  end

  // ERRORS
  logic [35:0]        et_total;
  logic [35:0]        ep_total;
  logic [35:0]        eg_total;

  rrs_slot_sum #(.WIDTH(36), .TERMS(4)) u_et (
    .terms ({di_sum_q, di_carry_q, dq_sum_q, dq_carry_q}),
    .total (et_total)
  );

  rrs_slot_sum #(.WIDTH(36), .TERMS(4)) u_ep (
    .terms ({k1_sum_q, k1_carry_q, k2_sum_q, k2_carry_q}),
    .total (ep_total)
  );

  rrs_slot_sum #(.WIDTH(36), .TERMS(4)) u_eg (
    .terms ({k1_sum_q, k1_carry_q, k3_sum_q, k3_carry_q}),
    .total (eg_total)
  );

  logic               valid_error;
  logic signed [35:0] et;
  logic signed [34:0] ep;
  logic signed [34:0] eg;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_error <= 1'b0;
    end else begin
      valid_error <= valid_product && !kill;
    end
    et <= et_total;
    ep <= ep_total[34:0];
    eg <= eg_total[34:0];
  end

  // SHIFTS
  // The integrator terms are clipped to one bit above their register, which
  // saturates the sum exactly as the full-width term would.
  logic signed [35:0] rate_shift;
  logic signed [35:0] corr_shift;
  logic signed [34:0] ifreq_shift;
  logic signed [34:0] pcorr_shift;
  logic signed [34:0] gain_shift;
  logic [35:0]        et_magnitude;
  logic [34:0]        ep_magnitude;
  logic [34:0]        eg_magnitude;

  assign rate_shift = et >>> kti;
  assign corr_shift = et >>> ktp;
  assign ifreq_shift = ep >>> kci;
  assign pcorr_shift = ep >>> kcp;
  assign gain_shift = eg >>> kg;
  assign et_magnitude = et[35] ? 36'(-et) : 36'(et);
  assign ep_magnitude = ep[34] ? 35'(-ep) : 35'(ep);
  assign eg_magnitude = eg[34] ? 35'(-eg) : 35'(eg);

  logic signed [24:0] rate_clipped;
  logic signed [23:0] corr_clipped;
  logic signed [32:0] ifreq_clipped;
  logic signed [31:0] pcorr_clipped;
  logic signed [16:0] gain_clipped;

  rrs_slot_saturate #(.IN_W(36), .OUT_W(25)) u_rate_clip (
    .value  (rate_shift),
    .result (rate_clipped)
  );

  rrs_slot_saturate #(.IN_W(36), .OUT_W(24)) u_corr_clip (
    .value  (corr_shift),
    .result (corr_clipped)
  );

  rrs_slot_saturate #(.IN_W(35), .OUT_W(33)) u_ifreq_clip (
    .value  (ifreq_shift),
    .result (ifreq_clipped)
  );

  rrs_slot_saturate #(.IN_W(35), .OUT_W(32)) u_pcorr_clip (
    .value  (pcorr_shift),
    .result (pcorr_clipped)
  );

  rrs_slot_saturate #(.IN_W(35), .OUT_W(17)) u_gain_clip (
    .value  (gain_shift),
    .result (gain_clipped)
  );

  logic               valid_term;
  logic signed [24:0] rate_term;
  logic signed [23:0] corr_term;
  logic signed [32:0] ifreq_term;
  logic signed [31:0] pcorr_term;
  logic signed [16:0] gain_term;
  logic [15:0]        timing_level;
  logic [15:0]        carrier_level;
  logic [15:0]        gain_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_term <= 1'b0;
    end else begin
      valid_term <= valid_error && !kill;
    end
    rate_term <= rate_clipped;
    corr_term <= corr_clipped;
    ifreq_term <= ifreq_clipped;
    pcorr_term <= pcorr_clipped;
    gain_term <= gain_clipped;
    timing_level <= et_magnitude[35:32] != 4'd0 ? 16'hFFFF : et_magnitude[31:16];
    carrier_level <= ep_magnitude[34:32] != 3'd0 ? 16'hFFFF : ep_magnitude[31:16];
    gain_level <= eg_magnitude[34:32] != 3'd0 ? 16'hFFFF : eg_magnitude[31:16];
  end

  // UPDATES
  logic               update;
  logic               update_timing;
  logic               update_carrier;
  logic               update_gain;
  logic signed [25:0] rate_sum;
  logic signed [33:0] ifreq_sum;
  logic signed [17:0] gain_sum;

  assign update = valid_term && run;
  assign update_timing = update && !freeze_timing;
  assign update_carrier = update && !freeze_carrier;
  assign update_gain = update && !freeze_gain;
  assign rate_sum = 26'(rate) + 26'(rate_term);
  assign ifreq_sum = 34'(ifreq) + 34'(ifreq_term);
  assign gain_sum = 18'($signed({1'b0, gain})) + 18'(gain_term);

  // The proportional terms leave in the update's cycle, and the position and
  // phase step registers take them at the same edge as the integrators.
  assign corr = corr_term;
  assign corr_valid = update_timing;
  assign pcorr = pcorr_term;
  assign pcorr_valid = update_carrier;

  logic signed [23:0] rate_next;
  logic signed [31:0] ifreq_next;

  rrs_slot_saturate #(.IN_W(26), .OUT_W(24)) u_rate_saturate (
    .value  (rate_sum),
    .result (rate_next)
  );

  rrs_slot_saturate #(.IN_W(34), .OUT_W(32)) u_ifreq_saturate (
    .value  (ifreq_sum),
    .result (ifreq_next)
  );

  always_ff @(posedge clk) begin
    if (rst || rearm) begin
      rate <= '0;
    end else if (update_timing) begin
      rate <= rate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rearm) begin
      ifreq <= '0;
    end else if (update_carrier) begin
      ifreq <= ifreq_next;
    end
  end

  // The gain is unsigned: below zero it stops at 0, above 16 bits at all ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      gain <= 16'd16384;
    end else if (rearm) begin
      gain <= initial_gain;
    end else if (update_gain) begin
      if (gain_sum[17]) begin
        gain <= 16'd0;
      end else if (gain_sum[16]) begin
        gain <= 16'hFFFF;
      end else begin
        gain <= gain_sum[15:0];
      end
    end
  end

  // LOCK AVERAGES
  logic [15:0]        timing_average;
  logic [15:0]        carrier_average;
  logic [15:0]        gain_average;
  logic signed [16:0] timing_step;
  logic signed [16:0] carrier_step;
  logic signed [16:0] gain_step;

  assign timing_step = ($signed({1'b0, timing_level}) - $signed({1'b0, timing_average})) >>> 4;
  assign carrier_step = ($signed({1'b0, carrier_level}) - $signed({1'b0, carrier_average})) >>> 4;
  assign gain_step = ($signed({1'b0, gain_level}) - $signed({1'b0, gain_average})) >>> 4;

  always_ff @(posedge clk) begin
    if (rst || rearm) begin
      timing_average <= 16'hFFFF;
      carrier_average <= 16'hFFFF;
      gain_average <= 16'hFFFF;
    end else begin
      if (update_timing) begin
        timing_average <= timing_average + 16'(timing_step);
      end
      if (update_carrier) begin
        carrier_average <= carrier_average + 16'(carrier_step);
      end
      if (update_gain) begin
        gain_average <= gain_average + 16'(gain_step);
      end
    end
  end

  assign lock_timing = !freeze_timing && timing_average < lock_thr;
  assign lock_carrier = !freeze_carrier && carrier_average < lock_thr;
  assign lock_gain = !freeze_gain && gain_average < lock_thr;

  assign busy = usable || valid_residual || valid_product || valid_error || valid_term;

endmodule
