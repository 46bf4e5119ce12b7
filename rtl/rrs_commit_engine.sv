// Commit engine: copies the stored configuration into the partitions and loads the top shadows.
module rrs_commit_engine
  import rrs_pkg::*;
(
  input  logic                                              clk,      // ungated core clock
  input  logic                                              rst_n,

  // HANDSHAKE
  input  logic                                              commit_request,   // hclk toggle
  output logic                                              commit_done,      // served request toggle
  input  logic                                              ahb_reset_level,  // hclk flop
  input  logic                                              capture_busy,
  output logic                                              commit_waiting,
  output logic                                              busy,
  output logic                                              gate_term,

  // STORED CONFIGURATION (hclk, stable while a commit is pending)
  input  logic [SECTORS+RING_PAIRS-1:0]                     stored_gate_force,
  input  logic [RINGS-1:0][1:0]                             stored_ring_map,
  input  logic [SECTORS-1:0][3:0]                           stored_meter,
  input  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][6:0][31:0] stored_slot,

  input  logic [SECTORS-1:0]                                link_rst_n,  // core-domain link resets

  // PARTITION CONFIGURATION PORTS
  output logic                                              cfg_valid,
  output logic [CFG_ADDR_W-1:0]                             cfg_addr,
  output logic [SECTORS-1:0][15:0]                          cfg_data,

  // TOP SHADOWS
  output logic [SECTORS+RING_PAIRS-1:0]                     gate_force,
  output logic [RINGS-1:0][1:0]                             ring_map,
  output logic [RING_PAIRS-1:0][SECTORS-1:0]                pair_mask,
  output logic [RINGS-1:0]                                  ring_epoch
);

  localparam logic [2:0] GATE_WAIT_LAST = 3'd3;    // 4 cycles for the gates
  localparam logic [2:0] SETTLE_WAIT_LAST = 3'd7;  // 8 cycles for an hclk reset to arrive
  localparam logic [3:0] SLOT_WORD_LAST = 4'(CFG_SLOT_WORDS - 1);
  localparam logic [1:0] SLOT_LAST = 2'(SLOTS_PER_SECTOR - 1);

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    COPY,
    SETTLE,
    APPLY
  } commit_state_t;

  commit_state_t                      state;
  logic                               request_level;
  logic                               ahb_reset_seen;
  logic                               start;
  logic                               drop;
  logic                               abort_seen;
  logic                               apply_now;
  logic [2:0]                         wait_count;
  logic [CFG_ADDR_W-1:0]              word_addr;
  logic [CFG_ADDR_W-1:0]              next_word_addr;
  logic [SECTORS-1:0][15:0]           word_data;
  logic [SECTORS+RING_PAIRS-1:0]      staged_gate_force;
  logic [RINGS-1:0][1:0]              staged_ring_map;
  logic [RING_PAIRS-1:0][SECTORS-1:0] staged_pair_mask;
  logic [SECTORS-1:0]                 link_rst_n_q;
  logic [SECTORS-1:0]                 link_restart;

  // REQUEST
  rrs_sync u_request_sync (
    .clk      (clk),
    .async_in (commit_request),
    .sync_out (request_level)
  );

  rrs_sync u_ahb_reset_sync (
    .clk      (clk),
    .async_in (ahb_reset_level),
    .sync_out (ahb_reset_seen)
  );

  // A request still waiting while an hclk reset is seen was made before it:
  // the toggle moves at least one hclk cycle clear of the reset level, and
  // both cross through like synchronizers. The reset has cleared the storage
  // and the pending flag, so the request is served without a copy.
  assign commit_waiting = request_level != commit_done;
  assign start = (state == IDLE) & commit_waiting & !capture_busy & !ahb_reset_seen;
  assign drop = (state == IDLE) & commit_waiting & ahb_reset_seen;
  assign busy = state != IDLE;

  // The acknowledge returns the served request toggle. It follows the request
  // during reset, so a core reset drops a request without making an event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_done <= request_level;
    end else if (state == APPLY || drop) begin
      commit_done <= !commit_done;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          if (wait_count == GATE_WAIT_LAST) begin
            wait_count <= '0;
            state <= COPY;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        COPY: begin
          if (word_addr == CFG_METER) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (wait_count == SETTLE_WAIT_LAST) begin
            wait_count <= '0;
            state <= APPLY;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_term <= 1'b0;
    end else begin
      gate_term <= busy;
    end
  end

  // ABORT ON AHB RESET
  // A reset of hclk during the copy clears the storage under it, so a running
  // commit skips its apply if the reset was seen at any point up to the apply.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      abort_seen <= 1'b0;
    end else if (busy && ahb_reset_seen) begin
      abort_seen <= 1'b1;
    end
  end

  assign apply_now = (state == APPLY) & !abort_seen & !ahb_reset_seen;

  // WORD ORDER
  // Slot words 0 to 10 of every slot, then the meter word.
  always_comb begin
    if (word_addr[3:0] != SLOT_WORD_LAST) begin
      next_word_addr = word_addr + 1'b1;
    end else if (word_addr[5:4] == SLOT_LAST) begin
      next_word_addr = CFG_METER;
    end else begin
      next_word_addr = {word_addr[5:4] + 2'd1, 4'h0};
    end
  end

  always_ff @(posedge clk) begin
    if (state != COPY) begin
      word_addr <= '0;
    end else begin
      word_addr <= next_word_addr;
    end
  end

  // WORD SELECT
  // Each configuration word is one half of a slot register, whose reserved
  // bits are stored as zero.
  for (genvar n = 0; n < SECTORS; n++) begin : gen_word
    logic [SLOTS_PER_SECTOR-1:0][6:0][31:0] slot_regs;
    logic [6:0][31:0]                       regs;

    assign slot_regs = stored_slot[n];
    assign regs = slot_regs[(SLOTS_PER_SECTOR > 1) ? word_addr[4] : 1'b0];

    always_comb begin
      case (word_addr)
        CFG_METER: word_data[n] = {12'h000, stored_meter[n]};
        default: begin
          case (word_addr[3:0])
            4'd0: word_data[n] = regs[0][15:0];
            4'd1: word_data[n] = regs[1][15:0];
            4'd2: word_data[n] = regs[2][15:0];
            4'd3: word_data[n] = regs[2][31:16];
            4'd4: word_data[n] = regs[3][15:0];
            4'd5: word_data[n] = regs[3][31:16];
            4'd6: word_data[n] = regs[4][15:0];
            4'd7: word_data[n] = regs[4][31:16];
            4'd8: word_data[n] = regs[5][15:0];
            4'd9: word_data[n] = regs[5][31:16];
            default: word_data[n] = regs[6][15:0];
          endcase
        end
      endcase
    end
  end

  // CONFIGURATION PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= (state == COPY) | apply_now;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= (state == APPLY) ? CFG_APPLY : word_addr;
  end

  // The storage is sampled only during the copy, while a pending commit holds it.
  always_ff @(posedge clk) begin
    if (state == COPY) begin
      cfg_data <= word_data;
    end
  end

  // TOP STAGING
  always_ff @(posedge clk) begin
    if (state == COPY) begin
      staged_gate_force <= stored_gate_force;
      staged_ring_map <= stored_ring_map;
    end
  end

  // A pair serves the two sectors that read its rings and every sector that
  // the map writes into them.
  for (genvar p = 0; p < RING_PAIRS; p++) begin : gen_mask
    for (genvar n = 0; n < SECTORS; n++) begin : gen_sector
      assign staged_pair_mask[p][n] = (n / 2 == p % 2)
                                    | (staged_ring_map[2*p] == n)
                                    | (staged_ring_map[2*p+1] == n);
    end
  end

  // SHADOWS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_force <= '0;
      ring_map <= '0;
      for (int p = 0; p < RING_PAIRS; p++) begin
        for (int n = 0; n < SECTORS; n++) begin
          pair_mask[p][n] <= (n / 2 == p % 2) | (n == 0);
        end
      end
    end else if (apply_now) begin
      gate_force <= staged_gate_force;
      ring_map <= staged_ring_map;
      pair_mask <= staged_pair_mask;
    end
  end

  // EPOCHS
  // A map change at the apply and the end of the mapped sector's link reset
  // at the same edge make one toggle.
  always_ff @(posedge clk) begin
    link_rst_n_q <= link_rst_n;
  end

  assign link_restart = link_rst_n & ~link_rst_n_q;

  for (genvar k = 0; k < RINGS; k++) begin : gen_epoch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_epoch[k] <= 1'b0;
      end else if ((apply_now && staged_ring_map[k] != ring_map[k]) || link_restart[ring_map[k]]) begin
        ring_epoch[k] <= !ring_epoch[k];
      end
    end
  end

endmodule
