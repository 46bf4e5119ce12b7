// Massicot-RRS top level: four sector partitions, rings, crossbar, register file and clock gates.
module massicot_rrs
  import rrs_pkg::*;
(
  // CORE
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // LINKS
  input  logic                  lnk_clk0,
  input  logic                  lnk_rst_n0,
  input  logic [63:0]           lnk0_rx_data,
  input  logic                  lnk0_rx_valid,
  input  logic [63:0]           lnk0_tx_data,
  input  logic                  lnk0_tx_valid,
  input  logic                  lnk_clk1,
  input  logic                  lnk_rst_n1,
  input  logic [63:0]           lnk1_rx_data,
  input  logic                  lnk1_rx_valid,
  input  logic [63:0]           lnk1_tx_data,
  input  logic                  lnk1_tx_valid,
  input  logic                  lnk_clk2,
  input  logic                  lnk_rst_n2,
  input  logic [63:0]           lnk2_rx_data,
  input  logic                  lnk2_rx_valid,
  input  logic [63:0]           lnk2_tx_data,
  input  logic                  lnk2_tx_valid,
  input  logic                  lnk_clk3,
  input  logic                  lnk_rst_n3,
  input  logic [63:0]           lnk3_rx_data,
  input  logic                  lnk3_rx_valid,
  input  logic [63:0]           lnk3_tx_data,
  input  logic                  lnk3_tx_valid,

  // RESIDUALS
  output logic [31:0]           res0_data,
  output logic                  res0_valid,
  output logic [31:0]           res1_data,
  output logic                  res1_valid,
  output logic [31:0]           res2_data,
  output logic                  res2_valid,
  output logic [31:0]           res3_data,
  output logic                  res3_valid,

  // AHB-LITE
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,

  // TEST
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int SLOTS = SLOTS_PER_SECTOR;

  // SECTOR SIGNALS
  logic [SECTORS-1:0]                       sector_clk;
  logic [SECTORS-1:0]                       lnk_rst_n;
  logic [SECTORS-1:0][31:0]                 txr_data;
  logic [SECTORS-1:0]                       txr_valid;
  logic [SECTORS-1:0]                       txr_start;
  logic [SECTORS-1:0][31:0]                 txr_stamp;
  logic [SECTORS-1:0][SLOTS-1:0][6:0]       sector_raddr;
  logic [SECTORS-1:0][SLOTS-1:0]            sector_ren;
  logic [SECTORS-1:0][SLOTS-1:0][63:0]      sector_rdata;
  logic [SECTORS-1:0][SLOTS-1:0]            sector_rvalid;
  logic [SECTORS-1:0][SLOTS-1:0][31:0]      sector_wtime;
  logic [SECTORS-1:0][SLOTS-1:0][31:0]      sector_stime;
  logic [SECTORS-1:0][SLOTS-1:0]            sector_epoch;
  logic [SECTORS-1:0]                       cg_busy;
  logic [SECTORS-1:0]                       lnk_active;

  // CORE SIGNALS
  logic                                     core_sync_rst_n;
  logic                                     core_rst_n_hclk;
  logic [SECTORS-1:0]                       link_sync_rst_n;
  logic [RING_PAIRS-1:0]                    pair_clk;
  logic                                     cfg_valid;
  logic [CFG_ADDR_W-1:0]                    cfg_addr;
  logic [SECTORS-1:0][15:0]                 cfg_data;
  logic [STS_ADDR_W-1:0]                    sts_addr;
  logic [SECTORS-1:0][15:0]                 sts_data;
  logic [SECTORS-1:0][63:0][15:0]           status_bank;
  logic [SECTORS+RING_PAIRS-1:0]            gate_force;
  logic [RINGS-1:0][1:0]                    ring_map;
  logic [RING_PAIRS-1:0][SECTORS-1:0]       pair_mask;
  logic [RINGS-1:0]                         ring_epoch;
  logic                                     commit_busy;
  logic                                     commit_waiting;
  logic                                     commit_term;
  logic                                     capture_busy;
  logic                                     capture_term;

  // HCLK SIGNALS
  logic                                     ahb_reset_level;
  logic                                     commit_request;
  logic                                     commit_done;
  logic                                     capture_request;
  logic                                     capture_done;
  logic [SECTORS+RING_PAIRS-1:0]            stored_gate_force;
  logic [RINGS-1:0][1:0]                    stored_ring_map;
  logic [SECTORS-1:0][3:0]                  stored_meter;
  logic [SECTORS-1:0][SLOTS-1:0][6:0][31:0] stored_slot;

  assign lnk_rst_n = {lnk_rst_n3, lnk_rst_n2, lnk_rst_n1, lnk_rst_n0};

  // RESET SYNCHRONIZERS
  rrs_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
  );

  rrs_reset_sync u_core_reset_hclk_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_hclk)
  );

  for (genvar n = 0; n < SECTORS; n++) begin : gen_link_reset
    rrs_reset_sync u_sync (
      .clk       (core_clk),
      .rst_n_in  (lnk_rst_n[n]),
      .test_mode (test_mode),
      .rst_n_out (link_sync_rst_n[n])
    );
  end

  // REGISTER FILE
  rrs_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .core_rst_n        (core_rst_n_hclk),
    .ahb_reset_level   (ahb_reset_level),
    .commit_request    (commit_request),
    .commit_done       (commit_done),
    .capture_request   (capture_request),
    .capture_done      (capture_done),
    .stored_gate_force (stored_gate_force),
    .stored_ring_map   (stored_ring_map),
    .stored_meter      (stored_meter),
    .stored_slot       (stored_slot),
    .status_bank       (status_bank)
  );

  // COMMIT AND CAPTURE
  rrs_commit_engine u_commit_engine (
    .clk               (core_clk),
    .rst_n             (core_sync_rst_n),
    .commit_request    (commit_request),
    .commit_done       (commit_done),
    .ahb_reset_level   (ahb_reset_level),
    .capture_busy      (capture_busy),
    .commit_waiting    (commit_waiting),
    .busy              (commit_busy),
    .gate_term         (commit_term),
    .stored_gate_force (stored_gate_force),
    .stored_ring_map   (stored_ring_map),
    .stored_meter      (stored_meter),
    .stored_slot       (stored_slot),
    .link_rst_n        (link_sync_rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .gate_force        (gate_force),
    .ring_map          (ring_map),
    .pair_mask         (pair_mask),
    .ring_epoch        (ring_epoch)
  );

  rrs_capture_engine u_capture_engine (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .capture_request (capture_request),
    .capture_done    (capture_done),
    .ahb_reset_level (ahb_reset_level),
    .commit_busy     (commit_busy),
    .commit_waiting  (commit_waiting),
    .busy            (capture_busy),
    .gate_term       (capture_term),
    .sts_addr        (sts_addr),
    .sts_data        (sts_data),
    .status_bank     (status_bank)
  );

  // CLOCK GATES
  rrs_gate_control u_gate_control (
    .clk          (core_clk),
    .rst_n        (core_sync_rst_n),
    .test_mode    (test_mode),
    .cg_busy      (cg_busy),
    .lnk_active   (lnk_active),
    .commit_term  (commit_term),
    .capture_term (capture_term),
    .gate_force   (gate_force),
    .pair_mask    (pair_mask),
    .ring_epoch   (ring_epoch),
    .sector_clk   (sector_clk),
    .pair_clk     (pair_clk)
  );

  // RINGS
  // Ring k serves slot k / 4 of sector k % 4 and is clocked by pair k / 2.
  for (genvar k = 0; k < RINGS; k++) begin : gen_ring
    logic [31:0] sample_data;
    logic        sample_valid;
    logic        sample_start;
    logic [31:0] sample_stamp;

    rrs_crossbar u_crossbar (
      .clk           (pair_clk[k/2]),
      .rst_n         (core_sync_rst_n),
      .sector_select (ring_map[k]),
      .txr_data      (txr_data),
      .txr_valid     (txr_valid),
      .txr_start     (txr_start),
      .txr_stamp     (txr_stamp),
      .sample_data   (sample_data),
      .sample_valid  (sample_valid),
      .sample_start  (sample_start),
      .sample_stamp  (sample_stamp)
    );

    rrs_ring u_ring (
      .clk          (pair_clk[k/2]),
      .rst_n        (core_sync_rst_n),
      .sample_data  (sample_data),
      .sample_valid (sample_valid),
      .sample_start (sample_start),
      .sample_stamp (sample_stamp),
      .ring_raddr   (sector_raddr[k%4][k/4]),
      .ring_ren     (sector_ren[k%4][k/4]),
      .ring_rdata   (sector_rdata[k%4][k/4]),
      .ring_rvalid  (sector_rvalid[k%4][k/4]),
      .ring_wtime   (sector_wtime[k%4][k/4]),
      .ring_stime   (sector_stime[k%4][k/4])
    );

    assign sector_epoch[k%4][k/4] = ring_epoch[k];
  end

  // PARTITIONS
  rrs_sector u_sector0 (
    .core_clk     (sector_clk[0]),
    .core_rst_n   (core_rst_n),
    .lnk_clk      (lnk_clk0),
    .lnk_rst_n    (lnk_rst_n0),
    .lnk_rx_data  (lnk0_rx_data),
    .lnk_rx_valid (lnk0_rx_valid),
    .lnk_tx_data  (lnk0_tx_data),
    .lnk_tx_valid (lnk0_tx_valid),
    .res_data     (res0_data),
    .res_valid    (res0_valid),
    .txr_data     (txr_data[0]),
    .txr_valid    (txr_valid[0]),
    .txr_start    (txr_start[0]),
    .txr_stamp    (txr_stamp[0]),
    .ring_raddr   (sector_raddr[0]),
    .ring_ren     (sector_ren[0]),
    .ring_rdata   (sector_rdata[0]),
    .ring_rvalid  (sector_rvalid[0]),
    .ring_wtime   (sector_wtime[0]),
    .ring_stime   (sector_stime[0]),
    .ring_epoch   (sector_epoch[0]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data[0]),
    .sts_addr     (sts_addr),
    .sts_data     (sts_data[0]),
    .cg_busy      (cg_busy[0]),
    .lnk_active   (lnk_active[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2+4*0 +: SECTOR_CHAINS]),
    .scan_out     (scan_out[2+4*0 +: SECTOR_CHAINS])
  );

  rrs_sector u_sector1 (
    .core_clk     (sector_clk[1]),
    .core_rst_n   (core_rst_n),
    .lnk_clk      (lnk_clk1),
    .lnk_rst_n    (lnk_rst_n1),
    .lnk_rx_data  (lnk1_rx_data),
    .lnk_rx_valid (lnk1_rx_valid),
    .lnk_tx_data  (lnk1_tx_data),
    .lnk_tx_valid (lnk1_tx_valid),
    .res_data     (res1_data),
    .res_valid    (res1_valid),
    .txr_data     (txr_data[1]),
    .txr_valid    (txr_valid[1]),
    .txr_start    (txr_start[1]),
    .txr_stamp    (txr_stamp[1]),
    .ring_raddr   (sector_raddr[1]),
    .ring_ren     (sector_ren[1]),
    .ring_rdata   (sector_rdata[1]),
    .ring_rvalid  (sector_rvalid[1]),
    .ring_wtime   (sector_wtime[1]),
    .ring_stime   (sector_stime[1]),
    .ring_epoch   (sector_epoch[1]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data[1]),
    .sts_addr     (sts_addr),
    .sts_data     (sts_data[1]),
    .cg_busy      (cg_busy[1]),
    .lnk_active   (lnk_active[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2+4*1 +: SECTOR_CHAINS]),
    .scan_out     (scan_out[2+4*1 +: SECTOR_CHAINS])
  );

  rrs_sector u_sector2 (
    .core_clk     (sector_clk[2]),
    .core_rst_n   (core_rst_n),
    .lnk_clk      (lnk_clk2),
    .lnk_rst_n    (lnk_rst_n2),
    .lnk_rx_data  (lnk2_rx_data),
    .lnk_rx_valid (lnk2_rx_valid),
    .lnk_tx_data  (lnk2_tx_data),
    .lnk_tx_valid (lnk2_tx_valid),
    .res_data     (res2_data),
    .res_valid    (res2_valid),
    .txr_data     (txr_data[2]),
    .txr_valid    (txr_valid[2]),
    .txr_start    (txr_start[2]),
    .txr_stamp    (txr_stamp[2]),
    .ring_raddr   (sector_raddr[2]),
    .ring_ren     (sector_ren[2]),
    .ring_rdata   (sector_rdata[2]),
    .ring_rvalid  (sector_rvalid[2]),
    .ring_wtime   (sector_wtime[2]),
    .ring_stime   (sector_stime[2]),
    .ring_epoch   (sector_epoch[2]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data[2]),
    .sts_addr     (sts_addr),
    .sts_data     (sts_data[2]),
    .cg_busy      (cg_busy[2]),
    .lnk_active   (lnk_active[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2+4*2 +: SECTOR_CHAINS]),
    .scan_out     (scan_out[2+4*2 +: SECTOR_CHAINS])
  );

  rrs_sector u_sector3 (
    .core_clk     (sector_clk[3]),
    .core_rst_n   (core_rst_n),
    .lnk_clk      (lnk_clk3),
    .lnk_rst_n    (lnk_rst_n3),
    .lnk_rx_data  (lnk3_rx_data),
    .lnk_rx_valid (lnk3_rx_valid),
    .lnk_tx_data  (lnk3_tx_data),
    .lnk_tx_valid (lnk3_tx_valid),
    .res_data     (res3_data),
    .res_valid    (res3_valid),
    .txr_data     (txr_data[3]),
    .txr_valid    (txr_valid[3]),
    .txr_start    (txr_start[3]),
    .txr_stamp    (txr_stamp[3]),
    .ring_raddr   (sector_raddr[3]),
    .ring_ren     (sector_ren[3]),
    .ring_rdata   (sector_rdata[3]),
    .ring_rvalid  (sector_rvalid[3]),
    .ring_wtime   (sector_wtime[3]),
    .ring_stime   (sector_stime[3]),
    .ring_epoch   (sector_epoch[3]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data[3]),
    .sts_addr     (sts_addr),
    .sts_data     (sts_data[3]),
    .cg_busy      (cg_busy[3]),
    .lnk_active   (lnk_active[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2+4*3 +: SECTOR_CHAINS]),
    .scan_out     (scan_out[2+4*3 +: SECTOR_CHAINS])
  );

  // TOP SCAN CHAINS
  // The flow inserts the core and hclk chains on scan_in[1:0].
  assign scan_out[1:0] = 2'b00;

endmodule
