// Registered selection of one ring's transmit stream from the four sectors.
module rrs_crossbar
  import rrs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                sector_select,  // ring map shadow

  input  logic [SECTORS-1:0][31:0]  txr_data,
  input  logic [SECTORS-1:0]        txr_valid,
  input  logic [SECTORS-1:0]        txr_start,
  input  logic [SECTORS-1:0][31:0]  txr_stamp,

  output logic [31:0]               sample_data,
  output logic                      sample_valid,
  output logic                      sample_start,
  output logic [31:0]               sample_stamp
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= txr_valid[sector_select];
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= txr_data[sector_select];
    sample_start <= txr_start[sector_select];
    sample_stamp <= txr_stamp[sector_select];
  end

endmodule
