// ==============================================================================
// steady_window.sv : steady-traffic check of the power window
// ==============================================================================

// Beside mau_cluster_tb, as a second top on a netlist in the functional drop
// check, or bound into it on the RTL in the power window check
// (window_binds.sv). The window must hold steady traffic alone: a header out
// every two clk cycles, and every match and action bank read in every cycle.
// Each is counted at the falling edge, as the bench reads the outputs.
`timescale 1ns/1ps

module steady_window;

  localparam int BANKS = 4;

  real     from_ns = -1.0;
  real     to_ns   = -1.0;

  longint  cycles        = 0;
  longint  headers       = 0;
  longint  since_header  = 0;
  longint  longest_gap   = 0;
  longint  match_reads  [BANKS];
  longint  action_reads [BANKS];
  logic    match_read   [BANKS];
  logic    action_read  [BANKS];
  realtime first_edge;
  realtime last_edge;
  realtime first_header_in = -1.0;
  bit      reported      = 1'b0;

  initial begin
    foreach (match_reads[bank]) begin
      match_reads[bank]  = 0;
      action_reads[bank] = 0;
    end
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns))
      $display("window: ERROR no +window_from_ns and +window_to_ns given");
  end

  // Bank reads, by the macros' names in the RTL (STEADY_WINDOW_RTL, the power
  // window check) or in the netlist (the functional drop check)
`ifdef STEADY_WINDOW_RTL
  assign match_read[0]  = mau_cluster_tb.dut.g_bank_pair[0].u_bank_pair.u_match.u_ram.ce_in & ~mau_cluster_tb.dut.g_bank_pair[0].u_bank_pair.u_match.u_ram.we_in;
  assign match_read[1]  = mau_cluster_tb.dut.g_bank_pair[1].u_bank_pair.u_match.u_ram.ce_in & ~mau_cluster_tb.dut.g_bank_pair[1].u_bank_pair.u_match.u_ram.we_in;
  assign match_read[2]  = mau_cluster_tb.dut.g_bank_pair[2].u_bank_pair.u_match.u_ram.ce_in & ~mau_cluster_tb.dut.g_bank_pair[2].u_bank_pair.u_match.u_ram.we_in;
  assign match_read[3]  = mau_cluster_tb.dut.g_bank_pair[3].u_bank_pair.u_match.u_ram.ce_in & ~mau_cluster_tb.dut.g_bank_pair[3].u_bank_pair.u_match.u_ram.we_in;
  assign action_read[0] = mau_cluster_tb.dut.g_bank_pair[0].u_bank_pair.u_action.u_ram.ce_in & ~mau_cluster_tb.dut.g_bank_pair[0].u_bank_pair.u_action.u_ram.we_in;
  assign action_read[1] = mau_cluster_tb.dut.g_bank_pair[1].u_bank_pair.u_action.u_ram.ce_in & ~mau_cluster_tb.dut.g_bank_pair[1].u_bank_pair.u_action.u_ram.we_in;
  assign action_read[2] = mau_cluster_tb.dut.g_bank_pair[2].u_bank_pair.u_action.u_ram.ce_in & ~mau_cluster_tb.dut.g_bank_pair[2].u_bank_pair.u_action.u_ram.we_in;
  assign action_read[3] = mau_cluster_tb.dut.g_bank_pair[3].u_bank_pair.u_action.u_ram.ce_in & ~mau_cluster_tb.dut.g_bank_pair[3].u_bank_pair.u_action.u_ram.we_in;
