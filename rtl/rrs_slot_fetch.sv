// Ring read engine and 8-word stream buffer of a resampler slot.
module rrs_slot_fetch (
  input  logic               clk,
  input  logic               rst,
  input  logic               speculate,       // a carried sample of an armed slot is at the position stage
  input  logic [7:0]         start,           // (n - 1)[7:0] of that sample
  input  logic               confirm,         // last cycle's sample had a valid window
  input  logic               flush,           // the position jumped: nothing held may be reused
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
  // a cycle later: a valid window commits its entries, an invalid one takes
  // back the reads still queued and gives up the entries it would have used.
  // A window that moves on therefore clears every entry it passes, and no
  // ring address can come round again while an entry still holds it.
  logic [7:0] held;
  logic [3:0] tag [8];
  logic       flush_pending;
  logic       claimed;            // last cycle's sample queued reads
  logic [7:0] claimed_slots;
  logic       claimed_flush;
  logic [1:0] claimed_queued;     // its reads still in the queue
  logic       commit;
  logic       cancel;
  logic [7:0] held_now;
  logic       flush_now;
  logic       hit [3];
  logic       need_read [3];
  logic [7:0] read_slots;

  assign commit = claimed && confirm;
  assign cancel = claimed && !confirm;
  assign flush_now = flush_pending && !commit;

  always_comb begin
    held_now = held;
    if (commit) begin
      held_now = (claimed_flush ? 8'd0 : held) | claimed_slots;
    end
  end

  always_comb begin
    read_slots = '0;
    for (int i = 0; i < 3; i++) begin
      hit[i] = !flush_now && held_now[slot[i]] && tag[slot[i]] == word[i][6:3];
      need_read[i] = need[i] && !hit[i];
      if (speculate && need_read[i]) begin
        read_slots[slot[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      flush_pending <= 1'b1;
      claimed <= 1'b0;
      claimed_slots <= '0;
    end else begin
      held <= held_now & ~read_slots;
      flush_pending <= flush || flush_now;
      claimed <= speculate;
      claimed_slots <= read_slots;
    end
    claimed_flush <= flush_now;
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

  assign queue_kept = cancel ? queue_count - claimed_queued : queue_count;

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
