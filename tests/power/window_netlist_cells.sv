// ==============================================================================
// window_netlist_cells.sv : two-state register models for netlist window runs
// ==============================================================================

// With the platform's register models, Verilator gave both flops of a
// synchronizer new data at one edge, so every bus transfer crossed an hclk
// cycle early and the workload took another course. These models store on
// the clock edge. The platform's models of the logic cells stand beside them.
`timescale 1ns/1ps

`define WINDOW_DFF(NAME) \
  module NAME (output wire QN, input wire CLK, input wire D); \
    logic state; \
    always @(posedge CLK) \
      state <= D; \
    assign QN = ~state; \
  endmodule

`define WINDOW_SDF(NAME) \
  module NAME (output wire QN, input wire CLK, input wire D, input wire SE, input wire SI); \
    logic state; \
    always @(posedge CLK) \
      state <= SE ? SI : D; \
    assign QN = ~state; \
  endmodule

`define WINDOW_DFFASR(NAME) \
  module NAME (output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN); \
    logic state; \
    always @(posedge CLK or negedge SETN or negedge RESETN) \
      if (!SETN) \
        state <= 1'b1; \
      else if (!RESETN) \
        state <= 1'b0; \
      else \
        state <= D; \
    assign QN = ~state; \
  endmodule

`define WINDOW_ICG(NAME) \
  module NAME (output wire GCLK, input wire CLK, input wire ENA, input wire SE); \
    logic open; \
    always_latch \
      if (!CLK) \
        open = ENA | SE; \
    assign GCLK = CLK & open; \
  endmodule

// Flip-flops
`WINDOW_DFF(DFFHQNx1_ASAP7_75t_R)
`WINDOW_DFF(DFFHQNx2_ASAP7_75t_R)
`WINDOW_DFF(DFFHQNx3_ASAP7_75t_R)
`WINDOW_DFF(DFFHQNx1_ASAP7_75t_L)
`WINDOW_DFF(DFFHQNx2_ASAP7_75t_L)
`WINDOW_DFF(DFFHQNx3_ASAP7_75t_L)
`WINDOW_DFF(DFFHQNx1_ASAP7_75t_SL)
`WINDOW_DFF(DFFHQNx2_ASAP7_75t_SL)
`WINDOW_DFF(DFFHQNx3_ASAP7_75t_SL)

// Scan flip-flops
`WINDOW_SDF(SDFHx1_ASAP7_75t_R)
`WINDOW_SDF(SDFHx2_ASAP7_75t_R)
`WINDOW_SDF(SDFHx3_ASAP7_75t_R)
`WINDOW_SDF(SDFHx4_ASAP7_75t_R)
`WINDOW_SDF(SDFHx1_ASAP7_75t_L)
`WINDOW_SDF(SDFHx2_ASAP7_75t_L)
`WINDOW_SDF(SDFHx3_ASAP7_75t_L)
`WINDOW_SDF(SDFHx4_ASAP7_75t_L)
`WINDOW_SDF(SDFHx1_ASAP7_75t_SL)
`WINDOW_SDF(SDFHx2_ASAP7_75t_SL)
`WINDOW_SDF(SDFHx3_ASAP7_75t_SL)
`WINDOW_SDF(SDFHx4_ASAP7_75t_SL)

// Reset synchronizer flip-flops
`WINDOW_DFFASR(DFFASRHQNx1_ASAP7_75t_R)
`WINDOW_DFFASR(DFFASRHQNx1_ASAP7_75t_L)
`WINDOW_DFFASR(DFFASRHQNx1_ASAP7_75t_SL)

// Clock gates
`WINDOW_ICG(ICGx1_ASAP7_75t_R)
`WINDOW_ICG(ICGx2_ASAP7_75t_R)
`WINDOW_ICG(ICGx3_ASAP7_75t_R)
`WINDOW_ICG(ICGx4_ASAP7_75t_R)
`WINDOW_ICG(ICGx5_ASAP7_75t_R)
`WINDOW_ICG(ICGx2p67DC_ASAP7_75t_R)
`WINDOW_ICG(ICGx4DC_ASAP7_75t_R)
`WINDOW_ICG(ICGx5p33DC_ASAP7_75t_R)
`WINDOW_ICG(ICGx6p67DC_ASAP7_75t_R)
`WINDOW_ICG(ICGx8DC_ASAP7_75t_R)
`WINDOW_ICG(ICGx1_ASAP7_75t_L)
`WINDOW_ICG(ICGx2_ASAP7_75t_L)
`WINDOW_ICG(ICGx3_ASAP7_75t_L)
`WINDOW_ICG(ICGx4_ASAP7_75t_L)
`WINDOW_ICG(ICGx5_ASAP7_75t_L)
`WINDOW_ICG(ICGx2p67DC_ASAP7_75t_L)
`WINDOW_ICG(ICGx4DC_ASAP7_75t_L)
`WINDOW_ICG(ICGx5p33DC_ASAP7_75t_L)
`WINDOW_ICG(ICGx6p67DC_ASAP7_75t_L)
`WINDOW_ICG(ICGx8DC_ASAP7_75t_L)
`WINDOW_ICG(ICGx1_ASAP7_75t_SL)
`WINDOW_ICG(ICGx2_ASAP7_75t_SL)
`WINDOW_ICG(ICGx3_ASAP7_75t_SL)
`WINDOW_ICG(ICGx4_ASAP7_75t_SL)
`WINDOW_ICG(ICGx5_ASAP7_75t_SL)
`WINDOW_ICG(ICGx2p67DC_ASAP7_75t_SL)
`WINDOW_ICG(ICGx4DC_ASAP7_75t_SL)
`WINDOW_ICG(ICGx5p33DC_ASAP7_75t_SL)
`WINDOW_ICG(ICGx6p67DC_ASAP7_75t_SL)
`WINDOW_ICG(ICGx8DC_ASAP7_75t_SL)
