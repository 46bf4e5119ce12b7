// Receive and transmit link ingress of one partition, with link time and reset crossings.
module rrs_ingress (
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,        // port, for the core-domain synchronizer
  input  logic        lnk_reset,        // synchronized on lnk_clk
  input  logic        core_clk,
  input  logic        core_rst_n,       // port, for the link-domain synchronizer
  input  logic        core_reset,       // synchronized on core_clk
  input  logic        test_mode,
  input  logic [63:0] lnk_rx_data,
  input  logic        lnk_rx_valid,
  input  logic [63:0] lnk_tx_data,
  input  logic        lnk_tx_valid,
  output logic        lnk_active,
  output logic        core_link_reset,  // link reset as seen on core_clk
  output logic        rx_valid,
  output logic        rx_fill,
  output logic        rx_start,
  output logic [31:0] rx_sample,
  output logic [31:0] rx_stamp,
  output logic        tx_valid,
  output logic        tx_start,
  output logic [31:0] tx_sample,
  output logic [31:0] tx_stamp,
  output logic        rx_active,
  output logic        tx_active,
  output logic        rx_overflow,
  output logic        tx_overflow,
  output logic        busy
);

  // RESET CROSSINGS
  logic link_core_rst_n;
  logic core_link_rst_n;
  logic core_hold;

  rrs_reset_sync u_core_reset_link (
    .clk       (lnk_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_core_rst_n)
  );

  rrs_reset_sync u_link_reset_core (
    .clk       (core_clk),
    .rst_n_in  (lnk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_link_rst_n)
  );

  assign core_link_reset = !core_link_rst_n;
  assign core_hold = core_reset || core_link_reset;

  // LINK HOLD AND LINK TIME
  // Both are registered once to line up with the link input registers, so the
  // two words after a release are still dropped and the third has time 0.
  logic        link_hold;
  logic        link_time_clear;
  logic [31:0] link_time;

  always_ff @(posedge lnk_clk) begin
    link_hold <= lnk_reset || !link_core_rst_n;
    link_time_clear <= lnk_reset;
  end

  always_ff @(posedge lnk_clk) begin
    if (link_time_clear) begin
      link_time <= '0;
    end else begin
      link_time <= link_time + 32'd1;
    end
  end

  // RECEIVE STREAM
  logic        rx_write;
  logic [65:0] rx_write_data;
  logic        rx_full;
  logic        rx_read;
  logic [65:0] rx_read_data;
  logic        rx_empty;
  logic [31:0] rx_link_stamp;
  logic        rx_link_active;
  logic        rx_overflow_toggle;
  logic        rx_overflow_echo;
  logic        rx_busy;

  rrs_link_stream u_rx_link (
    .clk             (lnk_clk),
    .hold            (link_hold),
    .link_time       (link_time),
    .lnk_valid       (lnk_rx_valid),
    .lnk_data        (lnk_rx_data),
    .fifo_full       (rx_full),
    .fifo_write      (rx_write),
    .fifo_data       (rx_write_data),
    .start_stamp     (rx_link_stamp),
    .active          (rx_link_active),
    .overflow_toggle (rx_overflow_toggle),
    .overflow_echo   (rx_overflow_echo)
  );

  rrs_gray_fifo u_rx_fifo (
    .write_clk  (lnk_clk),
    .write_hold (link_hold),
    .write      (rx_write),
    .write_data (rx_write_data),
    .full       (rx_full),
    .read_clk   (core_clk),
    .read_hold  (core_hold),
    .read       (rx_read),
    .read_data  (rx_read_data),
    .empty      (rx_empty)
  );

  rrs_core_stream u_rx_core (
    .clk             (core_clk),
    .hold            (core_hold),
    .fifo_empty      (rx_empty),
    .fifo_read       (rx_read),
    .fifo_data       (rx_read_data),
    .start_stamp     (rx_link_stamp),
    .overflow_toggle (rx_overflow_toggle),
    .overflow_echo   (rx_overflow_echo),
    .overflow        (rx_overflow),
    .sample_valid    (rx_valid),
    .sample_fill     (rx_fill),
    .sample_start    (rx_start),
    .sample_data     (rx_sample),
    .stamp           (rx_stamp),
    .active          (rx_active),
    .busy            (rx_busy)
  );

  // TRANSMIT STREAM
  logic        tx_write;
  logic [65:0] tx_write_data;
  logic        tx_full;
  logic        tx_read;
  logic [65:0] tx_read_data;
  logic        tx_empty;
  logic [31:0] tx_link_stamp;
  logic        tx_link_active;
  logic        tx_overflow_toggle;
  logic        tx_overflow_echo;
  logic        tx_busy;

  rrs_link_stream u_tx_link (
    .clk             (lnk_clk),
    .hold            (link_hold),
    .link_time       (link_time),
    .lnk_valid       (lnk_tx_valid),
    .lnk_data        (lnk_tx_data),
    .fifo_full       (tx_full),
    .fifo_write      (tx_write),
    .fifo_data       (tx_write_data),
    .start_stamp     (tx_link_stamp),
    .active          (tx_link_active),
    .overflow_toggle (tx_overflow_toggle),
    .overflow_echo   (tx_overflow_echo)
  );

  rrs_gray_fifo u_tx_fifo (
    .write_clk  (lnk_clk),
    .write_hold (link_hold),
    .write      (tx_write),
    .write_data (tx_write_data),
    .full       (tx_full),
    .read_clk   (core_clk),
    .read_hold  (core_hold),
    .read       (tx_read),
    .read_data  (tx_read_data),
    .empty      (tx_empty)
  );

  rrs_core_stream u_tx_core (
    .clk             (core_clk),
    .hold            (core_hold),
    .fifo_empty      (tx_empty),
    .fifo_read       (tx_read),
    .fifo_data       (tx_read_data),
    .start_stamp     (tx_link_stamp),
    .overflow_toggle (tx_overflow_toggle),
    .overflow_echo   (tx_overflow_echo),
    .overflow        (tx_overflow),
    .sample_valid    (tx_valid),
    .sample_fill     (),
    .sample_start    (tx_start),
    .sample_data     (tx_sample),
    .stamp           (tx_stamp),
    .active          (tx_active),
    .busy            (tx_busy)
  );

  // ACTIVITY
  always_ff @(posedge lnk_clk) begin
    lnk_active <= link_hold || rx_link_active || tx_link_active;
  end

  assign busy = rx_busy || tx_busy || core_link_reset;

endmodule
