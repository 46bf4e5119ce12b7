// Stimulus, link-side model, bench view of the registers and residual checks of the top testbench.
package massicot_rrs_scoreboard_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  import rrs_pkg::*;
  import rrs_model_pkg::*;
  import massicot_rrs_tb_pkg::*;

  // Static methods, so that each check is compiled once however often the tests call it.
  class scoreboard;

    // AHB TRANSFERS
    static function int ahb_push(ahb_op_t op);
      ahb_queue.push_back(op);
      ahb_queue_ids.push_back(ahb_next_id);
      ahb_next_id++;
      return ahb_next_id - 1;
    endfunction

    static task ahb_wait(int id, output ahb_result_t result);
      while (!ahb_results.exists(id)) begin
        @(hclk_tick);
      end
      result = ahb_results[id];
      ahb_results.delete(id);
    endtask

    // Holds hresetn low for `cycles` edges, abandoning any transfer on the bus.
    static task bus_reset(int cycles);
      ahb_reset_request = cycles;
      @(hclk_tick);
      while (ahb_reset_request > 0 || ahb_in_reset) begin
        @(hclk_tick);
      end
    endtask

    static task ahb_write(logic [11:0] addr, logic [31:0] data, bit error = 0, int max_waits = 0);
      ahb_op_t op;
      ahb_result_t result;
      op = ahb_op(1, addr, data);
      op.error = error;
      op.max_waits = max_waits;
      ahb_wait(ahb_push(op), result);
    endtask

    static task ahb_read(logic [11:0] addr, output logic [31:0] data, input bit error = 0, int max_waits = 0);
      ahb_op_t op;
      ahb_result_t result;
      op = ahb_op(0, addr);
      op.error = error;
      op.max_waits = max_waits;
      ahb_wait(ahb_push(op), result);
      data = result.rdata;
    endtask

    static task ahb_read_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      ahb_op_t op;
      ahb_result_t result;
      op = ahb_op(0, addr);
      op.check_data = 1;
      op.rdata = expected;
      op.rmask = mask;
      ahb_wait(ahb_push(op), result);
    endtask

    static task ahb_expect(bit write, logic [11:0] addr, logic [31:0] wdata, bit error,
                           logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ);
      ahb_op_t op;
      ahb_result_t result;
      op = ahb_op(write, addr, wdata);
      op.size = size;
      op.trans = trans;
      op.error = error;
      ahb_wait(ahb_push(op), result);
    endtask

    // Status words that no unit implements read as zero.
    static function void check_unused_words();
      for (int n = 0; n < SECTORS; n++) begin
        for (int word = 0; word < 64; word++) begin
          if (word < 48 ? ((word >> 4) >= SLOTS_PER_SECTOR || (word & 15) >= 12) : word >= 56) begin
            if (sts[n][word] != 0) begin
              fail($sformatf("sector %0d status word 0x%02h reads %04h, expected 0", n, word, sts[n][word]));
            end
          end
        end
      end
    endfunction

    // Roughly Gaussian noise from the sum of uniform draws
    static function real noise(real sigma);
      real sum;
      sum = 0.0;
      for (int draw = 0; draw < 4; draw++) begin
        sum = sum + real'($urandom_range(0, 65535)) / 65536.0 - 0.5;
      end
      return sum * sigma * 1.7320508;
    endfunction

    static function void tone_sum(int sector, realtime at, output real re, output real im);
      real angle;
      re = 0.0;
      im = 0.0;
      for (int tone = 0; tone < TONES; tone++) begin
        angle = 2.0 * PI * link_ctl[sector].tone_ghz[tone] * at + link_ctl[sector].tone_phase[tone];
        re = re + link_ctl[sector].tone_amp[tone] * $cos(angle);
        im = im + link_ctl[sector].tone_amp[tone] * $sin(angle);
      end
    endfunction

    // Random samples that reach the clipping corners now and then
    static function logic [31:0] random_sample();
      int kind;
      kind = $urandom_range(0, 15);
      if (kind == 0) begin
        return {$urandom_range(0, 1) ? 16'h7FFF : 16'h8000, $urandom_range(0, 1) ? 16'h7FFF : 16'h8000};
      end
      if (kind < 6) begin
        return {16'($signed(12'($urandom))), 16'($signed(12'($urandom)))};
      end
      return $urandom;
    endfunction

    static function logic [31:0] signal_sample(int sector, int stream, realtime at);
      real re;
      real im;
      real leak_re;
      real leak_im;
      real angle;
      int source;
      if (link_ctl[sector].data_mode[stream] == DATA_RANDOM) begin
        return random_sample();
      end
      if (link_ctl[sector].data_mode[stream] == DATA_SIGNAL) begin
        tone_sum(sector, at, re, im);
        return pack_sample(clip16(re + noise(link_ctl[sector].noise_lsb)),
                           clip16(im + noise(link_ctl[sector].noise_lsb)));
      end
      source = link_ctl[sector].leak_source;
      tone_sum(source, at - link_ctl[sector].leak_delay_ns, re, im);
      angle = link_ctl[sector].leak_phase - 2.0 * PI * link_ctl[sector].leak_carrier_ghz * at;
      leak_re = link_ctl[sector].leak_gain * (re * $cos(angle) - im * $sin(angle));
      leak_im = link_ctl[sector].leak_gain * (re * $sin(angle) + im * $cos(angle));
      return pack_sample(clip16(leak_re + noise(link_ctl[sector].noise_lsb)),
                         clip16(leak_im + noise(link_ctl[sector].noise_lsb)));
    endfunction

    static function bit word_valid(int sector, int stream);
      bit valid;
      case (link_ctl[sector].valid_mode[stream])
        VALID_ALL: return 1;
        VALID_GAPS: return $urandom_range(0, 99) >= link_ctl[sector].gap_percent[stream];
        VALID_BURST: begin
          valid = link_ctl[sector].burst_count[stream] < link_ctl[sector].burst_words[stream];
          link_ctl[sector].burst_count[stream]++;
          if (link_ctl[sector].burst_count[stream]
              >= link_ctl[sector].burst_words[stream] + link_ctl[sector].burst_idle[stream]) begin
            link_ctl[sector].burst_count[stream] = 0;
          end
          return valid;
        end
        default: return 0;
      endcase
    endfunction

    static function void link_defaults(int sector);
      link_ctl[sector].period_ns = 1.9999;
      link_ctl[sector].clock_on = 1;
      for (int stream = 0; stream < 2; stream++) begin
        link_ctl[sector].valid_mode[stream] = VALID_NONE;
        link_ctl[sector].gap_percent[stream] = 0;
        link_ctl[sector].burst_words[stream] = 0;
        link_ctl[sector].burst_idle[stream] = 0;
        link_ctl[sector].burst_count[stream] = 0;
        link_ctl[sector].data_mode[stream] = DATA_RANDOM;
      end
      for (int tone = 0; tone < TONES; tone++) begin
        link_ctl[sector].tone_amp[tone] = 0.0;
        link_ctl[sector].tone_ghz[tone] = 0.0;
        link_ctl[sector].tone_phase[tone] = 0.0;
      end
      link_ctl[sector].leak_source = (sector + 1) % SECTORS;
      link_ctl[sector].leak_gain = 0.0;
      link_ctl[sector].leak_phase = 0.0;
      link_ctl[sector].leak_delay_ns = 0.0;
      link_ctl[sector].leak_carrier_ghz = 0.0;
      link_ctl[sector].noise_lsb = 0.0;
    endfunction

    static function void log_reset();
      for (int sector = 0; sector < SECTORS; sector++) begin
        rx_log[sector].delete();
        tx_map[sector].delete();
        tx_segments[sector].delete();
        res_log[sector].delete();
        flush_at[sector].delete();
        flush_first[sector].delete();
        stop_edges[sector].delete();
        flush_at[sector].push_back(0.0);
        flush_first[sector].push_back(1.0e12);
        link_state[sector] = '{epoch: 0, flush: 0, time_valid: 0, link_time: 0, active: '{0, 0},
                               fills: '{0, 0}, stamp: '{0, 0}, stamp_seen: '{0, 0}, segment: -1};
      end
    endfunction

    // Called by a link driver when its side is cleared.
    static function void link_clear(int sector, bit link_reset);
      if (link_state[sector].segment >= 0) begin
        tx_segments[sector][link_state[sector].segment].cut = 1;
        tx_segments[sector][link_state[sector].segment].cut_at = $realtime;
      end
      link_state[sector].segment = -1;
      link_state[sector].active = '{0, 0};
      link_state[sector].fills = '{0, 0};
      link_state[sector].flush++;
      flush_at[sector].push_back($realtime);
      flush_first[sector].push_back(1.0e12);
      if (link_reset) begin
        link_state[sector].epoch++;
        link_state[sector].time_valid = 0;
        link_state[sector].stamp_seen = '{0, 0};
      end
    endfunction

    // One link cycle in which the link side carries words. Returns 1 for a carried word.
    static function bit link_word(int sector, int stream, bit valid, logic [63:0] data, realtime at,
                                  real period_ns);
      bit start;
      bit fill;
      logic [31:0] stime;
      sample_t sample;
      tx_entry_t entry;
      segment_t segment;
      start = 0;
      fill = 0;
      if (valid) begin
        start = !link_state[sector].active[stream];
        link_state[sector].active[stream] = 1;
        link_state[sector].fills[stream] = 0;
        if (start) begin
          link_state[sector].stamp[stream] = link_state[sector].link_time;
          link_state[sector].stamp_seen[stream] = 1;
        end
      end else if (link_state[sector].active[stream]) begin
        fill = 1;
      end else begin
        return 0;
      end
      for (int half = 0; half < 2; half++) begin
        stime = {link_state[sector].link_time[30:0], 1'b0} + 32'(half);
        if (stream == 0) begin
          sample.flush = link_state[sector].flush;
          sample.epoch = link_state[sector].epoch;
          sample.stime = stime;
          sample.data = fill ? 32'd0 : data[32*half +: 32];
          sample.fill = fill;
          sample.start = start && (half == 0);
          sample.at = at + half * period_ns / 2.0;
          sample.word_at = at;
          if (flush_first[sector][link_state[sector].flush] > 1.0e11) begin
            flush_first[sector][link_state[sector].flush] = at;
          end
          rx_log[sector].push_back(sample);
        end else begin
          if (start && half == 0) begin
            segment.epoch = link_state[sector].epoch;
            segment.first = stime;
            segment.last = stime;
            segment.first_at = at;
            segment.cut = 0;
            segment.cut_at = 0.0;
            tx_segments[sector].push_back(segment);
            link_state[sector].segment = tx_segments[sector].size() - 1;
          end
          entry.data = fill ? 32'd0 : data[32*half +: 32];
          entry.segment = link_state[sector].segment;
          entry.at = at + half * period_ns / 2.0;
          entry.word_at = at;
          tx_map[sector][tx_key(link_state[sector].epoch, stime)] = entry;
          tx_segments[sector][link_state[sector].segment].last = stime;
        end
      end
      if (fill) begin
        link_state[sector].fills[stream]++;
        if (link_state[sector].fills[stream] == 128) begin
          link_state[sector].active[stream] = 0;
          if (stream == 1) begin
            link_state[sector].segment = -1;
          end
        end
      end
      return 1;
    endfunction

    // Arming that governs a receive sample, or -1
    static function int arming_of(int sector, int slot, sample_t sample);
      for (int index = armings[4 * slot + sector].size() - 1; index >= 0; index--) begin
        if (armings[4 * slot + sector][index].epoch == sample.epoch
            && rrs_time_diff(sample.stime, armings[4 * slot + sector][index].rxtime) >= 0
            && sample.at < armings[4 * slot + sector][index].end_at) begin
          return index;
        end
      end
      return -1;
    endfunction

    // Whether a transmit sample taken at `entry_at` had reached the ring when the slot used the
    // position of a receive sample taken at `sample_at`: 2 surely, 1 perhaps, 0 not yet.
    static function int written_by_use(realtime entry_at, realtime sample_at, real lag_ns);
      if (entry_at <= sample_at - lag_ns - JITTER_NS) begin
        return 2;
      end
      if (entry_at <= sample_at - lag_ns + JITTER_NS) begin
        return 1;
      end
      return 0;
    endfunction

    // Estimate of one slot for one sample: value, and whether zero is also acceptable.
    static function void slot_estimate(int sector, int slot, sample_t sample, output rrs_cplx_t estimate,
                                       output bit zero_ok);
      arming_t arming;
      int index;
      int delta;
      int written;
      logic [31:0] n;
      logic [31:0] theta;
      logic [31:0] x [4];
      int segment;
      bit doubt;
      longint key;
      tx_entry_t entry;
      estimate = '0;
      zero_ok = 1;
      index = arming_of(sector, slot, sample);
      if (index < 0) begin
        return;
      end
      arming = armings[4 * slot + sector][index];
      delta = rrs_time_diff(sample.stime, arming.rxtime);
      n = arming.pos + 32'(delta);
      theta = 32'(delta) * arming.freq;
      doubt = sample.at >= arming.doubt_from;

      // Window samples of one segment, written when the position was used
      segment = -1;
      for (int tap = 0; tap < 4; tap++) begin
        key = tx_key(arming.source_epoch, n - 32'd1 + 32'(tap));
        if (!tx_map[arming.source].exists(key)) begin
          return;
        end
        entry = tx_map[arming.source][key];
        if (tap > 0 && entry.segment != segment) begin
          return;
        end
        segment = entry.segment;
        x[tap] = entry.data;
        if (held_by_stop(arming.source, entry.word_at)) begin
          doubt = 1;
        end
        if (tx_segments[arming.source][segment].cut
            && rrs_time_diff(tx_segments[arming.source][segment].last, n - 32'd1 + 32'(tap)) < TAIL_SAMPLES) begin
          doubt = 1;
        end
      end
      written = written_by_use(entry.at, sample.at, arming.lag_ns);
      if (written == 0) begin
        return;
      end
      if (written == 1) begin
        doubt = 1;
      end

      // Too old: the ring had moved 248 samples past the oldest tap
      key = tx_key(arming.source_epoch, n + 32'd247);
      if (tx_map[arming.source].exists(key) && tx_map[arming.source][key].segment == segment) begin
        written = written_by_use(tx_map[arming.source][key].at, sample.at, arming.lag_ns);
        if (written == 2) begin
          return;
        end
        if (written == 1) begin
          doubt = 1;
        end
      end

      // A later start had moved the ring's start time past the window
      if (segment + 1 < tx_segments[arming.source].size()) begin
        written = written_by_use(tx_segments[arming.source][segment + 1].first_at, sample.at, arming.lag_ns);
        if (written == 2) begin
          return;
        end
        if (written == 1) begin
          doubt = 1;
        end
      end

      estimate = rrs_estimate(x[0], x[1], x[2], x[3], arming.frac[23:16], theta, arming.gain);
      zero_ok = doubt;
    endfunction

    static function void checker_reset();
      for (int sector = 0; sector < SECTORS; sector++) begin
        rx_next[sector] = 0;
        res_next[sector] = 0;
        checked[sector] = 0;
        matched_nonzero[sector] = 0;
        for (int slot = 0; slot < SLOTS_PER_SECTOR; slot++) begin
          resync_left[sector][slot] = 0;
          armings[4 * slot + sector].delete();
        end
      end
    endfunction

    // Flush epoch that a residual leaving at `at` belongs to
    static function int flush_of_output(int sector, realtime at);
      for (int flush = flush_first[sector].size() - 1; flush > 0; flush--) begin
        if (at >= flush_first[sector][flush] + MIN_LATENCY_NS) begin
          return flush;
        end
      end
      return 0;
    endfunction

    // The link side may hold the word of the last edge before its clock stopped until the next edge.
    static function bit held_by_stop(int sector, realtime word_at);
      foreach (stop_edges[sector][index]) begin
        if (word_at > stop_edges[sector][index] - 0.01 && word_at < stop_edges[sector][index] + 0.01) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A receive sample whose residual may be missing: taken shortly before a clear, or held by a stop.
    static function bit may_be_lost(int sector, sample_t sample);
      if (sample.flush + 1 >= flush_at[sector].size()) begin
        return 0;
      end
      return sample.at >= flush_at[sector][sample.flush + 1] - LOSS_WINDOW_NS || held_by_stop(sector, sample.word_at);
    endfunction

    // Residual expected from the slot estimates, trying zero for slots that allow it.
    static function bit residual_matches(sample_t sample, rrs_cplx_t estimate [SLOTS_PER_SECTOR],
                                         bit zero_ok [SLOTS_PER_SECTOR], bit zero_only [SLOTS_PER_SECTOR],
                                         logic [31:0] actual, output logic [31:0] expected);
      rrs_cplx_t sum;
      bit possible;
      bit first;
      expected = 0;
      first = 1;
      for (int choice = 0; choice < (1 << SLOTS_PER_SECTOR); choice++) begin
        sum = '0;
        possible = 1;
        for (int slot = 0; slot < SLOTS_PER_SECTOR; slot++) begin
          if (choice[slot]) begin
            if (!zero_ok[slot]) begin
              possible = 0;
            end
          end else if (zero_only[slot]) begin
            possible = 0;
          end else begin
            sum = rrs_add(sum, estimate[slot]);
          end
        end
        if (possible) begin
          if (first) begin
            expected = rrs_cancel(sample.data, sum);
            first = 0;
          end
          if (rrs_cancel(sample.data, sum) == actual) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Prints what the bench knows of the window of one sample, to judge a mismatch.
    static function void explain(int sector, int slot, sample_t sample);
      int index;
      arming_t arming;
      logic [31:0] n;
      longint key;
      index = arming_of(sector, slot, sample);
      if (index < 0) begin
        $display("  slot %0d: no arming covers the sample (epoch %0d)", slot, sample.epoch);
        foreach (armings[4 * slot + sector][other]) begin
          $display("    arming %0d: epoch %0d, REARM_RXTIME %0d, zero from %0.3f ns", other,
                   armings[4 * slot + sector][other].epoch, armings[4 * slot + sector][other].rxtime,
                   armings[4 * slot + sector][other].end_at);
        end
        return;
      end
      arming = armings[4 * slot + sector][index];
      n = arming.pos + (sample.stime - arming.rxtime);
      $display("  slot %0d: arming %0d (REARM_POS %0d, REARM_RXTIME %0d, source %0d), position %0d, lag %0.2f ns",
               slot, index, $signed(arming.pos), arming.rxtime, arming.source, $signed(n), arming.lag_ns);
      for (int tap = -1; tap < 3; tap++) begin
        key = tx_key(arming.source_epoch, n + 32'(tap));
        if (tx_map[arming.source].exists(key)) begin
          $display("    time %0d: %08h segment %0d taken at %0.3f ns", $signed(n + 32'(tap)),
                   tx_map[arming.source][key].data, tx_map[arming.source][key].segment, tx_map[arming.source][key].at);
        end else begin
          $display("    time %0d: never taken", $signed(n + 32'(tap)));
        end
      end
      foreach (tx_segments[arming.source][segment]) begin
        $display("    segment %0d: times %0d to %0d, started at %0.3f ns%s", segment,
                 tx_segments[arming.source][segment].first, tx_segments[arming.source][segment].last,
                 tx_segments[arming.source][segment].first_at, tx_segments[arming.source][segment].cut ? ", cut" : "");
      end
    endfunction

    // Check every receive sample taken before `up_to` against its residual.
    // With `values` low only order, count and latency are checked.
    static function void check_residuals(int sector, realtime up_to, bit values);
      sample_t sample;
      residual_t residual;
      rrs_cplx_t estimate [SLOTS_PER_SECTOR];
      bit zero_ok [SLOTS_PER_SECTOR];
      bit zero_only [SLOTS_PER_SECTOR];
      logic [31:0] expected;
      int output_flush;
      int index;
      while (rx_next[sector] < rx_log[sector].size() && rx_log[sector][rx_next[sector]].at < up_to) begin
        sample = rx_log[sector][rx_next[sector]];
        for (int slot = 0; slot < SLOTS_PER_SECTOR; slot++) begin
          zero_only[slot] = 0;
          index = arming_of(sector, slot, sample);
          if (sample.start && index >= 0 && sample.stime != armings[4 * slot + sector][index].rxtime) begin
            resync_left[sector][slot] = RESYNC_SAMPLES;
            zero_only[slot] = 1;
          end
        end
        if (sample.fill) begin
          for (int slot = 0; slot < SLOTS_PER_SECTOR; slot++) begin
            if (resync_left[sector][slot] > 0) begin
              resync_left[sector][slot]--;
            end
          end
          rx_next[sector]++;
          continue;
        end
        if (res_next[sector] >= res_log[sector].size()) begin
          if (may_be_lost(sector, sample)) begin
            rx_next[sector]++;
            continue;
          end
          if (held_by_stop(sector, sample.word_at)) begin
            return;
          end
          fail($sformatf("sector %0d: no residual for the receive sample at time %0d taken at %0.3f ns",
                         sector, sample.stime, sample.at));
          return;
        end
        residual = res_log[sector][res_next[sector]];
        output_flush = flush_of_output(sector, residual.at);
        if (output_flush > sample.flush) begin
          if (!may_be_lost(sector, sample)) begin
            fail($sformatf("sector %0d: receive sample at time %0d taken at %0.3f ns lost before its clear",
                           sector, sample.stime, sample.at));
            return;
          end
          rx_next[sector]++;
          continue;
        end
        if (output_flush < sample.flush) begin
          fail($sformatf("sector %0d: residual at %0.3f ns has no receive sample", sector, residual.at));
          return;
        end
        if (residual.at - sample.at > MAX_LATENCY_NS || residual.at - sample.at < MIN_LATENCY_NS) begin
          fail($sformatf("sector %0d: residual of the sample taken at %0.3f ns left at %0.3f ns",
                         sector, sample.at, residual.at));
          return;
        end
        if (values) begin
          for (int slot = 0; slot < SLOTS_PER_SECTOR; slot++) begin
            slot_estimate(sector, slot, sample, estimate[slot], zero_ok[slot]);
            if (resync_left[sector][slot] > 0) begin
              zero_ok[slot] = 1;
            end
            if (zero_only[slot]) begin
              zero_ok[slot] = 1;
            end
          end
          if (!residual_matches(sample, estimate, zero_ok, zero_only, residual.data, expected)) begin
            for (int slot = 0; slot < SLOTS_PER_SECTOR; slot++) begin
              explain(sector, slot, sample);
            end
            fail($sformatf("sector %0d: residual %08h for the sample %08h at time %0d (taken at %0.3f ns), expected %08h",
                           sector, residual.data, sample.data, sample.stime, sample.at, expected));
            if (!$test$plusargs("keep_going")) begin
              return;
            end
          end
          for (int slot = 0; slot < SLOTS_PER_SECTOR; slot++) begin
            if (!zero_ok[slot] && (estimate[slot].i != 0 || estimate[slot].q != 0)) begin
              matched_nonzero[sector]++;
            end
          end
        end
        for (int slot = 0; slot < SLOTS_PER_SECTOR; slot++) begin
          if (resync_left[sector][slot] > 0) begin
            resync_left[sector][slot]--;
          end
        end
        checked[sector]++;
        rx_next[sector]++;
        res_next[sector]++;
      end
    endfunction

    // After traffic has drained every residual must have been matched.
    static function void check_no_extra(int sector);
      if (res_next[sector] < res_log[sector].size()) begin
        fail($sformatf("sector %0d: %0d residuals without a receive sample, first at %0.3f ns", sector,
                       res_log[sector].size() - res_next[sector], res_log[sector][res_next[sector]].at));
      end
    endfunction

    // Ideal alignment of a receive sample: transmit sample time of `source` taken at the same instant,
    // or 0 returned when the transmitter took no sample in `source_epoch`. A receive sample taken
    // before the transmitter's first sample is placed back from that sample, as the link time counts
    // every link cycle whether or not a word is carried.
    static function bit ideal_position(int sector, sample_t sample, int source, int source_epoch,
                                       output real position);
      logic [31:0] best;
      real best_at;
      bit found;
      bit found_earlier;
      bit closer;
      found = 0;
      found_earlier = 0;
      best = 0;
      best_at = 0.0;
      position = 0.0;
      foreach (tx_map[source][key]) begin
        if (key[63:32] != 32'(source_epoch)) begin
          continue;
        end
        if (tx_map[source][key].at <= sample.at) begin
          closer = !found_earlier || tx_map[source][key].at > best_at;
          found_earlier = 1;
        end else begin
          closer = !found || (!found_earlier && tx_map[source][key].at < best_at);
        end
        if (closer) begin
          best = key[31:0];
          best_at = tx_map[source][key].at;
          found = 1;
        end
      end
      if (!found) begin
        return 0;
      end
      position = real'(best) + (sample.at - best_at) / (link_ctl[source].period_ns / 2.0);
      return 1;
    endfunction

    static function void store_reset();
      logic [11:0] addr;
      store.delete();
      for (int a = 0; a < 4096; a += 4) begin
        addr = 12'(a);
        if (reg_mask(addr) != 0) begin
          store[addr] = reg_reset(addr);
        end
      end
    endfunction

    static function slot_run_t slot_from_store(int n, int s);
      slot_run_t run;
      run.ctrl = store[slot_reg(n, s, SLOT_CTRL)][3:0];
      run.delay = store[slot_reg(n, s, SLOT_DELAY)][7:0];
      run.frac = store[slot_reg(n, s, SLOT_FRAC)][23:0];
      run.shift = store[slot_reg(n, s, SLOT_SHIFT)];
      run.gain = store[slot_reg(n, s, SLOT_GAIN)];
      run.freq = store[slot_reg(n, s, SLOT_FREQ)];
      run.lock = store[slot_reg(n, s, SLOT_LOCK)][15:0];
      return run;
    endfunction

    static function int ring_source(logic [31:0] map, int n, int s);
      return int'(map[2 * (4 * s + n) +: 2]);
    endfunction

    // Running state after a core reset
    static function void running_reset();
      for (int n = 0; n < SECTORS; n++) begin
        for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
          running[n][s] = '{ctrl: 4'd0, delay: 8'd64, frac: 24'd0, shift: SHIFT_RESET, gain: GAIN_RESET,
                            freq: 32'd0, lock: 16'd0};
          expect_rearm[n][s] = 0;
          if (armings[4 * s + n].size() > 0 && armings[4 * s + n][$].end_at > $realtime) begin
            armings[4 * s + n][$].doubt_from = $realtime;
            armings[4 * s + n][$].end_at = $realtime;
          end
        end
        running_meter[n] = 0;
        config_at_reset[n] = 1;
        meter_changes[n].delete();
        meter_changes[n].push_back('{index: res_log[n].size(), log2: 0});
        meter_known[n] = 1;
      end
      running_map = 0;
    endfunction

    // Ends the current arming of a slot: zero may show from `doubt_from`, zero must show from `end_at`.
    static function void end_arming(int n, int s, realtime doubt_from, realtime end_at);
      if ($test$plusargs("arming_trace")) begin
        $display("[%0.1f] sector %0d slot %0d: arming %0d ends, zero from %0.1f ns, zero only from %0.1f ns", $realtime, n,
                 s, armings[4 * s + n].size() - 1, doubt_from, end_at);
      end
      if (armings[4 * s + n].size() > 0 && armings[4 * s + n][$].end_at > end_at) begin
        if (armings[4 * s + n][$].doubt_from > doubt_from) begin
          armings[4 * s + n][$].doubt_from = doubt_from;
        end
        armings[4 * s + n][$].end_at = end_at;
      end
    endfunction

    // What an apply does, as seen by the bench
    static function void bench_apply(realtime write_at, realtime done_at);
      slot_run_t next;
      logic [31:0] map;
      bit rearm;
      bit changed;
      int log2;
      map = store[REG_RING_MAP];
      for (int n = 0; n < SECTORS; n++) begin
        for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
          next = slot_from_store(n, s);
          rearm = next.ctrl[0] && (!running[n][s].ctrl[0] || next.delay != running[n][s].delay
                                   || ring_source(map, n, s) != ring_source(running_map, n, s));
          changed = rearm || (next.ctrl[0] != running[n][s].ctrl[0])
                    || (next.ctrl[0] && next.freq != running[n][s].freq);
          if (changed) begin
            end_arming(n, s, write_at, done_at);
          end
          if (rearm) begin
            expect_rearm[n][s] = 1;
          end
          if (!next.ctrl[0]) begin
            expect_rearm[n][s] = 0;
          end
          running[n][s] = next;
        end
        log2 = int'(store[meter_reg(n)][3:0]);
        if (log2 != running_meter[n]) begin
          // The window restarts at the apply: exact only if no residual was near it.
          meter_changes[n].push_back('{index: res_log[n].size(), log2: log2});
          if (res_log[n].size() > 0 && res_log[n][$].at > write_at - 200.0) begin
            meter_known[n] = 0;
          end
          running_meter[n] = log2;
        end
        config_at_reset[n] = 0;
      end
      running_map = map;
    endfunction

    static function logic [31:0] sts_value(int n, int word);
      return {sts[n][word + 1], sts[n][word]};
    endfunction

    // Takes every re-arm that the capture shows into the bench's arming records.
    static function void take_armings(bit allow_unexpected = 0);
      logic [15:0] flags;
      logic [31:0] pos;
      logic [31:0] rxtime;
      arming_t arming;
      sample_t sample;
      int source;
      bit found;
      bit fresh;
      real ideal;
      real behind;
      bit after_start;
      for (int n = 0; n < SECTORS; n++) begin
        for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
          flags = sts[n][16 * s + STS_FLAGS];
          if (flags[FLAG_ENABLED] != running[n][s].ctrl[0]) begin
            fail($sformatf("sector %0d slot %0d: enabled flag %0d, expected %0d", n, s, flags[FLAG_ENABLED],
                           running[n][s].ctrl[0]));
          end
          if (!running[n][s].ctrl[0] || flags[FLAG_PENDING]) begin
            continue;
          end
          pos = sts_value(n, 16 * s + STS_REARM_POS);
          rxtime = sts_value(n, 16 * s + STS_REARM_RXTIME);
          fresh = expect_rearm[n][s];
          if (!fresh && armings[4 * s + n].size() > 0
              && (armings[4 * s + n][$].pos != pos || armings[4 * s + n][$].rxtime != rxtime)) begin
            if (!allow_unexpected) begin
              fail($sformatf("sector %0d slot %0d: re-arm that no event requested (REARM_POS %08h)", n, s, pos));
            end
            fresh = 1;
          end
          if (!fresh) begin
            continue;
          end
          expect_rearm[n][s] = 0;
          source = ring_source(running_map, n, s);
          found = 0;
          after_start = 0;
          for (int index = rx_log[n].size() - 1; index >= 0; index--) begin
            if (rx_log[n][index].epoch == link_state[n].epoch && rx_log[n][index].stime == rxtime) begin
              sample = rx_log[n][index];
              found = 1;
              for (int back = index; back >= 0 && back > index - START_SAMPLES; back--) begin
                after_start |= rx_log[n][back].start;
              end
              break;
            end
          end
          if (!found) begin
            fail($sformatf("sector %0d slot %0d: REARM_RXTIME %0d is no receive sample of the bench", n, s, rxtime));
            continue;
          end
          if (!ideal_position(n, sample, source, link_state[source].epoch, ideal)) begin
            fail($sformatf("sector %0d slot %0d: re-arm with no transmit sample of sector %0d to align on", n, s,
                           source));
            continue;
          end

          // Both sides count from their own link time, so the difference fits in an int.
          behind = ideal - real'(running[n][s].delay) - real'($signed(pos));
          // The figure holds in running traffic. A re-arm on the first samples of a stream also
          // carries the wait for a closed gate, so it is only reported.
          if (after_start) begin
            $display("sector %0d slot %0d: re-arm at a receive start, %0.2f samples behind ideal alignment", n, s,
                     behind);
          end else begin
            if (behind < behind_min) begin
              behind_min = behind;
            end
            if (behind > behind_max) begin
              behind_max = behind;
            end
            if (behind < 1.5 || behind > 8.5) begin
              fail($sformatf("sector %0d slot %0d: re-arm position %0.2f samples behind ideal alignment", n, s,
                             behind));
            end
          end
          arming.epoch = link_state[n].epoch;
          arming.rxtime = rxtime;
          arming.pos = pos;
          arming.frac = running[n][s].frac;
          arming.freq = running[n][s].freq;
          arming.gain = running[n][s].gain[15:0];
          arming.source = source;
          arming.source_epoch = link_state[source].epoch;
          arming.lag_ns = behind * link_ctl[source].period_ns / 2.0;
          arming.doubt_from = 1.0e12;
          arming.end_at = 1.0e12;
          armings[4 * s + n].push_back(arming);
          if ($test$plusargs("arming_trace")) begin
            $display("[%0.1f] map %08h sector %0d slot %0d armed (%0d records): REARM_POS %0d REARM_RXTIME %0d, source %0d, %0.2f samples behind",
                     $realtime, running_map, n, s, armings[4 * s + n].size(), $signed(pos), rxtime, source, behind);
          end
        end
      end
    endfunction

    // Status of armed, frozen slots and of the sector streams
    static function void check_frozen_status(int n, bit streams_steady, bit slip_expected = 0);
      logic [15:0] flags;
      logic [31:0] position;
      logic [31:0] expected;
      int drift;
      for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
        if (!running[n][s].ctrl[0] || running[n][s].ctrl[3:1] != 3'b111) begin
          continue;
        end
        flags = sts[n][16 * s + STS_FLAGS];
        if (flags[FLAG_PENDING] != expect_rearm[n][s]) begin
          fail($sformatf("sector %0d slot %0d: re-arm pending %0d, expected %0d", n, s, flags[FLAG_PENDING],
                         expect_rearm[n][s]));
        end
        if (flags[FLAG_TIMING_LOCK] || flags[FLAG_CARRIER_LOCK] || flags[FLAG_GAIN_LOCK] || flags[FLAG_CALIB_REQ]) begin
          fail($sformatf("sector %0d slot %0d: lock or CALIB_REQ flag set with frozen loops (%04h)", n, s, flags));
        end
        if (flags[FLAG_SLIP] != slip_expected && !expect_rearm[n][s]) begin
          fail($sformatf("sector %0d slot %0d: SLIP %0d, expected %0d", n, s, flags[FLAG_SLIP], slip_expected));
        end
        if (sts_value(n, 16 * s + STS_RATE) != 0 || sts_value(n, 16 * s + STS_IFREQ) != 0) begin
          fail($sformatf("sector %0d slot %0d: rate %08h or ifreq %08h not zero with frozen loops", n, s,
                         sts_value(n, 16 * s + STS_RATE), sts_value(n, 16 * s + STS_IFREQ)));
        end
        if (sts[n][16 * s + STS_GAIN] != running[n][s].gain[15:0] && !expect_rearm[n][s]
            && armings[4 * s + n].size() > 0) begin
          if (sts[n][16 * s + STS_GAIN] != armings[4 * s + n][$].gain) begin
            fail($sformatf("sector %0d slot %0d: gain %04h, expected %04h", n, s, sts[n][16 * s + STS_GAIN],
                           armings[4 * s + n][$].gain));
          end
        end
        if (streams_steady && !expect_rearm[n][s] && armings[4 * s + n].size() > 0) begin
          if (!flags[FLAG_WINDOW_VALID]) begin
            fail($sformatf("sector %0d slot %0d: window not valid in steady traffic", n, s));
          end
          position = sts_value(n, 16 * s + STS_POSITION);
          expected = armings[4 * s + n][$].pos;
          for (int index = rx_log[n].size() - 1; index >= 0; index--) begin
            if (rx_log[n][index].at <= capture_at) begin
              expected = armings[4 * s + n][$].pos + (rx_log[n][index].stime - armings[4 * s + n][$].rxtime);
              break;
            end
          end
          drift = rrs_time_diff(position, expected);
          if (drift < -48 || drift > 64) begin
            fail($sformatf("sector %0d slot %0d: position %08h, expected about %08h", n, s, position, expected));
          end
        end
      end
      flags = sts[n][STS_SECTOR_FLAGS];
      if (flags[4] != config_at_reset[n]) begin
        fail($sformatf("sector %0d: configuration-at-reset flag %0d, expected %0d", n, flags[4], config_at_reset[n]));
      end
      if (flags[3:2] != 0) begin
        fail($sformatf("sector %0d: overflow flags %0b", n, flags[3:2]));
      end
      if (streams_steady) begin
        if (flags[1:0] != {link_state[n].active[1], link_state[n].active[0]}) begin
          fail($sformatf("sector %0d: stream activity %02b, expected %0b%0b", n, flags[1:0], link_state[n].active[1],
                         link_state[n].active[0]));
        end
        for (int stream = 0; stream < 2; stream++) begin
          if (link_state[n].stamp_seen[stream]
              && sts_value(n, stream == 0 ? STS_RX_STAMP : STS_TX_STAMP) != link_state[n].stamp[stream]) begin
            fail($sformatf("sector %0d: %s start stamp %0d, expected %0d", n, stream == 0 ? "receive" : "transmit",
                           sts_value(n, stream == 0 ? STS_RX_STAMP : STS_TX_STAMP), link_state[n].stamp[stream]));
          end
        end
      end
    endfunction

    // POWER and POWER_SEQ of an idle sector from the residuals it sent
    static function void check_meter(int n);
      rrs_meter_model meter;
      int change;
      if (!meter_known[n]) begin
        return;
      end
      meter = new();
      change = 0;
      for (int index = meter_changes[n][0].index; index < res_log[n].size(); index++) begin
        while (change < meter_changes[n].size() && meter_changes[n][change].index <= index) begin
          meter.set_window(meter_changes[n][change].log2);
          change++;
        end
        meter.add(res_log[n][index].data);
      end
      while (change < meter_changes[n].size()) begin
        meter.set_window(meter_changes[n][change].log2);
        change++;
      end
      if (sts_value(n, STS_POWER) != meter.power || sts[n][STS_POWER_SEQ][7:0] != meter.sequence_number) begin
        fail($sformatf("sector %0d: POWER %0d sequence %0d, expected %0d sequence %0d", n, sts_value(n, STS_POWER),
                       sts[n][STS_POWER_SEQ][7:0], meter.power, meter.sequence_number));
      end
    endfunction

    // Checks every sector up to `up_to`.
    static function void check_all(realtime up_to, bit values = 1);
      for (int n = 0; n < SECTORS; n++) begin
        check_residuals(n, up_to, values);
      end
    endfunction

    static function void choose_frozen(bit randomize);
      int delays [4] = '{8, 224, 64, 101};
      logic [23:0] fracs [4] = '{24'h81_2345, 24'hFF_FFFF, 24'h40_0000, 24'h00_8000};
      logic [15:0] gains [4] = '{16'h5A00, 16'h4000, 16'hFFFF, 16'h1000};
      logic [31:0] freqs [4] = '{32'h0123_4567, 32'hF000_0000, 32'h0000_0000, 32'h8000_0000};
      int meters [4] = '{3, 0, 5, 10};
      for (int n = 0; n < SECTORS; n++) begin
        for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
          cfg_delay[n][s] = randomize ? $urandom_range(8, 224) : delays[(n + s) % 4];
          cfg_frac[n][s] = randomize ? 24'($urandom) : fracs[(n + s) % 4];
          cfg_gain[n][s] = randomize ? 16'($urandom) : gains[(n + s) % 4];
          cfg_freq[n][s] = randomize ? $urandom : freqs[(n + s) % 4];
        end
        cfg_meter[n] = randomize ? $urandom_range(0, 6) : meters[n];
      end
      if (randomize) begin
        cfg_delay[$urandom_range(0, SECTORS - 1)][0] = 8;
        cfg_delay[$urandom_range(0, SECTORS - 1)][0] = 224;
      end
    endfunction

    static function logic [31:0] cross_map();
      logic [31:0] map;
      map = 0;
      for (int n = 0; n < SECTORS; n++) begin
        for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
          map[2 * (4 * s + n) +: 2] = 2'((n + 1 + s) % SECTORS);
        end
      end
      return map;
    endfunction

    // Places the leakage at `offset` samples from the position that the slot loaded at its re-arm.
    static function void align_leak(int n, real offset);
      arming_t arming;
      real sample_ns;
      if (armings[n].size() == 0) begin
        fail($sformatf("sector %0d: no re-arm to align the leakage on", n));
        return;
      end
      arming = armings[n][$];
      sample_ns = link_ctl[arming.source].period_ns / 2.0;
      link_ctl[n].leak_delay_ns = (real'(running[n][0].delay) - real'(running[n][0].frac) / 16777216.0 + offset)
                                  * sample_ns + arming.lag_ns;
    endfunction

    // Mean residual power of sector n over residuals that left in [from, to)
    static function real residual_power(int n, realtime from, realtime to);
      real sum;
      int count;
      sum = 0.0;
      count = 0;
      foreach (res_log[n][index]) begin
        if (res_log[n][index].at >= from && res_log[n][index].at < to) begin
          sum += real'(rrs_power(res_log[n][index].data));
          count++;
        end
      end
      return count > 0 ? sum / real'(count) : 0.0;
    endfunction

    static function real receive_power(int n, realtime from, realtime to);
      real sum;
      int count;
      sum = 0.0;
      count = 0;
      foreach (rx_log[n][index]) begin
        if (!rx_log[n][index].fill && rx_log[n][index].at >= from && rx_log[n][index].at < to) begin
          sum += real'(rrs_power(rx_log[n][index].data));
          count++;
        end
      end
      return count > 0 ? sum / real'(count) : 0.0;
    endfunction

    // Runs the model's sector over the bench's own samples. The ring is written `lag_ns` behind the
    // receive stream, the slot starts frozen, and its carrier, timing and gain loops start at
    // `carrier_at`, `timing_at` and `gain_at`.
    static function real model_power(int n, realtime carrier_at, realtime timing_at, realtime gain_at, realtime from,
                                     realtime to, output int locks);
      rrs_ring_model rings [];
      rrs_sector_model sector;
      rrs_slot_cfg_t cfg [];
      longint keys [$];
      int source;
      int next;
      int count;
      real sum;
      real lag;
      bit has_residual;
      bit carrier_on;
      bit timing_on;
      bit gain_on;
      logic [31:0] residual;
      source = ring_source(running_map, n, 0);
      lag = armings[n][0].lag_ns;
      rings = new[SLOTS_PER_SECTOR];
      cfg = new[SLOTS_PER_SECTOR];
      for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
        rings[s] = new();
      end
      sector = new(SLOTS_PER_SECTOR, rings);
      foreach (tx_map[source][key]) begin
        keys.push_back(key);
      end
      for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
        cfg[s] = rrs_slot_cfg_reset();
        cfg[s].enable = running[n][s].ctrl[0];
        cfg[s].freeze_timing = 1;
        cfg[s].freeze_carrier = 1;
        cfg[s].freeze_gain = 1;
        cfg[s].delay = running[n][s].delay;
        cfg[s].frac = running[n][s].frac;
        cfg[s].kti = running[n][s].shift[4:0];
        cfg[s].ktp = running[n][s].shift[12:8];
        cfg[s].kci = running[n][s].shift[20:16];
        cfg[s].kcp = running[n][s].shift[28:24];
        cfg[s].gain = running[n][s].gain[15:0];
        cfg[s].kg = running[n][s].gain[20:16];
        cfg[s].freq = running[n][s].freq;
        cfg[s].lock_thr = running[n][s].lock;
      end
      sector.apply(cfg, running_meter[n]);
      carrier_on = 0;
      timing_on = 0;
      gain_on = 0;
      next = 0;
      sum = 0.0;
      count = 0;
      foreach (rx_log[n][index]) begin
        while (next < keys.size() && tx_map[source][keys[next]].at <= rx_log[n][index].at - lag) begin
          rings[0].write(tx_map[source][keys[next]].data,
                         tx_segments[source][tx_map[source][keys[next]].segment].first == keys[next][31:0],
                         {1'b0, keys[next][31:1]});
          next++;
        end
        if (!carrier_on && rx_log[n][index].at >= carrier_at) begin
          for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
            cfg[s].freeze_carrier = 0;
          end
          sector.apply(cfg, running_meter[n]);
          carrier_on = 1;
        end
        if (!timing_on && rx_log[n][index].at >= timing_at) begin
          for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
            cfg[s].freeze_timing = 0;
          end
          sector.apply(cfg, running_meter[n]);
          timing_on = 1;
        end
        if (!gain_on && rx_log[n][index].at >= gain_at) begin
          for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
            cfg[s].freeze_gain = 0;
          end
          sector.apply(cfg, running_meter[n]);
          gain_on = 1;
        end
        residual = sector.receive(rx_log[n][index].data, rx_log[n][index].fill, rx_log[n][index].start,
                                  {1'b0, rx_log[n][index].stime[31:1]}, has_residual);
        if (has_residual && rx_log[n][index].at >= from && rx_log[n][index].at < to) begin
          sum += real'(rrs_power(residual));
          count++;
        end
      end
      locks = 0;
      for (int loop = 0; loop < 3; loop++) begin
        locks += sector.slot[0].lock_flag(loop);
      end
      $display("model sector %0d: averages %0d %0d %0d, rate %0d, ifreq %0d, gain %0d", n,
               sector.slot[0].lock_average[0], sector.slot[0].lock_average[1], sector.slot[0].lock_average[2],
               sector.slot[0].rate, sector.slot[0].ifreq, sector.slot[0].gain);
      return count > 0 ? sum / real'(count) : 0.0;
    endfunction

    // REGISTERS AND TRAFFIC
    // REGISTER ACCESS
    static task reg_write(logic [11:0] addr, logic [31:0] data);
      ahb_write(addr, data);
      store[addr] = data & reg_mask(addr);
    endtask

    static task reg_read_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      ahb_read_check(addr, expected, mask);
    endtask

    static task wait_status_clear(logic [31:0] bits, int limit = 400);
      logic [31:0] status;
      for (int poll = 0; poll < limit; poll++) begin
        ahb_read(REG_STATUS, status);
        if ((status & bits) == 0) begin
          return;
        end
      end
      fail($sformatf("STATUS bits %08h did not clear", bits));
    endtask

    static task commit();
      realtime write_at;
      write_at = $realtime;
      ahb_write(REG_COMMIT, 32'd0, 0, -1);
      wait_status_clear(STATUS_COMMIT);
      last_commit_done = $realtime;
      bench_apply(write_at, $realtime);
    endtask

    // Slot configuration through the C registers
    static task slot_write(int n, int s, logic [3:0] ctrl, int delay, logic [23:0] frac, logic [15:0] gain,
                           logic [31:0] freq, logic [31:0] shift = SHIFT_RESET, logic [4:0] kg = 5'd24,
                           logic [15:0] lock = 16'd0);
      reg_write(slot_reg(n, s, SLOT_CTRL), {28'd0, ctrl});
      reg_write(slot_reg(n, s, SLOT_DELAY), 32'(delay));
      reg_write(slot_reg(n, s, SLOT_FRAC), {8'd0, frac});
      reg_write(slot_reg(n, s, SLOT_SHIFT), shift);
      reg_write(slot_reg(n, s, SLOT_GAIN), {11'd0, kg, gain});
      reg_write(slot_reg(n, s, SLOT_FREQ), freq);
      reg_write(slot_reg(n, s, SLOT_LOCK), {16'd0, lock});
    endtask

    // Capture, then read the slot and sector words of every sector (all words with `all`).
    static task capture(bit all = 0);
      logic [31:0] data;
      int first;
      capture_at = $realtime;
      ahb_write(REG_CAPTURE, 32'd0, 0, -1);
      first = 1;
      for (int n = 0; n < SECTORS; n++) begin
        for (int pair = 0; pair < 32; pair++) begin
          if (all || ((pair >> 3) < SLOTS_PER_SECTOR && (pair & 7) < 6) || (pair >= 24 && pair < 28)) begin
            ahb_read(sts_reg(n, pair), data, 0, first ? -1 : 0);
            first = 0;
            sts[n][2 * pair] = data[15:0];
            sts[n][2 * pair + 1] = data[31:16];
          end
        end
      end
      if (all) begin
        check_unused_words();
      end
    endtask

    // TRAFFIC
    static task traffic(int n, valid_mode_t rx, valid_mode_t tx, int gap_percent = 0);
      link_ctl[n].valid_mode[0] = rx;
      link_ctl[n].valid_mode[1] = tx;
      link_ctl[n].gap_percent[0] = gap_percent;
      link_ctl[n].gap_percent[1] = gap_percent;
    endtask

    static task all_traffic(valid_mode_t mode, int gap_percent = 0);
      for (int n = 0; n < SECTORS; n++) begin
        traffic(n, mode, mode, gap_percent);
      end
    endtask

    static task drain_and_check(bit values = 1);
      all_traffic(VALID_NONE);
      #400.0;
      check_all($realtime, values);
      for (int n = 0; n < SECTORS; n++) begin
        check_no_extra(n);
      end
    endtask

    static task configure_frozen();
      reg_write(REG_RING_MAP, cross_map());
      for (int n = 0; n < SECTORS; n++) begin
        reg_write(meter_reg(n), 32'(cfg_meter[n]));
        for (int s = 0; s < SLOTS_PER_SECTOR; s++) begin
          slot_write(n, s, 4'hF, cfg_delay[n][s], cfg_frac[n][s], cfg_gain[n][s], cfg_freq[n][s]);
        end
      end
    endtask

    // Traffic until every enabled slot has re-armed, then its records are taken.
    static task settle_armings(real run_ns = 600.0);
      #(run_ns);
      capture();
      take_armings();
    endtask

    // Tones of every transmitter, leakage of the next sector's transmitter into each receiver
    static task signal_setup(real leak_gain, real noise_lsb);
      real amps [TONES] = '{2600.0, 2000.0, 1500.0, 1100.0};
      real ghz [TONES] = '{0.011, 0.043, 0.077, 0.113};
      for (int n = 0; n < SECTORS; n++) begin
        link_ctl[n].data_mode[0] = DATA_LEAK;
        link_ctl[n].data_mode[1] = DATA_SIGNAL;
        for (int tone = 0; tone < TONES; tone++) begin
          link_ctl[n].tone_amp[tone] = amps[tone];
          link_ctl[n].tone_ghz[tone] = ghz[tone] + 0.002 * n;
          link_ctl[n].tone_phase[tone] = 2.0 * PI * real'($urandom_range(0, 999)) / 1000.0;
        end
        link_ctl[n].leak_source = (n + 1) % SECTORS;
        link_ctl[n].leak_gain = leak_gain;
        link_ctl[n].leak_phase = 2.0 * PI * real'($urandom_range(0, 999)) / 1000.0;
        link_ctl[n].leak_delay_ns = 60.0;
        link_ctl[n].noise_lsb = noise_lsb;
      end
    endtask

    // Re-arms with frozen loops, aligns the leakage, then lets the loops run.
    // A ring keeps counting in the time of the stream it took before, so a map that moves a ring to
    // a transmitter already running leaves it off that transmitter's time. Idle the links long enough
    // for every stream to end, so that each ring starts again from a start word.
    static task idle_commit();
      valid_mode_t modes [SECTORS][2];
      for (int n = 0; n < SECTORS; n++) begin
        modes[n] = link_ctl[n].valid_mode;
        link_ctl[n].valid_mode = '{VALID_NONE, VALID_NONE};
      end
      #300.0;
      commit();
      for (int n = 0; n < SECTORS; n++) begin
        link_ctl[n].valid_mode = modes[n];
      end
    endtask

    // The map is committed with the links idle, so that every ring counts from a start word.
    static task start_loops(bit [SECTORS-1:0] sectors, logic [15:0] gain, real offset, output realtime carrier_at,
                            output realtime timing_at, output realtime gain_at);
      valid_mode_t modes [SECTORS][2];
      for (int n = 0; n < SECTORS; n++) begin
        modes[n] = link_ctl[n].valid_mode;
        link_ctl[n].valid_mode = '{VALID_NONE, VALID_NONE};
      end
      reg_write(REG_RING_MAP, cross_map());
      for (int n = 0; n < SECTORS; n++) begin
        reg_write(meter_reg(n), 32'd10);
        if (sectors[n]) begin
          slot_write(n, 0, 4'hF, 40, 24'h00_0000, gain, 32'd0, LOOP_SHIFT, LOOP_KG, LOOP_LOCK);
        end
      end
      commit();
      for (int n = 0; n < SECTORS; n++) begin
        link_ctl[n].valid_mode = modes[n];
      end
      settle_armings(500.0);

      // Carrier loop alone first. Until the carrier phase error is small, the residual is mostly the
      // uncorrected carrier term, and the timing error would integrate a share of it.
      for (int n = 0; n < SECTORS; n++) begin
        if (sectors[n]) begin
          align_leak(n, offset);
          reg_write(slot_reg(n, 0, SLOT_CTRL), 32'hB);
        end
      end
      commit();
      carrier_at = last_commit_done;

      #1000.0;
      for (int n = 0; n < SECTORS; n++) begin
        if (sectors[n]) begin
          reg_write(slot_reg(n, 0, SLOT_CTRL), 32'h9);
        end
      end
      commit();
      timing_at = last_commit_done;

      // Gain loop last. At a carrier phase error near 180 degrees it would pull the gain to zero,
      // where every loop error vanishes for good.
      #1000.0;
      for (int n = 0; n < SECTORS; n++) begin
        if (sectors[n]) begin
          reg_write(slot_reg(n, 0, SLOT_CTRL), 32'h1);
        end
      end
      commit();
      gain_at = last_commit_done;
    endtask

    // Every register, response rule and wait of the register file

    static task check_store();
      foreach (store[addr]) begin
        reg_read_check(addr, store[addr]);
      end
    endtask

  endclass

endpackage
