// Capture engine: reads every status word of every partition into the capture bank.
module rrs_capture_engine
  import rrs_pkg::*;
(
  input  logic                              clk,      // ungated core clock
  input  logic                              rst_n,

  // HANDSHAKE
  input  logic                              capture_request,  // hclk toggle
  output logic                              capture_done,     // served request toggle
  input  logic                              ahb_reset_level,  // hclk flop
  input  logic                              commit_busy,
  input  logic                              commit_waiting,
  output logic                              busy,
  output logic                              gate_term,

  // PARTITION STATUS PORTS
  output logic [STS_ADDR_W-1:0]             sts_addr,
  input  logic [SECTORS-1:0][15:0]          sts_data,

  // BANK (read on hclk, stable while no capture is pending)
  output logic [SECTORS-1:0][63:0][15:0]    status_bank
);

  localparam logic [1:0] GATE_WAIT_LAST = 2'd3;    // 4 cycles for the gates
  localparam logic [1:0] RETURN_LAST = 2'd1;       // 2 cycles for the last word
  localparam logic [3:0] SLOT_WORD_LAST = 4'(STS_SLOT_WORDS - 1);
  localparam logic [1:0] SLOT_LAST = 2'(SLOTS_PER_SECTOR - 1);
  localparam logic [STS_ADDR_W-1:0] WORD_LAST = STS_SECTOR + STS_ADDR_W'(STS_SECTOR_WORDS - 1);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    READ,
    DRAIN
  } capture_state_t;

  capture_state_t         state;
  logic                   request_level;
  logic                   ahb_reset_seen;
  logic                   start;
  logic                   drop;
  logic [1:0]             wait_count;
  logic [STS_ADDR_W-1:0]  read_addr;
  logic [STS_ADDR_W-1:0]  next_read_addr;
  logic                   read_issued;
  logic                   read_returned;
  logic [STS_ADDR_W-1:0]  return_addr;

  // REQUEST
  rrs_sync u_request_sync (
    .clk      (clk),
    .async_in (capture_request),
    .sync_out (request_level)
  );

  rrs_sync u_ahb_reset_sync (
    .clk      (clk),
    .async_in (ahb_reset_level),
    .sync_out (ahb_reset_seen)
  );

  // A commit seen at the same cycle goes first. An hclk reset clears the
  // pending flag, so a request still waiting when it is seen is dropped; a
  // capture already under way completes.
  assign start = (state == IDLE) & (request_level != capture_done) & !commit_busy & !commit_waiting
               & !ahb_reset_seen;
  assign drop = (state == IDLE) & (request_level != capture_done) & ahb_reset_seen;
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_done <= request_level;
    end else if ((state == DRAIN && wait_count == RETURN_LAST) || drop) begin
      capture_done <= !capture_done;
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
            state <= READ;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        READ: begin
          if (read_addr == WORD_LAST) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (wait_count == RETURN_LAST) begin
            wait_count <= '0;
            state <= IDLE;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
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

  // WORD ORDER
  // Slot words 0 to 11 of every slot, then the sector words.
  always_comb begin
    if (read_addr[5:4] == 2'd3 || read_addr[3:0] != SLOT_WORD_LAST) begin
      next_read_addr = read_addr + 1'b1;
    end else if (read_addr[5:4] == SLOT_LAST) begin
      next_read_addr = STS_SECTOR;
    end else begin
      next_read_addr = {read_addr[5:4] + 2'd1, 4'h0};
    end
  end

  always_ff @(posedge clk) begin
    if (state != READ) begin
      read_addr <= '0;
    end else begin
      read_addr <= next_read_addr;
    end
  end

  // STATUS PORT
  // The partition returns a word one cycle after its address, so the bank
  // writes two cycles after the address register loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= state == READ;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    sts_addr <= read_addr;
    return_addr <= sts_addr;
  end

  // BANK
  for (genvar n = 0; n < SECTORS; n++) begin : gen_bank
    for (genvar w = 0; w < 64; w++) begin : gen_word
      localparam bit SLOT_WORD = (w / 16 < SLOTS_PER_SECTOR) && (w % 16 < STS_SLOT_WORDS);
      localparam bit SECTOR_WORD = (w >= int'(STS_SECTOR)) && (w < int'(STS_SECTOR) + STS_SECTOR_WORDS);

      if (SLOT_WORD || SECTOR_WORD) begin : gen_stored
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            status_bank[n][w] <= '0;
          end else if (read_returned && return_addr == STS_ADDR_W'(w)) begin
            status_bank[n][w] <= sts_data[n];
          end
        end
      end else begin : gen_unused
        assign status_bank[n][w] = '0;
      end
    end
  end

endmodule
