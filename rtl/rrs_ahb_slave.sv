// AHB-Lite register file with the commit and capture handshakes on hclk.
module rrs_ahb_slave
  import rrs_pkg::*;
(
  input  logic                                              hclk,
  input  logic                                              hresetn,

  // AHB-LITE
  input  logic                                              ahb_hsel,
  input  logic [11:0]                                       ahb_haddr,
  input  logic [1:0]                                        ahb_htrans,
  input  logic                                              ahb_hwrite,
  input  logic [2:0]                                        ahb_hsize,
  input  logic [31:0]                                       ahb_hwdata,
  input  logic                                              ahb_hready,
  output logic                                              ahb_hreadyout,
  output logic [31:0]                                       ahb_hrdata,
  output logic                                              ahb_hresp,

  // CORE HANDSHAKE
  input  logic                                              core_rst_n,       // synchronized to hclk
  output logic                                              ahb_reset_level,
  output logic                                              commit_request,
  input  logic                                              commit_done,      // core toggle
  output logic                                              capture_request,
  input  logic                                              capture_done,     // core toggle

  // STORAGE
  output logic [SECTORS+RING_PAIRS-1:0]                     stored_gate_force,
  output logic [RINGS-1:0][1:0]                             stored_ring_map,
  output logic [SECTORS-1:0][3:0]                           stored_meter,
  output logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][6:0][31:0] stored_slot,
  input  logic [SECTORS-1:0][63:0][15:0]                    status_bank      // core domain
);

  localparam logic [31:0] ID_VALUE = 32'h5252_5301;
  localparam logic [31:0] INFO_VALUE = {16'h0000, 8'(RINGS), 4'(RING_PAIRS), 4'(SLOTS_PER_SECTOR)};
  localparam logic [2:0]  SIZE_WORD = 3'b010;

  // REGISTER WORD ADDRESSES (byte address / 4)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_INFO = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_COMMIT = 10'h003;
  localparam logic [9:0] ADDR_CAPTURE = 10'h004;
  localparam logic [9:0] ADDR_GATE_FORCE = 10'h005;
  localparam logic [9:0] ADDR_RING_MAP = 10'h006;
  localparam logic [7:0] ADDR_METER = 8'h02;   // byte address [11:4]
  localparam logic [3:0] ADDR_SLOT = 4'h1;     // byte address [11:8]
  localparam logic [2:0] ADDR_BANK = 3'b100;   // byte address [11:9]

  // SLOT REGISTER INDEX
  localparam logic [2:0] SLOT_CTRL = 3'd0;
  localparam logic [2:0] SLOT_DELAY = 3'd1;
  localparam logic [2:0] SLOT_FRAC = 3'd2;
  localparam logic [2:0] SLOT_SHIFT = 3'd3;
  localparam logic [2:0] SLOT_GAIN = 3'd4;
  localparam logic [2:0] SLOT_FREQ = 3'd5;
  localparam logic [2:0] SLOT_LOCK = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } response_t;

  response_t   response;
  logic [9:0]  request_word;
  logic        request_top_config;
  logic        request_slot;
  logic        request_readonly;
  logic        request_config;
  logic        request_commit;
  logic        request_capture;
  logic        request_delay;
  logic        request_bank;
  logic        request_error;
  logic        request_refused;
  logic        request_hold;
  logic        accept;

  logic [11:2] data_addr;
  logic        data_write;
  logic        data_config;
  logic        data_commit;
  logic        data_capture;
  logic        data_delay;
  logic        data_bank_read;
  logic        data_hold;
  logic        data_refused;
  logic        delay_out_of_range;
  logic        write_now;

  logic        core_in_reset;
  logic        commit_done_level;
  logic        capture_done_level;
  logic        commit_pending;
  logic        capture_pending;
  logic        config_lost;
  logic        commit_busy;
  logic        capture_busy;
  logic        commit_finished;
  logic        capture_finished;
  logic        commit_write;
  logic        capture_write;

  logic [SECTORS+RING_PAIRS-1:0]              gate_force;
  logic [RINGS-1:0][1:0]                      ring_map;
  logic [SECTORS-1:0][3:0]                    meter;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][3:0]  slot_ctrl;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][7:0]  slot_delay;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][23:0] slot_frac;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][4:0]  slot_kti;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][4:0]  slot_ktp;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][4:0]  slot_kci;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][4:0]  slot_kcp;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][15:0] slot_gain;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][4:0]  slot_kg;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][31:0] slot_freq;
  logic [SECTORS-1:0][SLOTS_PER_SECTOR-1:0][15:0] slot_lock;
  logic [31:0] read_data;

  // CORE STATE SEEN ON HCLK
  assign core_in_reset = !core_rst_n;

  rrs_sync #(
    .WIDTH (2)
  ) u_done_sync (
    .clk      (hclk),
    .async_in ({capture_done, commit_done}),
    .sync_out ({capture_done_level, commit_done_level})
  );

  // The core returns the request toggle it last served, so a request is
  // outstanding exactly while the two differ, across a reset of either side.
  assign commit_finished = commit_done_level == commit_request;
  assign capture_finished = capture_done_level == capture_request;
  assign commit_busy = commit_pending | !commit_finished;
  assign capture_busy = (capture_pending | !capture_finished) & !core_in_reset;

  // The core sees hresetn through this flop and its own synchronizer.
  always_ff @(posedge hclk) begin
    ahb_reset_level <= !hresetn;
  end

  // ADDRESS PHASE DECODE
  assign request_word = ahb_haddr[11:2];
  assign request_top_config = (request_word == ADDR_GATE_FORCE)
                            | (request_word == ADDR_RING_MAP)
                            | (ahb_haddr[11:4] == ADDR_METER);
  assign request_slot = (ahb_haddr[11:8] == ADDR_SLOT)
                      & (SLOTS_PER_SECTOR > 1 || !ahb_haddr[5])
                      & (ahb_haddr[4:2] <= SLOT_LOCK);
  assign request_bank = ahb_haddr[11:9] == ADDR_BANK;
  assign request_readonly = (request_word == ADDR_ID)
                          | (request_word == ADDR_INFO)
                          | (request_word == ADDR_STATUS)
                          | request_bank;
  assign request_config = request_top_config | request_slot;
  assign request_commit = request_word == ADDR_COMMIT;
  assign request_capture = request_word == ADDR_CAPTURE;
  assign request_delay = request_slot & (ahb_haddr[4:2] == SLOT_DELAY);

  assign request_error = !(request_readonly | request_config | request_commit | request_capture)
                       | (ahb_hsize != SIZE_WORD)
                       | (ahb_haddr[1:0] != 2'b00)
                       | (ahb_hwrite & request_readonly);
  assign request_refused = ahb_hwrite & (request_commit | request_capture) & core_in_reset;
  // A request completing at this edge counts, so a transfer pipelined right
  // behind COMMIT or CAPTURE waits as well.
  assign request_hold = (ahb_hwrite & request_config & (commit_pending | commit_write))
                      | (ahb_hwrite & request_commit & (commit_busy | commit_write))
                      | (((ahb_hwrite & request_capture) | (!ahb_hwrite & request_bank)) & (capture_busy | capture_write));

  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];

  // DATA PHASE
  // A SLOT_DELAY write spends one wait cycle so that its data can be checked
  // from a register; the check cannot meet timing as an hwdata-to-hresp path.
  assign delay_out_of_range = (ahb_hwdata[7:0] < 8'(DELAY_MIN)) | (ahb_hwdata[7:0] > 8'(DELAY_MAX));
  assign data_hold = (data_config & commit_pending)
                   | (data_commit & commit_busy)
                   | ((data_capture | data_bank_read) & capture_busy);
  assign data_refused = (data_commit | data_capture) & core_in_reset;

  always_ff @(posedge hclk) begin
    if (accept) begin
      data_addr <= ahb_haddr[11:2];
      data_write <= ahb_hwrite;
      data_config <= ahb_hwrite & request_config;
      data_commit <= ahb_hwrite & request_commit;
      data_capture <= ahb_hwrite & request_capture;
      data_delay <= ahb_hwrite & request_delay;
      data_bank_read <= !ahb_hwrite & request_bank;
    end
  end

  // RESPONSE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      response <= IDLE;
    end else begin
      case (response)
        ERROR_FIRST: begin
          response <= ERROR_LAST;
        end
        WAIT: begin
          if (data_refused) begin
            response <= ERROR_FIRST;
          end else if (data_hold) begin
            response <= WAIT;
          end else if (data_delay && delay_out_of_range) begin
            response <= ERROR_FIRST;
          end else begin
            response <= DATA;
          end
        end
        default: begin
          if (!accept) begin
            response <= IDLE;
          end else if (request_error || request_refused) begin
            response <= ERROR_FIRST;
          end else if (request_hold || (ahb_hwrite && request_delay)) begin
            response <= WAIT;
          end else begin
            response <= DATA;
          end
        end
      endcase
    end
  end

  assign ahb_hreadyout = (response == IDLE) | (response == DATA) | (response == ERROR_LAST);
  assign ahb_hresp = (response == ERROR_FIRST) | (response == ERROR_LAST);

  assign write_now = hresetn & (response == DATA) & data_write;
  assign commit_write = write_now & data_commit;
  assign capture_write = write_now & data_capture;

  // REQUEST TOGGLES
  // Cleared only by the core reset, whose engines load the served toggles at
  // their own release, so a reset of hclk alone makes no request.
  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      commit_request <= 1'b0;
    end else if (commit_write) begin
      commit_request <= !commit_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      capture_request <= 1'b0;
    end else if (capture_write) begin
      capture_request <= !capture_request;
    end
  end

  // PENDING FLAGS
  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
    end else if (commit_finished) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      capture_pending <= 1'b0;
    end else if (capture_write) begin
      capture_pending <= 1'b1;
    end else if (capture_finished) begin
      capture_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_lost <= 1'b0;
    end else if (core_in_reset) begin
      config_lost <= 1'b1;
    end else if (commit_pending && commit_finished) begin
      config_lost <= 1'b0;
    end
  end

  // TOP CONFIGURATION
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      gate_force <= '0;
      ring_map <= '0;
      meter <= '0;
    end else if (write_now) begin
      if (data_addr == ADDR_GATE_FORCE) begin
        gate_force <= ahb_hwdata[SECTORS+RING_PAIRS-1:0];
      end
      if (data_addr == ADDR_RING_MAP) begin
        ring_map <= ahb_hwdata[2*RINGS-1:0];
      end
      for (int n = 0; n < SECTORS; n++) begin
        if (data_addr == {ADDR_METER, 2'(n)}) begin
          meter[n] <= ahb_hwdata[3:0];
        end
      end
    end
  end

  // SLOT CONFIGURATION
  for (genvar n = 0; n < SECTORS; n++) begin : gen_sector
    for (genvar s = 0; s < SLOTS_PER_SECTOR; s++) begin : gen_slot
      logic       slot_write;
      logic [2:0] slot_reg;

      assign slot_write = write_now & (data_addr[11:8] == ADDR_SLOT) & (data_addr[7:6] == n) & (data_addr[5] == s);
      assign slot_reg = data_addr[4:2];

      always_ff @(posedge hclk) begin
        if (!hresetn) begin
          slot_ctrl[n][s] <= '0;
          slot_delay[n][s] <= 8'd64;
          slot_frac[n][s] <= '0;
          slot_kti[n][s] <= 5'd20;
          slot_ktp[n][s] <= 5'd14;
          slot_kci[n][s] <= 5'd28;
          slot_kcp[n][s] <= 5'd22;
          slot_gain[n][s] <= 16'd16384;
          slot_kg[n][s] <= 5'd24;
          slot_freq[n][s] <= '0;
          slot_lock[n][s] <= '0;
        end else if (slot_write) begin
          case (slot_reg)
            SLOT_CTRL: begin
              slot_ctrl[n][s] <= ahb_hwdata[3:0];
            end
            SLOT_DELAY: begin
              slot_delay[n][s] <= ahb_hwdata[7:0];
            end
            SLOT_FRAC: begin
              slot_frac[n][s] <= ahb_hwdata[23:0];
            end
            SLOT_SHIFT: begin
              slot_kti[n][s] <= ahb_hwdata[4:0];
              slot_ktp[n][s] <= ahb_hwdata[12:8];
              slot_kci[n][s] <= ahb_hwdata[20:16];
              slot_kcp[n][s] <= ahb_hwdata[28:24];
            end
            SLOT_GAIN: begin
              slot_gain[n][s] <= ahb_hwdata[15:0];
              slot_kg[n][s] <= ahb_hwdata[20:16];
            end
            SLOT_FREQ: begin
              slot_freq[n][s] <= ahb_hwdata;
            end
            SLOT_LOCK: begin
              slot_lock[n][s] <= ahb_hwdata[15:0];
            end
            default: begin
            end
          endcase
        end
      end

      // Register views
      assign stored_slot[n][s][SLOT_CTRL] = {28'h0, slot_ctrl[n][s]};
      assign stored_slot[n][s][SLOT_DELAY] = {24'h0, slot_delay[n][s]};
      assign stored_slot[n][s][SLOT_FRAC] = {8'h00, slot_frac[n][s]};
      assign stored_slot[n][s][SLOT_SHIFT] = {3'b0, slot_kcp[n][s], 3'b0, slot_kci[n][s], 3'b0, slot_ktp[n][s], 3'b0, slot_kti[n][s]};
      assign stored_slot[n][s][SLOT_GAIN] = {11'h000, slot_kg[n][s], slot_gain[n][s]};
      assign stored_slot[n][s][SLOT_FREQ] = slot_freq[n][s];
      assign stored_slot[n][s][SLOT_LOCK] = {16'h0000, slot_lock[n][s]};
    end
  end

  assign stored_gate_force = gate_force;
  assign stored_ring_map = ring_map;
  assign stored_meter = meter;

  // READ DATA
  // Taken from the data-phase address, so a read straight after a write to
  // the same register returns the new value.
  always_comb begin
    read_data = '0;
    if (data_addr[11:9] == ADDR_BANK) begin
      read_data = {status_bank[data_addr[8:7]][{data_addr[6:2], 1'b1}],
                   status_bank[data_addr[8:7]][{data_addr[6:2], 1'b0}]};
    end else if (data_addr[11:8] == ADDR_SLOT) begin
      if ((SLOTS_PER_SECTOR > 1 || !data_addr[5]) && data_addr[4:2] <= SLOT_LOCK) begin
        read_data = stored_slot[data_addr[7:6]][(SLOTS_PER_SECTOR > 1) ? data_addr[5] : 1'b0][data_addr[4:2]];
      end
    end else if (data_addr[11:4] == ADDR_METER) begin
      read_data = {28'h0, meter[data_addr[3:2]]};
    end else begin
      case (data_addr)
        ADDR_ID: read_data = ID_VALUE;
        ADDR_INFO: read_data = INFO_VALUE;
        ADDR_STATUS: read_data = {28'h0, core_in_reset, config_lost, capture_pending, commit_pending};
        ADDR_GATE_FORCE: read_data = 32'(gate_force);
        ADDR_RING_MAP: read_data = 32'(ring_map);
        default: read_data = '0;
      endcase
    end
  end

  assign ahb_hrdata = read_data;

endmodule
