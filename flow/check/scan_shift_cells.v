// Functional models of the ASAP7 cells that the Liberty import leaves out, for the scan shift simulation.

// CLOCK GATES
// The Liberty describes the ICG with a statetable, which the import skips.
// The enable latch is open while CLK is low and takes ENA or SE.
`define SCAN_SHIFT_ICG(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`SCAN_SHIFT_ICG(ICGx1_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx2_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx3_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx4_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx5_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx1_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx2_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx3_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx4_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx5_ASAP7_75t_SL)

// PHYSICAL CELLS
// Taps have no logic and no Liberty cell.
module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module DECAPx1_ASAP7_75t_L;
endmodule

module DECAPx2_ASAP7_75t_L;
endmodule

module DECAPx4_ASAP7_75t_L;
endmodule

module DECAPx6_ASAP7_75t_L;
endmodule

module DECAPx10_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module DECAPx1_ASAP7_75t_SL;
endmodule

module DECAPx2_ASAP7_75t_SL;
endmodule

module DECAPx4_ASAP7_75t_SL;
endmodule

module DECAPx6_ASAP7_75t_SL;
endmodule

module DECAPx10_ASAP7_75t_SL;
endmodule
