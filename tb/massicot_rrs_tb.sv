// Top-level testbench of massicot_rrs, checked against the bit-accurate model.
module massicot_rrs_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import rrs_pkg::*;
  import rrs_model_pkg::*;
  import massicot_rrs_tb_pkg::*;
  import massicot_rrs_scoreboard_pkg::*;

  localparam int S = SLOTS_PER_SECTOR;

  // Loop bounds set at run time, so that loops around bus tasks stay loops
  int sector_count;
  int slot_count;

  // CLOCKS AND RESETS
  real                core_period_ns;
  logic               core_clk;
  logic               hclk;
  logic               core_rst_n;
  logic [SECTORS-1:0] lnk_rst_n;
  logic [SECTORS-1:0] lnk_clk;
  logic               test_mode;
  bit                 monitor_on;
  bit                 core_stopped;  // holds core_clk low

  initial begin
    core_stopped = 0;
    core_clk = 1'b0;
    hclk = 1'b0;
    core_rst_n = 1'b0;
    lnk_rst_n = '0;
    test_mode = 1'b0;
    monitor_on = 0;
  end

  initial begin
    core_period_ns = 0.9412;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.9412;
    end
    #0.3;
    forever begin
      #(core_period_ns / 2.0);
      if (!core_stopped || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    #0.7;
    forever begin
      #2.0;
      hclk = ~hclk;
    end
  end

  // Latest rising edge of every clock, to place reset releases away from them
  realtime link_edge [SECTORS];
  realtime core_edge;

  always @(posedge core_clk) begin
    core_edge = $realtime;
  end

  for (genvar n = 0; n < SECTORS; n++) begin : g_edge
    always @(posedge lnk_clk[n]) begin
      link_edge[n] = $realtime;
    end
  end

  // LINKS
  logic [63:0] rx_data [SECTORS];
  logic        rx_valid [SECTORS];
  logic [63:0] tx_data [SECTORS];
  logic        tx_valid [SECTORS];
  logic [31:0] res_data [SECTORS];
  logic        res_valid [SECTORS];

  for (genvar n = 0; n < SECTORS; n++) begin : g_link
    massicot_rrs_link_driver u_driver (
      .sector     (n),
      .core_rst_n (core_rst_n),
      .lnk_rst_n  (lnk_rst_n[n]),
      .lnk_clk    (lnk_clk[n]),
      .rx_data    (rx_data[n]),
      .rx_valid   (rx_valid[n]),
      .tx_data    (tx_data[n]),
      .tx_valid   (tx_valid[n])
    );

    massicot_rrs_residual_monitor u_monitor (
      .sector     (n),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .res_data   (res_data[n]),
      .res_valid  (res_valid[n]),
      .enable     (monitor_on)
    );
  end

  // AHB
  logic        hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  massicot_rrs_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // DESIGN
  logic [TOP_CHAINS-1:0] scan_out;

  massicot_rrs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lnk_clk0      (lnk_clk[0]),
    .lnk_rst_n0    (lnk_rst_n[0]),
    .lnk0_rx_data  (rx_data[0]),
    .lnk0_rx_valid (rx_valid[0]),
    .lnk0_tx_data  (tx_data[0]),
    .lnk0_tx_valid (tx_valid[0]),
    .lnk_clk1      (lnk_clk[1]),
    .lnk_rst_n1    (lnk_rst_n[1]),
    .lnk1_rx_data  (rx_data[1]),
    .lnk1_rx_valid (rx_valid[1]),
    .lnk1_tx_data  (tx_data[1]),
    .lnk1_tx_valid (tx_valid[1]),
    .lnk_clk2      (lnk_clk[2]),
    .lnk_rst_n2    (lnk_rst_n[2]),
    .lnk2_rx_data  (rx_data[2]),
    .lnk2_rx_valid (rx_valid[2]),
    .lnk2_tx_data  (tx_data[2]),
    .lnk2_tx_valid (tx_valid[2]),
    .lnk_clk3      (lnk_clk[3]),
    .lnk_rst_n3    (lnk_rst_n[3]),
    .lnk3_rx_data  (rx_data[3]),
    .lnk3_rx_valid (rx_valid[3]),
    .lnk3_tx_data  (tx_data[3]),
    .lnk3_tx_valid (tx_valid[3]),
    .res0_data     (res_data[0]),
    .res0_valid    (res_valid[0]),
    .res1_data     (res_data[1]),
    .res1_valid    (res_valid[1]),
    .res2_data     (res_data[2]),
    .res2_valid    (res_valid[2]),
    .res3_data     (res_data[3]),
    .res3_valid    (res_valid[3]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // GATE PROBES
  // The meter test watches sector 1's gated clock and POWER_SEQ inside the design. Netlists keep
  // neither name and the sign-off bench may not look inside, so these build only with RTL_PROBES.
`ifdef RTL_PROBES
  localparam int PROBE_SECTOR = 1;

  bit         probe_on;
  int         core_cycle;
  int         probe_last;
  bit         sector_edge;
  logic [7:0] seq_seen;
  int         edge_cycles [$];
  int         residual_cycles [$];
  int         seq_cycles [$];

  always @(posedge core_clk) begin
    core_cycle++;
  end

  always @(posedge dut.sector_clk[PROBE_SECTOR]) begin
    sector_edge = 1;
  end

  // A core cycle is numbered by its rising edge and judged mid-cycle.
  always @(negedge core_clk) begin
    if (probe_on) begin
      if (sector_edge) begin
        edge_cycles.push_back(core_cycle);
      end
      if (res_valid[PROBE_SECTOR] === 1'b1) begin
        residual_cycles.push_back(core_cycle);
      end
      if (dut.u_sector1.power_seq !== seq_seen) begin
        seq_cycles.push_back(core_cycle);
      end
      probe_last = core_cycle;
    end
    sector_edge = 0;
    seq_seen = dut.u_sector1.power_seq;
  end
`endif


  // LINK AND RESET CONTROL
  task automatic link_cycles(int n, int cycles);
    repeat (cycles) begin
      @(posedge lnk_clk[n]);
    end
  endtask

  // Waits for a point at least `margin` away from every running clock's rising edge.
  task automatic wait_quiet(real margin = 0.2);
    realtime now;
    bit quiet;
    for (int step = 0; step < 2000; step++) begin
      now = $realtime;
      quiet = (now - core_edge > 0.1) && (core_edge + core_period_ns - now > 0.1);
      for (int n = 0; n < sector_count; n++) begin
        if (link_ctl[n].clock_on
            && (now - link_edge[n] < margin || link_edge[n] + link_ctl[n].period_ns - now < margin)) begin
          quiet = 0;
        end
      end
      if (quiet) begin
        return;
      end
      #0.013;
    end
  endtask

  task automatic core_reset(real length_ns);
    core_rst_n = 1'b0;
    scoreboard::running_reset();
    #(length_ns);
    wait_quiet();
    core_rst_n = 1'b1;
  endtask

  // Link reset of sector n: re-arms its own slots and the slots whose ring maps it.
  task automatic link_reset(int n, real length_ns);
    realtime assert_at;
    assert_at = $realtime;
    lnk_rst_n[n] = 1'b0;
    for (int m = 0; m < sector_count; m++) begin
      for (int s = 0; s < slot_count; s++) begin
        if (running[m][s].ctrl[0] && (m == n || scoreboard::ring_source(running_map, m, s) == n)) begin
          scoreboard::end_arming(m, s, assert_at - 30.0, 1.0e11);
        end
      end
    end
    #(length_ns);
    wait_quiet();
    lnk_rst_n[n] = 1'b1;
    for (int m = 0; m < sector_count; m++) begin
      for (int s = 0; s < slot_count; s++) begin
        if (running[m][s].ctrl[0] && (m == n || scoreboard::ring_source(running_map, m, s) == n)) begin
          if (armings[4 * s + m].size() > 0 && armings[4 * s + m][$].end_at > 1.0e10) begin
            armings[4 * s + m][$].end_at = $realtime + 60.0;
          end
          expect_rearm[m][s] = 1;
        end
      end
    end
  endtask

  // START-UP
  // Every reset asserted with the links quiet, then a power-on
  task automatic power_cycle();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::link_defaults(n);
    end
    #500.0;
    monitor_on = 0;
    core_rst_n = 1'b0;
    lnk_rst_n = '0;
    #50.0;
    power_on();
  endtask

  function automatic void split_tests(string list, ref string names[$]);
    int first;
    names.delete();
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic power_on();
    scoreboard::log_reset();
    scoreboard::checker_reset();
    scoreboard::store_reset();
    scoreboard::running_reset();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::link_defaults(n);
      link_ctl[n].clock_on = 0;
    end
    // Stagger the link clocks so that reset releases find quiet points.
    #0.1;
    for (int n = 0; n < sector_count; n++) begin
      link_ctl[n].clock_on = 1;
      #0.47;
    end
    #20.0;
    monitor_on = 1;
    #20.0;
    for (int n = 0; n < sector_count; n++) begin
      wait_quiet();
      lnk_rst_n[n] = 1'b1;
    end
    #10.0;
    wait_quiet();
    core_rst_n = 1'b1;
    #10.0;
    scoreboard::bus_reset(2);
    #20.0;
  endtask

  // TESTS
  // Exact checks of every sector with the loops frozen and rings mapped across sectors
  task automatic test_frozen();
    int step_delay;
    scoreboard::choose_frozen(seed != 1);
    scoreboard::configure_frozen();
    scoreboard::commit();
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 0);
    end

    scoreboard::all_traffic(VALID_GAPS, 8);
    scoreboard::settle_armings(800.0);
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    #1200.0;

    // A new initial gain alone does not re-arm; a delay step does.
    scoreboard::reg_write(slot_reg(0, 0, SLOT_GAIN), {11'd0, 5'd24, 16'h2345});
    step_delay = cfg_delay[1][0] == 224 ? 223 : cfg_delay[1][0] + 1;
    scoreboard::reg_write(slot_reg(1, 0, SLOT_DELAY), 32'(step_delay));
    scoreboard::commit();
    scoreboard::settle_armings(500.0);
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    #800.0;
    scoreboard::check_all($realtime - 200.0);

    scoreboard::drain_and_check();
    scoreboard::capture();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_meter(n);
    end
  endtask

  // Receive and transmit gaps, stops longer than the ring and a receive-idle sector
  task automatic test_gaps();
    scoreboard::choose_frozen(seed != 1);
    scoreboard::configure_frozen();
    scoreboard::commit();
    scoreboard::all_traffic(VALID_GAPS, 5);
    scoreboard::settle_armings(800.0);
    #300.0;

    fork
      // short receive gap of sector 2 and short transmit gap of its source
      begin
        link_cycles(2, 20);
        link_ctl[2].valid_mode[0] = VALID_NONE;
        link_cycles(2, 6);
        link_ctl[2].valid_mode[0] = VALID_GAPS;
        link_cycles(3, 60);
        link_ctl[3].valid_mode[1] = VALID_NONE;
        link_cycles(3, 5);
        link_ctl[3].valid_mode[1] = VALID_GAPS;
      end
      // receive stop of sector 0 beyond the ring depth, its transmitter kept running
      begin
        link_cycles(0, 40);
        link_ctl[0].valid_mode[0] = VALID_NONE;
        link_cycles(0, 200);
        link_ctl[0].valid_mode[0] = VALID_GAPS;
      end
      // transmit stop of sector 2, the source of sector 1
      begin
        link_cycles(2, 100);
        link_ctl[2].valid_mode[1] = VALID_NONE;
        link_cycles(2, 300);
        link_ctl[2].valid_mode[1] = VALID_GAPS;
      end
    join
    #600.0;
    scoreboard::capture();
    scoreboard::take_armings();
    scoreboard::check_frozen_status(1, 1, 1);
    scoreboard::check_frozen_status(2, 1, 0);
    scoreboard::check_frozen_status(3, 1, 0);

    // receive idle, transmit active: sector 3 keeps cancelling on sector 0's ring
    link_ctl[0].valid_mode[0] = VALID_NONE;
    link_cycles(0, 900);
    scoreboard::check_all($realtime - 200.0);
    scoreboard::capture();
    scoreboard::take_armings();
    scoreboard::check_frozen_status(3, 1, 0);
    if (sts[0][STS_SECTOR_FLAGS][1:0] != 2'b10) begin
      fail($sformatf("sector 0: stream activity %02b with receive idle and transmit active",
                     sts[0][STS_SECTOR_FLAGS][1:0]));
    end
    link_ctl[0].valid_mode[0] = VALID_GAPS;
    #600.0;
    scoreboard::drain_and_check();
    if (matched_nonzero[3] < 1000 || matched_nonzero[2] < 1000) begin
      fail("too few residuals with a slot estimate to judge the gaps");
    end
  endtask

  // Enable while the transmitter is silent, then its restart and its link reset
  task automatic test_rearm();
    scoreboard::choose_frozen(seed != 1);
    scoreboard::configure_frozen();
    scoreboard::commit();
    scoreboard::all_traffic(VALID_GAPS, 5);
    link_ctl[1].valid_mode[1] = VALID_NONE;
    #3000.0;
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, n != 0 && n != 1);
    end
    if (!sts[0][STS_FLAGS][FLAG_PENDING] || !sts[0][STS_FLAGS][FLAG_ENABLED]) begin
      fail("sector 0 slot 0: not pending while its transmitter is silent");
    end

    link_ctl[1].valid_mode[1] = VALID_GAPS;
    scoreboard::settle_armings(500.0);
    if (expect_rearm[0][0]) begin
      fail("sector 0 slot 0: still pending after its transmitter restarted");
    end
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    #800.0;

    link_reset(1, 30.0);
    scoreboard::settle_armings(600.0);
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    #600.0;

    // A new source for every ring and back, committed with the links idle: every slot waits re-armed
    // after each of the two changes.
    for (int change = 0; change < 2; change++) begin
      scoreboard::all_traffic(VALID_NONE);
      #400.0;
      scoreboard::check_all($realtime);

      // Link resets of every other sector while every partition gate is closed. A slot whose ring
      // maps a reset sector had no clock when its epoch toggled, and it must still wait re-armed.
      for (int n = change; n < sector_count; n += 2) begin
        link_reset(n, 16.0);
      end
      #100.0;
      scoreboard::capture();
      scoreboard::take_armings();
      for (int n = 0; n < sector_count; n++) begin
        if (!expect_rearm[n][0] || !sts[n][STS_FLAGS][FLAG_PENDING]) begin
          fail($sformatf("sector %0d slot 0: no re-arm pending after the link reset of %s (flags %04h)", n,
                         (n + change) % 2 == 0 ? "its own link" : "its ring's source", sts[n][STS_FLAGS]));
        end
      end

      scoreboard::reg_write(REG_RING_MAP, scoreboard::cross_map() ^ (change == 0 ? 32'hAAAA_AAAA : 32'd0));
      scoreboard::commit();
      scoreboard::capture();
      scoreboard::take_armings();
      for (int n = 0; n < sector_count; n++) begin
        if (!expect_rearm[n][0] || !sts[n][STS_FLAGS][FLAG_PENDING]) begin
          fail($sformatf("sector %0d slot 0: no re-arm pending after its ring map changed (flags %04h)", n,
                         sts[n][STS_FLAGS]));
        end
        scoreboard::check_frozen_status(n, 0);
      end
      scoreboard::all_traffic(VALID_GAPS, 5);
      scoreboard::settle_armings(600.0);
      for (int n = 0; n < sector_count; n++) begin
        scoreboard::check_frozen_status(n, 1);
      end
      #400.0;
    end
    scoreboard::drain_and_check();
    if (matched_nonzero[0] < 1000) begin
      fail("sector 0: too few residuals with a slot estimate after the re-arm");
    end
  endtask

  // Transmit runs that start again just under a ring lap after the last sample of the run before,
  // so that their first windows fall on ring words that the old run wrote last. Sector 0 reads its
  // own transmitter at the shortest delay, sector 1 its own at a longer one and sector 2 sector 3's.
  // Every residual is judged against the samples of the run that its window lies in.
  task automatic test_restart_lap();
    localparam int RUNS = 5;
    localparam int RUN_WORDS = 300;
    localparam int IDLE_CYCLES = 250;
    int          sectors [3] = '{0, 1, 2};
    int          sources [3] = '{0, 1, 3};
    int          delays [3] = '{8, 12, 10};
    logic [23:0] fracs [3] = '{24'h00_0000, 24'h80_0000, 24'h33_3333};
    logic [15:0] gains [3] = '{16'd16384, 16'h3000, 16'h5000};
    logic [31:0] freqs [3] = '{32'h0000_0000, 32'h0100_0000, 32'hFF00_0000};
    arming_t arming;
    sample_t sample;
    rrs_cplx_t estimate;
    bit zero_ok;
    logic [31:0] map;
    logic [31:0] first;
    logic [31:0] rxtime;
    logic [15:0] flags;
    int n;
    int source;
    int distance;
    int judged;

    // Slots and map, committed with every link idle
    map = 0;
    foreach (sectors[index]) begin
      map[2 * sectors[index] +: 2] = 2'(sources[index]);
      scoreboard::slot_write(sectors[index], 0, 4'hF, delays[index], fracs[index], gains[index], freqs[index]);
    end
    scoreboard::reg_write(REG_GATE_FORCE, 32'h3F);
    scoreboard::reg_write(REG_RING_MAP, map);
    scoreboard::commit();

    // Runs of 300 words, each followed by 250 idle link cycles
    foreach (sectors[index]) begin
      source = sources[index];
      link_ctl[source].burst_words[1] = RUN_WORDS;
      link_ctl[source].burst_idle[1] = IDLE_CYCLES;
      link_ctl[source].burst_count[1] = 0;
      link_ctl[source].valid_mode[1] = VALID_BURST;
      link_ctl[sectors[index]].valid_mode[0] = VALID_ALL;
    end
    scoreboard::settle_armings(500.0);
    #(RUNS * (RUN_WORDS + IDLE_CYCLES) * link_ctl[0].period_ns);

    // The restarts request no re-arm; each gap leaves SLIP set.
    scoreboard::capture();
    scoreboard::take_armings();
    foreach (sectors[index]) begin
      flags = sts[sectors[index]][STS_FLAGS];
      if (flags[FLAG_PENDING] || !flags[FLAG_ENABLED] || flags[FLAG_CALIB_REQ]) begin
        fail($sformatf("sector %0d slot 0: flags %04h after the restarts, expected enabled and armed",
                       sectors[index], flags));
      end
    end
    scoreboard::drain_and_check();

    // Each restart's first window lies wholly in the new run, under an exact nonzero estimate.
    foreach (sectors[index]) begin
      n = sectors[index];
      source = sources[index];
      arming = armings[n][$];
      judged = 0;
      for (int segment = 1; segment < tx_segments[source].size(); segment++) begin
        first = tx_segments[source][segment].first;
        distance = rrs_time_diff(first, tx_segments[source][segment - 1].last);
        rxtime = arming.rxtime + (first + 32'd1 - arming.pos);
        zero_ok = 1;
        estimate = '0;
        foreach (rx_log[n][entry]) begin
          if (rx_log[n][entry].epoch == arming.epoch && rx_log[n][entry].stime == rxtime) begin
            sample = rx_log[n][entry];
            scoreboard::slot_estimate(n, 0, sample, estimate, zero_ok);
            break;
          end
        end
        $display("sector %0d, restart %0d of sector %0d: run from time %0d, %0d samples after the old run's last; first window at receive time %0d%s",
                 n, segment, source, first, distance, rxtime, zero_ok ? ", not judged" : "");
        if (distance < 244 || distance > 254) begin
          fail($sformatf("sector %0d: run %0d started %0d samples after the last one, not just under a ring lap",
                         source, segment, distance));
        end
        if (!zero_ok && (estimate.i != 0 || estimate.q != 0)) begin
          judged++;
        end
      end
      if (judged < RUNS - 1) begin
        fail($sformatf("sector %0d: only %0d restarts reached a window judged against the new run", n, judged));
      end
    end
  endtask

  // Ring 0 moves from sector 1's running transmitter to sector 2's idle one, which starts 1 us later.
  // The slot waits re-armed with a zero estimate until sector 2 writes, then takes its position from
  // sector 2's times.
  task automatic test_remap_running();
    localparam int DELAY = 200;
    arming_t previous;
    logic [15:0] flags;
    logic [31:0] rxtime;
    realtime first_word_at;
    bit found;
    int matched;

    // Sector 2's gate is held open, so that its transmit path has its running latency from the first
    // word and the re-arm position meets the figure for running streams.
    scoreboard::reg_write(REG_GATE_FORCE, 32'h4);
    scoreboard::reg_write(REG_RING_MAP, 32'h1);
    scoreboard::slot_write(0, 0, 4'hF, DELAY, 24'h5A_1234, 16'h3000, 32'h0123_4567);
    scoreboard::commit();
    scoreboard::traffic(0, VALID_ALL, VALID_NONE);
    scoreboard::traffic(1, VALID_NONE, VALID_ALL);
    scoreboard::settle_armings(600.0);
    scoreboard::check_frozen_status(0, 1);

    // Sector 2's link time starts again, so that its time base lies far from sector 1's.
    link_reset(2, 16.0);
    #300.0;
    scoreboard::check_all($realtime - 200.0);
    previous = armings[0][$];

    // Remap with sector 1 running and sector 2 idle
    scoreboard::reg_write(REG_RING_MAP, 32'h2);
    scoreboard::commit();
    #1000.0;
    scoreboard::capture();
    flags = sts[0][STS_FLAGS];
    if (flags[6:0] != 7'h03) begin
      fail($sformatf("sector 0 slot 0: flags %04h 1 us after the remap, expected enabled and re-arm pending alone",
                     flags));
    end
    if (scoreboard::sts_value(0, STS_REARM_POS) != previous.pos
        || scoreboard::sts_value(0, STS_REARM_RXTIME) != previous.rxtime) begin
      fail($sformatf("sector 0 slot 0: re-armed before sector 2 wrote (REARM_POS %0d, REARM_RXTIME %0d)",
                     $signed(scoreboard::sts_value(0, STS_REARM_POS)), scoreboard::sts_value(0, STS_REARM_RXTIME)));
    end
    scoreboard::check_all($realtime - 200.0);

    // Sector 2 starts: the re-arm completes on its writes.
    link_ctl[2].valid_mode[1] = VALID_ALL;
    #600.0;
    scoreboard::capture();
    flags = sts[0][STS_FLAGS];
    rxtime = scoreboard::sts_value(0, STS_REARM_RXTIME);
    first_word_at = tx_segments[2][$].first_at;
    found = 0;
    foreach (rx_log[0][index]) begin
      if (rx_log[0][index].epoch == link_state[0].epoch && rx_log[0][index].stime == rxtime
          && rx_log[0][index].at >= first_word_at) begin
        found = 1;
      end
    end
    if (flags[FLAG_PENDING] || !found) begin
      fail($sformatf("sector 0 slot 0: flags %04h, REARM_RXTIME %0d, expected a re-arm after sector 2's first word at %0.3f ns",
                     flags, rxtime, first_word_at));
      return;
    end
    scoreboard::take_armings();
    scoreboard::check_frozen_status(0, 1);
    matched = matched_nonzero[0];
    #600.0;
    scoreboard::drain_and_check();
    if (matched_nonzero[0] - matched < 400) begin
      fail($sformatf("sector 0: only %0d residuals with an estimate from sector 2", matched_nonzero[0] - matched));
    end
  endtask

  // Two link resets of sector 2, the source of sector 0's ring, while sector 0's partition gate is
  // closed. Each end requests a re-arm, so the slot waits re-armed and takes its position from sector
  // 2's new time base once its receive stream comes back.
  task automatic test_link_reset_gated();
    localparam int DELAY = 48;
    logic [15:0] flags;
    logic [31:0] rxtime;
    realtime restart_at;
    real behind;
    bit found;
    int matched;

    scoreboard::reg_write(REG_RING_MAP, 32'h2);
    scoreboard::slot_write(0, 0, 4'hF, DELAY, 24'hC0_0FF0, 16'h2800, 32'hFFF0_1234);
    scoreboard::commit();
    scoreboard::traffic(0, VALID_ALL, VALID_NONE);
    scoreboard::traffic(2, VALID_NONE, VALID_ALL);
    scoreboard::settle_armings(2000.0);
    scoreboard::check_frozen_status(0, 1);

    // Receive stop: sector 0's streams end and its gate closes.
    link_ctl[0].valid_mode[0] = VALID_NONE;
    #2000.0;
    scoreboard::check_all($realtime);

    link_reset(2, 16.0);
    #300.0;
    link_reset(2, 16.0);
    #1000.0;
    scoreboard::capture();
    flags = sts[0][STS_FLAGS];
    if (!flags[FLAG_PENDING] || !flags[FLAG_ENABLED]) begin
      fail($sformatf("sector 0 slot 0: flags %04h after two link resets of its ring's source, expected re-arm pending",
                     flags));
    end

    // Receive restart: the re-arm lands on its first samples.
    link_ctl[0].valid_mode[0] = VALID_ALL;
    restart_at = $realtime;
    #600.0;
    scoreboard::capture();
    flags = sts[0][STS_FLAGS];
    rxtime = scoreboard::sts_value(0, STS_REARM_RXTIME);
    found = 0;
    foreach (rx_log[0][index]) begin
      if (rx_log[0][index].epoch == link_state[0].epoch && rx_log[0][index].stime == rxtime
          && rx_log[0][index].at >= restart_at) begin
        found = 1;
      end
    end
    if (flags[FLAG_PENDING] || !found) begin
      fail($sformatf("sector 0 slot 0: flags %04h, REARM_RXTIME %0d, expected a re-arm on the receive stream restarted at %0.3f ns",
                     flags, rxtime, restart_at));
      return;
    end
    scoreboard::take_armings();
    behind = armings[0][$].lag_ns / (link_ctl[2].period_ns / 2.0);
    if (behind < -2.5 || behind > 8.5) begin
      fail($sformatf("sector 0 slot 0: re-arm position %0.2f samples behind sector 2's new time base", behind));
    end
    scoreboard::check_frozen_status(0, 1);
    matched = matched_nonzero[0];
    #600.0;
    scoreboard::drain_and_check();
    if (matched_nonzero[0] - matched < 400) begin
      fail($sformatf("sector 0: only %0d residuals with an estimate after the re-arm", matched_nonzero[0] - matched));
    end
  endtask

  // Every link at full rate, every sector cancelling with its loops running
  task automatic test_workload();
    realtime carrier_at;
    realtime timing_at;
    realtime gain_at;
    realtime window_from;
    realtime window_to;
    real lowest;
    real rate;
    real rx_power;
    real after;
    int count [SECTORS];
    int index;
    scoreboard::signal_setup(0.7, 24.0);
    scoreboard::all_traffic(VALID_ALL);
    scoreboard::start_loops(4'hF, 16'h2000, 0.3, carrier_at, timing_at, gain_at);
    // With +idle_links the links stay idle once configured, for power runs, and nothing is checked.
    if ($test$plusargs("idle_links")) begin
      scoreboard::all_traffic(VALID_NONE);
      $display("links idle from %0.3f ns", $realtime);
      #(2000.0 + 2000 * 1.9999);
      return;
    end
    #2000.0;
    window_from = $realtime;
    #(2000 * 1.9999);
    window_to = $realtime;
    #100.0;
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      rx_power = scoreboard::receive_power(n, window_from, window_to);
      after = scoreboard::residual_power(n, window_from, window_to);
      $display("sector %0d: receive power %0.1f, residual power %0.1f, rate %0d, ifreq %0d, gain %0d, leak phase %0.2f", n,
               rx_power, after, $signed(scoreboard::sts_value(n, STS_RATE)), $signed(scoreboard::sts_value(n, STS_IFREQ)),
               sts[n][STS_GAIN], link_ctl[n].leak_phase);
      if (after > rx_power / 200.0) begin
        fail($sformatf("sector %0d: residual power %0.1f not 23 dB below the receive power %0.1f", n, after, rx_power));
      end
      if (sts[n][STS_FLAGS][4:2] != 3'b111) begin
        fail($sformatf("sector %0d: lock flags %03b with the loops converged", n, sts[n][STS_FLAGS][4:2]));
      end
    end
    scoreboard::drain_and_check(0);

    // Residuals of the receive samples that entered the window
    lowest = 1.0e9;
    for (int n = 0; n < sector_count; n++) begin
      count[n] = 0;
      index = 0;
      foreach (rx_log[n][entry]) begin
        if (!rx_log[n][entry].fill) begin
          if (rx_log[n][entry].at >= window_from && rx_log[n][entry].at < window_to && index < res_log[n].size()) begin
            count[n]++;
          end
          index++;
        end
      end
      rate = real'(count[n]) / (window_to - window_from) * 1000.0;
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE residual_msps %0.2f", lowest);
    if (lowest < 1000.0) begin
      fail($sformatf("sustained residual rate %0.2f MS/s below 1000", lowest));
    end
  endtask

  // 100 ppm between receiver and aggressor, a carrier offset and a gain error, loops running
  task automatic test_tracking();
    realtime carrier_at;
    realtime timing_at;
    realtime gain_at;
    realtime window_from;
    realtime window_to;
    real measured;
    real model;
    real rx_power;
    int locks;
    int rate_before;
    scoreboard::signal_setup(0.8, 16.0);
    link_ctl[1].period_ns = 1.9999 * (1.0 + 100.0e-6);
    link_ctl[3].period_ns = 1.9999 * (1.0 - 100.0e-6);
    link_ctl[0].leak_carrier_ghz = 0.00021;
    link_ctl[2].leak_carrier_ghz = -0.00033;
    scoreboard::traffic(0, VALID_ALL, VALID_NONE);
    scoreboard::traffic(1, VALID_NONE, VALID_ALL);
    scoreboard::traffic(2, VALID_ALL, VALID_NONE);
    scoreboard::traffic(3, VALID_NONE, VALID_ALL);
    scoreboard::start_loops(4'b0101, 16'h2000, 0.4, carrier_at, timing_at, gain_at);
    #5000.0;
    window_from = $realtime;
    #2048.0;
    window_to = $realtime;
    #100.0;
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < SECTORS; n += 2) begin
      rx_power = scoreboard::receive_power(n, window_from, window_to);
      measured = scoreboard::residual_power(n, window_from, window_to);
      model = scoreboard::model_power(n, carrier_at, timing_at, gain_at, window_from, window_to, locks);
      $display("sector %0d: receive power %0.1f, residual %0.1f, model %0.1f, rate %0d, ifreq %0d, gain %0d", n,
               rx_power, measured, model, $signed(scoreboard::sts_value(n, STS_RATE)), $signed(scoreboard::sts_value(n, STS_IFREQ)),
               sts[n][STS_GAIN]);
      $display("FIGURE tracking_residual_power_s%0d %0.1f", n, measured);
      if (locks != 3) begin
        fail($sformatf("sector %0d: the model itself does not lock (%0d loops)", n, locks));
      end
      if (measured > 2.0 * model || measured > rx_power / 100.0) begin
        fail($sformatf("sector %0d: residual power %0.1f above twice the model's %0.1f", n, measured, model));
      end
      if (sts[n][STS_FLAGS][4:2] != 3'b111) begin
        fail($sformatf("sector %0d: lock flags %03b after tracking", n, sts[n][STS_FLAGS][4:2]));
      end
      if (sts[n][STS_FLAGS][FLAG_SLIP]) begin
        fail($sformatf("sector %0d: SLIP while tracking", n));
      end
    end

    // Re-arm into frozen loops while the rate is off zero: the load clears the step, so the fraction
    // keeps its initial value. It sits one LSB from a step of mu on the side the old rate would push it.
    for (int n = 0; n < SECTORS; n += 2) begin
      rate_before = $signed(scoreboard::sts_value(n, STS_RATE));
      if (rate_before == 0) begin
        fail($sformatf("sector %0d: rate still zero after tracking", n));
      end
      scoreboard::reg_write(slot_reg(n, 0, SLOT_CTRL), 32'hF);
      scoreboard::reg_write(slot_reg(n, 0, SLOT_DELAY), 32'(running[n][0].delay + 8'd1));
      scoreboard::reg_write(slot_reg(n, 0, SLOT_FRAC), rate_before > 0 ? 32'h003A_FFFF : 32'h003B_0000);
    end
    scoreboard::commit();
    scoreboard::settle_armings(400.0);
    scoreboard::check_all(last_commit_done, 0);
    #400.0;
    scoreboard::drain_and_check();
    if (matched_nonzero[0] < 300 || matched_nonzero[2] < 300) begin
      fail("too few residuals with a slot estimate after the frozen re-arm");
    end
    proportional_step();
  endtask

  // Timing loop alone, every slot on one tone against a silent receiver. The residual is then -e, so
  // every update has et = -|e|^2 * (1 - cos w), below zero: kti 31 steps the rate by exactly -1, and the
  // proportional term moves the position back by et >>> ktp.
  task automatic proportional_step();
    localparam real AMPLITUDE = 12000.0;
    localparam real TONE_GHZ = 0.05;
    logic [4:0] ktp [SECTORS] = '{5'd6, 5'd5, 5'd6, 5'd5};
    logic [31:0] rearm_pos;
    logic [31:0] rearm_rxtime;
    logic [31:0] last_time;
    int updates;
    int residuals;
    real omega;
    real step;
    real expected;
    real drift;
    for (int n = 0; n < sector_count; n++) begin
      link_ctl[n].data_mode = '{DATA_LEAK, DATA_SIGNAL};
      link_ctl[n].leak_gain = 0.0;
      link_ctl[n].noise_lsb = 0.0;
      link_ctl[n].tone_amp = '{AMPLITUDE, 0.0, 0.0, 0.0};
      link_ctl[n].tone_ghz = '{TONE_GHZ, 0.0, 0.0, 0.0};
      scoreboard::slot_write(n, 0, 4'b1101, 48, 24'd0, 16'd16384, 32'd0, {3'd0, 5'd22, 3'd0, 5'd28, 3'd0, ktp[n], 3'd0, 5'd31});
    end
    // The rings fill first, so that every window is valid from the re-arm on.
    scoreboard::all_traffic(VALID_ALL);
    #300.0;
    scoreboard::commit();
    #1000.0;
    scoreboard::all_traffic(VALID_NONE);
    #700.0;
    scoreboard::capture();
    scoreboard::take_armings();

    for (int n = 0; n < sector_count; n++) begin
      rearm_pos = scoreboard::sts_value(n, STS_REARM_POS);
      rearm_rxtime = scoreboard::sts_value(n, STS_REARM_RXTIME);
      last_time = rx_log[n][$].stime;
      residuals = 0;
      foreach (rx_log[n][index]) begin
        if (!rx_log[n][index].fill && rx_log[n][index].epoch == link_state[n].epoch
            && rrs_time_diff(rx_log[n][index].stime, rearm_rxtime) > 0) begin
          residuals++;
        end
      end
      updates = -$signed(scoreboard::sts_value(n, STS_RATE));
      drift = real'($signed(scoreboard::sts_value(n, STS_POSITION) - rearm_pos - (last_time - rearm_rxtime) - 32'd1));

      // Each correction also shortens the step, which lowers the tone's phase step between estimates.
      omega = 2.0 * PI * TONE_GHZ * link_ctl[scoreboard::ring_source(running_map, n, 0)].period_ns / 2.0;
      step = 0.0;
      for (int pass = 0; pass < 3; pass++) begin
        step = -AMPLITUDE * AMPLITUDE * (1.0 - $cos(omega * (1.0 + step))) / real'(1 << ktp[n]) / 16777216.0;
      end
      expected = real'(updates) * step;
      $display("sector %0d: ktp %0d, %0d timing updates for %0d residuals, position moved %0.2f samples, expected %0.2f",
               n, ktp[n], updates, residuals, drift, expected);
      if (updates < residuals - 1 || updates > residuals) begin
        fail($sformatf("sector %0d: rate %0d after %0d residuals, expected one step of -1 for each", n, -updates,
                       residuals));
      end
      // The position reads in whole samples.
      if (drift < expected * 1.15 - 1.5 || drift > expected * 0.85 + 1.5) begin
        fail($sformatf("sector %0d: proportional term moved the position %0.2f samples, expected %0.2f with ktp %0d",
                       n, drift, expected, ktp[n]));
      end
    end
    scoreboard::drain_and_check(0);
  endtask

  task automatic test_ahb();
    logic [11:0] unmapped [$];
    logic [11:0] readonly [4] = '{REG_ID, REG_INFO, REG_STATUS, REG_STS + 12'h084};
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] data;
    ahb_op_t op;
    ahb_result_t result;
    int ids [$];
    scoreboard::choose_frozen(0);

    // Reset values
    scoreboard::reg_read_check(REG_ID, ID_VALUE);
    scoreboard::reg_read_check(REG_INFO, info_value());
    scoreboard::reg_read_check(REG_STATUS, 32'd0);
    scoreboard::check_store();
    scoreboard::reg_read_check(REG_COMMIT, 32'd0);
    scoreboard::reg_read_check(REG_CAPTURE, 32'd0);

    // Every writable bit, reserved bits read as zero
    foreach (store[addr]) begin
      if ((addr & 12'h01F) == 12'(SLOT_DELAY) && addr >= REG_SLOT) begin
        continue;
      end
      for (int p = 0; p < 3; p++) begin
        scoreboard::reg_write(addr, patterns[p]);
        scoreboard::reg_read_check(addr, store[addr]);
      end
    end
    scoreboard::check_store();

    // Delay limits: 8 and 224 are taken, 7 and 225 are refused and the value is kept.
    for (int n = 0; n < sector_count; n++) begin
      for (int s = 0; s < slot_count; s++) begin
        scoreboard::reg_write(slot_reg(n, s, SLOT_DELAY), 32'd8);
        scoreboard::reg_read_check(slot_reg(n, s, SLOT_DELAY), 32'd8);
        scoreboard::reg_write(slot_reg(n, s, SLOT_DELAY), 32'd224);
        scoreboard::reg_read_check(slot_reg(n, s, SLOT_DELAY), 32'd224);
        scoreboard::ahb_expect(1, slot_reg(n, s, SLOT_DELAY), 32'd7, 1);
        scoreboard::reg_read_check(slot_reg(n, s, SLOT_DELAY), 32'd224);
        scoreboard::ahb_expect(1, slot_reg(n, s, SLOT_DELAY), 32'd225, 1);
        scoreboard::ahb_expect(1, slot_reg(n, s, SLOT_DELAY), 32'd0, 1);
        scoreboard::ahb_expect(1, slot_reg(n, s, SLOT_DELAY), 32'd255, 1);
        scoreboard::reg_read_check(slot_reg(n, s, SLOT_DELAY), 32'd224);
        scoreboard::reg_write(slot_reg(n, s, SLOT_DELAY), 32'h0000_0140);
        scoreboard::reg_read_check(slot_reg(n, s, SLOT_DELAY), 32'h40);
        scoreboard::reg_write(slot_reg(n, s, SLOT_DELAY), 32'(64 + n));
      end
    end

    // Read-only registers refuse writes and keep their value
    foreach (readonly[index]) begin
      scoreboard::ahb_expect(1, readonly[index], 32'hFFFF_FFFF, 1);
    end
    scoreboard::reg_read_check(REG_ID, ID_VALUE);
    scoreboard::reg_read_check(REG_INFO, info_value());
    scoreboard::reg_read_check(REG_STATUS, 32'd0);

    // Unmapped, unaligned and narrow transfers
    unmapped = '{12'h01C, 12'h030, 12'h0FC, 12'h11C, 12'h1FC, 12'h200, 12'h7FC, 12'hA00, 12'hFFC};
    if (S == 1) begin
      unmapped.push_back(12'h120);
      unmapped.push_back(12'h1F8);
    end
    foreach (unmapped[index]) begin
      scoreboard::ahb_expect(0, unmapped[index], 0, 1);
      scoreboard::ahb_expect(1, unmapped[index], 32'hFFFF_FFFF, 1);
    end
    scoreboard::ahb_expect(0, 12'h002, 0, 1);
    scoreboard::ahb_expect(1, REG_RING_MAP + 12'h1, 32'hFFFF_FFFF, 1);
    scoreboard::ahb_expect(1, REG_GATE_FORCE + 12'h2, 32'hFFFF_FFFF, 1);
    scoreboard::ahb_expect(0, REG_STS + 12'h005, 0, 1);
    scoreboard::ahb_expect(1, REG_RING_MAP, 32'hFFFF_FFFF, 1, 3'd0);
    scoreboard::ahb_expect(1, meter_reg(1), 32'hFFFF_FFFF, 1, 3'd1);
    scoreboard::ahb_expect(0, REG_ID, 0, 1, 3'd1);
    scoreboard::ahb_expect(1, slot_reg(0, 0, SLOT_FREQ), 32'h1234_5678, 1, 3'd3);
    scoreboard::ahb_expect(1, REG_COMMIT, 0, 1, 3'd0);
    scoreboard::check_store();

    // IDLE and BUSY carry no transfer, nor does a transfer to another slave
    scoreboard::ahb_expect(1, REG_RING_MAP, 32'h0000_00E4, 0, 3'd2, HTRANS_IDLE);
    scoreboard::ahb_expect(1, REG_RING_MAP, 32'h0000_00E4, 0, 3'd2, HTRANS_BUSY);
    scoreboard::ahb_expect(1, REG_COMMIT, 0, 0, 3'd2, HTRANS_IDLE);
    op = ahb_op(1, REG_RING_MAP, 32'h0000_001B);
    op.sel = 0;
    op.other_waits = 3;
    ids.push_back(scoreboard::ahb_push(op));
    op = ahb_op(0, REG_RING_MAP);
    op.check_data = 1;
    op.rdata = store[REG_RING_MAP];
    ids.push_back(scoreboard::ahb_push(op));
    op = ahb_op(1, meter_reg(2), 32'h0000_0009);
    ids.push_back(scoreboard::ahb_push(op));
    op = ahb_op(0, meter_reg(2));
    op.trans = HTRANS_NONSEQ;
    op.check_data = 1;
    op.rdata = 32'h9;
    ids.push_back(scoreboard::ahb_push(op));
    op = ahb_op(0, meter_reg(3));
    op.trans = HTRANS_SEQ;
    op.check_data = 1;
    op.rdata = store[meter_reg(3)];
    ids.push_back(scoreboard::ahb_push(op));
    foreach (ids[index]) begin
      scoreboard::ahb_wait(ids[index], result);
    end
    store[meter_reg(2)] = 32'h9;
    scoreboard::check_store();

    // Commit: STATUS shows it pending, a configuration write right behind it waits.
    scoreboard::configure_frozen();
    ids.delete();
    ids.push_back(scoreboard::ahb_push(ahb_op(1, REG_COMMIT)));
    op = ahb_op(0, REG_STATUS);
    op.check_data = 1;
    op.rdata = STATUS_COMMIT;
    op.rmask = STATUS_COMMIT;
    ids.push_back(scoreboard::ahb_push(op));
    op = ahb_op(1, slot_reg(0, 0, SLOT_CTRL), 32'h0);
    op.min_waits = 1;
    op.max_waits = -1;
    ids.push_back(scoreboard::ahb_push(op));
    op = ahb_op(0, slot_reg(0, 0, SLOT_CTRL));
    op.check_data = 1;
    op.rdata = 32'h0;
    ids.push_back(scoreboard::ahb_push(op));
    op = ahb_op(0, REG_STATUS);
    op.check_data = 1;
    op.rdata = 32'h0;
    ids.push_back(scoreboard::ahb_push(op));
    foreach (ids[index]) begin
      scoreboard::ahb_wait(ids[index], result);
    end
    scoreboard::bench_apply($realtime, $realtime);
    store[slot_reg(0, 0, SLOT_CTRL)] = 32'h0;

    // The apply landed although every link is idle; the waiting write is only in storage.
    scoreboard::capture(1);
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      if (sts[n][STS_FLAGS][1:0] != 2'b11) begin
        fail($sformatf("sector %0d: slot flags %04h after the commit, expected enabled and pending", n, sts[n][STS_FLAGS]));
      end
      scoreboard::check_frozen_status(n, 0);
    end

    // A commit behind a commit waits and then runs; a capture behind a commit does not wait.
    ids.delete();
    ids.push_back(scoreboard::ahb_push(ahb_op(1, REG_COMMIT)));
    op = ahb_op(1, REG_COMMIT);
    op.min_waits = 1;
    op.max_waits = -1;
    ids.push_back(scoreboard::ahb_push(op));
    ids.push_back(scoreboard::ahb_push(ahb_op(1, REG_CAPTURE)));
    op = ahb_op(0, REG_STATUS);
    op.check_data = 1;
    op.rdata = STATUS_COMMIT | STATUS_CAPTURE;
    op.rmask = STATUS_COMMIT | STATUS_CAPTURE;
    ids.push_back(scoreboard::ahb_push(op));
    foreach (ids[index]) begin
      scoreboard::ahb_wait(ids[index], result);
    end
    scoreboard::wait_status_clear(STATUS_COMMIT | STATUS_CAPTURE);
    scoreboard::bench_apply($realtime, $realtime);
    scoreboard::capture();
    scoreboard::take_armings();
    if (sts[0][STS_FLAGS][FLAG_ENABLED]) begin
      fail("sector 0 slot 0: still enabled after the commit that followed the waiting write");
    end

    // Capture: a read of STS and a second capture wait behind it.
    ids.delete();
    ids.push_back(scoreboard::ahb_push(ahb_op(1, REG_CAPTURE)));
    op = ahb_op(0, sts_reg(1, 0));
    op.min_waits = 1;
    op.max_waits = -1;
    op.check_data = 1;
    op.rdata = 32'h3;
    op.rmask = 32'h3;
    ids.push_back(scoreboard::ahb_push(op));
    ids.push_back(scoreboard::ahb_push(ahb_op(1, REG_CAPTURE)));
    op = ahb_op(1, REG_CAPTURE);
    op.min_waits = 1;
    op.max_waits = -1;
    ids.push_back(scoreboard::ahb_push(op));
    op = ahb_op(0, REG_STATUS);
    op.check_data = 1;
    op.rdata = STATUS_CAPTURE;
    op.rmask = STATUS_CAPTURE | STATUS_COMMIT;
    ids.push_back(scoreboard::ahb_push(op));
    foreach (ids[index]) begin
      scoreboard::ahb_wait(ids[index], result);
    end
    scoreboard::wait_status_clear(STATUS_CAPTURE);

    // Errors while a commit is pending change nothing, and C registers still wait.
    ids.delete();
    ids.push_back(scoreboard::ahb_push(ahb_op(1, REG_COMMIT)));
    op = ahb_op(1, slot_reg(2, 0, SLOT_DELAY), 32'd5);
    op.error = 1;
    op.max_waits = -1;
    ids.push_back(scoreboard::ahb_push(op));
    op = ahb_op(0, slot_reg(2, 0, SLOT_DELAY));
    op.check_data = 1;
    op.rdata = store[slot_reg(2, 0, SLOT_DELAY)];
    ids.push_back(scoreboard::ahb_push(op));
    foreach (ids[index]) begin
      scoreboard::ahb_wait(ids[index], result);
    end
    scoreboard::wait_status_clear(STATUS_COMMIT);
    scoreboard::bench_apply($realtime, $realtime);
    scoreboard::check_store();
    scoreboard::reg_read_check(REG_STATUS, 32'd0);
  endtask

  // RESETS
  // Core reset alone in mid-traffic, after odd and even commit counts, and during a commit
  task automatic core_reset_midtraffic(real length_ns);
    fork
      core_reset(length_ns);
      // A minimum-length reset leaves room for two transfers only.
      begin
        #2.0;
        scoreboard::reg_read_check(REG_STATUS, STATUS_CORE_RESET | STATUS_CONFIG_LOST, 32'hF);
        scoreboard::ahb_expect(1, REG_COMMIT, 0, 1);
        if (length_ns >= 60.0) begin
          scoreboard::ahb_expect(1, REG_CAPTURE, 0, 1);
          scoreboard::reg_read_check(REG_ID, ID_VALUE);
          scoreboard::reg_write(meter_reg(3), store[meter_reg(3)] ^ 32'h1);
          scoreboard::reg_write(meter_reg(3), store[meter_reg(3)] ^ 32'h1);
        end
      end
    join
    // COMMIT is refused until STATUS[3] clears, two hclk cycles after the release.
    scoreboard::wait_status_clear(STATUS_CORE_RESET, 4);
    scoreboard::reg_read_check(REG_STATUS, STATUS_CONFIG_LOST);
  endtask

  task automatic test_reset_core();
    ahb_op_t op;
    ahb_result_t write_result;
    int commit_id;
    int write_id;
    realtime release_at;
    scoreboard::choose_frozen(seed != 1);
    scoreboard::configure_frozen();
    scoreboard::commit();
    scoreboard::all_traffic(VALID_GAPS, 5);
    scoreboard::settle_armings(700.0);
    #300.0;

    // After one commit
    core_reset_midtraffic(80.0);
    #800.0;
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    scoreboard::idle_commit();
    scoreboard::reg_read_check(REG_STATUS, 32'd0);
    scoreboard::settle_armings(600.0);
    #300.0;

    // After two commits
    core_reset_midtraffic(16.0);
    #800.0;
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end

    // During a commit: the waiting write is released and COMMIT is refused in reset.
    scoreboard::reg_write(slot_reg(2, 0, SLOT_FRAC), 32'h0012_3456);
    commit_id = scoreboard::ahb_push(ahb_op(1, REG_COMMIT));
    op = ahb_op(1, slot_reg(3, 0, SLOT_FRAC), 32'h0065_4321);
    op.max_waits = -1;
    write_id = scoreboard::ahb_push(op);
    fork
      begin
        #14.0;
        core_rst_n = 1'b0;
        scoreboard::running_reset();
        #120.0;
        wait_quiet();
        release_at = $realtime;
        core_rst_n = 1'b1;
      end
      begin
        scoreboard::ahb_wait(commit_id, write_result);
        scoreboard::ahb_wait(write_id, write_result);
        if (write_result.done_at > release_at && release_at > 0.0) begin
          fail("configuration write held until the core reset ended");
        end
        store[slot_reg(3, 0, SLOT_FRAC)] = 32'h0065_4321;
        scoreboard::reg_read_check(REG_STATUS, STATUS_CORE_RESET | STATUS_CONFIG_LOST, 32'hF);
        scoreboard::ahb_expect(1, REG_COMMIT, 0, 1);
        scoreboard::reg_read_check(slot_reg(3, 0, SLOT_FRAC), 32'h0065_4321);
      end
    join
    scoreboard::wait_status_clear(STATUS_CORE_RESET, 4);
    scoreboard::reg_read_check(REG_STATUS, STATUS_CONFIG_LOST);
    #400.0;
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    scoreboard::idle_commit();
    scoreboard::settle_armings(600.0);
    #400.0;
    scoreboard::drain_and_check();

    // Meter window after a core reset
    // The last commit left N at 3, 0, 5 and 10 with seed 1. The reset takes every running N back to
    // 0 with no commit after it, so each residual then closes a window of its own.
    core_reset(16.0);
    scoreboard::wait_status_clear(STATUS_CORE_RESET, 4);
    scoreboard::all_traffic(VALID_GAPS, 5);
    #500.0;
    scoreboard::drain_and_check();
    scoreboard::capture();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_meter(n);
    end

    test_mode_reset();
  endtask

  // CORE RESET IN TEST MODE
  // With test_mode high a core reset pulse over one core edge resets the rings at that edge alone.
  // A ring then counts from the first word read after it, low sample at time 0 and high sample at
  // time 1, until a start word comes. Every slot re-arms behind time 0 on sector 0's running
  // transmitter, so its first valid window has n = 1. With the fraction at 0 and zero receive words
  // that window's residual is -x1, which tells the sample held at time 1.
  logic [31:0] tx_low [$];
  logic [31:0] tx_high [$];
  bit          tx_record;

  always @(posedge lnk_clk[0]) begin
    if (tx_record && tx_valid[0] === 1'b1) begin
      tx_low.push_back(tx_data[0][31:0]);
      tx_high.push_back(tx_data[0][63:32]);
    end
  end

  function automatic logic [31:0] x1_residual(logic [31:0] x1);
    return rrs_cancel(32'd0, rrs_estimate(32'd0, x1, 32'd0, 32'd0, 8'd0, 32'd0, 16'd16384));
  endfunction

  task automatic test_mode_reset();
    localparam int DELAY = 200;
    realtime pulse_at;
    realtime offset;
    logic [31:0] residual;
    int high_hits;
    int low_hits;

    // Random transmit words, zero receive words, slots stored but off for the map commit
    for (int n = 0; n < sector_count; n++) begin
      link_ctl[n].data_mode = '{DATA_SIGNAL, DATA_RANDOM};
      link_ctl[n].tone_amp = '{0.0, 0.0, 0.0, 0.0};
      link_ctl[n].noise_lsb = 0.0;
      scoreboard::traffic(n, VALID_ALL, VALID_ALL);
    end
    scoreboard::reg_write(REG_RING_MAP, 32'd0);
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::slot_write(n, 0, 4'h0, DELAY, 24'd0, 16'd16384, 32'd0);
    end
    scoreboard::commit();
    tx_record = 1;
    #200.0;
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::reg_write(slot_reg(n, 0, SLOT_CTRL), 32'hF);
    end

    // Pulse over one core edge, clear of sector 0's link edges so that its link side runs on
    test_mode = 1'b1;
    #20.0;
    do begin
      @(negedge core_clk);
      pulse_at = $realtime + core_period_ns / 2.0;
      offset = pulse_at - link_edge[0];
      while (offset >= link_ctl[0].period_ns) begin
        offset -= link_ctl[0].period_ns;
      end
    end while (offset < 0.35 || offset > link_ctl[0].period_ns - 0.35);
    #(core_period_ns / 2.0 - 0.2);
    core_rst_n = 1'b0;
    scoreboard::running_reset();
    #0.4;
    core_rst_n = 1'b1;
    #30.0;
    test_mode = 1'b0;

    scoreboard::ahb_write(REG_COMMIT, 32'd0, 0, -1);
    scoreboard::wait_status_clear(STATUS_COMMIT);
    #500.0;
    tx_record = 0;
    scoreboard::capture();

    for (int n = 0; n < sector_count; n++) begin
      if (sts[n][STS_FLAGS][1:0] != 2'b01) begin
        fail($sformatf("sector %0d: slot flags %04h after the test-mode reset, expected enabled and armed", n,
                       sts[n][STS_FLAGS]));
        continue;
      end
      if ($signed(scoreboard::sts_value(n, STS_REARM_POS)) > 1) begin
        fail($sformatf("sector %0d: re-armed at n = %0d, too late to reach ring time 1", n,
                       $signed(scoreboard::sts_value(n, STS_REARM_POS))));
        continue;
      end
      residual = 32'd0;
      foreach (res_log[n][index]) begin
        if (res_log[n][index].at > pulse_at && res_log[n][index].data != 32'd0) begin
          residual = res_log[n][index].data;
          break;
        end
      end
      high_hits = 0;
      low_hits = 0;
      foreach (tx_high[index]) begin
        high_hits += int'(x1_residual(tx_high[index]) == residual);
        low_hits += int'(x1_residual(tx_low[index]) == residual);
      end
      $display("test-mode reset, sector %0d: re-armed at n = %0d, first estimate %08h, %0d high and %0d low samples match",
               n, $signed(scoreboard::sts_value(n, STS_REARM_POS)), residual, high_hits, low_hits);
      if (residual == 32'd0) begin
        fail($sformatf("sector %0d: no estimate after the test-mode reset", n));
      end else if (high_hits == 0 || low_hits > 0) begin
        fail($sformatf("sector %0d: ring time 1 does not hold the high sample of the first word after a test-mode reset",
                       n));
      end
    end
    scoreboard::all_traffic(VALID_NONE);
  endtask

  // Link reset of each sector alone in mid-traffic, words carried from the third cycle
  task automatic test_reset_link();
    scoreboard::choose_frozen(seed != 1);
    scoreboard::configure_frozen();
    scoreboard::commit();
    scoreboard::all_traffic(VALID_ALL);
    scoreboard::settle_armings(700.0);
    #300.0;
    for (int n = 0; n < sector_count; n++) begin
      link_reset(n, n == 2 ? 16.0 : 40.0);
      scoreboard::settle_armings(500.0);
      for (int m = 0; m < sector_count; m++) begin
        scoreboard::check_frozen_status(m, 1);
      end
      if (scoreboard::sts_value(n, STS_RX_STAMP) != 0 || scoreboard::sts_value(n, STS_TX_STAMP) != 0) begin
        fail($sformatf("sector %0d: start stamps %0d and %0d after the link reset, expected 0", n,
                       scoreboard::sts_value(n, STS_RX_STAMP), scoreboard::sts_value(n, STS_TX_STAMP)));
      end
      #300.0;
      scoreboard::check_all($realtime - 200.0);
    end
    scoreboard::drain_and_check();
  endtask

  // AHB reset alone: storage clears, the running configuration keeps cancelling
  task automatic ahb_reset_midtraffic(bit during_commit, real offset_ns);
    ahb_op_t op;
    int ids [$];
    ahb_result_t result;
    if (during_commit) begin
      scoreboard::ahb_wait(scoreboard::ahb_push(ahb_op(1, REG_COMMIT)), result);
      #(offset_ns);
    end
    fork
      scoreboard::bus_reset(2);
      begin
        // A write and a read taken in the first cycle after the release
        op = ahb_op(1, meter_reg(1), 32'h0000_0006);
        ids.push_back(scoreboard::ahb_push(op));
        op = ahb_op(0, meter_reg(1));
        op.check_data = 1;
        op.rdata = 32'h6;
        ids.push_back(scoreboard::ahb_push(op));
        op = ahb_op(0, REG_STATUS);
        op.check_data = 1;
        op.rdata = 32'h0;
        op.rmask = STATUS_COMMIT | STATUS_CAPTURE | STATUS_CORE_RESET;
        ids.push_back(scoreboard::ahb_push(op));
      end
    join
    foreach (ids[index]) begin
      scoreboard::ahb_wait(ids[index], result);
      if (result.aborted) begin
        fail("transfer queued across hresetn was not taken after the release");
      end
    end
    scoreboard::store_reset();
    store[meter_reg(1)] = 32'h6;
    scoreboard::check_store();
  endtask

  task automatic test_reset_ahb();
    logic [31:0] changed_delay [SECTORS];
    bit applied;
    bit any_applied;
    real offsets [3] = '{0.0, 20.0, 40.0};
    scoreboard::choose_frozen(seed != 1);
    scoreboard::configure_frozen();
    scoreboard::commit();
    scoreboard::all_traffic(VALID_GAPS, 5);
    scoreboard::settle_armings(700.0);
    #300.0;

    // After one commit, then after two
    ahb_reset_midtraffic(0, 0.0);
    #500.0;
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    scoreboard::configure_frozen();
    scoreboard::commit();
    #300.0;
    ahb_reset_midtraffic(0, 0.0);
    #500.0;
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end

    // During a commit that changes every slot: all of it or none of it
    foreach (offsets[index]) begin
      scoreboard::configure_frozen();
      for (int n = 0; n < sector_count; n++) begin
        changed_delay[n] = cfg_delay[n][0] == 224 ? 200 : cfg_delay[n][0] + 3;
        scoreboard::reg_write(slot_reg(n, 0, SLOT_DELAY), changed_delay[n]);
        scoreboard::reg_write(slot_reg(n, 0, SLOT_FRAC), {8'd0, cfg_frac[n][0] ^ 24'h5A_5A5A});
        scoreboard::reg_write(slot_reg(n, 0, SLOT_GAIN), {11'd0, 5'd24, cfg_gain[n][0] ^ 16'h1234});
        scoreboard::reg_write(slot_reg(n, 0, SLOT_FREQ), cfg_freq[n][0] ^ 32'h0101_0000);
      end
      for (int n = 0; n < sector_count; n++) begin
        for (int s = 0; s < slot_count; s++) begin
          scoreboard::end_arming(n, s, $realtime, 1.0e11);
        end
      end
      ahb_reset_midtraffic(1, offsets[index]);
      #600.0;
      scoreboard::capture();
      any_applied = 0;
      for (int n = 0; n < sector_count; n++) begin
        applied = scoreboard::sts_value(n, STS_REARM_POS) != armings[n][$].pos
                  || scoreboard::sts_value(n, STS_REARM_RXTIME) != armings[n][$].rxtime;
        any_applied |= applied;
        if (applied != (scoreboard::sts_value(0, STS_REARM_POS) != armings[0][$].pos)) begin
          fail("hresetn during a commit applied it to some sectors only");
        end
      end
      if (any_applied && index == 0) begin
        fail("hresetn right after COMMIT did not stop its apply");
      end
      $display("hresetn %0.0f ns after COMMIT: commit %s", offsets[index], any_applied ? "applied" : "skipped");
      for (int n = 0; n < sector_count; n++) begin
        if (any_applied) begin
          running[n][0].delay = changed_delay[n][7:0];
          running[n][0].frac = cfg_frac[n][0] ^ 24'h5A_5A5A;
          running[n][0].gain = {11'd0, 5'd24, cfg_gain[n][0] ^ 16'h1234};
          running[n][0].freq = cfg_freq[n][0] ^ 32'h0101_0000;
          expect_rearm[n][0] = 1;
          armings[n][$].end_at = $realtime - 500.0;
        end else begin
          armings[n][$].doubt_from = 1.0e12;
          armings[n][$].end_at = 1.0e12;
        end
      end
      scoreboard::take_armings();
      for (int n = 0; n < sector_count; n++) begin
        scoreboard::check_frozen_status(n, 1);
      end
      if (any_applied) begin
        for (int n = 0; n < sector_count; n++) begin
          cfg_delay[n][0] = changed_delay[n];
          cfg_frac[n][0] = cfg_frac[n][0] ^ 24'h5A_5A5A;
          cfg_gain[n][0] = cfg_gain[n][0] ^ 16'h1234;
          cfg_freq[n][0] = cfg_freq[n][0] ^ 32'h0101_0000;
        end
      end
    end
    #300.0;
    scoreboard::drain_and_check();
  endtask

  // HRESETN BEHIND QUEUED REQUESTS
  // A COMMIT that waits behind a running capture, and a CAPTURE that waits behind a running commit,
  // both requested just before a minimum hresetn: neither may run once the reset has cleared the
  // storage and the pending flags.
  task automatic test_reset_ahb_queued();
    ahb_op_t op;
    ahb_result_t result;
    int ids [$];
    logic [31:0] data;
    scoreboard::choose_frozen(seed != 1);
    scoreboard::configure_frozen();
    scoreboard::commit();
    scoreboard::all_traffic(VALID_GAPS, 5);
    scoreboard::settle_armings(700.0);
    #300.0;

    // COMMIT behind a capture, hresetn from the first and from the second edge after it
    for (int offset = 0; offset < 2; offset++) begin
      ids.delete();
      ids.push_back(scoreboard::ahb_push(ahb_op(1, REG_CAPTURE)));
      ids.push_back(scoreboard::ahb_push(ahb_op(1, REG_COMMIT)));
      foreach (ids[index]) begin
        scoreboard::ahb_wait(ids[index], result);
      end
      repeat (offset) begin
        @(posedge hclk);
      end
      scoreboard::bus_reset(2);

      // The capture still reads, so the first read of STS waits for it.
      op = ahb_op(0, sts_reg(0, 0));
      op.min_waits = 1;
      op.max_waits = -1;
      scoreboard::ahb_wait(scoreboard::ahb_push(op), result);
      scoreboard::store_reset();
      scoreboard::configure_frozen();
      #600.0;
      scoreboard::reg_read_check(REG_STATUS, 32'd0, STATUS_COMMIT | STATUS_CAPTURE | STATUS_CONFIG_LOST);
      scoreboard::capture();
      for (int n = 0; n < sector_count; n++) begin
        for (int s = 0; s < slot_count; s++) begin
          if (!sts[n][16 * s + STS_FLAGS][FLAG_ENABLED]) begin
            fail($sformatf("sector %0d slot %0d: disabled by the COMMIT that waited behind a capture across hresetn (edge %0d)",
                           n, s, offset + 1));
          end
        end
      end
      scoreboard::take_armings();
      for (int n = 0; n < sector_count; n++) begin
        scoreboard::check_frozen_status(n, 1);
      end
      scoreboard::check_store();
    end

    // CAPTURE behind a commit: the bank keeps what the last capture took.
    ids.delete();
    ids.push_back(scoreboard::ahb_push(ahb_op(1, REG_COMMIT)));
    ids.push_back(scoreboard::ahb_push(ahb_op(1, REG_CAPTURE)));
    foreach (ids[index]) begin
      scoreboard::ahb_wait(ids[index], result);
    end
    scoreboard::bus_reset(2);
    scoreboard::store_reset();
    scoreboard::configure_frozen();
    #600.0;
    scoreboard::reg_read_check(REG_STATUS, 32'd0, STATUS_COMMIT | STATUS_CAPTURE | STATUS_CONFIG_LOST);
    for (int n = 0; n < sector_count; n++) begin
      for (int pair = 0; pair < 32; pair++) begin
        if (((pair >> 3) < SLOTS_PER_SECTOR && (pair & 7) < 6) || (pair >= 24 && pair < 28)) begin
          scoreboard::ahb_read(sts_reg(n, pair), data);
          if (data != {sts[n][2 * pair + 1], sts[n][2 * pair]}) begin
            fail($sformatf("sector %0d: STS pair %0d reads %08h, expected %08h: the CAPTURE queued behind the commit ran after hresetn",
                           n, pair, data, {sts[n][2 * pair + 1], sts[n][2 * pair]}));
          end
        end
      end
    end
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    scoreboard::check_store();
    scoreboard::drain_and_check();
  endtask

  // CLOCK GATING
  task automatic test_gating();
    scoreboard::choose_frozen(seed != 1);
    // Every gate closes with the links idle; commit and capture must still land.
    #1500.0;
    scoreboard::configure_frozen();
    scoreboard::commit();
    scoreboard::capture();
    scoreboard::take_armings();
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 0);
      if (sts[n][STS_FLAGS][1:0] != 2'b11) begin
        fail($sformatf("sector %0d: commit to a closed partition did not land (flags %04h)", n, sts[n][STS_FLAGS]));
      end
    end
    scoreboard::all_traffic(VALID_GAPS, 5);
    scoreboard::settle_armings(700.0);
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    #300.0;

    // Receive idle, transmit active: sector 2 keeps cancelling on sector 3's ring.
    link_ctl[3].valid_mode[0] = VALID_NONE;
    #1200.0;
    scoreboard::capture();
    scoreboard::take_armings();
    scoreboard::check_frozen_status(2, 1);
    link_ctl[3].valid_mode[0] = VALID_GAPS;
    #300.0;

    // Sector 2's link clock stops mid-stream; the others go on and capture still works.
    link_ctl[2].clock_on = 0;
    #2000.0;
    scoreboard::capture();
    scoreboard::take_armings();
    scoreboard::check_frozen_status(0, 1);
    scoreboard::check_frozen_status(3, 1);
    scoreboard::check_all($realtime - 200.0);

    // The converter comes back under a link reset.
    scoreboard::traffic(2, VALID_NONE, VALID_NONE);
    fork
      link_reset(2, 60.0);
      begin
        #20.0;
        link_ctl[2].clock_on = 1;
      end
    join
    #400.0;
    scoreboard::traffic(2, VALID_GAPS, VALID_GAPS, 5);
    scoreboard::reg_write(slot_reg(1, 0, SLOT_DELAY), 32'(cfg_delay[1][0] == 224 ? 223 : cfg_delay[1][0] + 1));
    scoreboard::commit();
    scoreboard::settle_armings(600.0);
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    #500.0;
    scoreboard::drain_and_check();
    if (matched_nonzero[2] < 500 || matched_nonzero[1] < 500) begin
      fail("sectors 1 and 2 did not cancel after the link came back");
    end

    // Core clock held off while every link keeps writing: both FIFOs of every sector overflow.
    // Residuals are not checked from here on, because the bench does not know which words were dropped.
    scoreboard::all_traffic(VALID_ALL);
    #200.0;
    @(negedge core_clk);
    core_stopped = 1;
    #60.0;
    core_stopped = 0;
    #300.0;
    scoreboard::capture();
    for (int n = 0; n < sector_count; n++) begin
      if (sts[n][STS_SECTOR_FLAGS][3:0] != 4'b1111) begin
        fail($sformatf("sector %0d: stream flags %04b after the FIFOs overflowed, expected 1111", n,
                       sts[n][STS_SECTOR_FLAGS][3:0]));
      end
    end
    scoreboard::commit();
    scoreboard::capture();
    for (int n = 0; n < sector_count; n++) begin
      if (sts[n][STS_SECTOR_FLAGS][3:2] != 2'b00) begin
        fail($sformatf("sector %0d: overflow flags %02b after the apply, expected 00", n,
                       sts[n][STS_SECTOR_FLAGS][3:2]));
      end
    end

    test_mode_release();
  endtask

  // GATE AFTER TEST-MODE RESETS
  // In test mode a reset pulse acts at the next edge of each clock. A core reset over a link edge
  // and the next core edge rewinds the receive FIFO's read side and empties its write side a link
  // cycle later, so the core reads one stale fill word. A link reset over the core edge after that
  // word's first sample drops the second, which leaves the first alone in the slot's position stage
  // with every other busy term low. test_mode falls before that cycle reaches the gate. A start
  // word written meanwhile must leave its residual on the 24th core edge after its link edge: two
  // synchronizer edges, the read, the sample register, 19 canceller stages and the residual register.
  int core_edges;

  always @(posedge core_clk) begin
    core_edges++;
  end

  task automatic test_mode_release();
    localparam int SECTOR = 2;
    localparam int RESIDUAL_EDGES = 24;
    real link_period;
    realtime link_at;
    realtime core_at;
    realtime write_at;
    int write_edges;

    // A core reset first clears every ring epoch and maps every ring to sector 0. Otherwise the
    // test-mode core reset below can clear an epoch of one of sector 2's rings, and the epoch
    // wake then holds the gate open over the lone fill sample.
    scoreboard::all_traffic(VALID_NONE);
    link_ctl[SECTOR].data_mode[0] = DATA_RANDOM;
    #400.0;
    core_reset(16.0);
    #100.0;

    // One receive word after a link reset and 128 fill words leave the write pointer at 1.
    link_reset(SECTOR, 16.0);
    #100.0;
    @(posedge lnk_clk[SECTOR]);
    #0.5;
    link_ctl[SECTOR].valid_mode[0] = VALID_ALL;
    @(posedge lnk_clk[SECTOR]);
    #0.5;
    link_ctl[SECTOR].valid_mode[0] = VALID_NONE;
    #400.0;

    // A link edge with the next core edge 0.35 to 0.8 ns after it
    test_mode = 1'b1;
    link_period = link_ctl[SECTOR].period_ns;
    #20.0;
    do begin
      @(posedge lnk_clk[SECTOR]);
      link_at = $realtime + link_period;
      core_at = core_edge;
      while (core_at <= link_at) begin
        core_at += core_period_ns;
      end
    end while (core_at - link_at < 0.35 || core_at - link_at > 0.8);

    // Core reset over both edges, with a start word presented at the link edge
    #(link_at - $realtime - 0.05);
    core_rst_n = 1'b0;
    scoreboard::running_reset();
    link_ctl[SECTOR].valid_mode[0] = VALID_ALL;
    #(core_at - $realtime + 0.05);
    core_rst_n = 1'b1;
    #0.1;
    link_ctl[SECTOR].valid_mode[0] = VALID_NONE;

    // Link reset over the third core edge after it
    #(core_at + 3.0 * core_period_ns - $realtime - 0.1);
    lnk_rst_n[SECTOR] = 1'b0;
    #0.2;
    lnk_rst_n[SECTOR] = 1'b1;

    // The start word is written two link edges after the first.
    write_at = link_at + 2.0 * link_period;
    #(write_at - $realtime - 0.02);
    write_edges = core_edges;

    // test_mode falls once the link synchronizer has seen two edges.
    #(link_period + 0.12);
    test_mode = 1'b0;

    repeat (RESIDUAL_EDGES + 8) begin
      @(negedge core_clk);
      if (res_valid[SECTOR] === 1'b1) begin
        break;
      end
    end
    $display("test-mode release: residual of the start word %0d core edges after its link edge", core_edges - write_edges);
    if (res_valid[SECTOR] !== 1'b1) begin
      fail($sformatf("sector %0d: no residual of the start word after the test-mode resets", SECTOR));
    end else if (core_edges - write_edges != RESIDUAL_EDGES) begin
      fail($sformatf("sector %0d: residual %0d core edges after its link edge, expected %0d: the gate missed an edge",
                     SECTOR, core_edges - write_edges, RESIDUAL_EDGES));
    end
    #100.0;
  endtask

  // METER AT THE GATE
  // A link reset cuts sector 1's receive stream with residuals still in the canceller, so the
  // partition goes idle right behind its last residual. With METER at 0 every residual closes a
  // window, and the meter writes POWER and POWER_SEQ four cycles after it: the gate must still be
  // open then.
`ifdef RTL_PROBES
  task automatic meter_cut(bit flag_low, real offset_ns);
    int n;
    int last_residual;
    int seq_step;
    int gate_stop;
    int reopened;
    logic [31:0] expected;
    n = PROBE_SECTOR;
    scoreboard::traffic(n, VALID_ALL, VALID_NONE);
    #400.0;
    edge_cycles.delete();
    residual_cycles.delete();
    seq_cycles.delete();
    probe_on = 1;

    // Minimum link reset, `offset_ns` after a link edge
    @(posedge lnk_clk[n]);
    #(offset_ns);
    link_ctl[n].valid_mode[0] = VALID_NONE;
    if (flag_low) begin
      force dut.u_sector1.lnk_active = 1'b0;
    end
    link_reset(n, 16.0);
    #200.0;
    probe_on = 0;
    if (flag_low) begin
      release dut.u_sector1.lnk_active;
    end

    // Last residual, last POWER_SEQ step and gate stop
    if (residual_cycles.size() == 0 || seq_cycles.size() == 0) begin
      fail($sformatf("sector %0d: no residual or no POWER_SEQ step around the link reset", n));
      return;
    end
    last_residual = residual_cycles[$];
    seq_step = seq_cycles[$];
    gate_stop = last_residual + 1;
    reopened = 0;
    foreach (edge_cycles[index]) begin
      if (edge_cycles[index] == gate_stop) begin
        gate_stop++;
      end else if (edge_cycles[index] > gate_stop) begin
        reopened++;
      end
    end
    $display("meter_gate, link flag %s, reset %0.2f ns after a link edge: last residual in cycle %0d, POWER_SEQ stepped in cycle %0d (+%0d), gate stopped from cycle %0d (+%0d)",
             flag_low ? "held low" : "live", offset_ns, last_residual, seq_step, seq_step - last_residual, gate_stop,
             gate_stop - last_residual);
    if (seq_step != last_residual + 4) begin
      fail($sformatf("sector %0d: POWER_SEQ last stepped %0d cycles after the last residual, expected 4", n,
                     seq_step - last_residual));
    end
    if (gate_stop <= seq_step) begin
      fail($sformatf("sector %0d: gate stopped in cycle %0d, before the meter wrote in cycle %0d", n, gate_stop, seq_step));
    end
    if (gate_stop > probe_last - 100 || reopened > 0) begin
      fail($sformatf("sector %0d: gate did not stay stopped after the link reset (%0d later edges)", n, reopened));
    end
    if (flag_low && gate_stop > last_residual + 5) begin
      fail($sformatf("sector %0d: gate stopped %0d cycles after the last residual, past the meter's last cycle", n,
                     gate_stop - last_residual));
    end

    // The capture opens the gate, so POWER and POWER_SEQ are read only now.
    scoreboard::capture();
    expected = 32'(rrs_power(res_log[n][$].data));
    if (scoreboard::sts_value(n, STS_POWER) != expected) begin
      fail($sformatf("sector %0d: POWER %0d after the cut, expected %0d from the last residual %08h", n,
                     scoreboard::sts_value(n, STS_POWER), expected, res_log[n][$].data));
    end
    scoreboard::check_meter(n);
  endtask
`endif

  task automatic test_meter_gate();
`ifdef RTL_PROBES
    for (int step = 0; step < 8; step++) begin
      meter_cut(0, 0.1 + 0.25 * step);
    end

    // No port-level stimulus leaves cg_busy alone on the gate. Only a link reset ends a stream with
    // residuals in flight, since otherwise 128 fill words keep the ingress busy long after the last
    // one, and the link flag is high through the reset and holds the gate three to five cycles past
    // the meter. This cut forces the partition's flag low, so the gate closes on cg_busy.
    meter_cut(1, 0.5);
    scoreboard::drain_and_check();
`else
    fail("test meter_gate reads the gated clock inside the design; build the bench with RTL_PROBES defined");
`endif
  endtask

  // METER CHANGE UNDER TRAFFIC
  // Sector 0 receives alone with every slot off, so each residual is its receive sample. The ports do
  // not show which residual follows an apply, so a change of N under traffic is replayed for every
  // apply point within the commit, and the captured POWER and POWER_SEQ must fit one of them.
  function automatic void meter_replay(int n, int from, int from_log2, logic [31:0] from_power,
                                       logic [7:0] from_seq, int apply_at, int to_log2,
                                       output logic [31:0] power, output logic [7:0] sequence_number);
    rrs_meter_model meter;
    meter = new();
    meter.set_window(from_log2);
    meter.power = from_power;
    meter.sequence_number = from_seq;
    for (int index = from; index < res_log[n].size(); index++) begin
      if (index == apply_at) begin
        meter.set_window(to_log2);
      end
      meter.add(res_log[n][index].data);
    end
    power = meter.power;
    sequence_number = meter.sequence_number;
  endfunction

  task automatic test_meter_change();
    int steps [2][2] = '{'{0, 3}, '{2, 5}};
    int from;
    int first;
    int last;
    int fits;
    logic [31:0] from_power;
    logic [7:0] from_seq;
    logic [31:0] power;
    logic [7:0] sequence_number;
    logic [31:0] power_read;
    logic [7:0] seq_read;
    string near;
    for (int round = 0; round < 2; round++) begin
      // Old N, committed with the link idle
      scoreboard::reg_write(meter_reg(0), 32'(steps[round][0]));
      scoreboard::commit();
      scoreboard::capture();
      from = res_log[0].size();
      from_power = scoreboard::sts_value(0, STS_POWER);
      from_seq = sts[0][STS_POWER_SEQ][7:0];

      // New N committed while residuals flow
      scoreboard::traffic(0, VALID_ALL, VALID_NONE);
      #1000.0;
      scoreboard::reg_write(meter_reg(0), 32'(steps[round][1]));
      first = res_log[0].size();
      scoreboard::commit();
      last = res_log[0].size();
      #2000.0;
      scoreboard::traffic(0, VALID_NONE, VALID_NONE);
      #300.0;
      scoreboard::capture();
      power_read = scoreboard::sts_value(0, STS_POWER);
      seq_read = sts[0][STS_POWER_SEQ][7:0];

      fits = 0;
      near = "";
      for (int apply_at = first; apply_at <= last; apply_at++) begin
        meter_replay(0, from, steps[round][0], from_power, from_seq, apply_at, steps[round][1], power, sequence_number);
        if (power == power_read && sequence_number == seq_read) begin
          $display("meter_change, N %0d to %0d: new windows from residual %0d of %0d, POWER %0d, POWER_SEQ %0d",
                   steps[round][0], steps[round][1], apply_at, res_log[0].size(), power, sequence_number);
          fits++;
        end else if (power == power_read) begin
          near = {near, $sformatf(" %0d (%0d)", apply_at, sequence_number)};
        end
      end
      if (fits == 0) begin
        fail($sformatf("sector 0, N %0d to %0d: POWER %0d and POWER_SEQ %0d fit no apply between residuals %0d and %0d; POWER alone fits an apply at residual (POWER_SEQ):%s",
                       steps[round][0], steps[round][1], power_read, seq_read, first, last, near));
      end
    end
    scoreboard::drain_and_check();
  endtask

  // Minimum-length resets from a random state, with their edges swept across transfers
  task automatic recover();
    #200.0;
    scoreboard::capture();
    scoreboard::take_armings(1);
    scoreboard::configure_frozen();
    scoreboard::idle_commit();
    scoreboard::all_traffic(VALID_GAPS, 6);
    scoreboard::settle_armings(600.0);
    for (int n = 0; n < sector_count; n++) begin
      scoreboard::check_frozen_status(n, 1);
    end
    #200.0;
    scoreboard::check_all($realtime - 200.0);
  endtask

  task automatic test_reset_min();
    int sector;
    real offset;
    ahb_result_t result;
    scoreboard::choose_frozen(1);
    scoreboard::configure_frozen();
    scoreboard::commit();
    scoreboard::all_traffic(VALID_GAPS, $urandom_range(0, 20));
    scoreboard::settle_armings(600.0);
    #($urandom_range(50, 300));

    for (int round = 0; round < 3; round++) begin
      // Core reset, its edge swept across a link word
      sector = $urandom_range(0, SECTORS - 1);
      @(posedge lnk_clk[sector]);
      #(0.03 + 0.25 * (2 * round + 1));
      core_reset(16.0);
      scoreboard::wait_status_clear(STATUS_CORE_RESET, 4);
      recover();

      // Link reset, swept across a word of its own link
      sector = $urandom_range(0, SECTORS - 1);
      @(posedge lnk_clk[sector]);
      #(0.03 + 0.3 * round);
      link_reset(sector, 16.0);
      scoreboard::settle_armings(500.0);
      scoreboard::check_all($realtime - 200.0);

      // hresetn of two cycles, swept across the commit toggle
      scoreboard::configure_frozen();
      scoreboard::ahb_wait(scoreboard::ahb_push(ahb_op(1, REG_COMMIT)), result);
      repeat (round) begin
        @(posedge hclk);
      end
      scoreboard::bus_reset(2);
      scoreboard::store_reset();
      #300.0;
      scoreboard::capture();
      scoreboard::take_armings();
      for (int n = 0; n < sector_count; n++) begin
        scoreboard::check_frozen_status(n, 1);
      end
    end

    // All resets together at their minimum lengths
    offset = 0.1 * $urandom_range(0, 19);
    #(offset);
    fork
      core_reset(16.0);
      link_reset(0, 16.0);
      link_reset(1, 16.0);
      link_reset(2, 16.0);
      link_reset(3, 16.0);
      scoreboard::bus_reset(2);
    join
    scoreboard::store_reset();
    scoreboard::wait_status_clear(STATUS_CORE_RESET, 8);
    recover();
    scoreboard::drain_and_check();
  endtask

  // RUN CONTROL
  // A run may name several tests, separated by commas, which follow one
  // another after a full reset, since sign-off allows twelve runs.
  string   test;
  string   test_names[$];
  int      seed;
  realtime limit_ns;

  initial begin
    sector_count = SECTORS;
    slot_count = S;
    if (!$value$plusargs("test=%s", test)) begin
      test = "frozen";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    behind_min = 1.0e9;
    behind_max = -1.0e9;
    errors = 0;
    split_tests(test, test_names);
    for (int t = 0; t < test_names.size(); t++) begin
      if (t == 0) begin
        power_on();
      end else begin
        power_cycle();
      end
      case (test_names[t])
        "workload": test_workload();
        "frozen": test_frozen();
        "tracking": test_tracking();
        "gaps": test_gaps();
        "ahb": test_ahb();
        "reset_core": test_reset_core();
        "reset_link": test_reset_link();
        "reset_ahb": test_reset_ahb();
        "reset_ahb_queued": test_reset_ahb_queued();
        "reset_min": test_reset_min();
        "gating": test_gating();
        "rearm": test_rearm();
        "restart_lap": test_restart_lap();
        "remap_running": test_remap_running();
        "link_reset_gated": test_link_reset_gated();
        "meter_gate": test_meter_gate();
        "meter_change": test_meter_change();
        default: fail($sformatf("unknown test %s", test_names[t]));
      endcase
    end
    if (behind_max >= behind_min) begin
      $display("FIGURE rearm_behind_min_samples %0.2f", behind_min);
      $display("FIGURE rearm_behind_max_samples %0.2f", behind_max);
    end
    for (int n = 0; n < sector_count; n++) begin
      $display("sector %0d: %0d residuals checked, %0d with a slot estimate", n, checked[n], matched_nonzero[n]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    limit_ns = 60000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test, limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
