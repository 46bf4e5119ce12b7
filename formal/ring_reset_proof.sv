// Ring-level comparison of the crossbar with a copy whose write outlasts the core reset.
module ring_reset_proof
  import rrs_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic [1:0]               sector_select,
  input  logic [SECTORS-1:0][31:0] txr_data,
  input  logic [SECTORS-1:0]       txr_valid,
  input  logic [SECTORS-1:0]       txr_start,
  input  logic [SECTORS-1:0][31:0] txr_stamp,
  input  logic [6:0]               ring_raddr,
  input  logic                     ring_ren,
  input  logic [7:0]               location      // half-word of the ring, {word, half}
);

  // CORE RESET
  // test_mode is tied low. With it high a reset pulse reaches the rings for
  // a single edge, and the ring takes the mutant's sample from before it at
  // the release.
  logic rst_n;

  rrs_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // TRANSMIT STREAMS
  // Each partition releases the same core reset through a synchronizer like
  // the one above and clears its transmit sample at every edge that sees it.
  logic reset_edge;

  always_ff @(posedge clk) begin
    reset_edge <= !rst_n;
  end

  always_comb begin
    assume (!reset_edge || txr_valid == '0);
  end

  // SYMBOLIC LOCATION
  logic       started;
  logic [7:0] location_last;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    location_last <= location;
  end

  always_comb begin
    assume (!started || location == location_last);
  end

  // ORIGINAL
  logic [31:0] original_data;
  logic        original_valid;
  logic        original_start;
  logic [31:0] original_stamp;
  logic [63:0] original_rdata;
  logic        original_rvalid;
  logic [31:0] original_wtime;
  logic [31:0] original_stime;

  rrs_crossbar u_original_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .sector_select (sector_select),
    .txr_data      (txr_data),
    .txr_valid     (txr_valid),
    .txr_start     (txr_start),
    .txr_stamp     (txr_stamp),
    .sample_data   (original_data),
    .sample_valid  (original_valid),
    .sample_start  (original_start),
    .sample_stamp  (original_stamp)
  );

  rrs_ring u_original_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_data  (original_data),
    .sample_valid (original_valid),
    .sample_start (original_start),
    .sample_stamp (original_stamp),
    .ring_raddr   (ring_raddr),
    .ring_ren     (ring_ren),
    .ring_rdata   (original_rdata),
    .ring_rvalid  (original_rvalid),
    .ring_wtime   (original_wtime),
    .ring_stime   (original_stime)
  );

  // MUTANT
  logic [31:0] mutant_data;
  logic        mutant_valid;
  logic        mutant_start;
  logic [31:0] mutant_stamp;
  logic [63:0] mutant_rdata;
  logic        mutant_rvalid;
  logic [31:0] mutant_wtime;
  logic [31:0] mutant_stime;

  rrs_crossbar_mutant u_mutant_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .sector_select (sector_select),
    .txr_data      (txr_data),
    .txr_valid     (txr_valid),
    .txr_start     (txr_start),
    .txr_stamp     (txr_stamp),
    .sample_data   (mutant_data),
    .sample_valid  (mutant_valid),
    .sample_start  (mutant_start),
    .sample_stamp  (mutant_stamp)
  );

  rrs_ring u_mutant_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_data  (mutant_data),
    .sample_valid (mutant_valid),
    .sample_start (mutant_start),
    .sample_stamp (mutant_stamp),
    .ring_raddr   (ring_raddr),
    .ring_ren     (ring_ren),
    .ring_rdata   (mutant_rdata),
    .ring_rvalid  (mutant_rvalid),
    .ring_wtime   (mutant_wtime),
    .ring_stime   (mutant_stime)
  );

  // SAME STATE
  // The write strobes differ only after an edge in reset, and never at the
  // release edge, since the synchronizer holds the reset for two edges.
  always_comb begin
    assert (u_mutant_ring.transmit_time == u_original_ring.transmit_time);
    assert (mutant_wtime == original_wtime);
    assert (mutant_stime == original_stime);
    assert (u_mutant_ring.read_issued == u_original_ring.read_issued);
    assert (mutant_rvalid == original_rvalid);
    assert (mutant_data == original_data);
    assert (mutant_start == original_start);
    assert (mutant_stamp == original_stamp);
    assert (reset_edge ? !original_valid : mutant_valid == original_valid);
    assert (!(reset_edge && mutant_valid) || !rst_n);
  end

  // WRITE TIMES
  logic nothing_written;

  assign nothing_written = u_mutant_ring.transmit_time == '0 && mutant_wtime == '0;

  always_comb begin
    assert (u_mutant_ring.transmit_time == mutant_wtime + 32'd1 || nothing_written && mutant_stime == '0);
  end

  // HALF-WORDS WRITTEN IN RESET
  // The two memories take the same writes but the mutant's after an edge in
  // reset, so they differ only in half-words written then and not since.
  logic        differs;
  logic [7:0]  age;
  logic [31:0] latest;

  always_ff @(posedge clk) begin
    if (mutant_valid && u_mutant_ring.sample_time[7:0] == location) begin
      differs <= reset_edge;
    end
  end

  assign age = mutant_wtime[7:0] - location;
  assign latest = mutant_wtime - 32'(age);

  always_comb begin
    assert (!differs || $signed(latest - mutant_stime) < 0 || nothing_written);
  end

endmodule