`else
  assign match_read[0]  = mau_cluster_tb.dut.\g_bank_pair[0].u_bank_pair.u_match.u_ram .ce_in & ~mau_cluster_tb.dut.\g_bank_pair[0].u_bank_pair.u_match.u_ram .we_in;
  assign match_read[1]  = mau_cluster_tb.dut.\g_bank_pair[1].u_bank_pair.u_match.u_ram .ce_in & ~mau_cluster_tb.dut.\g_bank_pair[1].u_bank_pair.u_match.u_ram .we_in;
  assign match_read[2]  = mau_cluster_tb.dut.\g_bank_pair[2].u_bank_pair.u_match.u_ram .ce_in & ~mau_cluster_tb.dut.\g_bank_pair[2].u_bank_pair.u_match.u_ram .we_in;
  assign match_read[3]  = mau_cluster_tb.dut.\g_bank_pair[3].u_bank_pair.u_match.u_ram .ce_in & ~mau_cluster_tb.dut.\g_bank_pair[3].u_bank_pair.u_match.u_ram .we_in;
  assign action_read[0] = mau_cluster_tb.dut.\g_bank_pair[0].u_bank_pair.u_action.u_ram .ce_in & ~mau_cluster_tb.dut.\g_bank_pair[0].u_bank_pair.u_action.u_ram .we_in;
  assign action_read[1] = mau_cluster_tb.dut.\g_bank_pair[1].u_bank_pair.u_action.u_ram .ce_in & ~mau_cluster_tb.dut.\g_bank_pair[1].u_bank_pair.u_action.u_ram .we_in;
  assign action_read[2] = mau_cluster_tb.dut.\g_bank_pair[2].u_bank_pair.u_action.u_ram .ce_in & ~mau_cluster_tb.dut.\g_bank_pair[2].u_bank_pair.u_action.u_ram .we_in;
  assign action_read[3] = mau_cluster_tb.dut.\g_bank_pair[3].u_bank_pair.u_action.u_ram .ce_in & ~mau_cluster_tb.dut.\g_bank_pair[3].u_bank_pair.u_action.u_ram .we_in;
`endif

  // First header in, which marks the workload's course. The bench drives
  // its inputs at the falling edge, so they are read at the rising one.
  always @(posedge mau_cluster_tb.clk)
    if (first_header_in < 0.0 && mau_cluster_tb.hdr_in_valid === 1'b1 && mau_cluster_tb.hdr_in_ready === 1'b1)
      first_header_in = $realtime;

  // Window cycles
  always @(negedge mau_cluster_tb.clk) begin
    if (from_ns >= 0.0 && $realtime >= from_ns && $realtime < to_ns) begin
      if (cycles == 0)
        first_edge = $realtime;
      last_edge = $realtime;
      cycles++;
      since_header++;

      if (mau_cluster_tb.hdr_out_valid === 1'b1 && mau_cluster_tb.hdr_out_ready === 1'b1 &&
          mau_cluster_tb.hdr_out_last === 1'b1) begin
        headers++;
        since_header = 0;
      end
      if (since_header > longest_gap)
        longest_gap = since_header;

      for (int bank = 0; bank < BANKS; bank++) begin
        if (match_read[bank] === 1'b1)
          match_reads[bank]++;
        if (action_read[bank] === 1'b1)
          action_reads[bank]++;
      end
    end

    if (from_ns >= 0.0 && $realtime >= to_ns && !reported)
      report();
  end

  final
    if (!reported)
      report();

  // Verdict
  task automatic report();
    string match_list;
    string action_list;
    bit    steady;

    reported = 1'b1;
    steady   = cycles > 0 && longest_gap < 2 && $realtime >= to_ns;
    foreach (match_reads[bank]) begin
      match_list  = {match_list,  $sformatf(" %0d", match_reads[bank])};
      action_list = {action_list, $sformatf(" %0d", action_reads[bank])};
      steady &= match_reads[bank] == cycles && action_reads[bank] == cycles;
    end

    $display("window: course with the first header in at %0.3f ns", first_header_in);
    $display("window: %0.3f to %0.3f ns, %0d clk cycles from %0.3f to %0.3f ns", from_ns, to_ns, cycles,
             first_edge, last_edge);
    $display("window: %0d headers out, longest run without one %0d cycles", headers, longest_gap);
    $display("window: match bank reads%s, action bank reads%s", match_list, action_list);
    if (steady)
      $display("window: steady traffic throughout");
    else
      $display("window: NOT steady traffic");
  endtask

endmodule
