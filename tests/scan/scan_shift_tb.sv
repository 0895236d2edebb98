// ==============================================================================
// scan_shift_tb.sv : staggered scan shift through a netlist
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS  = 16;
  localparam int  GROUPS  = 4;
  localparam real PERIOD  = 1.0;
  localparam int  CHECKED = 64;

  // Chain lengths, inversions and the scan enable pin of each chain's first
  // flop, written for the netlist under test
  `include "chains.svh"

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         hclk          = 1'b0;
  logic         rst_n         = 1'b0;
  logic         ahb_hresetn   = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b1;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;
  wire          scan_phase;
  wire          hdr_in_ready;
  wire          hdr_out_valid;
  wire          hdr_out_last;
  wire  [127:0] hdr_out_data;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          ahb_irq;

  always #(PERIOD / 2) clk = ~clk;
  always #(2 * PERIOD) hclk = ~hclk;

  mau_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hdr_in_valid  (1'b0),
    .hdr_in_ready  (hdr_in_ready),
    .hdr_in_last   (1'b0),
    .hdr_in_data   (128'd0),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_ready (1'b0),
    .hdr_out_last  (hdr_out_last),
    .hdr_out_data  (hdr_out_data),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

  // Group clocks at the gate outputs of this netlist
  wire [GROUPS-1:0] group_clock;
  assign group_clock[0] = dut.\u_clock_reset.u_group_gate_0.u_icg .GCLK;
  assign group_clock[1] = dut.\u_clock_reset.u_group_gate_1.u_icg .GCLK;
  assign group_clock[2] = dut.\u_clock_reset.u_group_gate_2.u_icg .GCLK;
  assign group_clock[3] = dut.\u_clock_reset.u_group_gate_3.u_icg .GCLK;

  // ----------------------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ----------------------------------------------------------------------------
  // Group clocks
  // ----------------------------------------------------------------------------

  // While monitoring, each group must rise every fourth clk cycle, k ns after
  // group 0's last edge. The scan enable seen by each group is sampled half a
  // cycle ahead of its edge, because the copies change in the edge's own time
  // step.
  bit               monitoring = 0;
  real              last_edge [GROUPS];
  bit               seen [GROUPS];
  int               edges [GROUPS];
  int               shift_edges [GROUPS];
  int               shift_before [GROUPS];
  int               capture_edges [GROUPS];
  real              capture_time [GROUPS];
  real              period_min [GROUPS];
  real              period_max [GROUPS];
  real              offset_min [GROUPS];
  real              offset_max [GROUPS];
  real              first_after_fall [GROUPS];
  real              first_after_rise [GROUPS];
  real              enable_fall [GROUPS];
  real              enable_rise [GROUPS];
  real              port_fall = -1;
  real              port_rise = -1;
  logic [CHAINS-1:0] enable_ahead;

  always @(negedge clk)
    enable_ahead = chain_scan_enable;

  // scan_phase must change after group 0's edges and after no other
  logic phase_seen;

  always @(negedge clk) begin
    bit after_group_0;
    after_group_0 = $realtime - PERIOD / 2 - last_edge[0] < 0.001 &&
                    $realtime - PERIOD / 2 - last_edge[0] > -0.001;
    if (monitoring) begin
      if ($isunknown(scan_phase))
        fail("scan_phase unknown");
      else if ((scan_phase !== phase_seen) != after_group_0)
        fail($sformatf("scan_phase %s after the clk edge of %0.3f ns", after_group_0 ? "held" : "changed",
                       $realtime - PERIOD / 2));
    end
    phase_seen = scan_phase;
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_monitor
    always @(posedge group_clock[k]) begin
      logic [3:0] enables;
      if (monitoring) begin
        if (seen[k] && ($realtime - last_edge[k] - 4 * PERIOD > 0.001 ||
                        $realtime - last_edge[k] - 4 * PERIOD < -0.001))
          fail($sformatf("group %0d edge %0.3f ns after its last", k, $realtime - last_edge[k]));
        if (k > 0 && ($realtime - last_edge[0] - k * PERIOD > 0.001 ||
                      $realtime - last_edge[0] - k * PERIOD < -0.001))
          fail($sformatf("group %0d edge %0.3f ns after group 0's", k, $realtime - last_edge[0]));
        if (seen[k]) begin
          period_min[k] = edges[k] == 1 || $realtime - last_edge[k] < period_min[k] ? $realtime - last_edge[k] : period_min[k];
          period_max[k] = edges[k] == 1 || $realtime - last_edge[k] > period_max[k] ? $realtime - last_edge[k] : period_max[k];
        end
        if (k > 0) begin
          offset_min[k] = edges[k] == 0 || $realtime - last_edge[0] < offset_min[k] ? $realtime - last_edge[0] : offset_min[k];
          offset_max[k] = edges[k] == 0 || $realtime - last_edge[0] > offset_max[k] ? $realtime - last_edge[0] : offset_max[k];
        end
        if (port_fall >= 0 && first_after_fall[k] < 0)
          first_after_fall[k] = $realtime;
        if (port_rise >= 0 && first_after_rise[k] < 0)
          first_after_rise[k] = $realtime;
        enables = enable_ahead[4 * k +: 4];
        edges[k]++;
        if (enables === 4'b1111)
          shift_edges[k]++;
        else if (enables === 4'b0000) begin
          if (capture_edges[k] == 0) begin
            shift_before[k] = shift_edges[k];
            capture_time[k] = $realtime;
          end
          capture_edges[k]++;
        end
        else
          fail($sformatf("group %0d chains see scan enables %b", k, enables));
        seen[k] = 1;
      end
      last_edge[k] = $realtime;
    end

    // Times at which the group's chains see scan_en fall and rise again
    always @(chain_scan_enable[4 * k +: 4]) begin
      if (monitoring && port_fall >= 0 && enable_fall[k] < 0 && chain_scan_enable[4 * k +: 4] === 4'b0000)
        enable_fall[k] = $realtime;
      if (monitoring && port_rise >= 0 && enable_rise[k] < 0 && chain_scan_enable[4 * k +: 4] === 4'b1111)
        enable_rise[k] = $realtime;
    end
  end

  always @(scan_en) begin
    if (monitoring && scan_en === 1'b0 && port_fall < 0)
      port_fall = $realtime;
    if (monitoring && scan_en === 1'b1 && port_fall >= 0 && port_rise < 0)
      port_rise = $realtime;
  end

  // Group k must take a scan_en change one group edge after group k - 1, and
  // group 0 at its first edge after the port changed. The copies change in the
  // time step of their edge, or 10 ps later with delayed register outputs.
  function automatic bit taken_at(real change, real group_edge);
    return change >= group_edge - 0.001 && change < group_edge + 0.1;
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  int longest;
  int windows;
  int capture_window;
  int compared [CHAINS];
  int wrong [CHAINS];
  int ones [CHAINS];
  bit pattern [CHAINS][];

  function automatic bit valid_output(int chain, int window);
    int first = window - CHAIN_LENGTH[chain] + 1;
    return first >= 0 && !(capture_window >= first && capture_window <= window);
  endfunction

  initial begin
    logic previous;
    logic expected;
    int   found;
    int   shortest;

    longest  = 0;
    shortest = CHAIN_LENGTH[0];
    for (int c = 0; c < CHAINS; c++) begin
      longest  = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
      shortest = CHAIN_LENGTH[c] < shortest ? CHAIN_LENGTH[c] : shortest;
    end
    windows        = 2 * (longest + CHECKED) + 2;
    capture_window = longest + CHECKED + 1;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[windows];
      for (int w = 0; w < windows; w++)
        pattern[c][w] = $urandom_range(1);
    end

    // The core reset clears the phase counter outside test mode only, so
    // the chip is reset in functional mode before test mode is entered
    repeat (20) @(negedge clk);
    test_mode = 1'b1;
    repeat (8) @(negedge clk);
    rst_n       = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (12) @(negedge clk);

    // Group 0's edge is the one after which scan_phase has changed
    found = 0;
    previous = scan_phase;
    for (int i = 0; i < 8 && !found; i++) begin
      @(negedge clk);
      if (scan_phase !== previous && !$isunknown(scan_phase) && !$isunknown(previous))
        found = 1;
      previous = scan_phase;
    end
    if (!found)
      fail("scan_phase does not toggle");
    repeat (3) @(negedge clk);

    // Each window drives scan_in half a cycle ahead of group 0's edge and
    // reads scan_out after group 3's. scan_en changes between the edges of
    // groups 1 and 2, where only the copies keep the groups in step: low
    // for one window from the middle of window w, it gives every group its
    // capture edge in window w + 2.
    for (int k = 0; k < GROUPS; k++) begin
      first_after_fall[k] = -1;
      first_after_rise[k] = -1;
      enable_fall[k]      = -1;
      enable_rise[k]      = -1;
    end
    monitoring = 1;
    for (int w = 0; w <= windows; w++) begin
      if (w > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (valid_output(c, w - 1)) begin
            expected = pattern[c][w - CHAIN_LENGTH[c]] ^ CHAIN_INVERT[c];
            compared[c]++;
            ones[c] += expected;
            if (scan_out[c] !== expected) begin
              wrong[c]++;
              fail($sformatf("scan_out[%0d] %b in window %0d, expected %b", c, scan_out[c], w - 1, expected));
            end
          end
        end
      end
      if (w == windows)
        break;
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][w];
      repeat (2) @(negedge clk);
      scan_en = w != capture_window - 2;
      repeat (2) @(negedge clk);
    end
    monitoring = 0;

    // Every group shifts the same number of times around one capture edge
    $display("scan_en  port low from %0.3f to %0.3f ns", port_fall, port_rise);
    for (int k = 0; k < GROUPS; k++) begin
      $display("group %0d  edges %0d  shift %0d before capture, %0d after  capture %0d at %0.3f ns",
               k, edges[k], shift_before[k], shift_edges[k] - shift_before[k], capture_edges[k], capture_time[k]);
      if (capture_edges[k] != 1)
        fail($sformatf("group %0d had %0d capture edges", k, capture_edges[k]));
      if (shift_before[k] != shift_before[0] || shift_edges[k] != shift_edges[0])
        fail($sformatf("group %0d shifted %0d and %0d times, group 0 %0d and %0d", k, shift_before[k],
                       shift_edges[k] - shift_before[k], shift_before[0], shift_edges[0] - shift_before[0]));
      if (capture_time[k] - capture_time[0] - k * PERIOD > 0.001 || capture_time[k] - capture_time[0] - k * PERIOD < -0.001)
        fail($sformatf("group %0d captured %0.3f ns after group 0", k, capture_time[k] - capture_time[0]));
      if (edges[k] != windows)
        fail($sformatf("group %0d had %0d edges in %0d windows", k, edges[k], windows));

      // Clock period, stagger and the scan enable hand-over
      $display("group %0d  period %0.3f to %0.3f ns  %0.3f to %0.3f ns after group 0  scan_en low at its chains from %0.3f to %0.3f ns",
               k, period_min[k], period_max[k], offset_min[k], offset_max[k], enable_fall[k], enable_rise[k]);
      if (enable_fall[k] < 0 || enable_rise[k] < 0)
        fail($sformatf("group %0d chains never saw scan_en change", k));
      else if (k == 0 && !(taken_at(enable_fall[0], first_after_fall[0]) && taken_at(enable_rise[0], first_after_rise[0])))
        fail($sformatf("group 0 took scan_en at %0.3f and %0.3f ns, its first edges after the port were %0.3f and %0.3f ns",
                       enable_fall[0], enable_rise[0], first_after_fall[0], first_after_rise[0]));
      else if (k > 0 && !(taken_at(enable_fall[k], enable_fall[k - 1] + PERIOD) && taken_at(enable_rise[k], enable_rise[k - 1] + PERIOD)))
        fail($sformatf("group %0d took scan_en %0.3f and %0.3f ns after group %0d", k,
                       enable_fall[k] - enable_fall[k - 1], enable_rise[k] - enable_rise[k - 1], k - 1));
    end

    // Pattern through each chain
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  group %0d  flops %0d  inverts %s  %0d bits in, %0d out compared (%0d ones), %0d wrong",
               c, c / 4, CHAIN_LENGTH[c], CHAIN_INVERT[c] ? "odd" : "even", windows, compared[c], ones[c], wrong[c]);
      if (ones[c] == 0 || ones[c] == compared[c])
        fail($sformatf("scan_out[%0d] compared against one value only", c));
    end
    for (int c = 0; c < CHAINS; c++)
      if (compared[c] < 2 * CHECKED)
        fail($sformatf("scan_out[%0d] compared %0d times", c, compared[c]));

    if (errors == 0)
      $display("scan-shift PASS  %0d chains of %0d to %0d flops, %0d windows, one capture",
               CHAINS, shortest, longest, windows);
    else
      $error("scan-shift FAIL  %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $error("scan-shift FAIL  watchdog");
    $finish;
  end

endmodule
