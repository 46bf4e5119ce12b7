// Enables and regional clock gates of the partitions and ring pairs.
module rrs_gate_control
  import rrs_pkg::*;
(
  input  logic                                   clk,          // ungated core clock
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  input  logic [SECTORS-1:0]                     cg_busy,
  input  logic [SECTORS-1:0]                     lnk_active,   // link clock domains
  input  logic                                   commit_term,
  input  logic                                   capture_term,
  input  logic [SECTORS+RING_PAIRS-1:0]          gate_force,
  input  logic [RING_PAIRS-1:0][SECTORS-1:0]     pair_mask,
  input  logic [RINGS-1:0]                       ring_epoch,

  output logic [SECTORS-1:0]                     sector_clk,
  output logic [RING_PAIRS-1:0]                  pair_clk
);

  localparam int STALE_CYCLES_LOG2 = 8;
  localparam int PROBE_PERIOD_LOG2 = 12;

  logic [SECTORS-1:0]          link_level;
  logic [SECTORS-1:0]          busy_q;
  logic [SECTORS-1:0]          link_stale;
  logic [SECTORS-1:0]          link_q;
  logic [PROBE_PERIOD_LOG2-1:0] probe_count;
  logic                        probe_window;
  logic                        engine_q;
  logic [SECTORS-1:0]          sector_term;
  logic [SECTORS-1:0]          sector_enable;
  logic [RING_PAIRS-1:0]       pair_enable;

  // ACTIVITY CAPTURE
  rrs_sync #(
    .WIDTH (SECTORS)
  ) u_link_sync (
    .clk      (clk),
    .async_in (lnk_active),
    .sync_out (link_level)
  );

  always_ff @(posedge clk) begin
    busy_q <= cg_busy;
  end

  // STALE LINK MASK
  // A link flag that stays high for 256 cycles with its partition idle comes
  // from a link whose clock stopped, so it no longer holds the gate open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_count <= '0;
    end else begin
      probe_count <= probe_count + 1'b1;
    end
  end

  assign probe_window = probe_count[PROBE_PERIOD_LOG2-1:STALE_CYCLES_LOG2] == '0;

  for (genvar n = 0; n < SECTORS; n++) begin : gen_stale
    logic [STALE_CYCLES_LOG2-1:0] idle_count;

    always_ff @(posedge clk) begin
      if (!rst_n || !link_level[n] || busy_q[n]) begin
        link_stale[n] <= 1'b0;
        idle_count <= '0;
      end else if (!link_stale[n]) begin
        {link_stale[n], idle_count} <= {link_stale[n], idle_count} + 1'b1;
      end
    end
  end

  assign link_q = link_level & (~link_stale | {SECTORS{probe_window}});

  // ENABLE TERMS
  assign engine_q = commit_term | capture_term;
  assign sector_term = gate_force[SECTORS-1:0] | busy_q | link_q;

  // EPOCH WAKE
  // A slot sees an epoch change only on its partition's clock, so a change
  // opens the reading partition for eight cycles. Otherwise two toggles
  // while the gate is closed would cancel, and the slot takes its re-arm
  // snapshot in the three cycles after the change.
  logic [RINGS-1:0]        epoch_last;
  logic [SECTORS-1:0]      epoch_change;
  logic [SECTORS-1:0][2:0] epoch_wake;

  always_ff @(posedge clk) begin
    epoch_last <= ring_epoch;
  end

  always_comb begin
    epoch_change = '0;
    for (int k = 0; k < RINGS; k++) begin
      epoch_change[k % SECTORS] = epoch_change[k % SECTORS] | (ring_epoch[k] != epoch_last[k]);
    end
  end

  for (genvar n = 0; n < SECTORS; n++) begin : gen_epoch_wake
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        epoch_wake[n] <= '0;
      end else if (epoch_change[n]) begin
        epoch_wake[n] <= 3'd7;
      end else if (epoch_wake[n] != 3'd0) begin
        epoch_wake[n] <= epoch_wake[n] - 3'd1;
      end
    end
  end

  // GATES
  // Each enable is captured one cycle ahead beside its gate, so the ICG sees
  // a flop output and the partition arm crossing stays a full-cycle path.
  for (genvar n = 0; n < SECTORS; n++) begin : gen_sector_gate
    always_ff @(posedge clk) begin
      sector_enable[n] <= !rst_n | engine_q | sector_term[n] | epoch_change[n] | (epoch_wake[n] != 3'd0);
    end

    rrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (sector_enable[n]),
      .test_enable (test_mode),
      .gclk        (sector_clk[n])
    );
  end

  for (genvar p = 0; p < RING_PAIRS; p++) begin : gen_pair_gate
    always_ff @(posedge clk) begin
      pair_enable[p] <= !rst_n | engine_q | gate_force[SECTORS+p] | (|(pair_mask[p] & sector_term));
    end

    rrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_enable[p]),
      .test_enable (test_mode),
      .gclk        (pair_clk[p])
    );
  end

endmodule
