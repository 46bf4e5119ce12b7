// Canceller: subtracts the slots' estimates from the delayed receive sample.
module rrs_canceller #(
  parameter int SLOTS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rx_valid,
  input  logic                rx_fill,
  input  logic [31:0]         rx_sample,
  input  logic [18*SLOTS-1:0] est_i,
  input  logic [18*SLOTS-1:0] est_q,
  output logic                res_valid,
  output logic [31:0]         res_data,
  output logic                busy
);

  import rrs_pkg::*;

  localparam int SUM_W = 18 + $clog2(SLOTS + 1);

  // RECEIVE DELAY
  // A fill sample travels as not valid, since it gives no residual.
  logic        delay_valid [SLOT_LATENCY];
  logic [31:0] delay_sample [SLOT_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < SLOT_LATENCY; k++) begin
        delay_valid[k] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= rx_valid && !rx_fill;
      for (int k = 1; k < SLOT_LATENCY; k++) begin
        delay_valid[k] <= delay_valid[k - 1];
      end
    end
    delay_sample[0] <= rx_sample;
    for (int k = 1; k < SLOT_LATENCY; k++) begin
      delay_sample[k] <= delay_sample[k - 1];
    end
  end

  // ESTIMATE SUM
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int s = 0; s < SLOTS; s++) begin
      sum_i = sum_i + SUM_W'($signed(est_i[18*s +: 18]));
      sum_q = sum_q + SUM_W'($signed(est_q[18*s +: 18]));
    end
  end

  // RESIDUAL
  logic signed [SUM_W:0] difference_i;
  logic signed [SUM_W:0] difference_q;
  logic signed [15:0]    residual_i;
  logic signed [15:0]    residual_q;

  assign difference_i = (SUM_W + 1)'($signed(delay_sample[SLOT_LATENCY - 1][15:0])) - (SUM_W + 1)'(sum_i);
  assign difference_q = (SUM_W + 1)'($signed(delay_sample[SLOT_LATENCY - 1][31:16])) - (SUM_W + 1)'(sum_q);

  rrs_slot_saturate #(.IN_W(SUM_W + 1), .OUT_W(16)) u_saturate_i (
    .value  (difference_i),
    .result (residual_i)
  );

  rrs_slot_saturate #(.IN_W(SUM_W + 1), .OUT_W(16)) u_saturate_q (
    .value  (difference_q),
    .result (residual_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= delay_valid[SLOT_LATENCY - 1];
    end
    res_data <= {residual_q, residual_i};
  end

  always_comb begin
    busy = res_valid;
    for (int k = 0; k < SLOT_LATENCY; k++) begin
      busy = busy || delay_valid[k];
    end
  end

endmodule
