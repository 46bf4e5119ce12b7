// Resampler slot: rebuilds one transmitter's leak into the receive stream.
module rrs_slot (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_valid,
  input  logic        rx_fill,
  input  logic        rx_start,
  input  logic [31:0] rx_stamp,
  input  logic        rx_link_reset,
  output logic [6:0]  ring_raddr,
  output logic        ring_ren,
  input  logic [63:0] ring_rdata,
  input  logic        ring_rvalid,
  input  logic [31:0] ring_wtime,
  input  logic [31:0] ring_stime,
  input  logic        ring_epoch,
  input  logic        cfg_enable,
  input  logic        cfg_freeze_timing,
  input  logic        cfg_freeze_carrier,
  input  logic        cfg_freeze_gain,
  input  logic [7:0]  cfg_delay,
  input  logic [23:0] cfg_frac,
  input  logic [4:0]  cfg_kti,
  input  logic [4:0]  cfg_ktp,
  input  logic [4:0]  cfg_kci,
  input  logic [4:0]  cfg_kcp,
  input  logic [4:0]  cfg_kg,
  input  logic [15:0] cfg_gain,
  input  logic [31:0] cfg_freq,
  input  logic [15:0] cfg_lock_thr,
  input  logic        cfg_rearm,
  input  logic        cfg_apply,
  output logic [17:0] est_i,
  output logic [17:0] est_q,
  input  logic        res_valid,
  input  logic [15:0] res_i,
  input  logic [15:0] res_q,
  output logic [7:0]  sts_flags,
  output logic [31:0] sts_rearm_pos,
  output logic [31:0] sts_rearm_rxtime,
  output logic [31:0] sts_rate,
  output logic [31:0] sts_ifreq,
  output logic [31:0] sts_pos,
  output logic [15:0] sts_gain,
  output logic        busy
);

  import rrs_pkg::*;

  // Pipeline stages are counted from the receive sample at the slot input
  // (stage 0). The position is used at stage 1, the window is selected at
  // stage 8, the phase is used at stage 10 and the estimate leaves at stage 19.
  localparam int WINDOW_STAGE = 8;
  localparam int PHASE_STAGE = 10;
  localparam int GAIN_STAGE = SLOT_LATENCY - 1;
  localparam int RESYNC_POSITION_COUNT = 9;   // the serial products take 8 cycles
  localparam int RESYNC_LIVE_COUNT = RESYNC_POSITION_COUNT + 2;
  localparam int RESYNC_PHASE_COUNT = RESYNC_POSITION_COUNT + PHASE_STAGE - 1;

  // RING TIMES
  // The times cross from the top into a register, and the sums that the
  // window check and the re-arm need are formed in a second one.
  logic [31:0] wtime_in;
  logic [31:0] stime_in;
  logic [31:0] wtime_seen;
  logic [31:0] wtime_less_one;
  logic [31:0] wtime_plus_two;
  logic [31:0] stime_inverted;
  logic [31:0] rearm_n;

  always_ff @(posedge clk) begin
    wtime_in <= ring_wtime;
    stime_in <= ring_stime;
    wtime_seen <= wtime_in;
    wtime_less_one <= wtime_in - 32'd1;
    wtime_plus_two <= wtime_in + 32'd2;
    stime_inverted <= ~stime_in;
    rearm_n <= wtime_in - 32'(cfg_delay);
  end

  // RE-ARM REQUESTS
  logic        epoch_seen;
  logic        link_reset_seen;
  logic        epoch_change;
  logic        long_stop;
  logic        request;
  logic        kill;
  logic        pending;
  logic        armed;
  logic        complete;
  logic [1:0]  request_hold;
  logic        snapshot;
  logic [31:0] wtime_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_seen <= ring_epoch;
      link_reset_seen <= 1'b0;
    end else begin
      epoch_seen <= ring_epoch;
      link_reset_seen <= rx_link_reset;
    end
  end

  assign epoch_change = ring_epoch != epoch_seen;
  assign request = cfg_rearm || epoch_change || (link_reset_seen && !rx_link_reset) || long_stop;
  assign kill = request || !cfg_enable;
  assign complete = pending && !snapshot && cfg_enable && rx_valid && wtime_seen != wtime_request;

  // After a map change the crossbar still hands the ring one sample of the
  // old stream, which wtime_seen shows three cycles after the epoch
  // arrives, so after an epoch change the request's wtime follows
  // wtime_seen for three more cycles and the re-arm can't complete before.
  // Other requests keep the snapshot of their own cycle, which leaves the
  // correction path as it was.
  assign snapshot = request || request_hold != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      armed <= 1'b0;
      request_hold <= '0;
    end else begin
      pending <= request || (pending && !complete && cfg_enable);
      armed <= !kill && (armed || complete);
      request_hold <= epoch_change ? 2'd3 : request_hold - 2'(request_hold != 2'd0);
    end
    if (snapshot) begin
      wtime_request <= wtime_seen;
    end
  end

  // RECEIVE TIME AND STOP LENGTH
  logic [31:0] rxtime;
  logic [31:0] rxtime_next;
  logic [31:0] start_time;
  logic        stop;
  logic [15:0] gap;
  logic [31:0] gap_next;
  logic        gap_long;
  logic [4:0]  resync_count;
  logic        resync_start;
  logic        resync_idle;

  assign start_time = {rx_stamp[30:0], 1'b0};
  assign rxtime = rx_start ? start_time : rxtime_next;
  assign gap_next = start_time - rxtime_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      rxtime_next <= '0;
      stop <= 1'b0;
    end else begin
      if (rx_valid) begin
        rxtime_next <= rxtime + 32'd1;
      end
      stop <= rx_valid && rx_start && armed && !kill && resync_idle;
    end
    if (rx_valid && rx_start) begin
      gap <= gap_next[15:0];
      gap_long <= gap_next[31:EXTRAPOLATION_LIMIT_LOG2] != '0;
    end
  end

  assign resync_start = stop && !gap_long;
  assign long_stop = stop && gap_long;
  assign resync_idle = resync_count == 5'd0;

  // RESYNC
  // The position correction goes into the step nine cycles after the start
  // sample's position stage, once the serial product is complete, and the
  // phase correction when the first corrected sample reaches the phase stage.
  // Samples in between carry a zero estimate.
  logic resync_position_apply;
  logic resync_phase_apply;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      resync_count <= '0;
    end else if (resync_start) begin
      resync_count <= 5'd1;
    end else if (resync_count == 5'(RESYNC_PHASE_COUNT)) begin
      resync_count <= '0;
    end else if (!resync_idle) begin
      resync_count <= resync_count + 5'd1;
    end
  end

  // The apply pulses come from flops, as they select the operand of a wide add.
  always_ff @(posedge clk) begin
    if (rst) begin
      resync_position_apply <= 1'b0;
      resync_phase_apply <= 1'b0;
    end else begin
      resync_position_apply <= !kill && resync_count == 5'(RESYNC_POSITION_COUNT - 1);
      resync_phase_apply <= !kill && resync_count == 5'(RESYNC_PHASE_COUNT - 1);
    end
  end

  // REARM RECORD
  logic [31:0] rearm_pos;
  logic [31:0] rearm_rxtime;

  always_ff @(posedge clk) begin
    if (rst) begin
      rearm_pos <= '0;
      rearm_rxtime <= '0;
    end else if (complete) begin
      rearm_pos <= rearm_n;
      rearm_rxtime <= rxtime;
    end
  end

  // POSITION
  logic        valid [1:SLOT_LATENCY];
  logic        live [2:SLOT_LATENCY];
  logic        first [1:PHASE_STAGE];
  logic signed [23:0] rate;
  logic signed [23:0] corr;
  logic               corr_valid;
  logic [31:0] pos_n;
  logic [23:0] pos_f;

  rrs_slot_position u_position (
    .clk           (clk),
    .rst           (rst),
    .sample_valid  (valid[1]),
    .load          (complete),
    .load_n        (rearm_n),
    .load_f        (cfg_frac),
    .rate          (rate),
    .corr          (corr),
    .corr_valid    (corr_valid),
    .resync_start  (resync_start),
    .resync_apply  (resync_position_apply),
    .resync_gap    (gap),
    .pos_n         (pos_n),
    .pos_f         (pos_f)
  );

  // WINDOW CHECK
  logic [31:0] after_start;
  logic [31:0] written_margin;
  logic [31:0] oldest_age;
  logic        stime_ok;
  logic        newest_ok;
  logic        oldest_ok;
  logic        window_ok;
  logic        position_current;
  logic        context_ok;
  logic        live_position;

  assign after_start = pos_n + stime_inverted;
  assign written_margin = wtime_less_one + ~pos_n;
  assign oldest_age = wtime_plus_two + ~pos_n;
  assign stime_ok = !after_start[31];
  assign newest_ok = !written_margin[31];
  assign oldest_ok = $signed(oldest_age) <= $signed(32'(WINDOW_AGE_MAX));
  assign window_ok = stime_ok && newest_ok && oldest_ok;
  assign position_current = (resync_idle || resync_count >= 5'(RESYNC_LIVE_COUNT)) && !stop;
  assign context_ok = cfg_enable && armed && position_current && !kill;
  assign live_position = valid[1] && context_ok && window_ok;

  // SLIP AND STATUS FLAGS
  logic slip;
  logic calib_req;
  logic window_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      slip <= 1'b0;
      calib_req <= 1'b0;
      window_flag <= 1'b0;
    end else begin
      if (complete) begin
        slip <= 1'b0;
      end else if (valid[1] && context_ok && !(newest_ok && oldest_ok)) begin
        slip <= 1'b1;
      end
      calib_req <= long_stop || (calib_req && !cfg_apply);
      // The start sample of a stop and the resync that follows still use the
      // old position, so they leave the flag as it was.
      if (!cfg_enable || !armed) begin
        window_flag <= 1'b0;
      end else if (valid[1] && position_current) begin
        window_flag <= window_ok;
      end
    end
  end

  // FLAG PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= SLOT_LATENCY; s++) begin
        valid[s] <= 1'b0;
      end
      for (int s = 2; s <= SLOT_LATENCY; s++) begin
        live[s] <= 1'b0;
      end
      for (int s = 1; s <= PHASE_STAGE; s++) begin
        first[s] <= 1'b0;
      end
    end else begin
      valid[1] <= rx_valid;
      first[1] <= complete;
      for (int s = 2; s <= SLOT_LATENCY; s++) begin
        valid[s] <= valid[s - 1];
      end
      live[2] <= live_position;
      for (int s = 3; s <= SLOT_LATENCY; s++) begin
        live[s] <= live[s - 1] && !kill;
      end
      for (int s = 2; s <= PHASE_STAGE; s++) begin
        first[s] <= first[s - 1];
      end
    end
  end

  // FETCH AND WINDOW
  logic             window_ok_last;
  logic [7:0]       window_start;
  logic [3:0][15:0] window_i;
  logic [3:0][15:0] window_q;
  logic             fetch_busy;
  logic [7:0]       mu [1:WINDOW_STAGE];

  assign window_start = pos_n[7:0] - 8'd1;

  // Words 0 to 2 of the window are written in full when their upper sample,
  // (n - 1) | 1 plus two per word, is at or below the write time, that is
  // when written_margin (write time less n + 1) reaches 2k - 3, one more
  // when n - 1 is even. A written word that the writer has not yet come
  // round to again keeps its contents, whether or not it lies after the
  // stream's start.
  logic [2:0] word_written;
  logic [2:0] word_written_last;
  logic [2:0] lower_written;
  logic [2:0] lower_written_last;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      word_written[k] = oldest_ok
                     && $signed(written_margin) >= $signed(32'(2 * k - 3) + 32'(!window_start[0]));
      lower_written[k] = $signed(written_margin) >= $signed(32'(2 * k - 4) + 32'(!window_start[0]));
    end
  end

  always_ff @(posedge clk) begin
    window_ok_last <= window_ok;
    word_written_last <= word_written;
    lower_written_last <= lower_written;
  end

  rrs_slot_fetch u_fetch (
    .clk           (clk),
    .rst           (rst),
    .speculate     (valid[1] && context_ok),
    .start         (window_start),
    .confirm       (window_ok_last),
    .written       (word_written_last),
    .lower_written (lower_written_last),
    .wtime_low     (wtime_less_one[7:0]),
    .flush         (complete || resync_start),
    .ring_written  (wtime_in != wtime_seen),
    .written_word  (wtime_in[7:1]),
    .ring_raddr    (ring_raddr),
    .ring_ren      (ring_ren),
    .ring_rdata    (ring_rdata),
    .ring_rvalid   (ring_rvalid),
    .window_i      (window_i),
    .window_q      (window_q),
    .busy          (fetch_busy)
  );

  assign mu[1] = pos_f[23:16];

  always_ff @(posedge clk) begin
    for (int s = 2; s <= WINDOW_STAGE; s++) begin
      mu[s] <= mu[s - 1];
    end
  end

  // INTERPOLATOR
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;

  rrs_farrow u_farrow_i (
    .clk    (clk),
    .window (window_i),
    .mu     (mu[WINDOW_STAGE]),
    .y      (y_i)
  );

  rrs_farrow u_farrow_q (
    .clk    (clk),
    .window (window_q),
    .mu     (mu[WINDOW_STAGE]),
    .y      (y_q)
  );

  // NCO AND DEROTATOR
  logic signed [31:0] ifreq;
  logic signed [31:0] pcorr;
  logic               pcorr_valid;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [17:0] z_i;
  logic signed [17:0] z_q;

  rrs_nco u_nco (
    .clk           (clk),
    .rst           (rst),
    .sample_valid  (valid[PHASE_STAGE]),
    .sample_first  (first[PHASE_STAGE]),
    .freq          (cfg_freq),
    .ifreq         (ifreq),
    .pcorr         (pcorr),
    .pcorr_valid   (pcorr_valid),
    .resync_start  (resync_start),
    .resync_apply  (resync_phase_apply),
    .resync_gap    (gap),
    .cosine        (cosine),
    .sine          (sine)
  );

  rrs_derotator u_derotator (
    .clk    (clk),
    .y_i    (y_i),
    .y_q    (y_q),
    .cosine (cosine),
    .sine   (sine),
    .z_i    (z_i),
    .z_q    (z_q)
  );

  // GAIN
  logic [15:0]        gain;
  logic signed [17:0] estimate_i;
  logic signed [17:0] estimate_q;

  rrs_gain u_gain (
    .clk    (clk),
    .rst    (rst),
    .z_i    (z_i),
    .z_q    (z_q),
    .gain   (gain),
    .live   (live[GAIN_STAGE] && !kill),
    .est_i  (estimate_i),
    .est_q  (estimate_q)
  );

  assign est_i = estimate_i;
  assign est_q = estimate_q;

  // TRACKING LOOPS
  logic lock_timing;
  logic lock_carrier;
  logic lock_gain;
  logic loops_busy;

  rrs_loops u_loops (
    .clk            (clk),
    .rst            (rst),
    .est_valid      (valid[SLOT_LATENCY]),
    .est_live       (live[SLOT_LATENCY]),
    .est_i          (estimate_i),
    .est_q          (estimate_q),
    .res_valid      (res_valid),
    .res_i          (res_i),
    .res_q          (res_q),
    .kill           (kill),
    .run            (cfg_enable && armed && resync_idle),
    .rearm          (complete),
    .freeze_timing  (cfg_freeze_timing),
    .freeze_carrier (cfg_freeze_carrier),
    .freeze_gain    (cfg_freeze_gain),
    .kti            (cfg_kti),
    .ktp            (cfg_ktp),
    .kci            (cfg_kci),
    .kcp            (cfg_kcp),
    .kg             (cfg_kg),
    .initial_gain   (cfg_gain),
    .lock_thr       (cfg_lock_thr),
    .rate           (rate),
    .corr           (corr),
    .corr_valid     (corr_valid),
    .ifreq          (ifreq),
    .pcorr          (pcorr),
    .pcorr_valid    (pcorr_valid),
    .gain           (gain),
    .lock_timing    (lock_timing),
    .lock_carrier   (lock_carrier),
    .lock_gain      (lock_gain),
    .busy           (loops_busy)
  );

  // STATUS
  logic pipeline_busy;

  always_comb begin
    pipeline_busy = 1'b0;
    for (int s = 1; s <= SLOT_LATENCY; s++) begin
      pipeline_busy = pipeline_busy || valid[s];
    end
  end

  assign sts_flags = {window_flag, calib_req, slip, lock_gain, lock_carrier, lock_timing, pending, cfg_enable};
  assign sts_rearm_pos = rearm_pos;
  assign sts_rearm_rxtime = rearm_rxtime;
  assign sts_rate = 32'(rate);
  assign sts_ifreq = ifreq;
  assign sts_pos = pos_n;
  assign sts_gain = gain;
  assign busy = pipeline_busy || fetch_busy || loops_busy || !resync_idle || stop;

endmodule
