// Residual port monitor of one sector.
module massicot_rrs_residual_monitor (
  input  int          sector,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] res_data,
  input  logic        res_valid,
  input  logic        enable
);

  timeunit 1ns;
  timeprecision 1fs;

  import massicot_rrs_tb_pkg::*;

  int reset_cycles;
  residual_t residual;

  // Sampled mid-cycle, so that gated partition flops have settled.
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    if (enable && res_valid === 1'b1) begin
      if (reset_cycles > 3) begin
        fail($sformatf("sector %0d: res_valid high during the core reset", sector));
      end
      residual.data = res_data;
      residual.at = $realtime;
      res_log[sector].push_back(residual);
    end
    if (enable && res_valid !== 1'b1 && res_valid !== 1'b0) begin
      fail($sformatf("sector %0d: res_valid unknown", sector));
    end
  end

endmodule
