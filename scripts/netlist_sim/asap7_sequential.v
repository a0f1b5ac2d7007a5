// ASAP7 sequential cell models

// These replace the kit's sequential models in netlist simulation. The
// kit's registers are UDPs that change Q in the active region, so behind a
// zero-delay clock buffer they race with their neighbors, and Verilator
// does not read UDP tables. Every register here updates with a nonblocking
// assignment, so the whole clock tree sees its edge before any data moves.

`timescale 1ns/1ps

`define ASAP7_DFFHQN(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define ASAP7_SDFH(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define ASAP7_DLL(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (!CLK) Q <= D; \
endmodule

`define ASAP7_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

// Registers
`ASAP7_DFFHQN(DFFHQNx1_ASAP7_75t_R)
`ASAP7_DFFHQN(DFFHQNx2_ASAP7_75t_R)
`ASAP7_DFFHQN(DFFHQNx3_ASAP7_75t_R)

// Scan registers
`ASAP7_SDFH(SDFHx1_ASAP7_75t_R)
`ASAP7_SDFH(SDFHx2_ASAP7_75t_R)
`ASAP7_SDFH(SDFHx3_ASAP7_75t_R)
`ASAP7_SDFH(SDFHx4_ASAP7_75t_R)

// Lockup latches
`ASAP7_DLL(DLLx1_ASAP7_75t_R)
`ASAP7_DLL(DLLx2_ASAP7_75t_R)
`ASAP7_DLL(DLLx3_ASAP7_75t_R)

// Clock gates
`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_R)
