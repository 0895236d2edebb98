// ==============================================================================
// table_engine.sv : table reads and writes in free macro cycles
// ==============================================================================

module table_engine #(
  parameter int NUM_PROCESSORS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Command from the register block
  input  logic                         cmd_start,
  input  logic [3:0]                   cmd_target,
  input  logic [7:0]                   cmd_index,
  input  logic                         cmd_write,
  input  logic [127:0]                 cmd_wdata,
  output logic                         cmd_done,
  output logic [127:0]                 cmd_rdata,

  // Load stop to the distributor
  output logic                         table_hold,

  // Table ports: match 0-3, action 4-7, instruction memory 8 and up
  output logic [NUM_PROCESSORS+7:0]    table_ce,
  output logic                         table_we,
  output logic [7:0]                   table_addr,
  output logic [127:0]                 table_wdata,

  // Lookup use of the macros in this cycle
  input  logic                         match_lookup_ce,
  input  logic                         action_lookup_ce,
  input  logic [NUM_PROCESSORS-1:0]    imem_lookup_ce,

  // Read data
  input  logic [4*128-1:0]             match_rdata,
  input  logic [4*64-1:0]              action_rdata,
  input  logic [NUM_PROCESSORS*64-1:0] imem_rdata
);

  localparam int NUM_MACROS = 8 + NUM_PROCESSORS;

  logic [NUM_MACROS-1:0] lookup_busy;
  logic [NUM_MACROS-1:0] target_select;
  logic [NUM_MACROS-1:0] ce_next;
  logic                  access;
  logic                  landed;
  logic [3:0]            target;
  logic [127:0]          entry;
  logic [127:0]          read_data;

  // Macro use by lookups, in target order
  assign lookup_busy = {imem_lookup_ce, {4{action_lookup_ce}}, {4{match_lookup_ce}}};

  // Target decode
  always_comb begin
    target_select = '0;
    for (int m = 0; m < NUM_MACROS; m++) begin
      target_select[m] = (cmd_target == 4'(m));
    end
  end

  // The wrapper gives a lookup priority, so the access lands at the first
  // edge at which the target has no lookup. Chip enable drops at that edge.
  assign access  = |(table_ce & ~lookup_busy);
  assign ce_next = cmd_start ? target_select : (table_ce & lookup_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce   <= '0;
      table_hold <= 1'b0;
      landed     <= 1'b0;
      cmd_done   <= 1'b0;
    end else begin
      table_ce   <= ce_next;
      table_hold <= |ce_next[7:0];
      landed     <= access;
      cmd_done   <= landed;
    end
  end

  // Command fields
  always_ff @(posedge clk) begin
    if (cmd_start) begin
      target     <= cmd_target;
      table_addr <= cmd_index;
      table_we   <= cmd_write;
    end
  end

  // Read data of the target, missing bits as 0
  always_comb begin
    read_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (target == 4'(b)) begin
        read_data = match_rdata[b*128 +: 128];
      end
      if (target == 4'(b + 4)) begin
        read_data = {64'd0, action_rdata[b*64 +: 64]};
      end
    end
    for (int p = 0; p < NUM_PROCESSORS; p++) begin
      if (target == 4'(p + 8)) begin
        read_data = {64'd0, imem_rdata[p*64 +: 64]};
      end
    end
  end

  // One register holds the write data while the command waits and then the
  // read data, because a read has no use for write data and the macros
  // ignore table_wdata once chip enable has dropped.
  // The entry changes only for a command, yet drew 0.19 mW over steady
  // traffic when clocked every cycle, so it is clocked through a gate
  logic entry_load;
  logic entry_clk;

  assign entry_load = cmd_start | (landed & ~table_we);

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (cmd_start) begin
      entry <= cmd_wdata;
    end else if (landed && !table_we) begin
      entry <= read_data;
    end
  end

  assign table_wdata = entry;
  assign cmd_rdata   = entry;

endmodule
