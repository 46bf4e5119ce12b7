// Link clock and word source of one sector, with a model of its link side.
module massicot_rrs_link_driver (
  input  int          sector,
  input  logic        core_rst_n,
  input  logic        lnk_rst_n,
  output logic        lnk_clk,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  output logic [63:0] tx_data,
  output logic        tx_valid
);

  timeunit 1ns;
  timeprecision 1fs;

  import rrs_pkg::*;
  import massicot_rrs_tb_pkg::*;
  import massicot_rrs_scoreboard_pkg::*;

  int index;
  realtime last_edge;
  logic [1:0] link_sync;   // the partition's link reset synchronizer
  logic [1:0] core_sync;   // core reset seen on the link side

  // CLOCK
  initial begin
    lnk_clk = 1'b0;
    last_edge = 0.0;
    #0.01;
    index = sector;
    forever begin
      if (!link_ctl[index].clock_on && last_edge > 0.0) begin
        stop_edges[index].push_back(last_edge);
      end
      while (!link_ctl[index].clock_on) begin
        #0.1;
      end
      #(link_ctl[index].period_ns / 2.0);
      lnk_clk = 1'b1;
      last_edge = $realtime;
      #(link_ctl[index].period_ns / 2.0);
      lnk_clk = 1'b0;
    end
  end

  // RESET SYNCHRONIZERS
  // Edges at start-up come before the logs exist.
  always @(negedge lnk_rst_n) begin
    link_sync = 2'b00;
    if ($realtime > 1.0) begin
      scoreboard::link_clear(index, 1);
    end
  end

  always @(negedge core_rst_n) begin
    core_sync = 2'b00;
    if ($realtime > 1.0) begin
      scoreboard::link_clear(index, 0);
    end
  end

  // LINK SIDE
  initial begin
    rx_valid = 1'b0;
    tx_valid = 1'b0;
    rx_data = '0;
    tx_data = '0;
    link_sync = 2'b00;
    core_sync = 2'b00;
  end

  always @(posedge lnk_clk) begin
    bit carried;
    bit valid;
    real period;
    realtime next_at;
    period = link_ctl[index].period_ns;
    carried = link_sync[1] && core_sync[1];
    if (link_sync[1]) begin
      if (!link_state[index].time_valid) begin
        link_state[index].time_valid = 1;
        link_state[index].link_time = 0;
      end else begin
        link_state[index].link_time++;
      end
    end
    if (carried) begin
      void'(scoreboard::link_word(index, 0, rx_valid, rx_data, $realtime, period));
      void'(scoreboard::link_word(index, 1, tx_valid, tx_data, $realtime, period));
    end
    if (!lnk_rst_n) begin
      link_sync = 2'b00;
    end else begin
      link_sync = {link_sync[0], 1'b1};
    end
    if (!core_rst_n) begin
      core_sync = 2'b00;
    end else begin
      core_sync = {core_sync[0], 1'b1};
    end

    // Next word
    next_at = $realtime + period;
    valid = scoreboard::word_valid(index, 0);
    rx_valid <= valid;
    rx_data <= valid ? {scoreboard::signal_sample(index, 0, next_at + period / 2.0), scoreboard::signal_sample(index, 0, next_at)} : '0;
    valid = scoreboard::word_valid(index, 1);
    tx_valid <= valid;
    tx_data <= valid ? {scoreboard::signal_sample(index, 1, next_at + period / 2.0), scoreboard::signal_sample(index, 1, next_at)} : '0;
  end

endmodule
