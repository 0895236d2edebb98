// ==============================================================================
// register_block.sv : core control, status and table command registers
// ==============================================================================

module register_block #(
  parameter int NUM_PROCESSORS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Register access from the crossing
  input  logic                           core_req,
  input  logic                           core_write,
  // Only mapped word addresses arrive
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                    core_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                    core_wdata,
  output logic                           core_ack,
  output logic                           core_error,
  output logic [31:0]                    core_rdata,

  // Control and status
  output logic                           run,
  output logic                           irq,
  input  logic [2:0]                     conflict_lost,
  input  logic                           drop_event,
  input  logic                           distributor_idle,
  input  logic [NUM_PROCESSORS-1:0]      processor_idle,
  input  logic                           collector_idle,

  // Schedule table
  output logic                           schedule_write_en,
  output logic [3:0]                     schedule_write_row,
  output logic [31:0]                    schedule_write_data,
  input  logic [2*NUM_PROCESSORS*32-1:0] schedule_rows,

  // Table engine
  output logic                           cmd_start,
  output logic [3:0]                     cmd_target,
  output logic [7:0]                     cmd_index,
  output logic                           cmd_write,
  output logic [127:0]                   cmd_wdata,
  input  logic                           cmd_done,
  input  logic [127:0]                   cmd_rdata,

  // Memory BIST
  output logic                           bist_start,
  input  logic                           bist_busy,
  input  logic                           bist_done,
  input  logic                           bist_pass,
  input  logic [NUM_PROCESSORS+7:0]      bist_fail
);

  localparam int SCHEDULE_ROWS   = 2 * NUM_PROCESSORS;
  localparam int LAST_LOOKUP_ROW = 4 * NUM_PROCESSORS - 12;
  localparam int NUM_TARGETS     = 8 + NUM_PROCESSORS;

  logic [5:0]   word;
  logic         select_ctrl;
  logic         select_status;
  logic         select_conflict_count;
  logic         select_drop_count;
  logic         select_schedule;
  logic [3:0]   select_table_data;
  logic         select_table_cmd;
  logic         select_bist_ctrl;
  logic         select_bist_status;
  logic         write_access;
  logic         schedule_refused;
  logic         table_refused;
  logic         bist_request;
  logic         bist_refused;
  logic         table_accept;
  logic         table_pending;
  logic         table_read_done;
  logic         irq_en;
  logic         bist_irq_en;
  logic         conflict;
  logic         bist_done_seen;
  logic         bist_end;
  logic         idle;
  logic [31:0]  conflict_count;
  logic [32:0]  conflict_sum;
  logic [31:0]  drop_count;
  logic [32:0]  drop_sum;
  logic [31:0]  table_data [4];
  logic [31:0]  schedule_row;
  logic [31:0]  read_value;

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------

  assign word = core_addr[7:2];

  assign select_ctrl           = (word == 6'h04);
  assign select_status         = (word == 6'h05);
  assign select_conflict_count = (word == 6'h06);
  assign select_drop_count     = (word == 6'h07);
  assign select_schedule       = (word[5:4] == 2'b01);
  assign select_table_cmd      = (word == 6'h24);
  assign select_bist_ctrl      = (word == 6'h28);
  assign select_bist_status    = (word == 6'h29);

  for (genvar i = 0; i < 4; i++) begin : g_select_table_data
    assign select_table_data[i] = (word == 6'(32 + i));
  end

  assign write_access = core_req & core_write;

  // ----------------------------------------------------------------------------
  // Refused writes
  // ----------------------------------------------------------------------------

  // Schedule: only with RUN clear, and LOOKUP only in the early rows
  assign schedule_refused = run | (core_wdata[31] & (32'(word[3:0]) > LAST_LOOKUP_ROW));

  // Table command: known target, imem index below 128, BIST idle
  assign table_refused = (32'(core_wdata[11:8]) >= NUM_TARGETS) |
                         (core_wdata[11] & core_wdata[7]) |
                         bist_busy;

  // BIST start: RUN clear, cluster idle, BIST idle
  assign bist_request = core_wdata[0];
  assign bist_refused = run | ~idle | bist_busy;

  always_comb begin
    core_error = 1'b0;
    if (write_access) begin
      if (select_schedule) begin
        core_error = schedule_refused;
      end
      if (select_table_cmd) begin
        core_error = table_refused;
      end
      if (select_bist_ctrl) begin
        core_error = bist_request & bist_refused;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Acknowledge
  // ----------------------------------------------------------------------------

  // A table command answers when the engine is done, every other access in
  // its own cycle.
  assign table_accept = write_access & select_table_cmd & ~table_refused;
  assign core_ack     = (core_req & ~table_accept) | (table_pending & cmd_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      cmd_start     <= 1'b0;
      bist_start    <= 1'b0;
    end
    else begin
      if (table_accept) begin
        table_pending <= 1'b1;
      end
      else if (cmd_done) begin
        table_pending <= 1'b0;
      end
      cmd_start  <= table_accept;
      bist_start <= write_access & select_bist_ctrl & bist_request & ~bist_refused;
    end
  end

  // The crossing holds the TBL_CMD word until the next request, which comes
  // only after the acknowledge.
  assign cmd_target = core_wdata[11:8];
  assign cmd_index  = core_wdata[7:0];
  assign cmd_write  = core_wdata[16];
  assign cmd_wdata  = {table_data[3], table_data[2], table_data[1], table_data[0]};

  // ----------------------------------------------------------------------------
  // CTRL
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run         <= 1'b0;
      irq_en      <= 1'b0;
      bist_irq_en <= 1'b0;
    end
    else if (write_access & select_ctrl) begin
      run         <= core_wdata[0];
      irq_en      <= core_wdata[1];
      bist_irq_en <= core_wdata[2];
    end
  end

  // ----------------------------------------------------------------------------
  // STATUS
  // ----------------------------------------------------------------------------

  // A conflict in the cycle of a write of 1 leaves the bit set, so no
  // conflict goes unflagged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict <= 1'b0;
    end
    else if (conflict_lost != 3'd0) begin
      conflict <= 1'b1;
    end
    else if (write_access & select_status & core_wdata[0]) begin
      conflict <= 1'b0;
    end
  end

  // BIST_END sets in the cycle after BIST_STATUS.DONE rises, which is the
  // end of every run. As for CONFLICT, the end of a run in the cycle of a
  // write of 1 leaves the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done_seen <= 1'b0;
      bist_end       <= 1'b0;
    end
    else begin
      bist_done_seen <= bist_done;
      if (bist_done & ~bist_done_seen) begin
        bist_end <= 1'b1;
      end
      else if (write_access & select_status & core_wdata[3]) begin
        bist_end <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      irq  <= 1'b0;
    end
    else begin
      idle <= distributor_idle & (&processor_idle) & collector_idle;
      irq  <= (conflict & irq_en) | (bist_end & bist_irq_en);
    end
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------

  // Saturating at all ones, a write in the cycle of an event wins
  assign conflict_sum = {1'b0, conflict_count} + {30'd0, conflict_lost};
  assign drop_sum     = {1'b0, drop_count} + 33'd1;

  // Counter and data gates
  // The counters, TBL_DATA and the read data change only on an event or a
  // command, yet drew 0.33 mW over steady traffic when clocked every cycle,
  // so each group is clocked through a gate. Each gate with a reset behind it
  // also opens in reset, from a local copy of the reset, or the synchronous
  // reset would never reach the group.
  logic reset_open;
  logic conflict_clk;
  logic drop_clk;
  logic table_data_clk;
  logic read_clk;

  always_ff @(posedge clk) begin
    reset_open <= ~rst_n;
  end

  clock_gate u_conflict_gate (
    .clk         (clk),
    .enable      ((write_access & select_conflict_count) | (|conflict_lost) | reset_open),
    .test_enable (scan_en),
    .gated_clk   (conflict_clk)
  );

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      ((write_access & select_drop_count) | drop_event | reset_open),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge conflict_clk) begin
    if (!rst_n) begin
      conflict_count <= 32'd0;
    end
    else if (write_access & select_conflict_count) begin
      conflict_count <= 32'd0;
    end
    else if (conflict_lost != 3'd0) begin
      conflict_count <= conflict_sum[31:0] | {32{conflict_sum[32]}};
    end
  end

  always_ff @(posedge drop_clk) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
    end
    else if (write_access & select_drop_count) begin
      drop_count <= 32'd0;
    end
    else if (drop_event) begin
      drop_count <= drop_sum[31:0] | {32{drop_sum[32]}};
    end
  end

  // ----------------------------------------------------------------------------
  // Schedule table write port
  // ----------------------------------------------------------------------------

  assign schedule_write_en   = write_access & select_schedule & ~schedule_refused;
  assign schedule_write_row  = word[3:0];
  assign schedule_write_data = core_wdata;

  // ----------------------------------------------------------------------------
  // TBL_DATA
  // ----------------------------------------------------------------------------

  assign table_read_done = table_pending & cmd_done & ~cmd_write;

  clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (table_read_done | (write_access & (|select_table_data)) | reset_open),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_table_data
    always_ff @(posedge table_data_clk) begin
      if (!rst_n) begin
        table_data[i] <= 32'd0;
      end
      else if (table_read_done) begin
        table_data[i] <= cmd_rdata[32*i +: 32];
      end
      else if (write_access & select_table_data[i]) begin
        table_data[i] <= core_wdata;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  always_comb begin
    schedule_row = 32'd0;
    for (int r = 0; r < SCHEDULE_ROWS; r++) begin
      if (word[3:0] == 4'(r)) begin
        schedule_row = schedule_rows[32*r +: 32];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (select_ctrl) begin
      read_value = {29'd0, bist_irq_en, irq_en, run};
    end
    if (select_status) begin
      read_value = {28'd0, bist_end, bist_busy, idle, conflict};
    end
    if (select_conflict_count) begin
      read_value = conflict_count;
    end
    if (select_drop_count) begin
      read_value = drop_count;
    end
    if (select_schedule) begin
      read_value = schedule_row;
    end
    for (int i = 0; i < 4; i++) begin
      if (select_table_data[i]) begin
        read_value = table_data[i];
      end
    end
    if (select_bist_status) begin
      read_value = 32'(bist_fail) << 16;
      read_value[1:0] = {bist_pass, bist_done};
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (core_req),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (core_req) begin
      core_rdata <= read_value;
    end
  end

endmodule
