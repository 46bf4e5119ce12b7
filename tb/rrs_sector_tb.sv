`timescale 1ns/1ps
module rrs_sector_tb;
  import rrs_pkg::*;
  import rrs_model_pkg::*;

  localparam int S = SLOTS_PER_SECTOR;
  localparam int TX = 0;
  localparam int RX = 1;
  localparam int VIEW_EARLY = 27;  // oldest ring-time view of a residual, in cycles before it
  localparam int VIEW_LATE = 8;  // newest ring-time view
  localparam int TRANSITION = 45;  // cycles after an event in which either setting may show
  localparam int RESYNC_ZONE = 24;  // samples after a receive start that may still carry a zero estimate
  localparam int RESET_QUIET = 40;  // cycles after a reset in which activity outputs are not judged
  localparam int LATENCY_BUDGET = 22;
  localparam int APPLY_CYCLES = 2;  // apply into running registers, running registers into position or phase

  localparam int DATA_RANDOM = 0;
  localparam int DATA_SMALL = 1;
  localparam int DATA_RAILS = 2;
  localparam int DATA_TONES = 3;
  localparam int DATA_SIGNAL = 4;
  localparam int DATA_MEDIUM = 5;

  // DUT PORTS
  logic            core_clk;
  logic            core_rst_n;
  logic            lnk_clk;
  logic            lnk_rst_n;
  logic [63:0]     lnk_rx_data;
  logic            lnk_rx_valid;
  logic [63:0]     lnk_tx_data;
  logic            lnk_tx_valid;
  logic [31:0]     res_data;
  logic            res_valid;
  logic [31:0]     txr_data;
  logic            txr_valid;
  logic            txr_start;
  logic [31:0]     txr_stamp;
  logic [7*S-1:0]  ring_raddr;
  logic [S-1:0]    ring_ren;
  logic [64*S-1:0] ring_rdata;
  logic [S-1:0]    ring_rvalid;
  logic [32*S-1:0] ring_wtime;
  logic [32*S-1:0] ring_stime;
  logic [S-1:0]    ring_epoch;
  logic            cfg_valid;
  logic [5:0]      cfg_addr;
  logic [15:0]     cfg_data;
  logic [5:0]      sts_addr;
  logic [15:0]     sts_data;
  logic            cg_busy;
  logic            lnk_active;
  logic            scan_en;
  logic            test_mode;
  logic [3:0]      scan_in;
  logic [3:0]      scan_out;

  rrs_sector dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lnk_clk      (lnk_clk),
    .lnk_rst_n    (lnk_rst_n),
    .lnk_rx_data  (lnk_rx_data),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_valid (lnk_tx_valid),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .txr_data     (txr_data),
    .txr_valid    (txr_valid),
    .txr_start    (txr_start),
    .txr_stamp    (txr_stamp),
    .ring_raddr   (ring_raddr),
    .ring_ren     (ring_ren),
    .ring_rdata   (ring_rdata),
    .ring_rvalid  (ring_rvalid),
    .ring_wtime   (ring_wtime),
    .ring_stime   (ring_stime),
    .ring_epoch   (ring_epoch),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .sts_addr     (sts_addr),
    .sts_data     (sts_data),
    .cg_busy      (cg_busy),
    .lnk_active   (lnk_active),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH CONTROL
  string       test_name;
  int          seed;
  int          verbose;
  int          errors;
  bit          setup_done;
  bit          checking;
  bit          suspended;
  int unsigned rng_state;
  real         core_period;
  real         lnk_period;
  real         watchdog_ns;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // CLOCKS
  bit core_run;

  initial begin : core_clock
    realtime edge_time;
    core_clk = 1'b0;
    wait (setup_done);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = core_run ? !core_clk : 1'b0;
    end
  end

  initial begin : link_clock
    realtime edge_time;
    lnk_clk = 1'b0;
    wait (setup_done);
    edge_time = $realtime + 0.13;
    forever begin
      edge_time = edge_time + lnk_period / 2.0;
      #(edge_time - $realtime);
      lnk_clk = !lnk_clk;
    end
  end

  initial begin : watchdog
    wait (setup_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // RUNNING AND STAGED CONFIGURATION (bench view)
  rrs_slot_cfg_t running [S];
  rrs_slot_cfg_t staged [S];
  int            running_meter;
  int            staged_meter;
  bit            expect_config_reset;
  bit            expect_calib [S];

  // STIMULUS
  bit  link_on [2];
  int  gap_permille [2];
  int  gap_max [2];
  int  gap_left [2];
  int  words_left [2];
  int  data_mode [2];

  real tone_freq [4];
  real tone_amp [4];
  real tone_phase [4];
  bit  signal_on;
  real signal_delay;
  real signal_gain;
  real signal_phase;
  real signal_freq;
  real signal_drift;
  real signal_ref;
  int  noise_amp;

  function automatic logic [15:0] random_component(int mode);
    int unsigned pick;
    if (mode == DATA_SMALL) begin
      return 16'(rand_range(-100, 100));
    end
    if (mode == DATA_MEDIUM) begin
      return 16'(rand_range(-3000, 3000));
    end
    if (mode == DATA_RAILS) begin
      return ((rand32() & 1) != 0) ? 16'h7FFF : 16'h8000;
    end
    pick = rand32() % 8;
    if (pick == 0) begin
      return 16'(rand32());
    end
    if (pick == 1) begin
      return 16'(rand_range(-200, 200));
    end
    if (pick == 2) begin
      return ((rand32() & 1) != 0) ? 16'h7FFF : 16'h8000;
    end
    return 16'(rand_range(-12000, 12000));
  endfunction

  function automatic logic [31:0] pack_real(real re, real im);
    int i;
    int q;
    i = int'($floor(re + 0.5));
    q = int'($floor(im + 0.5));
    i = (i > 32767) ? 32767 : ((i < -32768) ? -32768 : i);
    q = (q > 32767) ? 32767 : ((q < -32768) ? -32768 : q);
    return {q[15:0], i[15:0]};
  endfunction

  // Noise depends only on the sample time, so that a model run sees the same values.
  function automatic int noise_value(logic [31:0] sample_time, int part);
    int unsigned h;
    h = sample_time * 32'h9E37_79B1 + 32'(part) * 32'h85EB_CA6B + 32'(seed) * 32'hC2B2_AE35;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    if (noise_amp == 0) begin
      return 0;
    end
    return int'(h % 32'(2 * noise_amp + 1)) - noise_amp;
  endfunction

  function automatic void tone_value(real t, output real re, output real im);
    re = 0.0;
    im = 0.0;
    for (int k = 0; k < 4; k++) begin
      re = re + tone_amp[k] * $cos(2.0 * 3.14159265358979 * tone_freq[k] * t + tone_phase[k]);
      im = im + tone_amp[k] * $sin(2.0 * 3.14159265358979 * tone_freq[k] * t + tone_phase[k]);
    end
  endfunction

  function automatic logic [31:0] tone_sample(logic [31:0] sample_time);
    real re;
    real im;
    tone_value(real'(sample_time), re, im);
    return pack_real(re, im);
  endfunction

  // Leaked transmit signal: delayed, drifting, scaled and rotated, plus noise.
  function automatic logic [31:0] signal_sample(logic [31:0] sample_time);
    real re;
    real im;
    real source_time;
    real angle;
    real out_re;
    real out_im;
    real r;
    r = real'(sample_time);
    out_re = real'(noise_value(sample_time, 0));
    out_im = real'(noise_value(sample_time, 1));
    if (signal_on) begin
      source_time = r - signal_delay + signal_drift * (r - signal_ref);
      tone_value(source_time, re, im);
      angle = signal_phase + 2.0 * 3.14159265358979 * signal_freq * (r - signal_ref);
      out_re = out_re + signal_gain * (re * $cos(angle) - im * $sin(angle));
      out_im = out_im + signal_gain * (re * $sin(angle) + im * $cos(angle));
    end
    return pack_real(out_re, out_im);
  endfunction

  function automatic logic [31:0] make_sample(int stream, logic [31:0] sample_time);
    case (data_mode[stream])
      DATA_TONES: return tone_sample(sample_time);
      DATA_SIGNAL: return signal_sample(sample_time);
      default: return {random_component(data_mode[stream]), random_component(data_mode[stream])};
    endcase
  endfunction

  // LINK MODEL
  typedef struct packed {
    logic [31:0] rxtime;
    logic [31:0] data;
    logic        fill;
    logic        start;
    int          seg;
    int          cycle;
  } rx_entry_t;

  typedef struct packed {
    logic [31:0] data;
    logic        start;
    logic [31:0] stamp;
    int          seg;
    int          cycle;
  } tx_entry_t;

  rx_entry_t   rx_log [$];
  tx_entry_t   tx_expect [$];
  int          rx_pending [$];
  logic [31:0] tx_hist [longint];
  int          seg;
  int          cycle;
  bit          link_sync1;
  bit          link_sync2;
  bit          core_sync1;
  bit          core_sync2;
  logic [31:0] link_time;
  bit          stream_active [2];
  int          fill_run [2];
  logic [31:0] stream_stamp [2];
  bit          stamp_seen [2];
  bit          rx_seen;
  logic [31:0] rx_last;
  int          link_edges;
  int          lnk_stable;
  bit          lnk_expect;
  logic [1:0]  lnk_state;
  int          resync_count;

  function automatic longint hist_key(int segment, logic [31:0] sample_time);
    return {segment[31:0], sample_time};
  endfunction

  // Receive start at an armed slot: resync for a short stop, re-arm for a long one.
  function automatic void receive_start(logic [31:0] start_time);
    logic [31:0] gap;
    int k;
    bit long_stop;
    int arm;
    event_cycles.push_back(cycle);
    if (!rx_seen) begin
      return;
    end
    gap = start_time - (rx_last + 32'd1);
    long_stop = gap >= 32'h0001_0000;
    k = -1;
    for (int s = 0; s < S; s++) begin
      arm = rec_arm[(rec_cycle.size() - 1) * S + s];
      if (running[s].enable && arm >= 0) begin
        if (!arm_known[arm]) begin
          $display("NOTE: receive start during an unresolved re-arm, values of that re-arm go unchecked");
          arm_free[arm] = 1;
        end else if (long_stop) begin
          if (k < 0) begin
            k = open_record(cycle, 1, start_time);
          end
          rec_arm[k * S + s] = new_arm(running[s]);
          expect_calib[s] = 1;
        end else begin
          rs_arm.push_back(arm);
          rs_time.push_back(start_time);
          resync_count = resync_count + 1;
        end
      end
    end
  endfunction

  function automatic void carry(int stream, logic [63:0] data, bit fill, bit start);
    logic [31:0] sample;
    logic [31:0] sample_time;
    rx_entry_t rx_entry;
    tx_entry_t tx_entry;
    if (start) begin
      stream_stamp[stream] = link_time;
      stamp_seen[stream] = 1;
      if (stream == RX) begin
        receive_start({link_time[30:0], 1'b0});
      end
    end
    for (int half = 0; half < 2; half++) begin
      sample = fill ? 32'd0 : data[32*half +: 32];
      sample_time = {link_time[30:0], 1'b0} + 32'(half);
      if (stream == RX) begin
        rx_entry.rxtime = sample_time;
        rx_entry.data = sample;
        rx_entry.fill = fill;
        rx_entry.start = start && (half == 0);
        rx_entry.seg = seg;
        rx_entry.cycle = cycle;
        if (!suspended) begin
          rx_log.push_back(rx_entry);
          if (!fill) begin
            rx_pending.push_back(cycle);
          end
        end
        rx_seen = 1;
        rx_last = sample_time;
        if (model_on) begin
          model_receive(sample, fill, (start && (half == 0)) || model_first_rx, link_time, sample_time);
          model_first_rx = 0;
        end
      end else begin
        tx_entry.data = sample;
        tx_entry.start = start && (half == 0);
        tx_entry.stamp = stream_stamp[TX];
        tx_entry.seg = seg;
        tx_entry.cycle = cycle;
        if (!suspended) begin
          tx_expect.push_back(tx_entry);
        end
        tx_hist[hist_key(seg, sample_time)] = sample;
        if (model_on) begin
          model_tx_time.push_back(sample_time);
          model_tx_data.push_back(sample);
          model_tx_start.push_back(model_first_tx);
          model_first_tx = 0;
        end
      end
    end
  endfunction

  function automatic void stream_edge(int stream, bit valid, logic [63:0] data, bit held);
    if (held) begin
      stream_active[stream] = 0;
      fill_run[stream] = 0;
    end else if (!stream_active[stream]) begin
      if (valid) begin
        stream_active[stream] = 1;
        fill_run[stream] = 0;
        carry(stream, data, 0, 1);
      end
    end else if (valid) begin
      fill_run[stream] = 0;
      carry(stream, data, 0, 0);
    end else begin
      fill_run[stream] = fill_run[stream] + 1;
      carry(stream, 64'd0, 1, 0);
      if (fill_run[stream] == 128) begin
        stream_active[stream] = 0;
      end
    end
  endfunction

  always @(lnk_rst_n or core_rst_n) begin
    lnk_stable = 0;
  end

  always @(posedge lnk_clk) begin
    bit held_link;
    bit held;
    logic [1:0] state;
    if (!lnk_rst_n) begin
      link_sync1 = 0;
      link_sync2 = 0;
    end
    if (!core_rst_n) begin
      core_sync1 = 0;
      core_sync2 = 0;
    end
    // The synchronizers pass the reset ports straight through in test mode.
    held_link = test_mode ? !lnk_rst_n : !link_sync2;
    held = held_link || (test_mode ? !core_rst_n : !core_sync2);

    // lnk_active against the state after the previous edge
    if (checking && lnk_stable >= 3) begin
      lnk_checks = lnk_checks + 1;
    end
    if (checking && lnk_stable >= 3 && lnk_active !== lnk_expect) begin
      fail($sformatf("lnk_active is %b, expected %b (streams rx %0d tx %0d, link reset %b, core reset %b)", lnk_active,
                     lnk_expect, stream_active[RX], stream_active[TX], lnk_rst_n, core_rst_n));
    end

    stream_edge(TX, lnk_tx_valid, lnk_tx_data, held);
    stream_edge(RX, lnk_rx_valid, lnk_rx_data, held);
    if (held_link) begin
      link_time = 32'd0;
    end else begin
      link_time = link_time + 32'd1;
    end
    link_sync2 = link_sync1;
    link_sync1 = lnk_rst_n;
    core_sync2 = core_sync1;
    core_sync1 = core_rst_n;
    link_edges = link_edges + 1;

    // A stream and a reset both hold lnk_active high, but the flag may dip where one hands over to the other.
    state = ((!test_mode && !link_sync2) || !lnk_rst_n) ? 2'd2 : ((stream_active[RX] || stream_active[TX]) ? 2'd1 : 2'd0);
    if ((!test_mode && !core_sync2) || !core_rst_n || state != lnk_state) begin
      lnk_stable = 0;
    end else begin
      lnk_stable = lnk_stable + 1;
    end
    lnk_state = state;
    lnk_expect = state != 2'd0;
  end

  // LINK DRIVER
  always @(negedge lnk_clk) begin
    logic [31:0] sample_time;
    bit valid;
    if (setup_done) begin
      sample_time = {link_time[30:0], 1'b0};
      for (int stream = 0; stream < 2; stream++) begin
        valid = 0;
        if (link_on[stream] && words_left[stream] != 0) begin
          if (gap_left[stream] > 0) begin
            gap_left[stream] = gap_left[stream] - 1;
          end else if (gap_permille[stream] > 0 && rand_range(0, 999) < gap_permille[stream]) begin
            gap_left[stream] = rand_range(1, gap_max[stream]) - 1;
          end else begin
            valid = 1;
          end
        end
        if (valid && words_left[stream] > 0) begin
          words_left[stream] = words_left[stream] - 1;
        end
        if (stream == RX) begin
          lnk_rx_valid = valid;
          lnk_rx_data = valid ? {make_sample(RX, sample_time + 1), make_sample(RX, sample_time)}
                              : {rand32(), rand32()};
        end else begin
          lnk_tx_valid = valid;
          lnk_tx_data = valid ? {make_sample(TX, sample_time + 1), make_sample(TX, sample_time)}
                              : {rand32(), rand32()};
        end
      end
    end
  end

  // TOP STAND-IN: CROSSBAR REGISTER, RING WRITE, MACRO READ, RETURN REGISTER
  logic [31:0]  ring_mem [S][256];
  logic [31:0]  ring_next [S];
  logic [S-1:0] xbar_valid;
  logic [S-1:0] xbar_start;
  logic [31:0]  xbar_data [S];
  logic [31:0]  xbar_stamp [S];
  logic [63:0]  macro_data [S];
  logic [S-1:0] macro_valid;
  bit           top_rst_sync1;
  bit           top_rst_sync2;
  bit           top_lnk_sync1;
  bit           top_lnk_sync2;
  bit           top_lnk_seen;
  bit           top_in_reset;
  bit           top_link_view;
  bit           epoch_link_toggle;

  always @(posedge core_clk) begin
    bit top_reset;
    logic [31:0] write_time;
    if (!core_rst_n) begin
      top_rst_sync1 = 0;
      top_rst_sync2 = 0;
    end
    if (!lnk_rst_n) begin
      top_lnk_sync1 = 0;
      top_lnk_sync2 = 0;
    end
    top_reset = test_mode ? !core_rst_n : !top_rst_sync2;
    top_in_reset = top_reset;
    top_link_view = test_mode ? lnk_rst_n : top_lnk_sync2;
    if (top_link_view && !top_lnk_seen) begin
      epoch_link_toggle = 1;
    end
    top_lnk_seen = top_link_view;

    for (int s = 0; s < S; s++) begin
      if (top_reset) begin
        xbar_valid[s] <= 1'b0;
        ring_next[s] <= 32'd0;
        ring_wtime[32*s +: 32] <= 32'd0;
        ring_stime[32*s +: 32] <= 32'd0;
        macro_valid[s] <= 1'b0;
        ring_rvalid[s] <= 1'b0;
        ring_rdata[64*s +: 64] <= 64'd0;
      end else begin
        xbar_valid[s] <= txr_valid;
        xbar_start[s] <= txr_start;
        xbar_data[s] <= txr_data;
        xbar_stamp[s] <= txr_stamp;
        if (xbar_valid[s]) begin
          write_time = xbar_start[s] ? {xbar_stamp[s][30:0], 1'b0} : ring_next[s];
          ring_mem[s][write_time[7:0]] <= xbar_data[s];
          ring_wtime[32*s +: 32] <= write_time;
          if (xbar_start[s]) begin
            ring_stime[32*s +: 32] <= write_time;
          end
          ring_next[s] <= write_time + 32'd1;
        end
        if (ring_ren[s]) begin
          macro_data[s] <= {ring_mem[s][{ring_raddr[7*s +: 7], 1'b1}], ring_mem[s][{ring_raddr[7*s +: 7], 1'b0}]};
        end
        macro_valid[s] <= ring_ren[s];
        ring_rdata[64*s +: 64] <= macro_data[s];
        ring_rvalid[s] <= macro_valid[s];
      end
    end

    top_rst_sync2 = top_rst_sync1;
    top_rst_sync1 = core_rst_n;
    top_lnk_sync2 = top_lnk_sync1;
    top_lnk_sync1 = lnk_rst_n;
    cycle = cycle + 1;
  end

  // CORE-SIDE MONITOR
  typedef struct packed {
    logic       valid;
    logic [5:0] addr;
    logic [15:0] data;
    logic       toggle;
  } cfg_item_t;

  typedef struct packed {
    int         cycle;
    logic [1:0] slot;
    logic [6:0] addr;
  } read_entry_t;

  cfg_item_t   cfg_q [$];
  logic [5:0]  sts_q [$];
  logic [15:0] sts_result [$];
  int          sts_cycle [$];
  bit          sts_prev_request;
  bit          sts_prev_idle;
  int          idle_addr [$];
  int          idle_index;
  int          apply_cycle;
  int          epoch_cycle;
  logic [31:0] res_value [$];
  int          res_cycle [$];
  read_entry_t read_log [$];
  logic [31:0] hist_wtime [$];
  logic [31:0] hist_stime [$];
  int          active_since;
  int          idle_since;
  int          last_output_cycle;
  int          last_reset_cycle;
  int          core_reset_cycles;
  int          link_reset_cycles;
  int          busy_high_checks;
  int          busy_low_checks;
  int          txr_checks;
  int          zero_checks;
  int          lnk_checks;

  always @(negedge core_clk) begin
    if (setup_done) begin
      monitor_cycle();
    end
  end

  function automatic void monitor_cycle();
    bit must_high;
    bit must_low;
    bit any_active;
    cfg_item_t item;

    // ring times seen by the partition at the coming edge
    while (hist_wtime.size() < (cycle + 1) * S) begin
      for (int s = 0; s < S; s++) begin
        hist_wtime.push_back(ring_wtime[32*s +: 32]);
        hist_stime.push_back(ring_stime[32*s +: 32]);
      end
    end

    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    link_reset_cycles = lnk_rst_n ? 0 : link_reset_cycles + 1;
    if (!core_rst_n || !lnk_rst_n) begin
      last_reset_cycle = cycle;
    end

    if (checking && !suspended) begin
      // RESIDUALS
      if (res_valid === 1'b1) begin
        res_value.push_back(res_data);
        res_cycle.push_back(cycle);
        last_output_cycle = cycle;
        if (rx_pending.size() > 0) begin
          void'(rx_pending.pop_front());
        end
      end
      if (core_reset_cycles >= 2 && res_valid !== 1'b0) begin
        fail("res_valid is not low during the core reset");
      end
      // TRANSMIT SAMPLES
      if (txr_valid === 1'b1) begin
        last_output_cycle = cycle;
        if (core_reset_cycles == 0) begin
          txr_checks = txr_checks + 1;
          check_txr();
        end
      end

      // RING READS
      for (int s = 0; s < S; s++) begin
        if (ring_ren[s] === 1'b1) begin
          read_log.push_back('{cycle: cycle, slot: 2'(s), addr: ring_raddr[7*s +: 7]});
        end
      end

      // ACTIVITY
      any_active = stream_active[RX] || stream_active[TX];
      if (any_active) begin
        idle_since = -1;
        if (active_since < 0) begin
          active_since = cycle;
        end
      end else begin
        active_since = -1;
        if (idle_since < 0) begin
          idle_since = cycle;
        end
      end
      must_high = 0;
      must_low = 0;
      if (core_rst_n && link_reset_cycles >= 3) begin
        must_high = 1;
      end
      if (core_run && cycle - last_reset_cycle > RESET_QUIET) begin
        if (active_since >= 0 && cycle - active_since >= 12) begin
          must_high = 1;
        end
        if (tx_expect.size() > 0 && tx_expect[0].seg == seg && cycle - tx_expect[0].cycle >= 12) begin
          must_high = 1;
        end
        if (rx_pending.size() > 0 && cycle - rx_pending[0] >= 12) begin
          must_high = 1;
        end
        if (idle_since >= 0 && cycle - idle_since >= 45 && rx_pending.size() == 0 &&
            !(tx_expect.size() > 0 && tx_expect[0].seg == seg) && cycle - last_output_cycle >= 35) begin
          must_low = 1;
        end
      end
      if (must_high) begin
        busy_high_checks = busy_high_checks + 1;
        if (cg_busy !== 1'b1) begin
          fail("cg_busy is low while the partition holds data");
        end
      end
      if (must_low) begin
        busy_low_checks = busy_low_checks + 1;
        if (cg_busy !== 1'b0) begin
          fail("cg_busy is high while the partition is idle");
        end
      end
    end

    // STATUS PORT
    if (sts_prev_request) begin
      sts_result.push_back(sts_data);
    end else if (sts_prev_idle && checking && core_reset_cycles == 0 && cycle - last_reset_cycle > 4) begin
      zero_checks = zero_checks + 1;
      if (sts_data !== 16'd0) begin
        fail($sformatf("sts_data is %h for an address that reads 0", sts_data));
      end
    end
    if (sts_q.size() > 0) begin
      sts_addr = sts_q.pop_front();
      sts_cycle.push_back(cycle + 1);
      sts_prev_request = 1;
      sts_prev_idle = 0;
    end else begin
      sts_addr = 6'(idle_addr[idle_index]);
      idle_index = (idle_index + 1) % idle_addr.size();
      sts_prev_request = 0;
      sts_prev_idle = 1;
    end

    // CONFIGURATION PORT AND EPOCHS
    if (top_in_reset) begin
      ring_epoch = '0;
      epoch_link_toggle = 0;
    end else if (epoch_link_toggle) begin
      ring_epoch = ~ring_epoch;
      epoch_link_toggle = 0;
    end
    if (cfg_q.size() > 0) begin
      item = cfg_q.pop_front();
      cfg_valid = item.valid;
      cfg_addr = item.addr;
      cfg_data = item.data;
      if (item.valid && item.addr == CFG_APPLY) begin
        apply_cycle = cycle + 1;
      end
      if (item.toggle) begin
        ring_epoch = ~ring_epoch;
        epoch_cycle = cycle + 1;
      end
    end else begin
      cfg_valid = 1'b0;
      cfg_addr = 6'(rand32());
      cfg_data = 16'(rand32());
    end
  endfunction

  function automatic void check_txr();
    tx_entry_t head;
    if (tx_expect.size() > 0 && tx_expect[0].seg != seg && !txr_matches(tx_expect[0])) begin
      while (tx_expect.size() > 0 && tx_expect[0].seg != seg) begin
        void'(tx_expect.pop_front());
      end
    end
    if (tx_expect.size() == 0) begin
      fail($sformatf("txr_valid with no transmit sample outstanding (data %h)", txr_data));
      return;
    end
    head = tx_expect.pop_front();
    if (!txr_matches(head)) begin
      fail($sformatf("txr data %h start %b stamp %h, expected %h start %b stamp %h", txr_data, txr_start, txr_stamp,
                     head.data, head.start, head.stamp));
    end
  endfunction

  function automatic bit txr_matches(tx_entry_t entry);
    return txr_data === entry.data && txr_start === entry.start && txr_stamp === entry.stamp;
  endfunction

  // EXPECTATION RECORDS
  // A record holds the running setting from an event on: an apply, an epoch toggle, a reset or a long stop.
  int            rec_cycle [$];
  bit            rec_by_sample [$];
  logic [31:0]   rec_first_rx [$];
  int            rec_seg [$];
  rrs_slot_cfg_t rec_cfg [$];  // record * S + slot
  int            rec_arm [$];  // record * S + slot
  int            rec_first_new [$];
  int            rec_first_armed [$];

  // A re-arm of one slot: its loaded position and receive time once read over sts.
  bit            arm_known [$];
  logic [31:0]   arm_pos [$];
  logic [31:0]   arm_rx [$];
  bit            arm_free [$];
  bit            arm_switch [$];
  int            arm_switch_rec [$];
  logic [31:0]   arm_freq_old [$];
  bit            arm_switch_known [$];
  logic [31:0]   arm_switch_time [$];
  int            arm_slip_certain [$];
  int            arm_slip_possible [$];
  bit            arm_noted [$];
  bit            arm_tx_gap [$];

  int            rs_arm [$];
  logic [31:0]   rs_time [$];
  int            event_cycles [$];  // records and receive starts, around which reads are not judged

  function automatic int open_record(int event_cycle, bit by_sample, logic [31:0] first_rx);
    int k;
    k = rec_cycle.size();
    rec_cycle.push_back(event_cycle);
    event_cycles.push_back(event_cycle);
    rec_by_sample.push_back(by_sample);
    rec_first_rx.push_back(first_rx);
    rec_seg.push_back(seg);
    rec_first_new.push_back(-1);
    rec_first_armed.push_back(-1);
    for (int s = 0; s < S; s++) begin
      rec_cfg.push_back(running[s]);
      rec_arm.push_back((k > 0 && running[s].enable) ? rec_arm[(k - 1) * S + s] : -1);
    end
    return k;
  endfunction

  function automatic int new_arm(rrs_slot_cfg_t cfg);
    int a;
    a = arm_known.size();
    arm_known.push_back(0);
    arm_pos.push_back(0);
    arm_rx.push_back(0);
    arm_free.push_back(!(cfg.freeze_timing && cfg.freeze_carrier && cfg.freeze_gain));
    arm_switch.push_back(0);
    arm_switch_rec.push_back(0);
    arm_freq_old.push_back(0);
    arm_switch_known.push_back(0);
    arm_switch_time.push_back(0);
    arm_slip_certain.push_back(-1);
    arm_slip_possible.push_back(-1);
    arm_noted.push_back(0);
    arm_tx_gap.push_back(0);
    return a;
  endfunction

  function automatic int current_arm(int s);
    return rec_arm[(rec_cycle.size() - 1) * S + s];
  endfunction

  // RESIDUAL CHECKER
  int          res_next;
  int          rx_next;
  int          rec_cur;
  int          residual_errors;
  int          ambiguous_count;
  int          checked_count;
  logic [31:0] scratch_n [S];
  bit          scratch_known [S];
  bit          scratch_certain [S];
  bit          scratch_invalid [S];
  int          scratch_arm [S];
  bit          scratch_slip_certain [S];
  bit          scratch_slip_possible [S];
  logic [31:0] info_n [$];  // residual * S + slot
  bit          info_known [$];
  bit          info_certain [$];
  bit          info_invalid [$];
  int          info_arm [$];
  int          info_fill [$];  // fill samples carried just before each residual
  logic [31:0] window_r0;
  logic [31:0] window_r1;
  int          window_count;
  longint      window_power;

  // Estimate options of one slot for one receive sample: zero, the model's value, or either.
  function automatic void slot_options(int k, int s, rx_entry_t entry, int c, int mode, output rrs_cplx_t options [2],
                                       output int count, output bit any);
    rrs_slot_cfg_t cfg;
    int a;
    int d;
    int dk;
    int views;
    int valid_views;
    int slip_views;
    logic [31:0] n;
    logic [31:0] theta;
    logic [31:0] wt;
    logic [31:0] st;
    logic [31:0] x [4];
    bit missing;
    int zone;
    rrs_cplx_t estimate;
    any = 0;
    count = 1;
    options[0] = '0;
    options[1] = '0;
    scratch_known[s] = 0;
    scratch_certain[s] = 0;
    scratch_invalid[s] = 0;
    scratch_arm[s] = -1;
    scratch_slip_certain[s] = 0;
    scratch_slip_possible[s] = 0;
    cfg = rec_cfg[k * S + s];
    a = rec_arm[k * S + s];
    if (!cfg.enable || a < 0) begin
      return;
    end
    scratch_arm[s] = a;
    if (!arm_known[a]) begin
      if (!arm_noted[a]) begin
        fail($sformatf("bench: re-arm %0d of slot %0d was never read back, its residuals go unchecked", a, s));
        arm_noted[a] = 1;
      end
      any = 1;
      return;
    end
    if (arm_free[a]) begin
      any = 1;
      return;
    end
    d = rrs_time_diff(entry.rxtime, arm_rx[a]);
    if (d < 0) begin
      return;
    end
    n = arm_pos[a] + 32'(d);
    theta = cfg.freq * 32'(d);
    if (arm_switch[a] && k >= arm_switch_rec[a]) begin
      if (arm_switch_known[a]) begin
        dk = rrs_time_diff(entry.rxtime, arm_switch_time[a]);
        if (dk > 0) begin
          theta = arm_freq_old[a] * (arm_switch_time[a] - arm_rx[a]) + cfg.freq * 32'(dk);
        end else begin
          theta = arm_freq_old[a] * 32'(d);
        end
      end else if (mode == 1) begin
        theta = arm_freq_old[a] * 32'(d - 1) + cfg.freq;
      end else begin
        theta = arm_freq_old[a] * 32'(d);
      end
    end

    // ring-time views
    views = 0;
    valid_views = 0;
    slip_views = 0;
    for (int p = c - VIEW_EARLY; p <= c - VIEW_LATE; p++) begin
      if (p >= 1 && (p + 1) * S <= hist_wtime.size()) begin
        wt = hist_wtime[p * S + s];
        st = hist_stime[p * S + s];
        views = views + 1;
        if (rrs_window_valid(n, wt, st)) begin
          valid_views = valid_views + 1;
        end
        if (!rrs_window_wtime_ok(n, wt)) begin
          slip_views = slip_views + 1;
        end
      end
    end
    scratch_known[s] = 1;
    scratch_n[s] = n;
    scratch_certain[s] = views > 0 && valid_views == views;
    scratch_invalid[s] = views > 0 && valid_views == 0;
    scratch_slip_certain[s] = views > 0 && slip_views == views;
    scratch_slip_possible[s] = slip_views > 0;
    if (valid_views == 0) begin
      return;
    end

    missing = 0;
    for (int i = 0; i < 4; i++) begin
      if (tx_hist.exists(hist_key(entry.seg, n - 32'd1 + 32'(i)))) begin
        x[i] = tx_hist[hist_key(entry.seg, n - 32'd1 + 32'(i))];
      end else begin
        x[i] = 32'd0;
        missing = 1;
      end
    end
    if (missing) begin
      if (valid_views == views) begin
        fail($sformatf("bench: window at n=%0d is valid but holds samples the bench never sent", n));
      end
      return;
    end
    estimate = rrs_estimate(x[0], x[1], x[2], x[3], cfg.frac[23:16], theta, cfg.gain);

    zone = 0;
    for (int i = 0; i < rs_arm.size(); i++) begin
      if (rs_arm[i] == a) begin
        dk = rrs_time_diff(entry.rxtime, rs_time[i]);
        if (dk == 0) begin
          zone = 1;
        end else if (dk > 0 && dk <= RESYNC_ZONE && zone == 0) begin
          zone = 2;
        end
      end
    end
    if (zone == 1) begin
      return;
    end
    if (valid_views == views && zone == 0) begin
      options[0] = estimate;
      return;
    end
    options[1] = estimate;
    count = 2;
  endfunction

  function automatic bit match_record(int k, rx_entry_t entry, logic [31:0] value, int c, int mode, output bit ambiguous);
    rrs_cplx_t sums [4];
    rrs_cplx_t next_sums [4];
    rrs_cplx_t options [2];
    int sum_count;
    int next_count;
    int count;
    bit any;
    bit free;
    sums[0] = '0;
    sum_count = 1;
    free = 0;
    for (int s = 0; s < S; s++) begin
      slot_options(k, s, entry, c, mode, options, count, any);
      if (any) begin
        free = 1;
      end
      next_count = 0;
      for (int i = 0; i < sum_count; i++) begin
        for (int j = 0; j < count; j++) begin
          next_sums[next_count] = rrs_add(sums[i], options[j]);
          next_count = next_count + 1;
        end
      end
      sums = next_sums;
      sum_count = next_count;
    end
    ambiguous = sum_count > 1;
    if (free) begin
      return 1;
    end
    for (int i = 0; i < sum_count; i++) begin
      if (rrs_cancel(entry.data, sums[i]) == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit record_applies(int k, rx_entry_t entry, int c);
    if (rec_by_sample[k]) begin
      return rrs_time_diff(entry.rxtime, rec_first_rx[k]) >= 0;
    end
    return rec_cycle[k] < c;
  endfunction

  function automatic bit record_excluded(int k, rx_entry_t entry, int c);
    int next;
    next = k + 1;
    if (next >= rec_cycle.size() || rec_seg[next] != rec_seg[k]) begin
      return 0;
    end
    if (rec_by_sample[next]) begin
      return rrs_time_diff(entry.rxtime, rec_first_rx[next]) >= 0;
    end
    return c >= rec_cycle[next] + TRANSITION;
  endfunction

  function automatic int try_match(rx_entry_t entry, logic [31:0] value, int c);
    int first;
    int matched;
    bit ambiguous;
    bit switched;
    int a;
    switched = 0;
    first = -1;
    matched = -1;
    for (int k = rec_cur; k < rec_cycle.size(); k++) begin
      if (rec_seg[k] > entry.seg) begin
        break;
      end
      if (rec_seg[k] == entry.seg) begin
        if (!record_applies(k, entry, c)) begin
          break;
        end
        if (!record_excluded(k, entry, c)) begin
          if (first < 0) begin
            first = k;
          end
          if (match_record(k, entry, value, c, 0, ambiguous)) begin
            matched = k;
            break;
          end
          for (int s = 0; s < S; s++) begin
            a = rec_arm[k * S + s];
            if (matched < 0 && a >= 0 && arm_switch[a] && k >= arm_switch_rec[a] && !arm_switch_known[a] &&
                match_record(k, entry, value, c, 1, ambiguous)) begin
              arm_switch_known[a] = 1;
              arm_switch_time[a] = entry.rxtime - 32'd1;
              matched = k;
              switched = 1;
            end
          end
          if (matched >= 0) begin
            break;
          end
        end
      end
    end
    // first residual of each setting, for the latency figures
    if (matched >= 0 && (matched > first || switched) && rec_first_new[matched] < 0) begin
      rec_first_new[matched] = c;
    end
    if (matched >= 0) begin
      a = rec_arm[matched * S];
      if (rec_first_armed[matched] < 0 && a >= 0 && arm_known[a] && rrs_time_diff(entry.rxtime, arm_rx[a]) >= 0) begin
        rec_first_armed[matched] = c;
      end
    end
    return matched;
  endfunction

  function automatic string describe(rx_entry_t entry, logic [31:0] value, int c);
    int k;
    rrs_cplx_t options [2];
    int count;
    bit any;
    string text;
    k = rec_cycle.size() - 1;
    while (k > 0 && (rec_seg[k] != entry.seg || !record_applies(k, entry, c))) begin
      k = k - 1;
    end
    text = $sformatf("residual %h at cycle %0d for rx time %0d (x %h), record %0d", value, c, entry.rxtime, entry.data, k);
    for (int s = 0; s < S; s++) begin
      slot_options(k, s, entry, c, 0, options, count, any);
      text = {text, $sformatf(", slot %0d n %0d known %0d certain %0d estimate %0d/%0d", s, scratch_n[s],
                              scratch_known[s], scratch_certain[s], options[count - 1].i, options[count - 1].q)};
    end
    return text;
  endfunction

  // Judge every residual logged so far against the records.
  function automatic void check_residuals();
    rx_entry_t entry;
    int matched;
    int probe;
    bit ambiguous;
    logic [31:0] value;
    int c;
    int fills;
    while (res_next < res_value.size()) begin
      value = res_value[res_next];
      c = res_cycle[res_next];
      fills = 0;
      while (rx_next < rx_log.size() && rx_log[rx_next].fill) begin
        rx_next = rx_next + 1;
        fills = fills + 1;
      end
      info_fill.push_back(fills);
      if (rx_next >= rx_log.size()) begin
        fail($sformatf("residual %h at cycle %0d with no receive sample outstanding", value, c));
        res_next = res_next + 1;
        for (int s = 0; s < S; s++) begin
          info_n.push_back(0);
          info_known.push_back(0);
          info_certain.push_back(0);
          info_invalid.push_back(0);
          info_arm.push_back(-1);
        end
        continue;
      end
      entry = rx_log[rx_next];
      matched = try_match(entry, value, c);

      // A reset may have dropped the rest of the older segment.
      if (matched < 0) begin
        probe = rx_next;
        while (probe < rx_log.size() && (rx_log[probe].seg == entry.seg || rx_log[probe].fill)) begin
          probe = probe + 1;
        end
        if (probe < rx_log.size()) begin
          matched = try_match(rx_log[probe], value, c);
          if (matched >= 0) begin
            rx_next = probe;
            entry = rx_log[probe];
          end
        end
      end

      if (matched < 0) begin
        residual_errors = residual_errors + 1;
        fail({"mismatch: ", describe(entry, value, c)});
        matched = rec_cur;
      end else begin
        rec_cur = matched;
      end
      void'(match_record(matched, entry, value, c, 0, ambiguous));
      if (ambiguous) begin
        ambiguous_count = ambiguous_count + 1;
      end
      checked_count = checked_count + 1;
      for (int s = 0; s < S; s++) begin
        info_n.push_back(scratch_n[s]);
        info_known.push_back(scratch_known[s]);
        info_certain.push_back(scratch_certain[s]);
        info_invalid.push_back(scratch_invalid[s]);
        info_arm.push_back(scratch_arm[s]);
        if (scratch_arm[s] >= 0) begin
          if (scratch_slip_certain[s] && arm_slip_certain[scratch_arm[s]] < 0) begin
            arm_slip_certain[scratch_arm[s]] = c;
          end
          if (scratch_slip_possible[s] && arm_slip_possible[scratch_arm[s]] < 0) begin
            arm_slip_possible[scratch_arm[s]] = c;
          end
        end
      end
      if (rrs_time_diff(entry.rxtime, window_r0) >= 0 && rrs_time_diff(entry.rxtime, window_r1) < 0) begin
        window_count = window_count + 1;
        window_power = window_power + rrs_power(value);
      end
      rx_next = rx_next + 1;
      res_next = res_next + 1;
    end
  endfunction

  // Samples that never gave a residual, counted from the newest segment only.
  function automatic void check_leftovers();
    int missing;
    missing = 0;
    for (int i = rx_next; i < rx_log.size(); i++) begin
      if (!rx_log[i].fill && rx_log[i].seg == seg) begin
        missing = missing + 1;
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d receive samples gave no residual", missing));
    end
    missing = 0;
    for (int i = 0; i < tx_expect.size(); i++) begin
      if (tx_expect[i].seg == seg) begin
        missing = missing + 1;
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d transmit samples never left on txr", missing));
    end
  endfunction

  // Each ring read lies in a window in flight, and no word is read twice while the buffer holds it.
  function automatic void check_reads();
    int first;
    int last;
    int last_read [S][128];
    int last_arm [S][128];
    bit last_partial [S][128];
    int low;
    int high;
    int arm;
    bit steady;
    bit quiet;
    int bad;
    int twice;
    int slot;
    int word;
    int read_cycle;
    int index;
    int residuals;
    int event_index;
    logic [31:0] wt;
    for (int s = 0; s < S; s++) begin
      for (int w = 0; w < 128; w++) begin
        last_read[s][w] = -1000;
        last_arm[s][w] = -1;
        last_partial[s][w] = 0;
      end
    end
    first = 0;
    bad = 0;
    twice = 0;
    event_index = 0;
    residuals = info_known.size() / S;
    for (int r = 0; r < read_log.size(); r++) begin
      slot = int'(read_log[r].slot);
      word = int'(read_log[r].addr);
      read_cycle = read_log[r].cycle;
      while (first < residuals && res_cycle[first] < read_cycle + 4) begin
        first = first + 1;
      end
      last = first;
      while (last + 1 < residuals && res_cycle[last + 1] <= read_cycle + 34) begin
        last = last + 1;
      end
      if (last + 1 >= residuals || res_cycle[first] > read_cycle + 34) begin
        continue;
      end
      while (event_index < event_cycles.size() && event_cycles[event_index] < read_cycle - TRANSITION) begin
        event_index = event_index + 1;
      end
      quiet = event_index >= event_cycles.size() || event_cycles[event_index] > read_cycle + 40;

      // Positions in flight: the residuals' own and the fill samples before the first.
      steady = quiet;
      arm = info_arm[first * S + slot];
      for (int i = first; i <= last + 1; i++) begin
        index = i * S + slot;
        if (!info_known[index] || !info_certain[index] || info_arm[index] != arm || arm < 0 || arm_free[arm]) begin
          steady = 0;
        end
        if (i > first && info_fill[i] > 0) begin
          steady = 0;
        end
      end
      if (steady) begin
        low = int'(info_n[first * S + slot] - 32'(info_fill[first]) - 32'd1) >>> 1;
        high = int'(info_n[(last + 1) * S + slot] + 32'd2) >>> 1;
        if (((word - low) & 127) > high - low + 3 && ((low - word) & 127) > 3) begin
          bad = bad + 1;
          if (bad <= 5) begin
            fail($sformatf("ring read of word %0d at cycle %0d (slot %0d) lies outside the windows in flight (words %0d to %0d)",
                           word, read_cycle, slot, low & 127, high & 127));
          end
        end
      end

      // The buffer holds a word until the window has moved past it. A word read while its upper sample was
      // still unwritten may be read again.
      index = first * S + slot;
      if (quiet && info_known[index] && arm >= 0 && !arm_free[arm]) begin
        if (read_cycle - last_read[slot][word] < 60 && last_arm[slot][word] == arm && !last_partial[slot][word]) begin
          twice = twice + 1;
          if (twice <= 5) begin
            fail($sformatf("ring word %0d read again at cycle %0d while the stream buffer holds it (first read at cycle %0d)",
                           word, read_cycle, last_read[slot][word]));
          end
        end
        wt = hist_wtime[read_cycle * S + slot];
        last_read[slot][word] = read_cycle;
        last_arm[slot][word] = arm;
        last_partial[slot][word] = int'(wt[7:1]) == word && !wt[0];
      end else begin
        last_arm[slot][word] = -1;
      end
    end
  endfunction

  // DEFERRED STATUS CHECKS
  localparam int NOTE_WORD0 = 0;
  localparam int NOTE_POSITION = 1;

  int          note_kind [$];
  int          note_cycle [$];
  int          note_slot [$];
  logic [31:0] note_value [$];
  int          note_arm [$];
  int          slip_checks;
  int          window_checks;
  int          position_checks;

  function automatic void check_notes();
    int a;
    int lo;
    int hi;
    bit seen;
    bit gapped;
    bit mixed;
    int first_cycle;
    int last_cycle;
    bit all_valid;
    bit all_invalid;
    logic [31:0] n_min;
    logic [31:0] n_max;
    for (int i = 0; i < note_kind.size(); i++) begin
      a = note_arm[i];
      seen = 0;
      gapped = 0;
      mixed = 0;
      all_valid = 1;
      all_invalid = 1;
      n_min = 0;
      n_max = 0;
      for (int r = 0; r < info_known.size() / S; r++) begin
        if (res_cycle[r] >= note_cycle[i] + 5 && res_cycle[r] <= note_cycle[i] + 30 &&
            (!info_known[r * S + note_slot[i]] || info_arm[r * S + note_slot[i]] != a)) begin
          mixed = 1;
        end
        if (res_cycle[r] >= note_cycle[i] + 5 && res_cycle[r] <= note_cycle[i] + 30 &&
            info_known[r * S + note_slot[i]] && info_arm[r * S + note_slot[i]] == a) begin
          if (!seen) begin
            n_min = info_n[r * S + note_slot[i]] - 32'(info_fill[r]);
            first_cycle = res_cycle[r];
          end
          last_cycle = res_cycle[r];
          if (info_fill[r] > 0) begin
            gapped = 1;
          end
          seen = 1;
          n_max = info_n[r * S + note_slot[i]];
          if (!info_certain[r * S + note_slot[i]]) begin
            all_valid = 0;
          end
          if (!info_invalid[r * S + note_slot[i]]) begin
            all_invalid = 0;
          end
        end
      end
      if (verbose > 0) begin
        $display("NOTE: status note %0d kind %0d at cycle %0d value %h arm %0d", i, note_kind[i], note_cycle[i], note_value[i], a);
        for (int r = 0; r < info_known.size() / S; r++) begin
          if (res_cycle[r] >= note_cycle[i] - 30 && res_cycle[r] <= note_cycle[i] + 40) begin
            $display("NOTE:   residual %0d at cycle %0d: n %0d known %0d certain %0d invalid %0d arm %0d fill before %0d", r, res_cycle[r],
                     info_n[r * S + note_slot[i]], info_known[r * S + note_slot[i]], info_certain[r * S + note_slot[i]], info_invalid[r * S + note_slot[i]],
                     info_arm[r * S + note_slot[i]], info_fill[r]);
          end
        end
      end
      // Judge only where samples pass the position stage all through the read.
      if (seen && (first_cycle > note_cycle[i] + 10 || last_cycle < note_cycle[i] + 25)) begin
        mixed = 1;
      end
      if (note_kind[i] == NOTE_WORD0 && !note_value[i][1] && a >= 0 && arm_known[a] && !arm_free[a]) begin
        // SLIP
        if ((arm_slip_certain[a] >= 0 && arm_slip_certain[a] < note_cycle[i] - 5) ||
            (!arm_tx_gap[a] && (arm_slip_possible[a] < 0 || arm_slip_possible[a] > note_cycle[i] + 30))) begin
          slip_checks = slip_checks + 1;
        end
        if (seen && !gapped && !mixed && (all_valid || all_invalid)) begin
          window_checks = window_checks + 1;
        end
        if (arm_slip_certain[a] >= 0 && arm_slip_certain[a] < note_cycle[i] - 5 && !note_value[i][5]) begin
          fail($sformatf("SLIP is clear at cycle %0d after a window failed on wtime at cycle %0d", note_cycle[i],
                         arm_slip_certain[a]));
        end
        if (note_value[i][5] && !arm_tx_gap[a] && (arm_slip_possible[a] < 0 || arm_slip_possible[a] > note_cycle[i] + 30)) begin
          fail($sformatf("SLIP is set at cycle %0d with no window failing on wtime", note_cycle[i]));
        end
        // window valid
        if (seen && !gapped && !mixed && all_valid && !note_value[i][7]) begin
          fail($sformatf("status shows the window invalid at cycle %0d while every window in flight is valid",
                         note_cycle[i]));
        end
        if (seen && !gapped && !mixed && all_invalid && note_value[i][7]) begin
          fail($sformatf("status shows the window valid at cycle %0d while every window in flight is invalid",
                         note_cycle[i]));
        end
      end
      if (note_kind[i] == NOTE_POSITION && seen && !mixed) begin
        position_checks = position_checks + 1;
        lo = rrs_time_diff(note_value[i], n_min);
        hi = rrs_time_diff(note_value[i], n_max);
        if (lo < -8 || hi > 8) begin
          fail($sformatf("position reads %0d at cycle %0d, windows in flight span %0d to %0d", note_value[i],
                         note_cycle[i], n_min, n_max));
        end
      end
    end
  endfunction

  // CONFIGURATION AND STATUS TASKS
  // Long waits sleep rather than wake the test process on every edge.
  task automatic wait_cycles(int count);
    if (count > 4) begin
      #(core_period * (real'(count) - 1.5));
      @(negedge core_clk);
    end else begin
      repeat (count) @(negedge core_clk);
    end
  endtask

  task automatic wait_link(int count);
    repeat (count) @(posedge lnk_clk);
  endtask

  task automatic cfg_push(bit valid, logic [5:0] addr, logic [15:0] data, bit toggle);
    cfg_q.push_back('{valid: valid, addr: addr, data: data, toggle: toggle});
  endtask

  task automatic cfg_flush();
    while (cfg_q.size() > 0) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
  endtask

  task automatic stage_slot(int s, rrs_slot_cfg_t cfg);
    for (int i = 0; i < CFG_SLOT_WORDS; i++) begin
      cfg_push(1, 6'(16 * s + i), rrs_cfg_word(cfg, i), 0);
    end
    staged[s] = cfg;
  endtask

  task automatic stage_meter(int window_log2);
    cfg_push(1, CFG_METER, 16'(window_log2), 0);
    staged_meter = window_log2;
  endtask

  // Apply, optionally with an epoch toggle at the same edge, and open its record.
  task automatic apply(bit toggle = 0);
    int k;
    int a;
    bit rearm;
    rrs_slot_cfg_t old;
    // Staging holds through a few idle cycles, as after the commit engine's wait.
    repeat (rand_range(1, 9)) begin
      cfg_push(0, 6'd0, 16'd0, 0);
    end
    cfg_push(1, CFG_APPLY, 16'(rand32()), toggle);
    cfg_flush();
    k = open_record(apply_cycle, 0, 0);
    for (int s = 0; s < S; s++) begin
      old = running[s];
      rec_cfg[k * S + s] = staged[s];
      rearm = staged[s].enable && (!old.enable || old.delay != staged[s].delay || toggle);
      if (!staged[s].enable) begin
        rec_arm[k * S + s] = -1;
      end else if (rearm) begin
        rec_arm[k * S + s] = new_arm(staged[s]);
      end else begin
        a = rec_arm[k * S + s];
        if (a >= 0 && staged[s].freq != old.freq) begin
          if (arm_switch[a]) begin
            $display("NOTE: second frequency change without re-arm, that re-arm goes unchecked");
            arm_free[a] = 1;
          end else begin
            arm_switch[a] = 1;
            arm_switch_rec[a] = k;
            arm_freq_old[a] = old.freq;
          end
        end
        if (a >= 0 && !(staged[s].freeze_timing && staged[s].freeze_carrier && staged[s].freeze_gain)) begin
          arm_free[a] = 1;
        end
      end
      if (verbose > 0) begin
        $display("NOTE: apply at cycle %0d opens record %0d, slot %0d arm %0d delay %0d mu %0d freq %h gain %0d",
                 apply_cycle, k, s, rec_arm[k * S + s], staged[s].delay, staged[s].frac[23:16], staged[s].freq,
                 staged[s].gain);
      end
      running[s] = staged[s];
      expect_calib[s] = 0;
    end
    running_meter = staged_meter;
    expect_config_reset = 0;
    expect_overflow = 0;
  endtask

  task automatic toggle_epoch();
    int k;
    cfg_push(0, 6'd0, 16'd0, 1);
    cfg_flush();
    k = open_record(epoch_cycle, 0, 0);
    for (int s = 0; s < S; s++) begin
      if (running[s].enable) begin
        rec_arm[k * S + s] = new_arm(running[s]);
      end
    end
  endtask

  task automatic sts_read(logic [5:0] addr, output logic [15:0] data);
    sts_q.push_back(addr);
    while (sts_result.size() == 0) begin
      @(negedge core_clk);
    end
    data = sts_result.pop_front();
  endtask

  // Low word first, so that the pair is one value.
  task automatic sts_read32(logic [5:0] low_addr, output logic [31:0] value);
    sts_q.push_back(low_addr);
    sts_q.push_back(low_addr + 6'd1);
    while (sts_result.size() < 2) begin
      @(negedge core_clk);
    end
    value[15:0] = sts_result.pop_front();
    value[31:16] = sts_result.pop_front();
  endtask

  function automatic int last_sts_cycle();
    return sts_cycle[sts_cycle.size() - 1];
  endfunction

  // RESETS
  bit expect_overflow;

  function automatic void link_reset_event();
    int k;
    seg = seg + 1;
    rx_pending.delete();
    rx_seen = 0;
    stamp_seen[RX] = 0;
    stamp_seen[TX] = 0;
    k = open_record(cycle, 0, 0);
    for (int s = 0; s < S; s++) begin
      if (running[s].enable) begin
        rec_arm[k * S + s] = new_arm(running[s]);
      end
    end
  endfunction

  function automatic void core_reset_event();
    seg = seg + 1;
    rx_pending.delete();
    rx_seen = 0;
    for (int s = 0; s < S; s++) begin
      running[s] = rrs_slot_cfg_reset();
      staged[s] = rrs_slot_cfg_reset();
      expect_calib[s] = 0;
    end
    running_meter = 0;
    staged_meter = 0;
    expect_config_reset = 1;
    expect_overflow = 0;
    void'(open_record(cycle, 0, 0));
  endfunction

  task automatic pulse_resets(bit link, bit core, real length_ns);
    if (verbose > 0) begin
      $display("NOTE: reset pulse (link %0d core %0d) of %0.1f ns from %0.3f ns", link, core, length_ns, $realtime);
    end
    if (link) begin
      lnk_rst_n = 1'b0;
      link_reset_event();
    end
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_event();
    end
    #(length_ns);
    if (link) begin
      lnk_rst_n = 1'b1;
    end
    if (core) begin
      core_rst_n = 1'b1;
    end
  endtask

  // Move to a point between link edges and clear of core edges, so that a reset edge races no clock.
  task automatic quiet_point();
    @(posedge lnk_clk);
    #(lnk_period * 0.3);
    if (core_clk) begin
      @(negedge core_clk);
    end else begin
      @(posedge core_clk);
    end
    #(core_period * 0.25);
  endtask

  // SLOT STATUS
  localparam logic [5:0] STS_REARM_POS = 6'd1;
  localparam logic [5:0] STS_REARM_RXTIME = 6'd3;
  localparam logic [5:0] STS_RATE = 6'd5;
  localparam logic [5:0] STS_IFREQ = 6'd7;
  localparam logic [5:0] STS_GAIN = 6'd9;
  localparam logic [5:0] STS_POSITION = 6'd10;
  localparam logic [5:0] STS_POWER = 6'h31;
  localparam logic [5:0] STS_POWER_SEQ = 6'h33;
  localparam logic [5:0] STS_RX_STAMP = 6'h34;
  localparam logic [5:0] STS_TX_STAMP = 6'h36;

  int lag_min;
  int lag_max;
  int rearm_count;

  task automatic read_word0(int s, output logic [15:0] word);
    sts_read(6'(16 * s), word);
    note_kind.push_back(NOTE_WORD0);
    note_cycle.push_back(last_sts_cycle());
    note_slot.push_back(s);
    note_value.push_back({16'd0, word});
    note_arm.push_back(current_arm(s));
  endtask

  // Wait for every pending re-arm, then read the loaded values of each new one.
  task automatic note_rearm(bit check_lag = 1);
    logic [15:0] word;
    logic [31:0] value;
    bit pending;
    int tries;
    int a;
    int lag;
    tries = 0;
    do begin
      wait_cycles(20);
      pending = 0;
      for (int s = 0; s < S; s++) begin
        read_word0(s, word);
        if (running[s].enable && word[1]) begin
          pending = 1;
        end
      end
      tries = tries + 1;
    end while (pending && tries < 100);
    if (pending) begin
      fail("a re-arm did not complete");
    end
    for (int s = 0; s < S; s++) begin
      a = current_arm(s);
      if (running[s].enable && a >= 0 && !arm_known[a]) begin
        sts_read32(6'(16 * s) + STS_REARM_POS, value);
        arm_pos[a] = value;
        sts_read32(6'(16 * s) + STS_REARM_RXTIME, value);
        arm_rx[a] = value;
        if (verbose > 0) begin
          $display("NOTE: re-arm %0d of slot %0d: n %0d at rx time %0d", a, s, arm_pos[a], arm_rx[a]);
        end
        arm_known[a] = 1;
        lag = rrs_time_diff(arm_rx[a], arm_pos[a] + 32'(running[s].delay));
        rearm_count = rearm_count + 1;
        lag_min = (lag < lag_min) ? lag : lag_min;
        lag_max = (lag > lag_max) ? lag : lag_max;
        if (check_lag && (lag < 2 || lag > 8)) begin
          fail($sformatf("re-arm of slot %0d loaded n=%0d at rx time %0d, %0d samples behind ideal alignment",
                         s, arm_pos[a], arm_rx[a], lag));
        end
      end
    end
  endtask

  // Status of a frozen, armed slot: flags, loop state and position.
  task automatic check_frozen_status(int s);
    logic [15:0] word;
    logic [31:0] value;
    read_word0(s, word);
    if (word[4:0] !== {3'b000, 1'b0, 1'b1}) begin
      fail($sformatf("slot %0d status word %h: expected enabled, not pending, no lock while frozen", s, word));
    end
    if (word[6] !== expect_calib[s]) begin
      fail($sformatf("slot %0d CALIB_REQ is %b, expected %b", s, word[6], expect_calib[s]));
    end
    sts_read32(6'(16 * s) + STS_RATE, value);
    if (value !== 32'd0) begin
      fail($sformatf("slot %0d rate reads %h with the timing loop frozen", s, value));
    end
    sts_read32(6'(16 * s) + STS_IFREQ, value);
    if (value !== 32'd0) begin
      fail($sformatf("slot %0d ifreq reads %h with the carrier loop frozen", s, value));
    end
    sts_read(6'(16 * s) + STS_GAIN, word);
    if (word !== running[s].gain) begin
      fail($sformatf("slot %0d gain reads %h, expected the initial gain %h", s, word, running[s].gain));
    end
    sts_read32(6'(16 * s) + STS_POSITION, value);
    note_kind.push_back(NOTE_POSITION);
    note_cycle.push_back(last_sts_cycle() - 1);
    note_slot.push_back(s);
    note_value.push_back(value);
    note_arm.push_back(current_arm(s));
  endtask

  // Sector word 0x30 and both start stamps.
  task automatic check_sector_status();
    logic [15:0] word;
    logic [31:0] value;
    sts_read(STS_SECTOR, word);
    if (word[4] !== expect_config_reset) begin
      fail($sformatf("configuration-at-reset bit is %b, expected %b", word[4], expect_config_reset));
    end
    if (word[3:2] !== {2{expect_overflow}}) begin
      fail($sformatf("overflow flags read %b, expected %b", word[3:2], {2{expect_overflow}}));
    end
    if (stream_steady(RX) && word[0] !== stream_active[RX]) begin
      fail($sformatf("receive-active bit is %b, expected %b", word[0], stream_active[RX]));
    end
    if (stream_steady(TX) && word[1] !== stream_active[TX]) begin
      fail($sformatf("transmit-active bit is %b, expected %b", word[1], stream_active[TX]));
    end
    if (word[15:5] !== 11'd0) begin
      fail($sformatf("reserved bits of the sector word read %h", word));
    end
    if (stamp_seen[RX]) begin
      sts_read32(STS_RX_STAMP, value);
      if (value !== stream_stamp[RX]) begin
        fail($sformatf("receive start stamp reads %0d, expected %0d", value, stream_stamp[RX]));
      end
    end
    if (stamp_seen[TX]) begin
      sts_read32(STS_TX_STAMP, value);
      if (value !== stream_stamp[TX]) begin
        fail($sformatf("transmit start stamp reads %0d, expected %0d", value, stream_stamp[TX]));
      end
    end
  endtask

  int steady_mark [2];
  bit steady_state [2];

  // A stream state that has held for 80 link cycles is visible on the core side.
  function automatic bit stream_steady(int stream);
    return steady_state[stream] == stream_active[stream] && link_edges - steady_mark[stream] >= 80;
  endfunction

  always @(posedge lnk_clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (steady_state[stream] != stream_active[stream]) begin
        steady_state[stream] = stream_active[stream];
        steady_mark[stream] = link_edges;
      end
    end
  end

  // STREAM CONTROL
  task automatic links_start(int rx_gap, int tx_gap, int max_gap);
    gap_permille[RX] = rx_gap;
    gap_permille[TX] = tx_gap;
    gap_max[RX] = max_gap;
    gap_max[TX] = max_gap;
    link_on[RX] = 1;
    link_on[TX] = 1;
  endtask

  // Exactly count valid-low link cycles on one stream.
  task automatic pause(int stream, int count);
    @(posedge lnk_clk);
    gap_left[stream] = 0;
    link_on[stream] = 0;
    repeat (count) @(posedge lnk_clk);
    link_on[stream] = 1;
  endtask

  task automatic wait_inactive(int stream);
    while (stream_active[stream]) begin
      @(posedge lnk_clk);
    end
  endtask

  task automatic drain();
    link_on[RX] = 0;
    link_on[TX] = 0;
    wait_inactive(RX);
    wait_inactive(TX);
    wait_cycles(120);
  endtask

  // Receive burst of whole words, then back to idle.
  task automatic rx_burst(int count);
    @(posedge lnk_clk);
    gap_permille[RX] = 0;
    words_left[RX] = count;
    link_on[RX] = 1;
    #(lnk_period * real'(count));
    while (words_left[RX] != 0) begin
      @(posedge lnk_clk);
    end
    @(posedge lnk_clk);
    link_on[RX] = 0;
    words_left[RX] = -1;
    wait_inactive(RX);
    wait_cycles(60);
  endtask

  function automatic rrs_slot_cfg_t frozen_cfg(int delay, int mu, logic [31:0] freq, int gain);
    rrs_slot_cfg_t cfg;
    cfg = rrs_slot_cfg_reset();
    cfg.enable = 1;
    cfg.freeze_timing = 1;
    cfg.freeze_carrier = 1;
    cfg.freeze_gain = 1;
    cfg.delay = 8'(delay);
    cfg.frac = {8'(mu), 16'(rand32())};
    cfg.freq = freq;
    cfg.gain = 16'(gain);
    cfg.kti = 5'(rand32());
    cfg.ktp = 5'(rand32());
    cfg.kci = 5'(rand32());
    cfg.kcp = 5'(rand32());
    cfg.kg = 5'(rand32());
    cfg.lock_thr = 16'hFFFF;
    return cfg;
  endfunction

  task automatic bring_up();
    quiet_point();
    lnk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(30);
    checking = 1;
    check_sector_status();
  endtask

  // SAMPLE-LEVEL MODEL FOR THE LOOP RUNS
  bit              model_on;
  rrs_ring_model   model_rings [];
  rrs_sector_model model_sector;
  logic [31:0]     model_tx_time [$];
  logic [31:0]     model_tx_data [$];
  bit              model_tx_start [$];
  int              model_lag;
  bit              model_first_tx;
  bit              model_first_rx;
  longint          model_power;
  int              model_count;

  function automatic void model_receive(logic [31:0] sample, bit fill, bit start, logic [31:0] stamp,
                                        logic [31:0] sample_time);
    logic [31:0] residual;
    bit has_residual;
    while (model_tx_time.size() > 0 && rrs_time_diff(sample_time - 32'(model_lag), model_tx_time[0]) >= 0) begin
      model_rings[0].write(model_tx_data[0], model_tx_start[0], model_tx_time[0] >> 1);
      void'(model_tx_time.pop_front());
      void'(model_tx_data.pop_front());
      void'(model_tx_start.pop_front());
    end
    residual = model_sector.receive(sample, fill, start, stamp, has_residual);
    if (has_residual && rrs_time_diff(sample_time, window_r0) >= 0 && rrs_time_diff(sample_time, window_r1) < 0) begin
      model_power = model_power + rrs_power(residual);
      model_count = model_count + 1;
    end
  endfunction

  // TESTS
  task automatic test_frozen();
    rrs_slot_cfg_t cfg;
    int delays [4];
    int mus [4];
    int gains [4];
    bring_up();
    links_start(15, 15, 40);
    wait_link(40);
    stage_meter(5);
    delays[0] = rand_range(12, 200);
    delays[1] = 224;
    delays[2] = rand_range(9, 40);
    delays[3] = rand_range(100, 223);
    mus[0] = 2 * rand_range(0, 127) + 1;
    mus[1] = 2 * rand_range(0, 127);
    mus[2] = 255;
    mus[3] = 0;
    gains[0] = rand_range(4000, 65535);
    gains[1] = rand_range(16385, 40000);
    gains[2] = 65535;
    gains[3] = 16384;
    for (int i = 0; i < 4; i++) begin
      cfg = frozen_cfg(delays[i], mus[i], rand32() | 32'h1, gains[i]);
      if (i == 3) begin
        cfg.freq = 32'h8000_0001;
      end
      stage_slot(0, cfg);
      if (S > 1) begin
        stage_slot(1, frozen_cfg(delays[3 - i], mus[3 - i], rand32(), gains[3 - i]));
      end
      apply();
      note_rearm();
      for (int s = 0; s < S; s++) begin
        check_frozen_status(s);
      end
      check_sector_status();
      wait_cycles(500);

      // long fill gaps on each link in turn
      if (i == 1) begin
        @(posedge lnk_clk);
        gap_left[RX] = 110;
        wait_link(200);
        gap_left[TX] = 100;
        wait_link(200);
      end
      wait_cycles(600);
      check_frozen_status(0);
    end
    drain();
  endtask

  int latency_jump_odd;
  int latency_jump_even;
  int latency_step;
  int latency_phase;

  task automatic test_latency();
    rrs_slot_cfg_t cfg;
    int k_odd;
    int k_even;
    int k_step;
    int k_phase;
    int a;
    int a_prev;
    int step;
    int delay;
    bring_up();
    links_start(0, 0, 1);
    wait_link(40);
    cfg = frozen_cfg(40, 100, 32'd0, 20000);
    stage_slot(0, cfg);
    apply();
    note_rearm();
    wait_cycles(300);

    // jump out of the buffer, both start parities
    k_odd = -1;
    k_even = -1;
    for (int attempt = 0; attempt < 24 && (k_odd < 0 || k_even < 0); attempt++) begin
      cfg.delay = (cfg.delay == 40) ? 8'(121 + rand_range(0, 3)) : 8'd40;
      stage_slot(0, cfg);
      wait_cycles(rand_range(1, 4));
      apply();
      note_rearm();
      a = current_arm(0);
      if (cfg.delay != 40) begin
        if (arm_pos[a][0] == 1'b0 && k_odd < 0) begin
          k_odd = rec_cycle.size() - 1;
        end
        if (arm_pos[a][0] == 1'b1 && k_even < 0) begin
          k_even = rec_cycle.size() - 1;
        end
      end
      wait_cycles(250);
    end

    // one-sample step
    k_step = -1;
    delay = cfg.delay;
    for (int attempt = 0; attempt < 10 && k_step < 0; attempt++) begin
      a_prev = current_arm(0);
      cfg.delay = 8'(delay + ((attempt % 2 == 0) ? 1 : 0));
      if (cfg.delay == running[0].delay) begin
        cfg.delay = 8'(delay - 1);
      end
      stage_slot(0, cfg);
      apply();
      note_rearm();
      a = current_arm(0);
      step = rrs_time_diff(arm_pos[a] - arm_rx[a], arm_pos[a_prev] - arm_rx[a_prev]);
      if (step == 1 || step == -1) begin
        k_step = rec_cycle.size() - 1;
      end
      wait_cycles(250);
    end

    // NCO frequency, no re-arm
    cfg.freq = 32'h1234_5679;
    cfg.delay = 8'(cfg.delay + 3);
    stage_slot(0, cfg);
    apply();
    note_rearm();
    wait_cycles(300);
    cfg.freq = cfg.freq ^ 32'h8000_0000;
    stage_slot(0, cfg);
    apply();
    k_phase = rec_cycle.size() - 1;
    wait_cycles(300);
    drain();

    run_check(0);
    latency_jump_odd = (k_odd >= 0 && rec_first_armed[k_odd] >= 0) ? rec_first_armed[k_odd] - rec_cycle[k_odd] : -1;
    latency_jump_even = (k_even >= 0 && rec_first_armed[k_even] >= 0) ? rec_first_armed[k_even] - rec_cycle[k_even] : -1;
    latency_step = (k_step >= 0 && rec_first_armed[k_step] >= 0) ? rec_first_armed[k_step] - rec_cycle[k_step] : -1;
    latency_phase = (rec_first_new[k_phase] >= 0) ? rec_first_new[k_phase] - rec_cycle[k_phase] : -1;
    $display("FIGURE latency_jump_cycles %0d", latency_jump_odd);
    $display("FIGURE latency_jump_even_cycles %0d", latency_jump_even);
    $display("FIGURE latency_step_cycles %0d", latency_step);
    $display("FIGURE latency_phase_cycles %0d", latency_phase);
    if (latency_jump_odd < 0 || latency_jump_even < 0 || latency_step < 0 || latency_phase < 0) begin
      fail("a latency was not measured: the setting never showed within the transition window");
    end
    if (latency_jump_odd - APPLY_CYCLES > LATENCY_BUDGET || latency_jump_even - APPLY_CYCLES > LATENCY_BUDGET ||
        latency_step - APPLY_CYCLES > LATENCY_BUDGET || latency_phase - APPLY_CYCLES > LATENCY_BUDGET) begin
      fail($sformatf("correction path over the %0d-cycle budget", LATENCY_BUDGET));
    end
  endtask

  // Stop of a given length in samples, with the core clock held while both links are idle.
  task automatic long_stop(int gap_samples);
    link_on[TX] = 0;
    @(posedge lnk_clk);
    link_on[RX] = 0;
    gap_left[RX] = 0;
    while (stream_active[RX] || stream_active[TX]) begin
      @(posedge lnk_clk);
    end
    wait_cycles(100);
    if (cg_busy !== 1'b0) begin
      fail("cg_busy is high with both links idle before a clock stop");
    end

    // The gap counts from the last fill sample. The next word takes the link time seen between edges.
    core_run = 0;
    #(lnk_period * real'(gap_samples - 200 - rrs_time_diff({link_time[30:0], 1'b0}, rx_last + 32'd1)) / 2.0);
    core_run = 1;
    do begin
      @(posedge lnk_clk);
      #(lnk_period * 0.25);
    end while (rrs_time_diff({link_time[30:0], 1'b0}, rx_last + 32'd1) < gap_samples);
    link_on[RX] = 1;
    link_on[TX] = 1;
  endtask

  task automatic test_resync();
    rrs_slot_cfg_t cfg;
    logic [31:0] pos;
    logic [31:0] rxtime;
    logic [15:0] word;
    int a;
    bring_up();
    links_start(10, 10, 20);
    wait_link(40);
    cfg = frozen_cfg(60, 77, 32'h0345_6789, 24000);
    stage_slot(0, cfg);
    stage_meter(3);
    apply();
    note_rearm();
    check_frozen_status(0);
    wait_cycles(600);
    a = current_arm(0);

    // short stops: 172 idle cycles, then none
    pause(RX, 300);
    wait_cycles(600);
    pause(RX, 128);
    wait_cycles(600);
    sts_read32(STS_REARM_POS, pos);
    sts_read32(STS_REARM_RXTIME, rxtime);
    if (pos !== arm_pos[a] || rxtime !== arm_rx[a]) begin
      fail("a short receive stop re-armed the slot");
    end
    check_frozen_status(0);

    // just under the extrapolation limit
    long_stop(65534);
    wait_cycles(800);
    check_frozen_status(0);
    sts_read32(STS_REARM_RXTIME, rxtime);
    if (rxtime !== arm_rx[a]) begin
      fail("a stop of 65534 samples re-armed the slot");
    end

    // at the limit
    long_stop(65536);
    note_rearm();
    check_frozen_status(0);
    wait_cycles(600);
    apply();
    read_word0(0, word);
    if (word[6] !== 1'b0) begin
      fail("CALIB_REQ did not clear at the apply");
    end
    wait_cycles(300);
    drain();
  endtask

  task automatic test_rearm();
    rrs_slot_cfg_t cfg;
    rrs_slot_cfg_t running_loops;
    logic [15:0] word;
    logic [31:0] value;
    int a;
    bring_up();
    gap_permille[RX] = 10;
    gap_max[RX] = 20;
    link_on[RX] = 1;
    wait_link(40);
    cfg = frozen_cfg(50, 33, 32'h0100_0000, 30000);
    stage_slot(0, cfg);
    apply();
    wait_cycles(800);
    read_word0(0, word);
    if (word[1:0] !== 2'b11) begin
      fail($sformatf("slot status %h: expected enabled with the re-arm pending while the transmitter is silent", word));
    end

    // transmitter starts
    link_on[TX] = 1;
    note_rearm();
    a = current_arm(0);
    if (rrs_time_diff(arm_pos[a] + 32'(cfg.delay), {stream_stamp[TX][30:0], 1'b0}) < 0) begin
      fail("the re-arm loaded a position from before the transmitter started");
    end
    check_frozen_status(0);
    wait_cycles(800);

    // re-arm while the transmitter is silent
    link_on[TX] = 0;
    wait_inactive(TX);
    wait_cycles(400);
    cfg.delay = 8'd61;
    stage_slot(0, cfg);
    apply();
    wait_cycles(600);
    read_word0(0, word);
    if (word[1] !== 1'b1) begin
      fail("the re-arm completed while the transmitter was silent");
    end
    link_on[TX] = 1;
    note_rearm();
    a = current_arm(0);
    if (rrs_time_diff(arm_pos[a] + 32'(cfg.delay), {stream_stamp[TX][30:0], 1'b0}) < 0) begin
      fail("the re-arm after a silent transmitter loaded a stale position");
    end
    wait_cycles(800);
    check_frozen_status(0);

    // epoch toggle, then apply and toggle at one edge
    toggle_epoch();
    note_rearm();
    wait_cycles(500);
    cfg.delay = 8'd70;
    stage_slot(0, cfg);
    apply(1);
    note_rearm();
    wait_cycles(500);

    // re-arm with the loops running
    // Samples in flight at a re-arm must not update the loops. DELAY 255 puts the window beyond the ring's age
    // limit, so no sample updates the loops after that re-arm and the loaded values must stay.
    gap_permille[RX] = 0;
    running_loops = rrs_slot_cfg_reset();
    running_loops.enable = 1;
    running_loops.frac = cfg.frac;
    running_loops.freq = cfg.freq;
    running_loops.gain = 16'd20000;
    running_loops.lock_thr = 16'hFFFF;
    for (int attempt = 0; attempt < 8; attempt++) begin
      running_loops.delay = 8'(100 + 10 * attempt);
      stage_slot(0, running_loops);
      apply();
      note_rearm();
      wait_cycles(rand_range(200, 400));
      read_word0(0, word);
      if (word[4:2] !== 3'b111) begin
        fail($sformatf("lock flags read %b at LOCK_THR FFFF after updates on valid windows, expected 111", word[4:2]));
      end

      running_loops.delay = 8'd255;
      stage_slot(0, running_loops);
      apply();
      note_rearm();
      wait_cycles(rand_range(20, 100));
      read_word0(0, word);
      if (word[7] !== 1'b0 || word[5] !== 1'b1 || word[4:0] !== 5'b00001) begin
        fail($sformatf("slot status %h after a re-arm onto an invalid window: expected SLIP, no lock, enabled", word));
      end
      sts_read32(STS_RATE, value);
      if (value !== 32'd0) begin
        fail($sformatf("rate reads %h after a re-arm onto an invalid window, expected 0", value));
      end
      sts_read32(STS_IFREQ, value);
      if (value !== 32'd0) begin
        fail($sformatf("ifreq reads %h after a re-arm onto an invalid window, expected 0", value));
      end
      sts_read(STS_GAIN, word);
      if (word !== running_loops.gain) begin
        fail($sformatf("gain reads %h after a re-arm onto an invalid window, expected GAIN %h", word, running_loops.gain));
      end
    end
    gap_permille[RX] = 10;

    // disable and enable again
    cfg.enable = 0;
    stage_slot(0, cfg);
    apply();
    wait_cycles(400);
    read_word0(0, word);
    if (word[1:0] !== 2'b00) begin
      fail($sformatf("slot status %h after disable", word));
    end
    cfg.enable = 1;
    stage_slot(0, cfg);
    apply();
    note_rearm();
    wait_cycles(500);
    drain();
  endtask

  task automatic test_gaps();
    rrs_slot_cfg_t cfg;
    logic [15:0] word;
    logic [31:0] stamp;
    bring_up();
    links_start(80, 80, 30);
    wait_link(40);
    cfg = frozen_cfg(30, 201, 32'h7777_0001, 18000);
    stage_slot(0, cfg);
    apply();
    note_rearm();
    wait_cycles(1500);
    links_start(0, 0, 1);
    wait_cycles(100);

    // 127 idle cycles keep a stream, 128 end it
    stamp = stream_stamp[RX];
    pause(RX, 127);
    wait_cycles(300);
    if (stream_stamp[RX] !== stamp) begin
      fail("bench: 127 fill words ended the receive stream");
    end
    check_sector_status();
    pause(TX, 127);
    wait_cycles(300);
    pause(RX, 128);
    wait_cycles(300);
    check_sector_status();
    pause(TX, 128);
    wait_cycles(600);

    // receive stop longer than the ring
    pause(RX, 400);
    wait_cycles(600);
    check_frozen_status(0);
    check_sector_status();

    // transmit stop longer than the ring
    arm_tx_gap[current_arm(0)] = 1;
    link_on[TX] = 0;
    wait_inactive(TX);
    wait_cycles(400);
    read_word0(0, word);
    check_sector_status();
    link_on[TX] = 1;
    wait_cycles(800);
    read_word0(0, word);
    toggle_epoch();
    note_rearm();
    wait_cycles(500);
    read_word0(0, word);

    // one link idle, then both, each stream still active in its fill tail
    link_on[RX] = 0;
    wait_link(100);
    check_sector_status();
    wait_inactive(RX);
    wait_cycles(300);
    check_sector_status();
    link_on[RX] = 1;
    link_on[TX] = 0;
    wait_link(100);
    check_sector_status();
    wait_inactive(TX);
    wait_cycles(300);
    check_sector_status();
    link_on[RX] = 0;
    wait_inactive(RX);
    wait_cycles(300);
    check_sector_status();
    links_start(50, 50, 60);
    note_rearm();
    wait_cycles(800);
    drain();
  endtask

  task automatic restore_slot(rrs_slot_cfg_t cfg);
    stage_slot(0, cfg);
    stage_meter(2);
    apply();
    note_rearm();
  endtask

  task automatic test_resets();
    rrs_slot_cfg_t cfg;
    logic [15:0] word;
    bring_up();
    links_start(10, 10, 20);
    wait_link(40);
    cfg = frozen_cfg(44, 150, 32'h0ABC_DEF1, 21000);
    restore_slot(cfg);
    wait_cycles(600);

    // link reset alone at its minimum length
    #(core_period * real'(rand_range(0, 40)) + 0.17);
    pulse_resets(1, 0, 16.0);
    wait_cycles(200);
    note_rearm();
    check_sector_status();
    wait_cycles(400);

    // core reset alone
    #(core_period * real'(rand_range(0, 40)) + 0.29);
    pulse_resets(0, 1, 16.0);
    wait_cycles(100);
    check_sector_status();
    read_word0(0, word);
    if (word[6:0] !== 7'd0) begin
      fail($sformatf("slot status %h after the core reset: expected disabled with all flags clear", word));
    end
    wait_cycles(300);
    restore_slot(cfg);
    check_sector_status();
    wait_cycles(400);

    // both together, then overlapping in each order
    quiet_point();
    pulse_resets(1, 1, 16.0);
    wait_cycles(100);
    check_sector_status();
    restore_slot(cfg);
    wait_cycles(300);
    quiet_point();
    lnk_rst_n = 1'b0;
    link_reset_event();
    #5.3;
    core_rst_n = 1'b0;
    core_reset_event();
    #16.1;
    lnk_rst_n = 1'b1;
    #7.7;
    core_rst_n = 1'b1;
    wait_cycles(100);
    restore_slot(cfg);
    wait_cycles(300);
    quiet_point();
    core_rst_n = 1'b0;
    core_reset_event();
    #3.1;
    lnk_rst_n = 1'b0;
    link_reset_event();
    #16.2;
    core_rst_n = 1'b1;
    #2.9;
    lnk_rst_n = 1'b1;
    wait_cycles(100);
    restore_slot(cfg);
    wait_cycles(300);

    // link reset edge swept across a link period
    for (int i = 0; i < 24; i++) begin
      @(posedge lnk_clk);
      #(lnk_period * (real'(i) + 0.5) / 24.0);
      pulse_resets(1, 0, 16.0);
      wait_cycles(60);
      note_rearm();
      check_sector_status();
      wait_cycles(40);
    end

    // core reset edge swept likewise, the slot left disabled
    for (int i = 0; i < 8; i++) begin
      @(posedge lnk_clk);
      #(lnk_period * (real'(i) + 0.5) / 8.0);
      pulse_resets(0, 1, 16.0);
      wait_cycles(80);
      check_sector_status();
    end
    restore_slot(cfg);
    wait_cycles(600);

    // test mode: resets straight from the ports, slower clocks
    cfg.enable = 0;
    stage_slot(0, cfg);
    apply();
    drain();
    lnk_period = 10.0;
    core_period = 4.0;
    test_mode = 1'b1;
    if (verbose > 0) begin
      $display("NOTE: test mode from %0.3f ns", $realtime);
    end
    wait_link(4);
    links_start(20, 20, 4);
    wait_link(60);
    quiet_point();
    pulse_resets(1, 0, 40.0);
    wait_link(40);
    check_sector_status();
    quiet_point();
    pulse_resets(0, 1, 40.0);
    wait_link(40);
    check_sector_status();
    drain();
    test_mode = 1'b0;
    lnk_period = 1.9999;
    if (!$value$plusargs("lnk_period_ns=%f", lnk_period)) begin
      lnk_period = 1.9999;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.9412;
    end
    wait_link(4);
    links_start(10, 10, 20);
    wait_cycles(300);
    drain();
  endtask

  // Power and sequence number after an idle-bounded set of residuals.
  task automatic check_meter(int window_log2, int first_res, logic [7:0] seq_before, string label);
    logic [15:0] word;
    logic [31:0] power;
    longint sum;
    int count;
    int windows;
    longint last_sum;
    logic [7:0] expected_seq;
    sum = 0;
    count = 0;
    windows = 0;
    last_sum = -1;
    for (int i = first_res; i < res_value.size(); i++) begin
      sum = sum + rrs_power(res_value[i]);
      count = count + 1;
      if (count == (1 << window_log2)) begin
        last_sum = sum;
        windows = windows + 1;
        sum = 0;
        count = 0;
      end
    end
    sts_read(STS_POWER_SEQ, word);
    expected_seq = seq_before + 8'(windows);
    if (word[7:0] !== expected_seq || word[15:8] !== 8'd0) begin
      fail($sformatf("%s: POWER_SEQ reads %0d, expected %0d after %0d windows", label, word, expected_seq, windows));
    end
    if (last_sum >= 0) begin
      sts_read32(STS_POWER, power);
      if (power !== 32'(last_sum >> window_log2)) begin
        fail($sformatf("%s: POWER reads %0d, expected %0d", label, power, last_sum >> window_log2));
      end
    end
  endtask

  // The loop arithmetic is checked exactly. The stream stays active on fill words around one burst, so that
  // every update comes from a residual of the burst, and each estimate is recovered as e = x - r.
  task automatic loop_exact(rrs_slot_cfg_t cfg, int words);
    rrs_slot_cfg_t live;
    rrs_cplx_t e;
    rrs_cplx_t e_prev;
    rrs_cplx_t r;
    rrs_cplx_t d;
    longint et;
    longint ep;
    longint eg;
    int rate;
    int ifreq;
    int gain;
    int average [3];
    int a;
    int rx_first;
    int res_first;
    int used;
    int threshold;
    int d_prev;
    bit saturated;
    logic [31:0] n;
    logic [31:0] x [4];
    logic [31:0] value;
    logic [15:0] word;
    logic [2:0] flags;

    // re-arm frozen, then hold the stream on fill words
    live = cfg;
    live.freeze_timing = 1;
    live.freeze_carrier = 1;
    live.freeze_gain = 1;
    live.delay = 8'(running[0].delay == 40 ? 41 : 40);
    live.lock_thr = 16'hFFFF;
    stage_slot(0, live);
    apply();
    note_rearm();
    wait_cycles(200);
    @(posedge lnk_clk);
    gap_permille[RX] = 0;
    link_on[RX] = 0;
    wait_link(50);
    live.freeze_timing = 0;
    live.freeze_carrier = 0;
    live.freeze_gain = 0;
    live.kti = cfg.kti;
    live.ktp = cfg.ktp;
    live.kci = cfg.kci;
    live.kcp = cfg.kcp;
    live.kg = cfg.kg;
    stage_slot(0, live);
    apply();
    sts_read(STS_RATE, word);
    sts_read(STS_IFREQ, word);
    rx_first = rx_log.size();
    res_first = res_value.size();
    @(posedge lnk_clk);
    words_left[RX] = words;
    link_on[RX] = 1;
    #(lnk_period * real'(words));
    while (words_left[RX] != 0) begin
      @(posedge lnk_clk);
    end
    @(posedge lnk_clk);
    link_on[RX] = 0;
    words_left[RX] = -1;
    wait_link(40);

    // fold the loop equations over the burst
    a = current_arm(0);
    rate = 0;
    ifreq = 0;
    gain = int'(live.gain);
    for (int loop = 0; loop < 3; loop++) begin
      average[loop] = 16'hFFFF;
    end
    while (rx_first < rx_log.size() && rx_log[rx_first].fill) begin
      rx_first = rx_first + 1;
    end
    d_prev = rrs_time_diff(rx_log[rx_first].rxtime - 32'd1, arm_rx[a]);
    n = arm_pos[a] + 32'(d_prev);
    for (int i = 0; i < 4; i++) begin
      x[i] = tx_hist[hist_key(seg, n - 32'd1 + 32'(i))];
    end
    e_prev = rrs_estimate(x[0], x[1], x[2], x[3], live.frac[23:16], live.freq * 32'(d_prev), live.gain);
    used = 0;
    saturated = 0;
    for (int i = 0; i < 2 * words && res_first + i < res_value.size(); i++) begin
      r = rrs_unpack(res_value[res_first + i]);
      if (r.i == 32767 || r.i == -32768 || r.q == 32767 || r.q == -32768) begin
        saturated = 1;
      end
      e = rrs_sub(rrs_unpack(rx_log[rx_first + i].data), r);
      d = rrs_sub(e, e_prev);
      et = rrs_timing_error(r, d);
      ep = rrs_carrier_error(r, e);
      eg = rrs_gain_error(r, e);
      rate = rrs_rate_update(rate, et, int'(live.kti));
      ifreq = rrs_ifreq_update(ifreq, ep, int'(live.kci));
      gain = rrs_gain_update(gain, eg, int'(live.kg));
      average[LOCK_TIMING] = rrs_lock_update(average[LOCK_TIMING], et);
      average[LOCK_CARRIER] = rrs_lock_update(average[LOCK_CARRIER], ep);
      average[LOCK_GAIN] = rrs_lock_update(average[LOCK_GAIN], eg);
      e_prev = e;
      used = used + 1;
    end
    if (used != 2 * words || saturated) begin
      fail($sformatf("bench: loop check used %0d of %0d residuals (saturated %0d)", used, 2 * words, saturated));
    end

    // The high words still hold the values latched with the low words before the burst.
    sts_read(STS_RATE + 6'd1, word);
    if (word !== 16'd0) begin
      fail($sformatf("rate high word reads %h, expected the 0000 latched before the updates", word));
    end
    sts_read(STS_IFREQ + 6'd1, word);
    if (word !== 16'd0) begin
      fail($sformatf("ifreq high word reads %h, expected the 0000 latched before the updates", word));
    end

    // compare the loop state
    sts_read32(STS_RATE, value);
    if (value !== 32'(rate)) begin
      fail($sformatf("rate reads %h after %0d updates, the loop equations give %h", value, used, 32'(rate)));
    end
    sts_read32(STS_IFREQ, value);
    if (value !== 32'(ifreq)) begin
      fail($sformatf("ifreq reads %h after %0d updates, the loop equations give %h", value, used, 32'(ifreq)));
    end
    sts_read(STS_GAIN, word);
    if (word !== 16'(gain)) begin
      fail($sformatf("gain reads %h after %0d updates, the loop equations give %h", word, used, 16'(gain)));
    end
    for (int step = 0; step < 3; step++) begin
      threshold = average[step] + (step == 1 ? 0 : 1);
      live.lock_thr = 16'((threshold > 65535) ? 65535 : threshold);
      stage_slot(0, live);
      apply();
      wait_cycles(4);
      read_word0(0, word);
      for (int loop = 0; loop < 3; loop++) begin
        flags[loop] = average[loop] < int'(live.lock_thr);
      end
      if (word[4:2] !== flags) begin
        fail($sformatf("lock flags read %b at LOCK_THR %0d, the averages %0d %0d %0d give %b", word[4:2], live.lock_thr,
                       average[0], average[1], average[2], flags));
      end
    end
    if (verbose > 0) begin
      $display("NOTE: loop check: rate %0d ifreq %0d gain %0d averages %0d %0d %0d after %0d updates", rate, ifreq, gain,
               average[0], average[1], average[2], used);
    end
    link_on[RX] = 1;
  endtask

  task automatic test_cfg();
    rrs_slot_cfg_t cfg;
    logic [15:0] word;
    logic [15:0] seq;
    logic [31:0] power_before;
    logic [31:0] power_after;
    int first_res;
    bring_up();
    links_start(0, 0, 1);
    wait_link(40);

    // staging alone changes nothing
    cfg = frozen_cfg(90, 17, 32'h0202_0202, 12345);
    stage_slot(0, cfg);
    stage_meter(4);
    wait_cycles(600);
    read_word0(0, word);
    if (word[0] !== 1'b0) begin
      fail("the slot is enabled before any apply");
    end
    check_sector_status();
    apply();
    check_sector_status();
    note_rearm();
    wait_cycles(600);

    // several fields staged, then applied at one edge
    cfg = frozen_cfg(150, 200, 32'hF0F0_1234, 50000);
    stage_slot(0, cfg);
    wait_cycles(600);
    read_word0(0, word);
    apply();
    note_rearm();
    check_frozen_status(0);
    wait_cycles(600);

    // loop arithmetic with two sets of shifts, on small samples so that the canceller never clips
    data_mode[RX] = DATA_MEDIUM;
    data_mode[TX] = DATA_MEDIUM;
    cfg = frozen_cfg(40, 90, 32'h0040_03E8, 16384);
    cfg.frac[15:0] = 16'h8000;
    cfg.kti = 5'd19;
    cfg.ktp = 5'd12;
    cfg.kci = 5'd21;
    cfg.kcp = 5'd10;
    cfg.kg = 5'd22;
    loop_exact(cfg, 60);
    cfg.kti = 5'd12;
    cfg.ktp = 5'd19;
    cfg.kci = 5'd10;
    cfg.kcp = 5'd21;
    cfg.kg = 5'd20;
    loop_exact(cfg, 60);
    data_mode[RX] = DATA_SMALL;
    data_mode[TX] = DATA_SMALL;
    cfg.kti = 5'd0;
    cfg.ktp = 5'd0;
    cfg.kci = 5'd0;
    cfg.kcp = 5'd0;
    cfg.kg = 5'd6;
    loop_exact(cfg, 60);
    data_mode[TX] = DATA_RANDOM;

    // meter windows, each bounded by idle receive time
    cfg.enable = 0;
    stage_slot(0, cfg);
    apply();
    link_on[RX] = 0;
    wait_inactive(RX);
    wait_cycles(80);
    stage_meter(3);
    apply();
    sts_read(STS_POWER_SEQ, seq);
    first_res = res_value.size();
    data_mode[RX] = DATA_RANDOM;
    rx_burst(3);
    apply();
    rx_burst(5);
    check_meter(3, first_res, seq[7:0], "N=3 across an apply that keeps N");

    stage_meter(0);
    apply();
    sts_read(STS_POWER_SEQ, seq);
    first_res = res_value.size();
    data_mode[RX] = DATA_SMALL;
    rx_burst(140);
    check_meter(0, first_res, seq[7:0], "N=0 with the sequence number wrapping");

    // pair latch: the high word keeps the value of the low word's read
    stage_meter(9);
    apply();
    sts_read(STS_POWER_SEQ, seq);
    sts_read32(STS_POWER, power_before);
    sts_read(STS_POWER, word);
    if (word !== power_before[15:0]) begin
      fail("POWER moved while the receive link was idle");
    end
    first_res = res_value.size();
    data_mode[RX] = DATA_RANDOM;
    rx_burst(300);
    sts_read(STS_POWER + 6'd1, word);
    if (word !== power_before[31:16]) begin
      fail($sformatf("POWER high word reads %h after a new window, expected the latched %h", word, power_before[31:16]));
    end
    sts_read32(STS_POWER, power_after);
    if (power_after[31:16] === power_before[31:16]) begin
      fail("bench: the pair-latch check saw no change of the high word");
    end
    check_meter(9, first_res, seq[7:0], "N=9");

    if (test_name == "cfg" && seed % 2 == 1) begin
      stage_meter(15);
      apply();
      sts_read(STS_POWER_SEQ, seq);
      first_res = res_value.size();
      data_mode[RX] = DATA_RAILS;
      rx_burst(16384);
      check_meter(15, first_res, seq[7:0], "N=15 at full scale");
    end

    // A core reset takes N back to 0 with no apply after it.
    quiet_point();
    pulse_resets(0, 1, 16.0);
    wait_cycles(100);
    first_res = res_value.size();
    data_mode[RX] = DATA_RANDOM;
    rx_burst(24);
    check_meter(0, first_res, 8'd0, "N=0 after a core reset");
    drain();

    // sticky overflow flags: hold the core clock while both links write
    run_check(0);
    suspended = 1;
    links_start(0, 0, 1);
    wait_link(20);
    core_run = 0;
    wait_link(40);
    core_run = 1;
    wait_cycles(20);
    expect_overflow = 1;
    check_sector_status();
    drain();
    apply();
    check_sector_status();
  endtask

  task automatic test_loops(bit drift);
    rrs_slot_cfg_t cfg;
    rrs_slot_cfg_t model_cfg [];
    logic [15:0] word;
    logic [31:0] value;
    int a;
    int lag;
    int threshold;
    int window_samples;
    real leak_power;
    real dut_power;
    real reference_power;
    real msps;

    // tones, leak and loop settings
    leak_power = 0.0;
    for (int k = 0; k < 4; k++) begin
      tone_freq[k] = -0.05 + 0.03 * real'(k) + 0.005 * real'(rand_range(-100, 100)) / 100.0;
      tone_amp[k] = 2500.0 + 500.0 * real'(k);
      tone_phase[k] = 6.28 * real'(rand_range(0, 999)) / 1000.0;
      leak_power = leak_power + 0.75 * 0.75 * tone_amp[k] * tone_amp[k];
    end
    signal_gain = 0.75;
    signal_phase = 0.6;
    signal_freq = drift ? 2.0e-6 : 5.0e-7;
    signal_drift = drift ? 1.0e-4 : 0.0;
    noise_amp = 20;
    cfg = frozen_cfg(48, 64, 32'd0, 16384);
    // Small integrator shifts keep the floor rounding of each update from biasing the lock point.
    cfg.kti = 5'd15;
    cfg.ktp = 5'd6;
    cfg.kci = 5'd13;
    cfg.kcp = 5'd4;
    cfg.kg = 5'd16;
    cfg.lock_thr = 16'd0;
    window_samples = 12000;

    bring_up();
    data_mode[TX] = DATA_TONES;
    data_mode[RX] = DATA_SIGNAL;
    links_start(0, 0, 1);
    wait_link(40);
    stage_slot(0, cfg);
    stage_meter(10);
    apply();
    note_rearm();
    a = current_arm(0);
    lag = rrs_time_diff(arm_rx[a], arm_pos[a] + 32'(cfg.delay));
    signal_delay = real'(rrs_time_diff(arm_rx[a], arm_pos[a])) - real'(cfg.frac[23:16]) / 256.0 - 0.3;
    signal_ref = real'(arm_rx[a]);

    // The model starts here with the partition's re-arm lag, so both see the same misalignment.
    model_rings = new[1];
    model_rings[0] = new();
    model_sector = new(1, model_rings);
    model_cfg = new[1];
    model_cfg[0] = cfg;
    model_sector.apply(model_cfg, 10);
    model_lag = lag;
    @(posedge lnk_clk);
    #(lnk_period * 0.25);
    model_first_tx = 1;
    model_first_rx = 1;
    model_on = 1;
    signal_on = 1;
    wait_cycles(300);

    cfg.freeze_timing = 0;
    cfg.freeze_carrier = 0;
    cfg.freeze_gain = 0;
    stage_slot(0, cfg);
    apply();
    model_cfg[0] = cfg;
    model_sector.apply(model_cfg, 10);
    window_r0 = {link_time[30:0], 1'b0} + 32'(drift ? 16000 : 8000);
    window_r1 = window_r0 + 32'(window_samples);
    while (rrs_time_diff({link_time[30:0], 1'b0}, window_r1) < 0) begin
      wait_cycles(500);
      sts_read32(STS_RATE, value);
      if (value[31:24] !== {8{value[23]}}) begin
        fail($sformatf("rate reads %h: the high word is not the sign extension", value));
      end
    end

    // lock threshold from the model's averages
    threshold = 0;
    for (int loop = 0; loop < 3; loop++) begin
      threshold = (model_sector.slot[0].lock_average[loop] > threshold) ? model_sector.slot[0].lock_average[loop] : threshold;
    end
    threshold = 4 * threshold + 64;
    threshold = (threshold > 65535) ? 65535 : threshold;
    cfg.lock_thr = 16'(threshold);
    stage_slot(0, cfg);
    apply();
    model_cfg[0] = cfg;
    model_sector.apply(model_cfg, 10);
    wait_cycles(300);
    read_word0(0, word);
    $display("NOTE: model lock averages %0d %0d %0d, threshold %0d, partition flags %b",
             model_sector.slot[0].lock_average[0], model_sector.slot[0].lock_average[1],
             model_sector.slot[0].lock_average[2], threshold, word[4:2]);
    if (word[4:2] !== 3'b111) begin
      fail($sformatf("lock flags read %b at 4 times the model's settled lock average, expected all locked", word[4:2]));
    end
    sts_read(STS_GAIN, word);
    $display("NOTE: gain reads %0d, model gain %0d, model rate %0d", word, model_sector.slot[0].gain,
             model_sector.slot[0].rate);
    drain();
    model_on = 0;
    run_check(0);
    dut_power = real'(window_power) / real'((window_count > 0) ? window_count : 1);
    reference_power = real'(model_power) / real'((model_count > 0) ? model_count : 1);
    msps = real'(window_count) / (real'(window_samples) / 2.0 * lnk_period / 1000.0);
    $display("FIGURE residual_msps %0.2f", msps);
    $display("NOTE: residual power %0.1f over %0d residuals, model %0.1f, leak %0.1f", dut_power, window_count,
             reference_power, leak_power);
    if (window_count != window_samples) begin
      fail($sformatf("%0d residuals for %0d receive samples in the window", window_count, window_samples));
    end
    if (reference_power > leak_power / 1000.0) begin
      fail("bench: the model's loops did not cancel the leak");
    end
    if (dut_power > 2.0 * reference_power + 200.0) begin
      fail($sformatf("residual power %0.1f against the model's %0.1f", dut_power, reference_power));
    end
  endtask

  // CHECK PASSES
  // The passes run in an always block, not in the test process, so that they compile like the clocked code.
  event check_go;
  bit   check_final;
  bit   check_done;

  always @(check_go) begin
    check_residuals();
    if (check_final) begin
      if (!suspended) begin
        check_leftovers();
      end
      check_reads();
      check_notes();
    end
    check_done = 1;
  end

  task automatic run_check(bit final_pass);
    check_final = final_pass;
    check_done = 0;
    -> check_go;
    wait (check_done);
  endtask

  // MAIN
  initial begin : main
    errors = 0;
    checking = 0;
    suspended = 0;
    core_run = 1;
    cycle = 0;
    seg = 0;
    link_time = 0;
    link_sync1 = 0;
    link_sync2 = 0;
    core_sync1 = 0;
    core_sync2 = 0;
    lnk_stable = 0;
    lnk_expect = 0;
    lnk_state = 0;
    link_edges = 0;
    rx_seen = 0;
    rx_last = 0;
    resync_count = 0;
    res_next = 0;
    rx_next = 0;
    rec_cur = 0;
    residual_errors = 0;
    ambiguous_count = 0;
    checked_count = 0;
    active_since = -1;
    idle_since = -1;
    last_output_cycle = 0;
    last_reset_cycle = 0;
    core_reset_cycles = 0;
    link_reset_cycles = 0;
    busy_high_checks = 0;
    busy_low_checks = 0;
    txr_checks = 0;
    slip_checks = 0;
    window_checks = 0;
    position_checks = 0;
    zero_checks = 0;
    lnk_checks = 0;
    sts_prev_request = 0;
    sts_prev_idle = 0;
    idle_index = 0;
    apply_cycle = 0;
    epoch_cycle = 0;
    top_rst_sync1 = 0;
    top_rst_sync2 = 0;
    top_lnk_sync1 = 0;
    top_lnk_sync2 = 0;
    top_lnk_seen = 0;
    top_in_reset = 1;
    top_link_view = 0;
    epoch_link_toggle = 0;
    expect_overflow = 0;
    expect_config_reset = 1;
    running_meter = 0;
    staged_meter = 0;
    lag_min = 1000;
    lag_max = -1000;
    rearm_count = 0;
    model_on = 0;
    model_lag = 4;
    model_first_tx = 0;
    model_first_rx = 0;
    model_power = 0;
    model_count = 0;
    window_r0 = 32'hFFFF_FFF0;
    window_r1 = 32'hFFFF_FFF0;
    window_count = 0;
    window_power = 0;
    signal_on = 0;
    signal_delay = 0.0;
    signal_gain = 0.0;
    signal_phase = 0.0;
    signal_freq = 0.0;
    signal_drift = 0.0;
    signal_ref = 0.0;
    noise_amp = 0;
    for (int k = 0; k < 4; k++) begin
      tone_freq[k] = 0.0;
      tone_amp[k] = 0.0;
      tone_phase[k] = 0.0;
    end
    for (int stream = 0; stream < 2; stream++) begin
      link_on[stream] = 0;
      gap_permille[stream] = 0;
      gap_max[stream] = 1;
      gap_left[stream] = 0;
      words_left[stream] = -1;
      data_mode[stream] = DATA_RANDOM;
      stream_active[stream] = 0;
      fill_run[stream] = 0;
      stream_stamp[stream] = 0;
      stamp_seen[stream] = 0;
      steady_mark[stream] = 0;
      steady_state[stream] = 0;
    end
    for (int s = 0; s < S; s++) begin
      running[s] = rrs_slot_cfg_reset();
      staged[s] = rrs_slot_cfg_reset();
      expect_calib[s] = 0;
      ring_next[s] = 0;
      xbar_data[s] = 0;
      xbar_stamp[s] = 0;
      macro_data[s] = 0;
      for (int t = 0; t < 256; t++) begin
        ring_mem[s][t] = 0;
      end
    end
    xbar_valid = '0;
    xbar_start = '0;
    macro_valid = '0;
    for (int addr = 0; addr < 64; addr++) begin
      if (!((addr >> 4) < S && (addr & 15) < STS_SLOT_WORDS) && !(addr >= STS_SECTOR && addr < STS_SECTOR + STS_SECTOR_WORDS)) begin
        idle_addr.push_back(addr);
      end
    end
    void'(open_record(0, 0, 0));

    // ports, both resets asserted
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    lnk_rx_data = '0;
    lnk_rx_valid = 1'b0;
    lnk_tx_data = '0;
    lnk_tx_valid = 1'b0;
    ring_rdata = '0;
    ring_rvalid = '0;
    ring_wtime = '0;
    ring_stime = '0;
    ring_epoch = '0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    sts_addr = 6'h3E;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frozen";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.9412;
    end
    if (!$value$plusargs("lnk_period_ns=%f", lnk_period)) begin
      lnk_period = 1.9999;
    end
    rng_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    void'(rand32());
    case (test_name)
      "resync": watchdog_ns = 400000.0;
      "cfg": watchdog_ns = 120000.0;
      "workload", "tracking": watchdog_ns = 120000.0;
      default: watchdog_ns = 60000.0;
    endcase
    $display("NOTE: test %s seed %0d core period %0.4f ns link period %0.4f ns", test_name, seed, core_period,
             lnk_period);
    setup_done = 1;
    #30.0;

    case (test_name)
      "workload": test_loops(0);
      "tracking": test_loops(1);
      "frozen": test_frozen();
      "latency": test_latency();
      "resync": test_resync();
      "rearm": test_rearm();
      "resets": test_resets();
      "gaps": test_gaps();
      "cfg": test_cfg();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // FINAL CHECKS
    run_check(1);
    $display("NOTE: %0d residuals checked (%0d with an ambiguous window), %0d reads, %0d re-arms (lag %0d to %0d), %0d resyncs",
             checked_count, ambiguous_count, read_log.size(), rearm_count, lag_min, lag_max, resync_count);
    $display("NOTE: status judged for SLIP %0d times, window valid %0d times, position %0d times", slip_checks,
             window_checks, position_checks);
    $display("NOTE: cg_busy judged high %0d times and low %0d times, lnk_active %0d times, txr %0d samples, reserved sts %0d reads",
             busy_high_checks, busy_low_checks, lnk_checks, txr_checks, zero_checks);
    if (rearm_count > 0) begin
      $display("FIGURE rearm_lag_min_samples %0d", lag_min);
      $display("FIGURE rearm_lag_max_samples %0d", lag_max);
    end
    if (checked_count == 0 && test_name != "unknown") begin
      fail("no residual was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
