package rrs_model_pkg;

  // COMPLEX SAMPLES
  // Wide fields so that every intermediate width fits.
  typedef struct packed {
    int q;
    int i;
  } rrs_cplx_t;

  typedef logic [55:0] rrs_pos_t;  // {n[31:0], f[23:0]}

  localparam longint POSITION_ONE = 64'h0000_0000_0100_0000;
  localparam int LOCK_TIMING = 0;
  localparam int LOCK_CARRIER = 1;
  localparam int LOCK_GAIN = 2;

  function automatic rrs_cplx_t rrs_unpack(logic [31:0] sample);
    rrs_cplx_t value;
    value.i = int'($signed(sample[15:0]));
    value.q = int'($signed(sample[31:16]));
    return value;
  endfunction

  function automatic logic [31:0] rrs_pack(rrs_cplx_t value);
    logic [31:0] word;
    word[15:0] = value.i[15:0];
    word[31:16] = value.q[15:0];
    return word;
  endfunction

  function automatic rrs_cplx_t rrs_cplx(int i, int q);
    rrs_cplx_t value;
    value.i = i;
    value.q = q;
    return value;
  endfunction

  function automatic rrs_cplx_t rrs_sub(rrs_cplx_t a, rrs_cplx_t b);
    return rrs_cplx(a.i - b.i, a.q - b.q);
  endfunction

  function automatic rrs_cplx_t rrs_add(rrs_cplx_t a, rrs_cplx_t b);
    return rrs_cplx(a.i + b.i, a.q + b.q);
  endfunction

  // SATURATION
  function automatic longint rrs_sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint rrs_usat(longint value, int bits);
    longint high;
    high = (longint'(1) <<< bits) - 1;
    if (value > high) begin
      return high;
    end
    if (value < 0) begin
      return 0;
    end
    return value;
  endfunction

  // Signed reading of a 32-bit time difference.
  function automatic int rrs_time_diff(logic [31:0] a, logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return int'($signed(diff));
  endfunction

  // NCO TABLE
  localparam int NCO_ENTRIES = 1024;

  function automatic int rrs_nco_round(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int rrs_nco_cos(int k);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(k % NCO_ENTRIES) / real'(NCO_ENTRIES);
    return rrs_nco_round(32767.0 * $cos(angle));
  endfunction

  function automatic int rrs_nco_sin(int k);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(k % NCO_ENTRIES) / real'(NCO_ENTRIES);
    return rrs_nco_round(32767.0 * $sin(angle));
  endfunction

  function automatic int rrs_nco_index(logic [31:0] theta);
    return int'(theta[31:22]);
  endfunction

  // POSITION AND WINDOW
  function automatic logic [31:0] rrs_pos_n(rrs_pos_t pos);
    return pos[55:24];
  endfunction

  function automatic logic [7:0] rrs_pos_mu(rrs_pos_t pos);
    return pos[23:16];
  endfunction

  function automatic rrs_pos_t rrs_pos_make(logic [31:0] n, logic [23:0] f);
    return {n, f};
  endfunction

  function automatic rrs_pos_t rrs_pos_step(rrs_pos_t pos, int rate, int corr);
    longint step;
    step = POSITION_ONE + longint'(rate) + longint'(corr);
    return pos + rrs_pos_t'(step);
  endfunction

  function automatic bit rrs_window_stime_ok(logic [31:0] n, logic [31:0] stime);
    return rrs_time_diff(n - 32'd1, stime) >= 0;
  endfunction

  function automatic bit rrs_window_wtime_ok(logic [31:0] n, logic [31:0] wtime);
    return (rrs_time_diff(wtime, n + 32'd2) >= 0) && (rrs_time_diff(wtime, n - 32'd1) <= 247);
  endfunction

  function automatic bit rrs_window_valid(logic [31:0] n, logic [31:0] wtime, logic [31:0] stime);
    return rrs_window_stime_ok(n, stime) && rrs_window_wtime_ok(n, wtime);
  endfunction

  // FARROW INTERPOLATOR
  function automatic int rrs_farrow_part(int x0, int x1, int x2, int x3, int mu);
    longint s2;
    longint s1;
    longint t1;
    longint t2;
    longint t3;
    s2 = longint'(x0) - x1 - x2 + x3;
    s1 = -longint'(x0) - x1 + 3 * longint'(x2) - x3;
    t2 = (s2 * mu) >>> 8;
    t1 = s1 + t2;
    t3 = (t1 * mu) >>> 9;
    return int'(rrs_sat(longint'(x1) + t3, 18));
  endfunction

  function automatic rrs_cplx_t rrs_farrow(rrs_cplx_t x0, rrs_cplx_t x1, rrs_cplx_t x2, rrs_cplx_t x3,
                                           int mu);
    rrs_cplx_t y;
    y.i = rrs_farrow_part(x0.i, x1.i, x2.i, x3.i, mu);
    y.q = rrs_farrow_part(x0.q, x1.q, x2.q, x3.q, mu);
    return y;
  endfunction

  // DEROTATOR AND GAIN
  function automatic rrs_cplx_t rrs_derotate(rrs_cplx_t y, logic [31:0] theta);
    rrs_cplx_t z;
    longint c;
    longint s;
    int k;
    k = rrs_nco_index(theta);
    c = rrs_nco_cos(k);
    s = rrs_nco_sin(k);
    z.i = int'(rrs_sat((y.i * c + y.q * s) >>> 15, 18));
    z.q = int'(rrs_sat((y.q * c - y.i * s) >>> 15, 18));
    return z;
  endfunction

  function automatic rrs_cplx_t rrs_apply_gain(rrs_cplx_t z, int gain);
    rrs_cplx_t e;
    e.i = int'(rrs_sat((longint'(z.i) * gain) >>> 14, 18));
    e.q = int'(rrs_sat((longint'(z.q) * gain) >>> 14, 18));
    return e;
  endfunction

  // Estimate from the four window samples as they sit in the ring.
  function automatic rrs_cplx_t rrs_estimate(logic [31:0] x0, logic [31:0] x1, logic [31:0] x2,
                                             logic [31:0] x3, logic [7:0] mu, logic [31:0] theta,
                                             logic [15:0] gain);
    rrs_cplx_t y;
    y = rrs_farrow(rrs_unpack(x0), rrs_unpack(x1), rrs_unpack(x2), rrs_unpack(x3), int'(mu));
    return rrs_apply_gain(rrs_derotate(y, theta), int'(gain));
  endfunction

  // CANCELLER
  function automatic logic [31:0] rrs_cancel(logic [31:0] x, rrs_cplx_t estimate_sum);
    rrs_cplx_t xs;
    rrs_cplx_t r;
    xs = rrs_unpack(x);
    r.i = int'(rrs_sat(longint'(xs.i) - estimate_sum.i, 16));
    r.q = int'(rrs_sat(longint'(xs.q) - estimate_sum.q, 16));
    return rrs_pack(r);
  endfunction

  function automatic longint rrs_power(logic [31:0] residual);
    rrs_cplx_t r;
    r = rrs_unpack(residual);
    return longint'(r.i) * r.i + longint'(r.q) * r.q;
  endfunction

  // LOOP ERRORS
  function automatic longint rrs_timing_error(rrs_cplx_t r, rrs_cplx_t d);
    return longint'(r.i) * d.i + longint'(r.q) * d.q;
  endfunction

  function automatic longint rrs_carrier_error(rrs_cplx_t r, rrs_cplx_t e);
    return longint'(r.i) * e.q - longint'(r.q) * e.i;
  endfunction

  function automatic longint rrs_gain_error(rrs_cplx_t r, rrs_cplx_t e);
    return longint'(r.i) * e.i + longint'(r.q) * e.q;
  endfunction

  // LOOP FILTERS
  function automatic int rrs_rate_update(int rate, longint et, int kti);
    return int'(rrs_sat(longint'(rate) + (et >>> kti), 24));
  endfunction

  function automatic int rrs_timing_corr(longint et, int ktp);
    return int'(rrs_sat(et >>> ktp, 24));
  endfunction

  function automatic int rrs_ifreq_update(int ifreq, longint ep, int kci);
    return int'(rrs_sat(longint'(ifreq) + (ep >>> kci), 32));
  endfunction

  function automatic int rrs_carrier_corr(longint ep, int kcp);
    return int'(rrs_sat(ep >>> kcp, 32));
  endfunction

  function automatic int rrs_gain_update(int gain, longint eg, int kg);
    return int'(rrs_usat(longint'(gain) + (eg >>> kg), 16));
  endfunction

  function automatic int rrs_lock_update(int average, longint error);
    longint magnitude;
    longint level;
    magnitude = (error < 0) ? -error : error;
    level = magnitude >>> 16;
    if (level > 65535) begin
      level = 65535;
    end
    return int'(longint'(average) + ((level - average) >>> 4));
  endfunction

  // RESYNC CORRECTION
  function automatic rrs_pos_t rrs_resync_position(rrs_pos_t pos, logic [31:0] gap, int rate);
    longint add;
    add = (longint'(gap) <<< 24) + longint'(gap) * longint'(rate);
    return pos + rrs_pos_t'(add);
  endfunction

  function automatic logic [31:0] rrs_resync_phase(logic [31:0] theta, logic [31:0] gap,
                                                   logic [31:0] freq, int ifreq);
    logic [31:0] step;
    step = freq + ifreq;
    return theta + gap * step;
  endfunction

  // CONFIGURATION
  typedef struct packed {
    logic        enable;
    logic        freeze_timing;
    logic        freeze_carrier;
    logic        freeze_gain;
    logic [7:0]  delay;
    logic [23:0] frac;
    logic [4:0]  kti;
    logic [4:0]  ktp;
    logic [4:0]  kci;
    logic [4:0]  kcp;
    logic [15:0] gain;
    logic [4:0]  kg;
    logic [31:0] freq;
    logic [15:0] lock_thr;
  } rrs_slot_cfg_t;

  function automatic rrs_slot_cfg_t rrs_slot_cfg_reset();
    rrs_slot_cfg_t cfg;
    cfg = '0;
    cfg.delay = 8'd64;
    cfg.kti = 5'd20;
    cfg.ktp = 5'd14;
    cfg.kci = 5'd28;
    cfg.kcp = 5'd22;
    cfg.gain = 16'd16384;
    cfg.kg = 5'd24;
    return cfg;
  endfunction

  // Data of configuration word 0x10*slot + index.
  function automatic logic [15:0] rrs_cfg_word(rrs_slot_cfg_t cfg, int index);
    case (index)
      0: return {12'd0, cfg.freeze_gain, cfg.freeze_carrier, cfg.freeze_timing, cfg.enable};
      1: return {8'd0, cfg.delay};
      2: return cfg.frac[15:0];
      3: return {8'd0, cfg.frac[23:16]};
      4: return {3'd0, cfg.ktp, 3'd0, cfg.kti};
      5: return {3'd0, cfg.kcp, 3'd0, cfg.kci};
      6: return cfg.gain;
      7: return {11'd0, cfg.kg};
      8: return cfg.freq[15:0];
      9: return cfg.freq[31:16];
      10: return cfg.lock_thr;
      default: return 16'd0;
    endcase
  endfunction

  // RING
  class rrs_ring_model;
    logic [31:0] mem[256];
    logic [31:0] next_time;
    logic [31:0] wtime;
    logic [31:0] stime;

    function new();
      reset();
    endfunction

    function void reset();
      next_time = 0;
      wtime = 0;
      stime = 0;
    endfunction

    function void write(logic [31:0] data, bit start, logic [31:0] stamp);
      if (start) begin
        next_time = {stamp[30:0], 1'b0};
        stime = next_time;
      end
      mem[next_time[7:0]] = data;
      wtime = next_time;
      next_time = next_time + 1;
    endfunction

    function logic [31:0] sample_at(logic [31:0] sample_time);
      return mem[sample_time[7:0]];
    endfunction
  endclass

  // SLOT
  class rrs_slot_model;
    rrs_slot_cfg_t cfg;
    rrs_ring_model ring;

    bit armed;
    bit rearm_pending;
    logic [31:0] rearm_wtime;
    logic [31:0] rearm_pos;
    logic [31:0] rearm_rxtime;
    bit slip;
    bit calib_req;

    rrs_pos_t pos;
    logic [31:0] theta;
    int rate;
    int ifreq;
    int gain;
    int corr;
    int pcorr;
    int lock_average[3];

    rrs_cplx_t estimate_now;
    rrs_cplx_t estimate_prev;
    bit valid_now;
    bit valid_prev;
    bit hold_now;
    bit window_valid;

    function new(rrs_ring_model slot_ring);
      ring = slot_ring;
      reset();
    endfunction

    function void reset();
      cfg = rrs_slot_cfg_reset();
      armed = 0;
      rearm_pending = 0;
      rearm_wtime = 0;
      rearm_pos = 0;
      rearm_rxtime = 0;
      slip = 0;
      calib_req = 0;
      pos = 0;
      theta = 0;
      rate = 0;
      ifreq = 0;
      gain = int'(cfg.gain);
      corr = 0;
      pcorr = 0;
      for (int loop = 0; loop < 3; loop++) begin
        lock_average[loop] = 16'hFFFF;
      end
      estimate_now = '0;
      estimate_prev = '0;
      valid_now = 0;
      valid_prev = 0;
      hold_now = 0;
      window_valid = 0;
    endfunction

    function void request_rearm();
      rearm_pending = cfg.enable;
      rearm_wtime = ring.wtime;
      armed = 0;
    endfunction

    // Running configuration from an apply, which also clears CALIB_REQ.
    function void apply(rrs_slot_cfg_t next);
      bit rise;
      bit delay_change;
      rise = next.enable && !cfg.enable;
      delay_change = next.enable && cfg.enable && (next.delay != cfg.delay);
      cfg = next;
      calib_req = 0;
      if (!cfg.enable) begin
        armed = 0;
        rearm_pending = 0;
      end
      if (rise || delay_change) begin
        request_rearm();
      end
    endfunction

    function bit lock_flag(int loop);
      bit frozen;
      case (loop)
        LOCK_TIMING: frozen = cfg.freeze_timing;
        LOCK_CARRIER: frozen = cfg.freeze_carrier;
        default: frozen = cfg.freeze_gain;
      endcase
      return !frozen && (lock_average[loop] < int'(cfg.lock_thr));
    endfunction

    // Status word 0 of this slot.
    function logic [15:0] status_flags();
      return {8'd0, window_valid, calib_req, slip, lock_flag(LOCK_GAIN), lock_flag(LOCK_CARRIER),
              lock_flag(LOCK_TIMING), rearm_pending, cfg.enable};
    endfunction

    // One carried receive sample: returns the slot's estimate and steps the position.
    function rrs_cplx_t step_sample(bit start, bit has_gap, logic [31:0] gap, logic [31:0] rxtime);
      logic [31:0] n;
      bit resync;
      resync = 0;
      if (start && armed && has_gap) begin
        if (gap < 32'h0001_0000) begin
          resync = 1;
        end else begin
          request_rearm();
          calib_req = 1;
        end
      end

      if (rearm_pending && (ring.wtime != rearm_wtime)) begin
        rearm_pending = 0;
        armed = 1;
        pos = rrs_pos_make(ring.wtime - 32'(cfg.delay), cfg.frac);
        theta = 0;
        rate = 0;
        ifreq = 0;
        gain = int'(cfg.gain);
        corr = 0;
        pcorr = 0;
        for (int loop = 0; loop < 3; loop++) begin
          lock_average[loop] = 16'hFFFF;
        end
        rearm_pos = rrs_pos_n(pos);
        rearm_rxtime = rxtime;
        slip = 0;
        valid_prev = 0;
      end

      n = rrs_pos_n(pos);
      window_valid = rrs_window_valid(n, ring.wtime, ring.stime);
      if (armed && !rrs_window_wtime_ok(n, ring.wtime)) begin
        slip = 1;
      end
      valid_now = window_valid;
      hold_now = resync || !armed || !cfg.enable;
      if (cfg.enable && armed && window_valid && !resync) begin
        estimate_now = rrs_estimate(ring.sample_at(n - 32'd1), ring.sample_at(n), ring.sample_at(n + 32'd1),
                                    ring.sample_at(n + 32'd2), rrs_pos_mu(pos), theta, 16'(gain));
      end else begin
        estimate_now = '0;
      end

      pos = rrs_pos_step(pos, rate, corr);
      corr = 0;
      theta = theta + cfg.freq + ifreq + pcorr;
      pcorr = 0;
      if (resync) begin
        pos = rrs_resync_position(pos, gap, rate);
        theta = rrs_resync_phase(theta, gap, cfg.freq, ifreq);
      end
      return estimate_now;
    endfunction

    // Loop update from the residual of the sample just stepped.
    function void update_loops(logic [31:0] residual, bit fill);
      rrs_cplx_t r;
      rrs_cplx_t d;
      longint et;
      longint ep;
      longint eg;
      if (!fill && !hold_now && valid_now && valid_prev) begin
        r = rrs_unpack(residual);
        d = rrs_sub(estimate_now, estimate_prev);
        et = rrs_timing_error(r, d);
        ep = rrs_carrier_error(r, estimate_now);
        eg = rrs_gain_error(r, estimate_now);
        if (!cfg.freeze_timing) begin
          rate = rrs_rate_update(rate, et, int'(cfg.kti));
          corr = rrs_timing_corr(et, int'(cfg.ktp));
          lock_average[LOCK_TIMING] = rrs_lock_update(lock_average[LOCK_TIMING], et);
        end
        if (!cfg.freeze_carrier) begin
          ifreq = rrs_ifreq_update(ifreq, ep, int'(cfg.kci));
          pcorr = rrs_carrier_corr(ep, int'(cfg.kcp));
          lock_average[LOCK_CARRIER] = rrs_lock_update(lock_average[LOCK_CARRIER], ep);
        end
        if (!cfg.freeze_gain) begin
          gain = rrs_gain_update(gain, eg, int'(cfg.kg));
          lock_average[LOCK_GAIN] = rrs_lock_update(lock_average[LOCK_GAIN], eg);
        end
      end
      estimate_prev = estimate_now;
      valid_prev = valid_now;
    endfunction
  endclass

  // POWER METER
  class rrs_meter_model;
    int window_log2;
    longint sum;
    int count;
    logic [31:0] power;
    logic [7:0] sequence_number;

    function new();
      reset();
    endfunction

    function void reset();
      window_log2 = 0;
      sum = 0;
      count = 0;
      power = 0;
      sequence_number = 0;
    endfunction

    function void set_window(int log2);
      if (log2 != window_log2) begin
        window_log2 = log2;
        sum = 0;
        count = 0;
      end
    endfunction

    function void add(logic [31:0] residual);
      sum = sum + rrs_power(residual);
      count = count + 1;
      if (count == (1 << window_log2)) begin
        power = 32'(sum >> window_log2);
        sequence_number = sequence_number + 1;
        sum = 0;
        count = 0;
      end
    endfunction
  endclass

  // SECTOR
  // Sample-level model of one partition: its slots, canceller and meter.
  class rrs_sector_model;
    rrs_slot_model slot[];
    rrs_meter_model meter;
    bit rx_seen;
    logic [31:0] rxtime;

    function new(int slots, rrs_ring_model rings[]);
      slot = new[slots];
      for (int s = 0; s < slots; s++) begin
        slot[s] = new(rings[s]);
      end
      meter = new();
      reset();
    endfunction

    function void reset();
      foreach (slot[s]) begin
        slot[s].reset();
      end
      meter.reset();
      rx_seen = 0;
      rxtime = 0;
    endfunction

    function void apply(rrs_slot_cfg_t next[], int meter_log2);
      foreach (slot[s]) begin
        slot[s].apply(next[s]);
      end
      meter.set_window(meter_log2);
    endfunction

    function void link_reset_end();
      foreach (slot[s]) begin
        slot[s].request_rearm();
      end
      rx_seen = 0;
    endfunction

    // One carried receive sample. has_residual is low for a fill sample.
    function logic [31:0] receive(logic [31:0] x, bit fill, bit start, logic [31:0] stamp,
                                  output bit has_residual);
      logic [31:0] time_now;
      logic [31:0] gap;
      bit has_gap;
      rrs_cplx_t estimate_sum;
      logic [31:0] residual;
      time_now = start ? {stamp[30:0], 1'b0} : rxtime + 32'd1;
      has_gap = start && rx_seen;
      gap = time_now - (rxtime + 32'd1);
      estimate_sum = '0;
      foreach (slot[s]) begin
        estimate_sum = rrs_add(estimate_sum, slot[s].step_sample(start, has_gap, gap, time_now));
      end
      residual = rrs_cancel(x, estimate_sum);
      foreach (slot[s]) begin
        slot[s].update_loops(residual, fill);
      end
      if (!fill) begin
        meter.add(residual);
      end
      rxtime = time_now;
      rx_seen = 1;
      has_residual = !fill;
      return residual;
    endfunction
  endclass

endpackage
