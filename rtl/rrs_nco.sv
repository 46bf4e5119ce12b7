// Phase accumulator and cosine/sine table of a resampler slot.
module rrs_nco (
  input  logic               clk,
  input  logic               rst,
  input  logic               sample_valid,    // a carried sample is at the phase stage
  input  logic               sample_first,    // it is the re-arm sample, which takes phase 0
  input  logic [31:0]        freq,
  input  logic [31:0]        ifreq,
  input  logic [31:0]        pcorr,
  input  logic               pcorr_valid,     // pcorr goes into this cycle's step
  input  logic               resync_start,    // gap and frequency are taken for the correction
  input  logic               resync_apply,    // the correction goes into this cycle's step
  input  logic [15:0]        resync_gap,
  output logic signed [15:0] cosine,          // three cycles after the phase stage
  output logic signed [15:0] sine
);

  import rrs_nco_table_pkg::*;

  // FREQUENCY
  logic [31:0] frequency;

  always_ff @(posedge clk) begin
    frequency <= freq + ifreq;
  end

  // RESYNC CORRECTION
  // gap * (freq + ifreq) modulo 2^32, two multiplier bits per cycle.
  logic [31:0] resync_multiplicand;
  logic [15:0] resync_multiplier;
  logic [31:0] resync_amount;

  always_ff @(posedge clk) begin
    if (resync_start) begin
      resync_multiplicand <= frequency;
      resync_multiplier <= resync_gap;
      resync_amount <= '0;
    end else begin
      resync_multiplicand <= resync_multiplicand << 2;
      resync_multiplier <= resync_multiplier >> 2;
      resync_amount <= resync_amount
                     + (resync_multiplier[0] ? resync_multiplicand : 32'd0)
                     + (resync_multiplier[1] ? resync_multiplicand << 1 : 32'd0);
    end
  end

  // STEP PRECOMPUTE
  logic [31:0] extra;
  logic [31:0] extra_sum;
  logic        extra_valid;
  logic [31:0] step_sample;
  logic [31:0] step_idle;

  assign extra = resync_apply ? resync_amount : pcorr;
  assign extra_sum = frequency + extra;
  assign extra_valid = resync_apply || pcorr_valid;

  always_ff @(posedge clk) begin
    step_sample <= extra_valid ? extra_sum : frequency;
    step_idle <= extra_valid ? extra : 32'd0;
  end

  // ACCUMULATOR
  logic [31:0] theta;
  logic [31:0] theta_used;

  assign theta_used = sample_first ? 32'd0 : theta;

  always_ff @(posedge clk) begin
    if (rst) begin
      theta <= '0;
    end else begin
      theta <= theta_used + (sample_valid ? step_sample : step_idle);
    end
  end

  // TABLE INDEX
  logic [1:0] quadrant;
  logic [7:0] offset;

  always_ff @(posedge clk) begin
    quadrant <= theta_used[31:30];
    offset <= theta_used[29:22];
  end

  // TABLE
  logic [1:0]  quadrant_table;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;

  always_ff @(posedge clk) begin
    quadrant_table <= quadrant;
    cosine_magnitude <= QUARTER_COSINE[{1'b0, offset}];
    sine_magnitude <= QUARTER_COSINE[9'd256 - {1'b0, offset}];
  end

  // QUADRANT FOLD
  logic signed [15:0] cosine_positive;
  logic signed [15:0] sine_positive;

  assign cosine_positive = {1'b0, cosine_magnitude};
  assign sine_positive = {1'b0, sine_magnitude};

  always_ff @(posedge clk) begin
    case (quadrant_table)
      2'd0: begin
        cosine <= cosine_positive;
        sine <= sine_positive;
      end
      2'd1: begin
        cosine <= -sine_positive;
        sine <= cosine_positive;
      end
      2'd2: begin
        cosine <= -cosine_positive;
        sine <= -sine_positive;
      end
      default: begin
        cosine <= sine_positive;
        sine <= -cosine_positive;
      end
    endcase
  end

endmodule
