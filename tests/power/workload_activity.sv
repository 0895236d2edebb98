// ==============================================================================
// workload_activity.sv : activity dump over the workload's steady state
// ==============================================================================

// Runs beside mau_cluster_tb as a second top. The first headers at the output
// are skipped, the cluster's cells are dumped over the next headers, and the
// run ends there, so the dump holds no reset, BIST or drain. The activity line
// states the clk period measured over the window, from the falling edges of
// mau_cluster_tb.clk, which the drop check holds to the constraints' period.
//
// The bench sets no time unit and takes the last one set before it. This file
// is listed just before the bench's, so that the bench runs in fs steps. In
// the cell models' 10 ps a half period of 0.4165 ns would be 0.42 ns, and in
// 1 ps 0.417 ns.
`timescale 1ns/1fs

module workload_activity;

  string   vcd_file       = "workload.vcd";
  int      skip_headers   = 100;
  int      window_headers = 1000;

  int      headers        = 0;
  longint  cycle          = 0;
  longint  first_cycle;
  realtime first_time;

  initial begin
    void'($value$plusargs("activity_vcd=%s", vcd_file));
    void'($value$plusargs("activity_skip=%d", skip_headers));
    void'($value$plusargs("activity_headers=%d", window_headers));
  end

  // Outputs are read at the falling edge, as the bench reads them
  always @(negedge mau_cluster_tb.clk) begin
    cycle++;
    if (mau_cluster_tb.hdr_out_valid === 1'b1 && mau_cluster_tb.hdr_out_ready === 1'b1 &&
        mau_cluster_tb.hdr_out_last === 1'b1) begin
      headers++;

      // Depth 2 takes the pins of every cell of a flat netlist, which the
      // power analysis matches by name. Nets alone would not be matched.
      if (headers == skip_headers) begin
        first_cycle = cycle;
        first_time  = $realtime;
        $dumpfile(vcd_file);
        $dumpvars(2, mau_cluster_tb.dut);
      end

      if (headers == skip_headers + window_headers) begin
        $dumpflush;
        $display("activity: %0d headers in %0d clk cycles, clk period %0.4f ns, %0.3f to %0.3f ns, in %s",
                 window_headers, cycle - first_cycle, ($realtime - first_time) / (cycle - first_cycle),
                 first_time, $realtime, vcd_file);
        $finish;
      end
    end
  end

endmodule
