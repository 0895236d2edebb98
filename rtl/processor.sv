// ==============================================================================
// processor.sv : match-action processor with two packet contexts
// ==============================================================================

module processor #(
  parameter int PROC_ID        = 0,
  parameter int NUM_PROCESSORS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Load and capture
  input  logic                            load_valid,
  input  logic [255:0]                    load_header,
  output logic                            out_valid,
  output logic [255:0]                    out_header,
  output logic                            idle,

  // Schedule table
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2*NUM_PROCESSORS*32-1:0]  sched_rows,
  // verilator lint_on UNUSEDSIGNAL

  // Match request and result
  output logic                            req_valid,
  output logic [7:0]                      req_index,
  output logic [7:0]                      req_table_id,
  output logic [63:0]                     req_key,
  input  logic                            res_valid,
  input  logic [2:0]                      res_proc,
  input  logic [6:0]                      res_iptr,
  input  logic [63:0]                     act_data,

  // Instruction memory table access
  output logic                            imem_lookup_ce,
  input  logic                            imem_table_ce,
  input  logic                            imem_table_we,
  input  logic [6:0]                      imem_table_addr,
  input  logic [63:0]                     imem_table_wdata,
  output logic [63:0]                     imem_rdata,

  // Memory BIST
  input  logic                            bist_sel,
  input  logic                            bist_ce,
  input  logic                            bist_we,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_pattern,
  input  logic                            bist_clear,
  input  logic                            bist_compare_en,
  input  logic                            bist_expect,
  output logic                            bist_fail
);

  localparam int STEPS     = 2 * NUM_PROCESSORS;
  localparam int STEP_BITS = $clog2(STEPS);

  localparam logic [STEP_BITS-1:0] LAST_STEP  = STEP_BITS'(STEPS - 1);
  localparam logic [STEP_BITS-1:0] RESET_STEP = STEP_BITS'((STEPS - 2 * PROC_ID) % STEPS);
  localparam logic [2:0]           PROC_CODE  = 3'(PROC_ID);

  // ----------------------------------------------------------------------------
  // Step counter
  // ----------------------------------------------------------------------------

  // Step of the young packet; the old one is 2N steps further on. The slot
  // flag is high in the last step, whose closing edge loads the contexts.
  logic [STEP_BITS-1:0] step;
  logic [STEP_BITS-1:0] step_next;
  logic                 slot;

  assign step_next = slot ? '0 : step + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= RESET_STEP;
      slot <= 1'b0;
    end else begin
      step <= step_next;
      slot <= (step_next == LAST_STEP);
    end
  end

  // ----------------------------------------------------------------------------
  // Packet contexts
  // ----------------------------------------------------------------------------

  // A packet is loaded into the young context and moves to the old one at its
  // second slot edge, so the key crossbar always reads the young context and
  // the collector the old one, with no 256-bit multiplexer between them.
  // Header writes land at edge 11 or later, after the move at edge 2N (at most
  // 10), so only the old context is ever written.
  logic         young_valid;
  logic         old_valid;
  logic [255:0] young_header;
  logic [255:0] old_header;
  logic [255:0] old_header_next;
  logic         young_load;
  logic         old_shift;
  logic         old_enable;
  logic         young_clk;
  logic         old_clk;
  logic [3:0]   alu_write_enable;

  assign young_load = slot & load_valid;
  assign old_shift  = slot & young_valid;
  assign old_enable = old_shift | (|alu_write_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      young_valid <= 1'b0;
      old_valid   <= 1'b0;
    end else if (slot) begin
      young_valid <= load_valid;
      old_valid   <= young_valid;
    end
  end

  // Context clock gates
  clock_gate u_young_gate (
    .clk         (clk),
    .enable      (young_load),
    .test_enable (scan_en),
    .gated_clk   (young_clk)
  );

  clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_enable),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  // Context registers
  always_ff @(posedge young_clk) begin
    young_header <= load_header;
  end

  always_ff @(posedge old_clk) begin
    old_header <= old_header_next;
  end

  // Collector capture
  assign out_valid  = slot & old_valid;
  assign out_header = old_header;

  // Every lookup ends before its packet leaves the old context, so the two
  // valid bits also cover the lookups in flight.
  assign idle = ~young_valid & ~old_valid;

  // ----------------------------------------------------------------------------
  // Lookup issue
  // ----------------------------------------------------------------------------

  // Schedule row, read one step ahead
  logic        row_lookup;
  logic [7:0]  row_table_id;
  logic [15:0] row_select;
  logic        next_lookup;
  logic [7:0]  next_table_id;
  logic [15:0] next_select;

  always_comb begin
    next_lookup   = 1'b0;
    next_table_id = '0;
    next_select   = '0;
    for (int r = 0; r < STEPS; r++) begin
      if (step_next == STEP_BITS'(r)) begin
        next_lookup   = sched_rows[32*r + 31];
        next_table_id = sched_rows[32*r + 16 +: 8];
        next_select   = sched_rows[32*r +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_lookup <= next_lookup;
  end

  // Stage clock gates
  // Each lookup stage holds a lookup in two steps of 2N in steady traffic,
  // yet its data registers loaded every cycle. Over steady traffic they drew
  // 7.04 mW in the five processors, 55% of the block's sequential power, in
  // the sign-off power of the ungated layout. Each stage's data is now
  // clocked only when its valid bit says that it will be used. They hold no
  // reset, so the gates need no reset term.
  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (next_lookup),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_table_id <= next_table_id;
    row_select   <= next_select;
  end

  // Key register, r + 1
  logic        key_valid;
  logic [63:0] key;
  logic [63:0] key_next;
  logic [7:0]  key_table_id;
  logic        key_load;
  logic        key_clk;

  assign key_load = row_lookup & young_valid;

  key_crossbar u_key_crossbar (
    .header      (young_header),
    .word_select (row_select),
    .key         (key_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= key_load;
    end
  end

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key          <= key_next;
    key_table_id <= row_table_id;
  end

  // Request register, r + 2
  logic [7:0] index_next;

  lookup_hash u_lookup_hash (
    .key      (key),
    .table_id (key_table_id),
    .index    (index_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= key_valid;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_index    <= index_next;
    req_table_id <= key_table_id;
    req_key      <= key;
  end

  // ----------------------------------------------------------------------------
  // Match result and instruction fetch
  // ----------------------------------------------------------------------------

  // Result register, r + 5
  logic       match_hit;
  logic [6:0] match_iptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_hit <= 1'b0;
    end else begin
      match_hit <= res_valid & (res_proc == PROC_CODE);
    end
  end

  always_ff @(posedge clk) begin
    match_iptr <= res_iptr;
  end

  // Instruction memory, read at r + 6
  logic bist_imem_ce;

  assign bist_imem_ce   = bist_ce & ~bist_addr[7];
  assign imem_lookup_ce = match_hit;

  sram_instr u_imem (
    .clk          (clk),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_imem_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr[6:0]),
    .bist_pattern (bist_pattern),
    .lookup_ce    (match_hit),
    .lookup_addr  (match_iptr),
    .table_ce     (imem_table_ce),
    .table_we     (imem_table_we),
    .table_addr   (imem_table_addr),
    .table_wdata  (imem_table_wdata),
    .rdata        (imem_rdata)
  );

  // BIST check of the instruction memory
  // The macro has 128 words, so reads of the upper half never took place and
  // their data must not be compared. The flag is one cycle late, like rdata.
  logic bist_upper;

  always_ff @(posedge clk) begin
    bist_upper <= bist_addr[7];
  end

  mbist_compare #(
    .WIDTH (64)
  ) u_imem_compare (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (bist_clear),
    .compare_en (bist_compare_en & ~bist_upper),
    .expected   (bist_expect),
    .rdata      (imem_rdata),
    .fail       (bist_fail)
  );

  // Fetch valid, r + 6
  logic fetch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= match_hit;
    end
  end

  // Instruction and action data, r + 7
  logic        instruction_valid;
  logic [63:0] instruction;
  logic [63:0] action;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instruction_valid <= 1'b0;
    end else begin
      instruction_valid <= fetch_valid;
    end
  end

  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    instruction <= imem_rdata;
    action      <= act_data;
  end

  // ----------------------------------------------------------------------------
  // Action
  // ----------------------------------------------------------------------------

  // Decode, r + 8
  logic [63:0] decode_a_enable;
  logic [63:0] decode_b_enable;
  logic [63:0] decode_action_operand;
  logic [11:0] decode_opcode;
  logic [15:0] decode_destination;
  logic [3:0]  decode_write_enable;
  logic [63:0] a_enable_next;
  logic [63:0] b_enable_next;
  logic [63:0] action_operand_next;
  logic [11:0] opcode_next;
  logic [15:0] destination_next;
  logic [3:0]  write_enable_next;

  instruction_decoder u_instruction_decoder (
    .valid          (instruction_valid),
    .instruction    (instruction),
    .action         (action),
    .a_word_enable  (a_enable_next),
    .b_word_enable  (b_enable_next),
    .action_operand (action_operand_next),
    .opcode         (opcode_next),
    .destination    (destination_next),
    .write_enable   (write_enable_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_write_enable <= '0;
    end else begin
      decode_write_enable <= write_enable_next;
    end
  end

  logic decode_clk;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (instruction_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_a_enable       <= a_enable_next;
    decode_b_enable       <= b_enable_next;
    decode_action_operand <= action_operand_next;
    decode_opcode         <= opcode_next;
    decode_destination    <= destination_next;
  end

  // Operands, r + 9
  logic [255:0] operand_header;
  logic [63:0]  operand_a;
  logic [63:0]  operand_b;
  logic [63:0]  operand_a_next;
  logic [63:0]  operand_b_next;
  logic [11:0]  operand_opcode;
  logic [15:0]  operand_destination;
  logic [3:0]   operand_write_enable;

  // With five processors, rows 0 and 1 read their operands in steps 8 and 9,
  // while the packet is still young. Reads in the other steps are for the old
  // packet, and with four processors every read is.
  if (STEPS > 8) begin : g_operand_young
    assign operand_header = (step >= STEP_BITS'(8)) ? young_header : old_header;
  end else begin : g_operand_old
    assign operand_header = old_header;
  end

  operand_crossbar u_operand_crossbar (
    .header         (operand_header),
    .a_word_enable  (decode_a_enable),
    .b_word_enable  (decode_b_enable),
    .action_operand (decode_action_operand),
    .operand_a      (operand_a_next),
    .operand_b      (operand_b_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_write_enable <= '0;
    end else begin
      operand_write_enable <= decode_write_enable;
    end
  end

  // Operands and results are used only under a write enable, so an
  // instruction that writes nothing leaves them unclocked too.
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (|decode_write_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a           <= operand_a_next;
    operand_b           <= operand_b_next;
    operand_opcode      <= decode_opcode;
    operand_destination <= decode_destination;
  end

  // ALU results, r + 10
  logic [63:0] alu_result;
  logic [63:0] alu_result_next;
  logic [15:0] alu_destination;

  for (genvar i = 0; i < 4; i++) begin : g_alu
    alu u_alu (
      .opcode    (operand_opcode[3*i +: 3]),
      .operand_a (operand_a[16*i +: 16]),
      .operand_b (operand_b[16*i +: 16]),
      .result    (alu_result_next[16*i +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_write_enable <= '0;
    end else begin
      alu_write_enable <= operand_write_enable;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (|operand_write_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    alu_result      <= alu_result_next;
    alu_destination <= operand_destination;
  end

  // Header write, r + 11
  writeback_crossbar u_writeback_crossbar (
    .header       (old_header),
    .young_header (young_header),
    .shift        (old_shift),
    .result       (alu_result),
    .destination  (alu_destination),
    .write_enable (alu_write_enable),
    .header_next  (old_header_next)
  );

endmodule
