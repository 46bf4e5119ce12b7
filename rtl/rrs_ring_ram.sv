// Ring memory wrapper around the 128x64 register-file macro.
module rrs_ring_ram (
  input  logic        clk,
  input  logic [6:0]  raddr,
  input  logic        ren,
  output logic [63:0] rdata,
  input  logic [6:0]  waddr,
  input  logic        wen,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata),
    .wclk      (clk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
