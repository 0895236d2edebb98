// ==============================================================================
// workload_activity.sv : activity dump over the workload's steady state
// ==============================================================================

// Runs beside mau_cluster_tb as a second top. The cluster's cells are dumped
// over the power window of the sign-off configuration, given in ns, and the
// run ends there, so the dump holds no reset, BIST, loading or drain. The
// activity line states the clk period measured over the window, from the
// falling edges of mau_cluster_tb.clk, which the drop check holds to the
// constraints' period.
//
// The bench sets no time unit and takes the last one set before it. This file
// is listed just before the bench's, so that the bench runs in fs steps. In
// the cell models' 10 ps a half period of 0.4165 ns would be 0.42 ns, and in
// 1 ps 0.417 ns.
`timescale 1ns/1fs

module workload_activity;

  string   vcd_file = "workload.vcd";
  real     from_ns  = -1.0;
  real     to_ns    = -1.0;

  int      headers  = 0;
  longint  cycles   = 0;
  bit      dumping  = 1'b0;
  realtime first_time;

  initial begin
    void'($value$plusargs("activity_vcd=%s", vcd_file));
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns))
      $display("activity: ERROR no +window_from_ns and +window_to_ns given");
  end

  // Outputs are read at the falling edge, as the bench reads them
  always @(negedge mau_cluster_tb.clk) begin
    if (from_ns >= 0.0 && !dumping && $realtime >= from_ns) begin
      dumping    = 1'b1;
      first_time = $realtime;

      // Depth 2 takes the pins of every cell of a flat netlist, which the
      // power analysis matches by name. Nets alone would not be matched.
      $dumpfile(vcd_file);
      $dumpvars(2, mau_cluster_tb.dut);
    end

    if (dumping && $realtime >= to_ns) begin
      $dumpflush;
      $display("activity: %0d headers in %0d clk cycles, clk period %0.4f ns, %0.3f to %0.3f ns, in %s",
               headers, cycles, ($realtime - first_time) / cycles, first_time, $realtime, vcd_file);
      $finish;
    end

    if (dumping) begin
      cycles++;
      if (mau_cluster_tb.hdr_out_valid === 1'b1 && mau_cluster_tb.hdr_out_ready === 1'b1 &&
          mau_cluster_tb.hdr_out_last === 1'b1)
        headers++;
    end
  end

endmodule
