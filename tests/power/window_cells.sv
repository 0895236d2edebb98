// ==============================================================================
// window_cells.sv : two-state models of the cells that the RTL instantiates
// ==============================================================================

// For the power window check, which runs the RTL in Verilator as sign-off
// runs its power (tools/README.rst). Each model follows the function of its
// cell in the platform's LVT Liberty: a flip-flop stores on the rising edge
// of CLK and drives QN, DFFASRHQNx1 sets on SETN low before it resets on
// RESETN low, and ICGx1 passes CLK while a latch, open while CLK is low,
// holds ENA or SE. The platform's own models, run in Verilator, took the
// workload on another course than sign-off's run (180 table commands instead
// of 206), which a window check must follow.
`timescale 1ns/1ps

module AO22x2_ASAP7_75t_L (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_L (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module DFFHQNx1_ASAP7_75t_L (output wire QN, input wire CLK, input wire D);
  logic state;
  always @(posedge CLK)
    state <= D;
  assign QN = ~state;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
  logic state;
  always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open;
  always_latch
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
