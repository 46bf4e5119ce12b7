// Residual power meter over windows of 2^N residuals.
module rrs_power_meter (
  input  logic        clk,
  input  logic        rst,
  input  logic        res_valid,
  input  logic [31:0] res_data,
  input  logic [3:0]  meter_log2,
  input  logic        meter_restart,
  output logic [31:0] power,
  output logic [7:0]  power_seq
);

  // SQUARES IN CARRY-SAVE FORM
  logic signed [15:0] ri;
  logic signed [15:0] rq;
  logic [31:0]        ri_sum;
  logic [31:0]        ri_carry;
  logic [31:0]        rq_sum;
  logic [31:0]        rq_carry;

  assign ri = res_data[15:0];
  assign rq = res_data[31:16];

  rrs_slot_multiplier #(.A_W(16), .B_W(16), .OUT_W(32)) u_square_i (
    .a     (ri),
    .b     (ri),
    .sum   (ri_sum),
    .carry (ri_carry)
  );

  rrs_slot_multiplier #(.A_W(16), .B_W(16), .OUT_W(32)) u_square_q (
    .a     (rq),
    .b     (rq),
    .sum   (rq_sum),
    .carry (rq_carry)
  );

  // A new N and its restart travel with the residual that follows the apply, so the residuals
  // already in the pipeline finish their windows under the old N.
  logic        valid_partial;
  logic        restart_partial;
  logic [3:0]  log2_partial;
  logic [31:0] ri_sum_q;
  logic [31:0] ri_carry_q;
  logic [31:0] rq_sum_q;
  logic [31:0] rq_carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_partial <= 1'b0;
      restart_partial <= 1'b0;
      log2_partial <= '0;
    end else begin
      valid_partial <= res_valid;
      restart_partial <= meter_restart;
      log2_partial <= meter_log2;
    end
    ri_sum_q <= ri_sum;
    ri_carry_q <= ri_carry;
    rq_sum_q <= rq_sum;
    rq_carry_q <= rq_carry;
  end

  // ENERGY
  // ri^2 + rq^2 is at most 2^31, so the sum modulo 2^32 is exact.
  logic        valid_energy;
  logic [3:0]  window_log2;
  logic [31:0] energy_total;
  logic [31:0] energy;

  rrs_slot_sum #(.WIDTH(32), .TERMS(4)) u_energy (
    .terms ({ri_sum_q, ri_carry_q, rq_sum_q, rq_carry_q}),
    .total (energy_total)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_energy <= 1'b0;
      window_log2 <= '0;
    end else begin
      valid_energy <= valid_partial;
      window_log2 <= log2_partial;
    end
    energy <= energy_total;
  end

  // WINDOW SUM
  logic [46:0] sum;
  logic [46:0] total;
  logic [14:0] count;
  logic [14:0] last_count;
  logic        done;
  logic [46:0] done_sum;
  logic [3:0]  done_log2;

  assign total = sum + 47'(energy);
  assign last_count = 15'((16'd1 << window_log2) - 16'd1);

  // The restart lands on the edge that sums the last residual before the apply, so that residual
  // can still close a window and only an unfinished one is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      sum <= '0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= valid_energy && count == last_count;
      if (restart_partial || (valid_energy && count == last_count)) begin
        sum <= '0;
        count <= '0;
      end else if (valid_energy) begin
        sum <= total;
        count <= count + 15'd1;
      end
    end
    done_sum <= total;
    done_log2 <= window_log2;
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      power <= '0;
      power_seq <= '0;
    end else if (done) begin
      power <= 32'(done_sum >> done_log2);
      power_seq <= power_seq + 8'd1;
    end
  end

endmodule
