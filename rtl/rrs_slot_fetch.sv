// Ring read engine and 8-word stream buffer of a resampler slot.
module rrs_slot_fetch (
  input  logic               clk,
  input  logic               rst,
  input  logic               speculate,       // a carried sample of an armed slot is at the position stage
  input  logic [7:0]         start,           // (n - 1)[7:0] of that sample
  input  logic               confirm,         // last cycle's sample had a valid window
  input  logic [2:0]         written,         // last cycle's window words 0 to 2 were written in full
  input  logic [2:0]         lower_written,   // the lower samples of those words were written
  input  logic [7:0]         wtime_low,       // write time less one, low bits, as the window check sees it
  input  logic               flush,           // the position jumped: nothing held may be reused
  input  logic               ring_written,    // the ring wrote written_word, as wtime_low shows next cycle
  input  logic [6:0]         written_word,
  output logic [6:0]         ring_raddr,
  output logic               ring_ren,
  input  logic [63:0]        ring_rdata,
  input  logic               ring_rvalid,
  output logic [3:0][15:0]   window_i,        // x0 to x3 of the sample at the window stage
  output logic [3:0][15:0]   window_q,
  output logic               busy
);

  // Cycles from the position stage to the window stage. Three reads in a row
  // land in the buffer one cycle before it.
  localparam int WINDOW_DEPTH = 7;
  localparam int QUEUE_DEPTH = 2;

  // WINDOW WORDS
  logic [6:0] word [3];
  logic [2:0] slot [3];
  logic       need [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      word[i] = start[7:1] + 7'(i);
      slot[i] = word[i][2:0];
    end
    need[0] = 1'b1;
    need[1] = 1'b1;
    need[2] = start[0];
  end

  // HELD WORDS
  // An entry is trusted as a whole word. The third word of a window may be
  // read when only its lower sample is covered by wtime, but the upper one
  // is written one cycle after it and wtime is seen two cycles late, so the
  // read always finds both.
  //
  // The window check settles too late to gate the reads of its own cycle, so
  // a sample of an armed slot queues its reads at once and the check decides
  // a cycle later. A valid window commits all its entries. An invalid one
  // still commits the entries of words that were written in full, since
  // their contents can no longer change, and takes back the queued reads of
  // the others and gives up their entries. Written words are a prefix of the
  // window and queued reads a suffix of its reads, so the reads taken back
  // are exactly the queued ones of unwritten words. A word is therefore read
  // once, unless it was not yet written when it was first read.
  //
  // The entry of a word read before it was written in full is kept as stale.
  // It is not trusted, but while the word's lower sample is still unwritten
  // no window that uses the word can be valid, so the word is not read
  // again. Once the writer reaches it, the entry stops counting and the next
  // window that needs the word reads it. A stale entry is never further
  // ahead of the writer than half the ring, so the low eight bits of the
  // write time tell which side of it the word lies.
  //
  // While the writer stands still, the words from the first one whose lower
  // sample last cycle's window found unwritten are still unwritten, however
  // far ahead of the writer the window has run, and are not read either.
  //
  // A flush stays pending until a sample that saw it has been decided, so
  // that no entry read before the flush is used after it.
  //
  // An entry is dropped in the cycle in which the window check first sees
  // its word written again, whether the writer came round a lap or jumped
  // there at a transmit restart. A read that the same write may have
  // missed was issued at least two cycles before, so its entry is already
  // in the held set, and a later read finds the new word. Writes made while
  // the partition's clock is stopped are not seen, but the receive stream
  // is idle then and its next start resyncs or re-arms the slot, which
  // flushes.
  logic [7:0] held;
  logic [3:0] tag [8];
  logic       flush_pending;
  logic       claimed;            // last cycle's sample queued reads
  logic [2:0] claimed_read;       // which of its window words it read
  logic [2:0] claimed_slot [3];
  logic       claimed_flush;
  logic [1:0] claimed_queued;     // its reads still in the queue
  logic [2:0] kept_word;
  logic [7:0] kept_slots;
  logic [1:0] dropped;            // its reads of words not written in full
  logic [1:0] taken_back;
  logic [7:0] held_now;
  logic [7:0] stale;
  logic [7:0] stale_slots;
  logic [7:0] stale_now;
  logic [7:0] lower_unwritten;
  logic [7:0] writer_distance [8];
  logic       flush_now;
  logic [7:0] overwritten;
  logic [6:0] last_word;          // word 0 of last cycle's window
  logic [7:0] last_wtime_low;
  logic       writer_still;
  logic       frontier_known;
  logic [6:0] frontier;           // first word whose lower sample is unwritten
  logic [6:0] frontier_distance [3];
  logic       beyond_frontier [3];
  logic       hit [3];
  logic       stale_hit [3];
  logic       need_read [3];
  logic [7:0] read_slots;

  assign kept_word = claimed_read & (confirm ? 3'b111 : written);
  assign flush_now = flush_pending && !(claimed && claimed_flush);

  always_comb begin
    kept_slots = '0;
    stale_slots = '0;
    dropped = '0;
    for (int i = 0; i < 3; i++) begin
      if (kept_word[i]) begin
        kept_slots[claimed_slot[i]] = 1'b1;
      end
      if (claimed_read[i] && !kept_word[i]) begin
        stale_slots[claimed_slot[i]] = 1'b1;
      end
      dropped = dropped + 2'(claimed_read[i] && !kept_word[i]);
    end
    taken_back = !claimed ? 2'd0 : dropped < claimed_queued ? dropped : claimed_queued;
    // The lower sample of the entry's word is 2w, unwritten while
    // 2w - write time lies in 1 to 127, that is 2w - wtime_low in 2 to 128.
    for (int e = 0; e < 8; e++) begin
      writer_distance[e] = {tag[e], 3'(e), 1'b0} - wtime_low;
      lower_unwritten[e] = writer_distance[e] >= 8'd2 && writer_distance[e] <= 8'd128;
    end
    held_now = '0;
    stale_now = '0;
    if (!flush_now) begin
      held_now = (claimed && claimed_flush ? 8'd0 : held & ~overwritten) | (claimed ? kept_slots : 8'd0);
      stale_now = ((claimed && claimed_flush ? 8'd0 : stale & ~overwritten) | (claimed ? stale_slots : 8'd0))
                & lower_unwritten;
    end
  end

  always_comb begin
    writer_still = wtime_low == last_wtime_low;
    frontier_known = writer_still && lower_written != 3'b111;
    frontier = last_word + (!lower_written[0] ? 7'd0 : !lower_written[1] ? 7'd1 : 7'd2);
    read_slots = '0;
    for (int i = 0; i < 3; i++) begin
      frontier_distance[i] = word[i] - frontier;
      beyond_frontier[i] = frontier_known && !frontier_distance[i][6];
      hit[i] = held_now[slot[i]] && tag[slot[i]] == word[i][6:3];
      stale_hit[i] = stale_now[slot[i]] && tag[slot[i]] == word[i][6:3];
      need_read[i] = need[i] && !hit[i] && !stale_hit[i] && !beyond_frontier[i];
      if (speculate && need_read[i]) begin
        read_slots[slot[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      stale <= '0;
      flush_pending <= 1'b1;
      claimed <= 1'b0;
      claimed_read <= '0;
    end else begin
      held <= held_now & ~read_slots;
      stale <= stale_now & ~read_slots;
      flush_pending <= flush || flush_now;
      claimed <= speculate;
      for (int i = 0; i < 3; i++) begin
        claimed_read[i] <= speculate && need_read[i];
      end
    end
    claimed_flush <= flush_now;
    for (int e = 0; e < 8; e++) begin
      overwritten[e] <= ring_written && written_word[2:0] == 3'(e) && tag[e] == written_word[6:3];
    end
    last_word <= word[0];
    last_wtime_low <= wtime_low;
    for (int i = 0; i < 3; i++) begin
      claimed_slot[i] <= slot[i];
    end
    for (int i = 0; i < 3; i++) begin
      if (read_slots[slot[i]]) begin
        tag[slot[i]] <= word[i][6:3];
      end
    end
  end

  // READ QUEUE
  // Missing words join the queue in window order and leave one per cycle
  // through the address register. Only the first window after a flush
  // misses three words, so at most two wait.
  logic [6:0] queue [QUEUE_DEPTH];
  logic [1:0] queue_count;
  logic [1:0] queue_kept;
  logic [6:0] missing [3];
  logic [1:0] added;
  logic [2:0] order_count;
  logic [6:0] order [3];

  assign queue_kept = queue_count - taken_back;

  always_comb begin
    missing[0] = word[2];
    missing[1] = word[2];
    missing[2] = word[2];
    if (need_read[0]) begin
      missing[0] = word[0];
      missing[1] = need_read[1] ? word[1] : word[2];
    end else if (need_read[1]) begin
      missing[0] = word[1];
    end
    added = 2'd0;
    if (speculate) begin
      added = 2'(need_read[0]) + 2'(need_read[1]) + 2'(need_read[2]);
    end
    case (queue_kept)
      2'd0: begin
        order[0] = missing[0];
        order[1] = missing[1];
        order[2] = missing[2];
      end
      2'd1: begin
        order[0] = queue[0];
        order[1] = missing[0];
        order[2] = missing[1];
      end
      default: begin
        order[0] = queue[0];
        order[1] = queue[1];
        order[2] = missing[0];
      end
    endcase
  end

  assign order_count = 3'(queue_kept) + 3'(added);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      claimed_queued <= '0;
      ring_ren <= 1'b0;
    end else begin
      ring_ren <= order_count != 3'd0;
      queue_count <= order_count == 3'd0 ? 2'd0 : 2'(order_count - 3'd1);
      claimed_queued <= queue_kept == 2'd0 && added != 2'd0 ? added - 2'd1 : added;
    end
    ring_raddr <= order[0];
    queue[0] <= order[1];
    queue[1] <= order[2];
  end

  assert property (@(posedge clk) disable iff (rst) order_count <= 3'(QUEUE_DEPTH + 1));

  // RETURN PATH
  // The entry of each read in flight waits in a small FIFO that ring_rvalid
  // pops, so the buffer follows the data and not a fixed count.
  logic [63:0] return_data;
  logic        return_valid;
  logic [2:0]  return_slot [4];
  logic [1:0]  return_write;
  logic [1:0]  return_read;
  logic [63:0] buffer [8];

  always_ff @(posedge clk) begin
    return_data <= ring_rdata;
    if (rst) begin
      return_valid <= 1'b0;
      return_write <= '0;
      return_read <= '0;
    end else begin
      return_valid <= ring_rvalid;
      if (ring_ren) begin
        return_write <= return_write + 2'd1;
      end
      if (return_valid) begin
        return_read <= return_read + 2'd1;
      end
    end
    if (ring_ren) begin
      return_slot[return_write] <= ring_raddr[2:0];
    end
    if (return_valid) begin
      buffer[return_slot[return_read]] <= return_data;
    end
  end

  // WINDOW SELECT
  // The start travels with the sample and turns into a one-hot select for
  // each of the four samples a cycle before the window stage, so that each
  // window sample is a single AND-OR over the 16 buffered samples.
  logic [3:0]  select [2:WINDOW_DEPTH];
  logic [15:0] sample_select [4];
  logic [31:0] window_sample [4];

  always_ff @(posedge clk) begin
    select[2] <= start[3:0];
    for (int s = 3; s <= WINDOW_DEPTH; s++) begin
      select[s] <= select[s - 1];
    end
    for (int j = 0; j < 4; j++) begin
      sample_select[j] <= 16'd1 << (select[WINDOW_DEPTH] + 4'(j));
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      window_sample[j] = '0;
      for (int k = 0; k < 16; k++) begin
        window_sample[j] = window_sample[j] | ({32{sample_select[j][k]}} & buffer[k / 2][32 * (k % 2) +: 32]);
      end
      window_i[j] = window_sample[j][15:0];
      window_q[j] = window_sample[j][31:16];
    end
  end

  assign busy = queue_count != 2'd0 || return_write != return_read || return_valid;

endmodule
