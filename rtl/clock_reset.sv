// ==============================================================================
// clock_reset.sv : scan clock groups, fabric clock select, resets
// ==============================================================================

module clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       ahb_hresetn,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_group,
  output logic       hclk_fabric,
  output logic [3:0] scan_en_group,
  output logic       scan_phase,
  output logic       core_rst_n,
  output logic       header_rst_n,
  output logic       fabric_rst_n_core,
  output logic       core_rst_n_fabric
);

  logic       reset_n_synced;
  logic [1:0] phase;
  logic [3:0] group_enable;
  logic       fabric_reset_n_synced;
  logic       core_reset_n_synced;
  logic       scan_en_0;
  logic       scan_en_1;
  logic       scan_en_2;
  logic       scan_en_3;

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  // Both edges of rst_n pass a two-flop synchronizer, so the core logic sees
  // its reset assert and release at a clk edge, two or three edges after the
  // port changes, and every register takes it at the same edge. Only the
  // gates of the two header handshakes take rst_n itself, so that both fall
  // within a cycle of the port.
  sync_2ff #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_n_synced)
  );

  // ----------------------------------------------------------------------------
  // Phase counter and group clock gates
  // ----------------------------------------------------------------------------

  // The counter runs on the ungated clock and is on no chain, so the group
  // clocks keep their order in every mode. Only the functional core reset
  // clears it: in test mode it keeps counting through a core reset, so that
  // every group gets the edges that take its reset and the groups keep their
  // sequence against the tester's cycle.
  always_ff @(posedge clk) begin
    if (!reset_n_synced && !test_mode) begin
      phase <= 2'd0;
    end
    else begin
      phase <= phase + 2'd1;
    end
  end

  assign group_enable[0] = ~test_mode | (phase == 2'd0);
  assign group_enable[1] = ~test_mode | (phase == 2'd1);
  assign group_enable[2] = ~test_mode | (phase == 2'd2);
  assign group_enable[3] = ~test_mode | (phase == 2'd3);

  // The test enables are tied low: scan_en must never open a group gate, or
  // every group would shift on every edge of clk.
  clock_gate u_group_gate_0 (
    .clk         (clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[0])
  );

  clock_gate u_group_gate_1 (
    .clk         (clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[1])
  );

  clock_gate u_group_gate_2 (
    .clk         (clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[2])
  );

  clock_gate u_group_gate_3 (
    .clk         (clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[3])
  );

  // ----------------------------------------------------------------------------
  // Fabric clock
  // ----------------------------------------------------------------------------

  clock_mux u_fabric_clock_mux (
    .clk_0   (hclk),
    .clk_1   (clk_group[2]),
    .select  (test_mode),
    .clk_out (hclk_fabric)
  );

  // ----------------------------------------------------------------------------
  // Scan enable copies and scan phase
  // ----------------------------------------------------------------------------

  // Each copy changes just after its own group's edge, so every group sees
  // the same number of shift edges. A reset would force shifting off, so the
  // copies have none and follow scan_en within four edges.
  always_ff @(posedge clk_group[0]) begin
    scan_en_0 <= scan_en;
  end

  always_ff @(posedge clk_group[1]) begin
    scan_en_1 <= scan_en_0;
  end

  always_ff @(posedge clk_group[2]) begin
    scan_en_2 <= scan_en_1;
  end

  always_ff @(posedge clk_group[3]) begin
    scan_en_3 <= scan_en_2;
  end

  // The copies hold any value at power-up and follow scan_en only after some
  // group edges. Gating them with test_mode keeps every scan flop and context
  // clock gate off its scan input in functional mode from the first edge.
  assign scan_en_group = {scan_en_3, scan_en_2, scan_en_1, scan_en_0} & {4{test_mode}};

  // scan_phase toggles at every group 0 edge in test mode, through a core
  // reset too, and is held low outside it, so it needs no reset of its own.
  always_ff @(posedge clk_group[0]) begin
    scan_phase <= test_mode & ~scan_phase;
  end

  // ----------------------------------------------------------------------------
  // Resets and their copies in the other domain
  // ----------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clk      (clk),
    .data_in  (ahb_hresetn),
    .data_out (fabric_reset_n_synced)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (hclk_fabric),
    .data_in  (reset_n_synced),
    .data_out (core_reset_n_synced)
  );

  // Test mode takes every reset straight from its port, so the tester
  // controls them without synchronizer latency. The tester holds them steady
  // around the scan clock edges, and each acts as a synchronous reset at the
  // next edge of every group.
  //
  // The core reset's select is an instantiated AND-OR pair, like the fabric
  // clock's, since the header port gates read both rst_n and core_rst_n:
  // synthesis otherwise may share one gate between them whose redundant
  // term keeps rst_n on the core reset net while test_mode holds it off,
  // and every core register then takes rst_n in functional mode as far as
  // timing and the crossing check can tell. test_mode changes only with the
  // mode, so the select needs no glitch protection.
  clock_mux u_core_reset_mux (
    .clk_0   (reset_n_synced),
    .clk_1   (rst_n),
    .select  (test_mode),
    .clk_out (core_rst_n)
  );

  // The header ports' gate: rst_n itself and, outside test mode, the
  // synchronized reset. It reads the synchronizer and not core_rst_n, so
  // that the ports' path from rst_n in test mode passes this gate alone and
  // not the buffer tree of the core reset.
  assign header_rst_n      = rst_n & (test_mode | reset_n_synced);
  assign fabric_rst_n_core = test_mode ? ahb_hresetn : fabric_reset_n_synced;
  assign core_rst_n_fabric = test_mode ? rst_n : core_reset_n_synced;

endmodule
