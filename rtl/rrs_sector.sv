// Sector partition: link ingress, resampler slots, canceller, power meter and registers.
module rrs_sector
  import rrs_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  lnk_clk,
  input  logic                                  lnk_rst_n,

  // LINK
  input  logic [63:0]                           lnk_rx_data,
  input  logic                                  lnk_rx_valid,
  input  logic [63:0]                           lnk_tx_data,
  input  logic                                  lnk_tx_valid,

  // RESIDUAL AND TRANSMIT SAMPLES
  output logic [31:0]                           res_data,
  output logic                                  res_valid,
  output logic [31:0]                           txr_data,
  output logic                                  txr_valid,
  output logic                                  txr_start,
  output logic [31:0]                           txr_stamp,

  // RINGS
  output logic [RING_ADDR_W*SLOTS_PER_SECTOR-1:0] ring_raddr,
  output logic [SLOTS_PER_SECTOR-1:0]           ring_ren,
  input  logic [64*SLOTS_PER_SECTOR-1:0]        ring_rdata,
  input  logic [SLOTS_PER_SECTOR-1:0]           ring_rvalid,
  input  logic [TIME_W*SLOTS_PER_SECTOR-1:0]    ring_wtime,
  input  logic [TIME_W*SLOTS_PER_SECTOR-1:0]    ring_stime,
  input  logic [SLOTS_PER_SECTOR-1:0]           ring_epoch,

  // CONFIGURATION AND STATUS
  input  logic                                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0]                 cfg_addr,
  input  logic [15:0]                           cfg_data,
  input  logic [STS_ADDR_W-1:0]                 sts_addr,
  output logic [15:0]                           sts_data,

  // ACTIVITY
  output logic                                  cg_busy,
  output logic                                  lnk_active,

  // TEST
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [SECTOR_CHAINS-1:0]              scan_in,
  output logic [SECTOR_CHAINS-1:0]              scan_out
);

  localparam int SLOTS = SLOTS_PER_SECTOR;

  // RESET SYNCHRONIZERS
  logic core_sync_rst_n;
  logic lnk_sync_rst_n;
  logic core_reset;
  logic lnk_reset;

  rrs_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
  );

  rrs_reset_sync u_lnk_reset_sync (
    .clk       (lnk_clk),
    .rst_n_in  (lnk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lnk_sync_rst_n)
  );

  assign core_reset = !core_sync_rst_n;
  assign lnk_reset = !lnk_sync_rst_n;

  // LINK INGRESS
  logic        core_link_reset;
  logic        rx_valid;
  logic        rx_fill;
  logic        rx_start;
  logic [31:0] rx_sample;
  logic [31:0] rx_stamp;
  logic        rx_active;
  logic        tx_active;
  logic        rx_overflow;
  logic        tx_overflow;
  logic        ingress_busy;

  rrs_ingress u_ingress (
    .lnk_clk         (lnk_clk),
    .lnk_rst_n       (lnk_rst_n),
    .lnk_reset       (lnk_reset),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .lnk_rx_data     (lnk_rx_data),
    .lnk_rx_valid    (lnk_rx_valid),
    .lnk_tx_data     (lnk_tx_data),
    .lnk_tx_valid    (lnk_tx_valid),
    .lnk_active      (lnk_active),
    .core_link_reset (core_link_reset),
    .rx_valid        (rx_valid),
    .rx_fill         (rx_fill),
    .rx_start        (rx_start),
    .rx_sample       (rx_sample),
    .rx_stamp        (rx_stamp),
    .tx_valid        (txr_valid),
    .tx_start        (txr_start),
    .tx_sample       (txr_data),
    .tx_stamp        (txr_stamp),
    .rx_active       (rx_active),
    .tx_active       (tx_active),
    .rx_overflow     (rx_overflow),
    .tx_overflow     (tx_overflow),
    .busy            (ingress_busy)
  );

  // CONFIGURATION AND STATUS REGISTERS
  logic [SLOTS-1:0]        slot_enable;
  logic [SLOTS-1:0]        slot_freeze_timing;
  logic [SLOTS-1:0]        slot_freeze_carrier;
  logic [SLOTS-1:0]        slot_freeze_gain;
  logic [SLOTS-1:0][7:0]   slot_delay;
  logic [SLOTS-1:0][23:0]  slot_frac;
  logic [SLOTS-1:0][4:0]   slot_kti;
  logic [SLOTS-1:0][4:0]   slot_ktp;
  logic [SLOTS-1:0][4:0]   slot_kci;
  logic [SLOTS-1:0][4:0]   slot_kcp;
  logic [SLOTS-1:0][4:0]   slot_kg;
  logic [SLOTS-1:0][15:0]  slot_gain;
  logic [SLOTS-1:0][31:0]  slot_freq;
  logic [SLOTS-1:0][15:0]  slot_lock_thr;
  logic [SLOTS-1:0]        slot_rearm;
  logic                    apply_pulse;
  logic [3:0]              meter_log2;
  logic                    meter_restart;
  logic [SLOTS-1:0][7:0]   sts_flags;
  logic [SLOTS-1:0][31:0]  sts_rearm_pos;
  logic [SLOTS-1:0][31:0]  sts_rearm_rxtime;
  logic [SLOTS-1:0][31:0]  sts_rate;
  logic [SLOTS-1:0][31:0]  sts_ifreq;
  logic [SLOTS-1:0][15:0]  sts_gain;
  logic [SLOTS-1:0][31:0]  sts_pos;
  logic [31:0]             power;
  logic [7:0]              power_seq;

  rrs_sector_regs u_regs (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .slot_enable         (slot_enable),
    .slot_freeze_timing  (slot_freeze_timing),
    .slot_freeze_carrier (slot_freeze_carrier),
    .slot_freeze_gain    (slot_freeze_gain),
    .slot_delay          (slot_delay),
    .slot_frac           (slot_frac),
    .slot_kti            (slot_kti),
    .slot_ktp            (slot_ktp),
    .slot_kci            (slot_kci),
    .slot_kcp            (slot_kcp),
    .slot_kg             (slot_kg),
    .slot_gain           (slot_gain),
    .slot_freq           (slot_freq),
    .slot_lock_thr       (slot_lock_thr),
    .slot_rearm          (slot_rearm),
    .apply_pulse         (apply_pulse),
    .meter_log2          (meter_log2),
    .meter_restart       (meter_restart),
    .sts_flags           (sts_flags),
    .sts_rearm_pos       (sts_rearm_pos),
    .sts_rearm_rxtime    (sts_rearm_rxtime),
    .sts_rate            (sts_rate),
    .sts_ifreq           (sts_ifreq),
    .sts_gain            (sts_gain),
    .sts_pos             (sts_pos),
    .rx_active           (rx_active),
    .tx_active           (tx_active),
    .rx_overflow         (rx_overflow),
    .tx_overflow         (tx_overflow),
    .power               (power),
    .power_seq           (power_seq),
    .rx_stamp            (rx_stamp),
    .tx_stamp            (txr_stamp),
    .sts_addr            (sts_addr),
    .sts_data            (sts_data)
  );

  // RESAMPLER SLOTS
  logic [18*SLOTS-1:0] est_i;
  logic [18*SLOTS-1:0] est_q;
  logic [SLOTS-1:0]    slot_busy;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    rrs_slot u_slot (
      .clk                (core_clk),
      .rst                (core_reset),
      .rx_valid           (rx_valid),
      .rx_fill            (rx_fill),
      .rx_start           (rx_start),
      .rx_stamp           (rx_stamp),
      .rx_link_reset      (core_link_reset),
      .ring_raddr         (ring_raddr[RING_ADDR_W*s +: RING_ADDR_W]),
      .ring_ren           (ring_ren[s]),
      .ring_rdata         (ring_rdata[64*s +: 64]),
      .ring_rvalid        (ring_rvalid[s]),
      .ring_wtime         (ring_wtime[TIME_W*s +: TIME_W]),
      .ring_stime         (ring_stime[TIME_W*s +: TIME_W]),
      .ring_epoch         (ring_epoch[s]),
      .cfg_enable         (slot_enable[s]),
      .cfg_freeze_timing  (slot_freeze_timing[s]),
      .cfg_freeze_carrier (slot_freeze_carrier[s]),
      .cfg_freeze_gain    (slot_freeze_gain[s]),
      .cfg_delay          (slot_delay[s]),
      .cfg_frac           (slot_frac[s]),
      .cfg_kti            (slot_kti[s]),
      .cfg_ktp            (slot_ktp[s]),
      .cfg_kci            (slot_kci[s]),
      .cfg_kcp            (slot_kcp[s]),
      .cfg_kg             (slot_kg[s]),
      .cfg_gain           (slot_gain[s]),
      .cfg_freq           (slot_freq[s]),
      .cfg_lock_thr       (slot_lock_thr[s]),
      .cfg_rearm          (slot_rearm[s]),
      .cfg_apply          (apply_pulse),
      .est_i              (est_i[18*s +: 18]),
      .est_q              (est_q[18*s +: 18]),
      .res_valid          (res_valid),
      .res_i              (res_data[15:0]),
      .res_q              (res_data[31:16]),
      .sts_flags          (sts_flags[s]),
      .sts_rearm_pos      (sts_rearm_pos[s]),
      .sts_rearm_rxtime   (sts_rearm_rxtime[s]),
      .sts_rate           (sts_rate[s]),
      .sts_ifreq          (sts_ifreq[s]),
      .sts_pos            (sts_pos[s]),
      .sts_gain           (sts_gain[s]),
      .busy               (slot_busy[s])
    );
  end

  // CANCELLER AND POWER METER
  logic canceller_busy;

  rrs_canceller #(.SLOTS(SLOTS)) u_canceller (
    .clk       (core_clk),
    .rst       (core_reset),
    .rx_valid  (rx_valid),
    .rx_fill   (rx_fill),
    .rx_sample (rx_sample),
    .est_i     (est_i),
    .est_q     (est_q),
    .res_valid (res_valid),
    .res_data  (res_data),
    .busy      (canceller_busy)
  );

  rrs_power_meter u_power_meter (
    .clk           (core_clk),
    .rst           (core_reset),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .meter_log2    (meter_log2),
    .meter_restart (meter_restart),
    .power         (power),
    .power_seq     (power_seq)
  );

  // GATE REQUEST
  always_ff @(posedge core_clk) begin
    cg_busy <= ingress_busy || (|slot_busy) || canceller_busy;
  end

  // The flow inserts the chains.
  assign scan_out = '0;

endmodule
