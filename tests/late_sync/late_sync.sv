// ==============================================================================
// late_sync.sv : one synchronizer resolving a destination edge late
// ==============================================================================

// Beside mau_cluster_tb as a second top. LATE_SYNC names the synchronizer
// instance under the cluster, a sync_2ff.
//
// The first flop's output net is forced to a model of that flop which takes
// each new value one destination edge late, as a first stage that stays
// metastable past one edge and then resolves to the old value. The force is
// put on the output and not on the D pin, because the simulator may merge a
// cell's input port with the net that drives it, and a force there would
// delay the source too. The nets exist only in the RTL: the flat netlists
// have no instance of this name to force.
`timescale 1ns/1ps

`define LATE_SCOPE mau_cluster_tb.dut.`LATE_SYNC
`define LATE_TEXT(path) `"path`"

module late_sync;

  logic late_n;
  logic normal_n;
  logic second_expected;
  int   late_edges = 0;
  int   mismatches = 0;

`ifndef LATE_SYNC
  initial $error("late-sync: no synchronizer named (LATE_SYNC)");
`else

  // ----------------------------------------------------------------------------
  // Every change passes the first flop one edge late
  // ----------------------------------------------------------------------------

  logic taken;

  // every synchronizer of the RTL is one bit wide
  initial
    if ($bits(`LATE_SCOPE.data_in) != 1)
      $error("late-sync: %s is not one bit wide", `LATE_TEXT(`LATE_SYNC));

  always @(posedge `LATE_SCOPE.clk) begin
    taken           <= `LATE_SCOPE.data_in;
    late_n          <= ~taken;
    normal_n        <= ~`LATE_SCOPE.data_in;
    second_expected <= ~late_n;
  end

  initial force `LATE_SCOPE.first_n = late_n;

  // checked before the edge's updates
  always @(posedge `LATE_SCOPE.clk) begin
    if (!$isunknown({normal_n, late_n}) && normal_n !== late_n)
      late_edges++;
    if (!$isunknown(second_expected) &&
        (`LATE_SCOPE.first_n !== late_n || `LATE_SCOPE.data_out !== second_expected))
      mismatches++;
  end

`endif

`ifdef LATE_SYNC
  final
    $display("late-sync: %s, %0d edges late, %0d mismatches", `LATE_TEXT(`LATE_SYNC), late_edges,
             mismatches);
`endif

endmodule
