// Four-state check that reset leaves no control output of the top or of a partition unknown.
`timescale 1ns / 1ps

module massicot_rrs_xcheck;

  import rrs_pkg::*;

  localparam realtime CORE_HALF = 0.47059;
  localparam realtime LINK_HALF = 0.99995;
  localparam realtime AHB_HALF = 2.0;
  localparam realtime RESET_NS = 40.0;
  localparam realtime SETTLE_NS = 100.0;
  localparam realtime RUN_NS = 3000.0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [3:0] lnk_clk = '0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(AHB_HALF) hclk = !hclk;
  for (genvar n = 0; n < 4; n++) begin : g_link_clock
    initial begin
      #(0.3 * n);
      forever #(LINK_HALF) lnk_clk[n] = !lnk_clk[n];
    end
  end

  // STIMULUS
  logic        core_rst_n = 1'b0;
  logic [3:0]  lnk_rst_n = '0;
  logic        hresetn = 1'b0;
  logic [3:0]  lnk_valid = '0;
  logic [63:0] lnk_data [4];
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;

  // OUTPUTS
  logic [31:0]           res_data [4];
  logic [3:0]            res_valid;
  logic                  ahb_hreadyout;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hresp;
  logic [TOP_CHAINS-1:0] scan_out;

  massicot_rrs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lnk_clk0      (lnk_clk[0]),
    .lnk_rst_n0    (lnk_rst_n[0]),
    .lnk0_rx_data  (lnk_data[0]),
    .lnk0_rx_valid (lnk_valid[0]),
    .lnk0_tx_data  (lnk_data[0]),
    .lnk0_tx_valid (lnk_valid[0]),
    .lnk_clk1      (lnk_clk[1]),
    .lnk_rst_n1    (lnk_rst_n[1]),
    .lnk1_rx_data  (lnk_data[1]),
    .lnk1_rx_valid (lnk_valid[1]),
    .lnk1_tx_data  (lnk_data[1]),
    .lnk1_tx_valid (lnk_valid[1]),
    .lnk_clk2      (lnk_clk[2]),
    .lnk_rst_n2    (lnk_rst_n[2]),
    .lnk2_rx_data  (lnk_data[2]),
    .lnk2_rx_valid (lnk_valid[2]),
    .lnk2_tx_data  (lnk_data[2]),
    .lnk2_tx_valid (lnk_valid[2]),
    .lnk_clk3      (lnk_clk[3]),
    .lnk_rst_n3    (lnk_rst_n[3]),
    .lnk3_rx_data  (lnk_data[3]),
    .lnk3_rx_valid (lnk_valid[3]),
    .lnk3_tx_data  (lnk_data[3]),
    .lnk3_tx_valid (lnk_valid[3]),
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // LINK TRAFFIC
  // Every link sends a burst, pauses long enough for its streams to stop, and
  // sends again, so the activity and gate logic leave their reset state.
  for (genvar n = 0; n < 4; n++) begin : g_link
    int cycle = 0;

    always @(posedge lnk_clk[n]) begin
      cycle <= cycle + 1;
      lnk_valid[n] <= lnk_rst_n[n] && (cycle % 400) < 150 && (cycle % 3) != 0;
      lnk_data[n] <= {cycle[15:0] ^ 16'h1234, cycle[15:0], 16'(n), cycle[15:0]};
    end
  end

  // AHB TRANSFERS
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    while (!ahb_hreadyout) begin
      @(posedge hclk);
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    @(posedge hclk);
    while (!ahb_hreadyout) begin
      @(posedge hclk);
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
  endtask

  // SEQUENCE
  int unknown_count = 0;
  int residual_count = 0;
  bit checking = 1'b0;

  initial begin
    for (int n = 0; n < 4; n++) begin
      lnk_data[n] = '0;
    end
    #(RESET_NS);
    core_rst_n = 1'b1;
    lnk_rst_n = '1;
    @(posedge hclk);
    hresetn <= 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;
    ahb_transfer(1'b0, 12'h000, '0);
    ahb_transfer(1'b1, 12'h100, 32'h1);
    ahb_transfer(1'b1, 12'h00C, '0);
    ahb_transfer(1'b1, 12'h010, '0);
    ahb_transfer(1'b0, 12'h800, '0);
    #(RUN_NS);
    $display("%0d residuals seen", residual_count);
    if (unknown_count > 0) begin
      $display("XCHECK FAIL: %0d unknown control values", unknown_count);
    end else if (residual_count == 0) begin
      $display("XCHECK FAIL: no residual left the top, so the check saw no traffic");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // CHECKS
  task automatic check_known(input logic [63:0] value, input string name);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("%0.3f ns: %s is unknown", $realtime, name);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      residual_count += $countones(res_valid);
      check_known(res_valid[0], "res0_valid");
      check_known(res_valid[1], "res1_valid");
      check_known(res_valid[2], "res2_valid");
      check_known(res_valid[3], "res3_valid");
      check_known(dut.u_sector0.res_valid, "u_sector0.res_valid");
      check_known(dut.u_sector0.txr_valid, "u_sector0.txr_valid");
      check_known(dut.u_sector0.txr_start, "u_sector0.txr_start");
      check_known(dut.u_sector0.ring_ren, "u_sector0.ring_ren");
      check_known(dut.u_sector0.cg_busy, "u_sector0.cg_busy");
      check_known(dut.u_sector0.lnk_active, "u_sector0.lnk_active");
      check_known(dut.u_sector1.res_valid, "u_sector1.res_valid");
      check_known(dut.u_sector1.txr_valid, "u_sector1.txr_valid");
      check_known(dut.u_sector1.txr_start, "u_sector1.txr_start");
      check_known(dut.u_sector1.ring_ren, "u_sector1.ring_ren");
      check_known(dut.u_sector1.cg_busy, "u_sector1.cg_busy");
      check_known(dut.u_sector1.lnk_active, "u_sector1.lnk_active");
      check_known(dut.u_sector2.res_valid, "u_sector2.res_valid");
      check_known(dut.u_sector2.txr_valid, "u_sector2.txr_valid");
      check_known(dut.u_sector2.txr_start, "u_sector2.txr_start");
      check_known(dut.u_sector2.ring_ren, "u_sector2.ring_ren");
      check_known(dut.u_sector2.cg_busy, "u_sector2.cg_busy");
      check_known(dut.u_sector2.lnk_active, "u_sector2.lnk_active");
      check_known(dut.u_sector3.res_valid, "u_sector3.res_valid");
      check_known(dut.u_sector3.txr_valid, "u_sector3.txr_valid");
      check_known(dut.u_sector3.txr_start, "u_sector3.txr_start");
      check_known(dut.u_sector3.ring_ren, "u_sector3.ring_ren");
      check_known(dut.u_sector3.cg_busy, "u_sector3.cg_busy");
      check_known(dut.u_sector3.lnk_active, "u_sector3.lnk_active");
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      check_known(ahb_hreadyout, "ahb_hreadyout");
      check_known(ahb_hresp, "ahb_hresp");
    end
  end

endmodule
