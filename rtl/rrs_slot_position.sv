// Position accumulator of a resampler slot, in transmit sample time.
module rrs_slot_position (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_valid,    // a carried sample uses the position this cycle
  input  logic        load,            // re-arm: the next sample takes the load position
  input  logic [31:0] load_n,
  input  logic [23:0] load_f,
  input  logic [23:0] rate,
  input  logic [23:0] corr,
  input  logic        corr_valid,      // corr goes into this cycle's step
  input  logic        resync_start,    // gap and rate are taken for the correction
  input  logic        resync_apply,    // the correction goes into this cycle's step
  input  logic [15:0] resync_gap,
  output logic [31:0] pos_n,
  output logic [23:0] pos_f
);

  // RESYNC CORRECTION
  // gap * (2^24 + rate), two multiplier bits per cycle. The product is
  // complete 8 cycles after the start and then holds.
  logic [24:0] sample_step;
  logic [40:0] resync_multiplicand;
  logic [15:0] resync_multiplier;
  logic [40:0] resync_amount;

  assign sample_step = {~rate[23], rate};

  always_ff @(posedge clk) begin
    if (resync_start) begin
      resync_multiplicand <= 41'(sample_step);
      resync_multiplier <= resync_gap;
      resync_amount <= '0;
    end else begin
      resync_multiplicand <= resync_multiplicand << 2;
      resync_multiplier <= resync_multiplier >> 2;
      resync_amount <= resync_amount
                     + (resync_multiplier[0] ? resync_multiplicand : 41'd0)
                     + (resync_multiplier[1] ? resync_multiplicand << 1 : 41'd0);
    end
  end

  // STEP PRECOMPUTE
  // The step with and without a sample is ready a cycle ahead, so the
  // accumulator below is a single add behind a select. The strobes that add
  // a correction come late, so they pick between finished sums.
  logic [55:0] extra;
  logic [55:0] extra_sum;
  logic        extra_valid;
  logic [55:0] step_sample;
  logic [55:0] step_idle;

  assign extra = resync_apply ? 56'(resync_amount) : {{32{corr[23]}}, corr};
  assign extra_sum = 56'(sample_step) + extra;
  assign extra_valid = resync_apply || corr_valid;

  always_ff @(posedge clk) begin
    if (rst || load) begin
      step_sample <= 56'd1 << 24;
      step_idle <= '0;
    end else begin
      step_sample <= extra_valid ? extra_sum : 56'(sample_step);
      step_idle <= extra_valid ? extra : 56'd0;
    end
  end

  // ACCUMULATOR
  logic [55:0] position;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (load) begin
      position <= {load_n, load_f};
    end else begin
      position <= position + (sample_valid ? step_sample : step_idle);
    end
  end

  assign pos_n = position[55:24];
  assign pos_f = position[23:0];

endmodule
