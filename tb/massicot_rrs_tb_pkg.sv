// Register map, common state and logs of the top-level testbench.
package massicot_rrs_tb_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  import rrs_pkg::*;
  import rrs_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_INFO = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_CAPTURE = 12'h010;
  localparam logic [11:0] REG_GATE_FORCE = 12'h014;
  localparam logic [11:0] REG_RING_MAP = 12'h018;
  localparam logic [11:0] REG_METER = 12'h020;
  localparam logic [11:0] REG_SLOT = 12'h100;
  localparam logic [11:0] REG_STS = 12'h800;

  localparam int SLOT_CTRL = 'h00;
  localparam int SLOT_DELAY = 'h04;
  localparam int SLOT_FRAC = 'h08;
  localparam int SLOT_SHIFT = 'h0C;
  localparam int SLOT_GAIN = 'h10;
  localparam int SLOT_FREQ = 'h14;
  localparam int SLOT_LOCK = 'h18;

  localparam logic [31:0] ID_VALUE = 32'h5252_5301;
  localparam logic [31:0] SHIFT_RESET = 32'h161C_0E14;
  localparam logic [31:0] GAIN_RESET = 32'h0018_4000;

  localparam logic [31:0] STATUS_COMMIT = 32'h1;
  localparam logic [31:0] STATUS_CAPTURE = 32'h2;
  localparam logic [31:0] STATUS_CONFIG_LOST = 32'h4;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h8;

  // Status word numbers
  localparam int STS_FLAGS = 0;
  localparam int STS_REARM_POS = 1;
  localparam int STS_REARM_RXTIME = 3;
  localparam int STS_RATE = 5;
  localparam int STS_IFREQ = 7;
  localparam int STS_GAIN = 9;
  localparam int STS_POSITION = 10;
  localparam int STS_SECTOR_FLAGS = 'h30;
  localparam int STS_POWER = 'h31;
  localparam int STS_POWER_SEQ = 'h33;
  localparam int STS_RX_STAMP = 'h34;
  localparam int STS_TX_STAMP = 'h36;

  localparam int FLAG_ENABLED = 0;
  localparam int FLAG_PENDING = 1;
  localparam int FLAG_TIMING_LOCK = 2;
  localparam int FLAG_CARRIER_LOCK = 3;
  localparam int FLAG_GAIN_LOCK = 4;
  localparam int FLAG_SLIP = 5;
  localparam int FLAG_CALIB_REQ = 6;
  localparam int FLAG_WINDOW_VALID = 7;

  function automatic logic [11:0] slot_reg(int sector, int slot, int offset);
    return REG_SLOT + 12'(64 * sector + 32 * slot + offset);
  endfunction

  function automatic logic [11:0] meter_reg(int sector);
    return REG_METER + 12'(4 * sector);
  endfunction

  function automatic logic [11:0] sts_reg(int sector, int pair);
    return REG_STS + 12'(128 * sector + 4 * pair);
  endfunction

  function automatic logic [31:0] info_value();
    return {16'd0, 8'(RINGS), 4'(RING_PAIRS), 4'(SLOTS_PER_SECTOR)};
  endfunction

  // Writable bits of a register, 0 for registers that are not RW
  function automatic logic [31:0] reg_mask(logic [11:0] addr);
    int offset;
    if (addr == REG_GATE_FORCE) begin
      return 32'((1 << (4 + RING_PAIRS)) - 1);
    end
    if (addr == REG_RING_MAP) begin
      return 32'((64'd1 << (2 * RINGS)) - 1);
    end
    if (addr >= REG_METER && addr < REG_METER + 12'(4 * SECTORS)) begin
      return 32'h0000_000F;
    end
    if (addr >= REG_SLOT && addr < REG_SLOT + 12'h100 && (addr & 12'h01F) < 12'h01C
        && ((addr >> 5) & 12'h1) < 12'(SLOTS_PER_SECTOR)) begin
      offset = int'(addr & 12'h01F);
      case (offset)
        SLOT_CTRL: return 32'h0000_000F;
        SLOT_DELAY: return 32'h0000_00FF;
        SLOT_FRAC: return 32'h00FF_FFFF;
        SLOT_SHIFT: return 32'h1F1F_1F1F;
        SLOT_GAIN: return 32'h001F_FFFF;
        SLOT_FREQ: return 32'hFFFF_FFFF;
        default: return 32'h0000_FFFF;
      endcase
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] reg_reset(logic [11:0] addr);
    int offset;
    if (reg_mask(addr) == 0 || addr < REG_SLOT) begin
      return 32'd0;
    end
    offset = int'(addr & 12'h01F);
    case (offset)
      SLOT_DELAY: return 32'd64;
      SLOT_SHIFT: return SHIFT_RESET;
      SLOT_GAIN: return GAIN_RESET;
      default: return 32'd0;
    endcase
  endfunction

  // FAILURES
  int errors;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // AHB TRANSFERS
  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          check_data;
    logic [31:0] rmask;
    logic [31:0] rdata;
    bit          error;
    int          min_waits;
    int          max_waits;     // -1 for no limit
    int          other_waits;   // wait states of the other slave (sel low)
  } ahb_op_t;

  typedef struct {
    bit          aborted;
    bit          error;
    logic [31:0] rdata;
    int          waits;
    realtime     done_at;
  } ahb_result_t;

  // Transfers waiting for the master, and what became of them
  ahb_op_t     ahb_queue [$];
  int          ahb_queue_ids [$];
  int          ahb_next_id;
  ahb_result_t ahb_results [int];
  int          ahb_reset_request;
  bit          ahb_in_reset;
  event        hclk_tick;

  localparam logic [1:0] HTRANS_IDLE = 2'd0;
  localparam logic [1:0] HTRANS_BUSY = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ = 2'd3;

  function automatic ahb_op_t ahb_op(bit write, logic [11:0] addr, logic [31:0] wdata = 0);
    ahb_op_t op;
    op.sel = 1;
    op.trans = HTRANS_NONSEQ;
    op.write = write;
    op.size = 3'd2;
    op.addr = addr;
    op.wdata = wdata;
    op.check_data = 0;
    op.rmask = 32'hFFFF_FFFF;
    op.rdata = 0;
    op.error = 0;
    op.min_waits = 0;
    op.max_waits = 0;
    op.other_waits = 0;
    return op;
  endfunction

  // LINK STIMULUS
  typedef enum int {
    VALID_NONE,
    VALID_ALL,
    VALID_GAPS,
    VALID_BURST
  } valid_mode_t;

  typedef enum int {
    DATA_RANDOM,
    DATA_SIGNAL,
    DATA_LEAK
  } data_mode_t;

  localparam int TONES = 4;

  typedef struct {
    real         period_ns;
    bit          clock_on;
    valid_mode_t valid_mode [2];   // receive, transmit
    int          gap_percent [2];
    int          burst_words [2];  // valid words of each burst
    int          burst_idle [2];   // link cycles with valid low after it
    int          burst_count [2];  // link cycles into the current burst
    data_mode_t  data_mode [2];
    // transmit reference as a sum of tones (amplitude in LSB, frequency in GHz)
    real         tone_amp [TONES];
    real         tone_ghz [TONES];
    real         tone_phase [TONES];
    // receive leakage from one aggressor
    int          leak_source;
    real         leak_gain;
    real         leak_phase;
    real         leak_delay_ns;
    real         leak_carrier_ghz;
    real         noise_lsb;
  } link_ctl_t;

  link_ctl_t link_ctl [SECTORS];

  localparam real PI = 3.14159265358979323846;

  function automatic int clip16(real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 32767.0) begin
      return 32767;
    end
    if (rounded < -32768.0) begin
      return -32768;
    end
    return int'(rounded);
  endfunction

  function automatic logic [31:0] pack_sample(int i, int q);
    return {q[15:0], i[15:0]};
  endfunction

  // LINK LOGS
  // One carried sample as the link side of a partition takes it.
  typedef struct {
    int          flush;      // count of link-side clears of the sector
    int          epoch;      // count of link resets of the sector (time base)
    logic [31:0] stime;      // sample time, twice the link time plus the half
    logic [31:0] data;
    bit          fill;
    bit          start;      // first sample of a start word
    realtime     at;         // sample instant, the link edge plus half a cycle for the later sample
    realtime     word_at;    // link edge that took the word
  } sample_t;

  typedef struct {
    logic [31:0] data;
    int          segment;
    realtime     at;
    realtime     word_at;
  } tx_entry_t;

  // A transmit segment runs from a start word to the end of activity or a clear.
  typedef struct {
    int          epoch;
    logic [31:0] first;
    logic [31:0] last;
    realtime     first_at;
    bit          cut;        // ended by a clear, so its newest samples may never reach the ring
    realtime     cut_at;
  } segment_t;

  typedef struct {
    logic [31:0] data;
    realtime     at;
  } residual_t;

  typedef struct {
    int          epoch;
    int          flush;
    bit          time_valid;
    logic [31:0] link_time;
    bit          active [2];
    int          fills [2];
    logic [31:0] stamp [2];
    bit          stamp_seen [2];
    int          segment;    // current transmit segment, -1 when inactive
  } link_state_t;

  sample_t     rx_log [SECTORS][$];
  tx_entry_t   tx_map [SECTORS][longint];
  segment_t    tx_segments [SECTORS][$];
  residual_t   res_log [SECTORS][$];
  link_state_t link_state [SECTORS];
  realtime     flush_at [SECTORS][$];      // time of every link-side clear
  realtime     flush_first [SECTORS][$];   // first carried receive sample after it
  realtime     stop_edges [SECTORS][$];    // last edge of the link clock before each stop

  function automatic longint tx_key(int epoch, logic [31:0] stime);
    return {epoch, stime};
  endfunction

  // ARMING RECORDS
  // What the bench knows of a slot after a completed re-arm, read back by capture.
  typedef struct {
    int          epoch;        // receive time base
    logic [31:0] rxtime;       // REARM_RXTIME
    logic [31:0] pos;          // REARM_POS
    logic [23:0] frac;
    logic [31:0] freq;
    logic [15:0] gain;
    int          source;       // transmit sector of the slot's ring
    int          source_epoch;
    real         lag_ns;       // transmit path latency less receive path latency
    realtime     doubt_from;   // samples taken from here on may see a zero estimate
    realtime     end_at;       // samples taken from here on see a zero estimate
  } arming_t;

  // Indexed by ring, 4 * slot + sector. A queue array with a dimension of one slot misbehaves
  // in Verilator 5.046, so the two indices are folded into one.
  arming_t armings [RINGS][$];

  // CHECKER LIMITS
  localparam int RESYNC_SAMPLES = 24;        // zero estimates allowed after a resync start
  localparam int TAIL_SAMPLES = 40;          // newest samples of a cut segment that may be lost
  localparam int START_SAMPLES = 32;         // re-arms this close to a receive start are only reported
  localparam realtime MIN_LATENCY_NS = 12.0;
  localparam realtime MAX_LATENCY_NS = 120.0;
  localparam realtime LOSS_WINDOW_NS = 60.0;
  localparam real JITTER_NS = 2.5;           // crossing spread of the transmit and receive paths

  // CHECKER STATE
  int rx_next [SECTORS];
  int res_next [SECTORS];
  int resync_left [SECTORS][SLOTS_PER_SECTOR];
  int checked [SECTORS];
  int matched_nonzero [SECTORS];

  // BENCH VIEW OF THE CONFIGURATION
  typedef struct {
    logic [3:0]  ctrl;
    logic [7:0]  delay;
    logic [23:0] frac;
    logic [31:0] shift;
    logic [31:0] gain;
    logic [31:0] freq;
    logic [15:0] lock;
  } slot_run_t;

  typedef struct {
    int          index;      // residual count of the sector at the change
    int          log2;
  } meter_change_t;

  logic [31:0]   store [logic [11:0]];
  slot_run_t     running [SECTORS][SLOTS_PER_SECTOR];
  logic [31:0]   running_map;
  int            running_meter [SECTORS];
  bit            expect_rearm [SECTORS][SLOTS_PER_SECTOR];
  bit            config_at_reset [SECTORS];
  meter_change_t meter_changes [SECTORS][$];
  bit            meter_known [SECTORS];
  realtime       last_commit_done;
  real           behind_min;
  real           behind_max;

  // STATUS CAPTURE
  logic [15:0]   sts [SECTORS][64];
  realtime       capture_at;

  // CHOSEN CONFIGURATION
  int            cfg_delay [SECTORS][SLOTS_PER_SECTOR];
  logic [23:0]   cfg_frac [SECTORS][SLOTS_PER_SECTOR];
  logic [15:0]   cfg_gain [SECTORS][SLOTS_PER_SECTOR];
  logic [31:0]   cfg_freq [SECTORS][SLOTS_PER_SECTOR];
  int            cfg_meter [SECTORS];

  // LOOPS
  // Shifts and lock threshold for tones of about 4000 LSB, picked by running the model's slot
  // with 100 ppm, a carrier offset and a gain error (kti 12, ktp 4, kci 8, kcp 1, kg 15).
  localparam logic [31:0] LOOP_SHIFT = {3'd0, 5'd0, 3'd0, 5'd7, 3'd0, 5'd4, 3'd0, 5'd12};
  localparam logic [4:0]  LOOP_KG = 5'd17;
  localparam logic [15:0] LOOP_LOCK = 16'd64;

endpackage
