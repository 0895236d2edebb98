// ============================================================================
//  mau_model_pkg.sv : reference model of the match-action cluster
// ============================================================================

package mau_model_pkg;

  // ==========================================================================
  //  Sizes
  // ==========================================================================

  localparam int NUM_PROCESSORS  = 5;
  localparam int SCHED_ROWS      = 2 * NUM_PROCESSORS;
  localparam int WINDOW          = 4 * NUM_PROCESSORS;
  localparam int LAST_LOOKUP_ROW = 4 * NUM_PROCESSORS - 12;
  localparam int OUTPUT_DEPTH    = 2 * NUM_PROCESSORS + 2;
  localparam int WAYS            = 4;
  localparam int TARGETS         = 8 + NUM_PROCESSORS;
  localparam int MATCH_DEPTH     = 256;
  localparam int ACTION_DEPTH    = 256;
  localparam int IMEM_DEPTH      = 128;

  // ==========================================================================
  //  Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_FABRIC_STATUS  = 12'h004;
  localparam logic [11:0] REG_CTRL           = 12'h010;
  localparam logic [11:0] REG_STATUS         = 12'h014;
  localparam logic [11:0] REG_CONFLICT_COUNT = 12'h018;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h01C;
  localparam logic [11:0] REG_SCHED0         = 12'h040;
  localparam logic [11:0] REG_TBL_DATA0      = 12'h080;
  localparam logic [11:0] REG_TBL_CMD        = 12'h090;
  localparam logic [11:0] REG_BIST_CTRL      = 12'h0A0;
  localparam logic [11:0] REG_BIST_STATUS    = 12'h0A4;

  localparam logic [31:0] ID_VALUE           = 32'h4D41_5500 | NUM_PROCESSORS;
  localparam logic [31:0] CTRL_RUN           = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN        = 32'h2;
  localparam logic [31:0] CTRL_BIST_IRQ_EN   = 32'h4;
  localparam logic [31:0] CTRL_FIELDS        = 32'h7;
  localparam logic [31:0] STATUS_CONFLICT    = 32'h1;
  localparam logic [31:0] STATUS_IDLE        = 32'h2;
  localparam logic [31:0] STATUS_BIST_BUSY   = 32'h4;
  localparam logic [31:0] STATUS_BIST_END    = 32'h8;
  localparam logic [31:0] SCHED_FIELDS       = 32'h80FF_FFFF;
  localparam logic [31:0] SCHED_LOOKUP       = 32'h8000_0000;

  // Table targets of TBL_CMD
  localparam int TARGET_MATCH  = 0;
  localparam int TARGET_ACTION = 4;
  localparam int TARGET_IMEM   = 8;

  // ==========================================================================
  //  Types
  // ==========================================================================

  typedef logic [255:0] header_t;
  typedef logic [31:0]  sched_t [SCHED_ROWS];
  typedef bit   [SCHED_ROWS-1:0] row_mask_t;
  typedef int   row_version_t [SCHED_ROWS];

  // Match entry fields, as {TBL_DATA3, TBL_DATA2, TBL_DATA1, TBL_DATA0}
  function automatic logic [127:0] match_entry(logic [63:0] key, logic [7:0] table_id,
                                                logic [7:0] action_pointer,
                                                logic [6:0] instruction_pointer, bit valid);
    logic [127:0] entry;
    entry          = '0;
    entry[63:0]    = key;
    entry[71:64]   = table_id;
    entry[79:72]   = action_pointer;
    entry[86:80]   = instruction_pointer;
    entry[95]      = valid;
    return entry;
  endfunction

  function automatic bit entry_valid(logic [127:0] entry);
    return entry[95];
  endfunction

  function automatic logic [7:0] entry_table_id(logic [127:0] entry);
    return entry[71:64];
  endfunction

  function automatic logic [7:0] entry_action_pointer(logic [127:0] entry);
    return entry[79:72];
  endfunction

  function automatic logic [6:0] entry_instruction_pointer(logic [127:0] entry);
    return entry[86:80];
  endfunction

  // ALU slot fields
  function automatic logic [15:0] alu_slot(logic [2:0] op, logic [3:0] dest, logic [3:0] src_a,
                                           bit b_act, logic [3:0] src_b);
    return {op, dest, src_a, b_act, src_b};
  endfunction

  // Schedule row fields
  function automatic logic [31:0] sched_row(bit lookup, logic [7:0] table_id, logic [3:0] sel3,
                                            logic [3:0] sel2, logic [3:0] sel1, logic [3:0] sel0);
    return {lookup, 7'b0, table_id, sel3, sel2, sel1, sel0};
  endfunction

  function automatic int target_depth(int target);
    return (target >= TARGET_IMEM) ? IMEM_DEPTH : MATCH_DEPTH;
  endfunction

  function automatic logic [127:0] target_mask(int target);
    return (target < TARGET_ACTION) ? {128{1'b1}} : {64'h0, {64{1'b1}}};
  endfunction

  // ==========================================================================
  //  Lookup
  // ==========================================================================

  function automatic logic [15:0] header_word(header_t header, int i);
    return header[16*i +: 16];
  endfunction

  function automatic logic [63:0] lookup_key(header_t header, logic [31:0] row);
    return {header_word(header, int'(row[15:12])), header_word(header, int'(row[11:8])),
            header_word(header, int'(row[7:4])),   header_word(header, int'(row[3:0]))};
  endfunction

  function automatic logic [7:0] lookup_index(logic [63:0] key, logic [7:0] table_id);
    logic [7:0] index;
    index = table_id;
    for (int b = 0; b < 8; b++)
      index = index ^ key[8*b +: 8];
    return index;
  endfunction

  // True when the schedule lets two processors look up in one cycle under
  // full traffic. Two lookup rows of equal parity always meet.
  function automatic bit sched_conflicting(sched_t sched);
    int even_rows;
    int odd_rows;
    even_rows = 0;
    odd_rows  = 0;
    for (int r = 0; r <= LAST_LOOKUP_ROW; r++)
      if (sched[r][31]) begin
        if (r % 2 == 0) even_rows++;
        else            odd_rows++;
      end
    return (even_rows > 1) || (odd_rows > 1);
  endfunction

  function automatic row_mask_t lookup_rows(sched_t sched);
    row_mask_t rows;
    rows = '0;
    for (int r = 0; r <= LAST_LOOKUP_ROW; r++)
      rows[r] = sched[r][31];
    return rows;
  endfunction

  // ==========================================================================
  //  Actions
  // ==========================================================================

  function automatic logic [15:0] alu(logic [2:0] op, logic [15:0] a, logic [15:0] b);
    case (op)
      3'd1:    return b;
      3'd2:    return a + b;
      3'd3:    return a - b;
      3'd4:    return a & b;
      3'd5:    return a | b;
      3'd6:    return a ^ b;
      3'd7:    return a << b[3:0];
      default: return 16'h0;
    endcase
  endfunction

  // One instruction on the operand view of its row. ALU 3 is applied first
  // so that the lowest ALU wins a shared destination.
  function automatic void execute(input logic [63:0] instruction, input logic [63:0] action,
                                  input header_t view, output logic [15:0] write_mask,
                                  output header_t write_data);
    logic [15:0] slot;
    logic [15:0] a;
    logic [15:0] b;
    write_mask = '0;
    write_data = '0;
    for (int i = 3; i >= 0; i--) begin
      slot = instruction[16*i +: 16];
      if (slot[15:13] == 3'd0)
        continue;
      a = header_word(view, int'(slot[8:5]));
      if (!slot[4])
        b = header_word(view, int'(slot[3:0]));
      else if (slot[3:2] == 2'b00)
        b = action[16*slot[1:0] +: 16];
      else
        b = 16'h0;
      write_data[16*slot[12:9] +: 16] = alu(slot[15:13], a, b);
      write_mask[slot[12:9]]          = 1'b1;
    end
  endfunction

  function automatic header_t apply_writes(header_t header, logic [15:0] write_mask,
                                           header_t write_data);
    header_t result;
    result = header;
    for (int i = 0; i < 16; i++)
      if (write_mask[i])
        result[16*i +: 16] = write_data[16*i +: 16];
    return result;
  endfunction

  // ==========================================================================
  //  Table contents
  // ==========================================================================

  // Every write gets a version number, and an undo log lets a lookup read an
  // entry as it stood at an earlier version.
  class mau_tables;

    logic [127:0] entry [TARGETS][MATCH_DEPTH];
    bit           known [TARGETS][MATCH_DEPTH];
    int           version;

    // A trial value that read() returns in place of one entry
    bit           probe_on;
    int           probe_target;
    int           probe_index;
    logic [127:0] probe_value;

    int           log_version [$];
    int           log_target  [$];
    int           log_index   [$];
    logic [127:0] log_value   [$];
    bit           log_known   [$];

    function new();
      version  = 0;
      probe_on = 1'b0;
      forget();
    endfunction

    // Contents at start are unknown, as on a netlist from a random state
    function void forget();
      for (int t = 0; t < TARGETS; t++)
        for (int i = 0; i < MATCH_DEPTH; i++) begin
          entry[t][i] = '0;
          known[t][i] = 1'b0;
        end
      clear_log();
    endfunction

    // Every word zero, as the memory test leaves it
    function void zero();
      for (int t = 0; t < TARGETS; t++)
        for (int i = 0; i < MATCH_DEPTH; i++) begin
          entry[t][i] = '0;
          known[t][i] = 1'b1;
        end
      clear_log();
      version++;
    endfunction

    function void clear_log();
      log_version.delete();
      log_target.delete();
      log_index.delete();
      log_value.delete();
      log_known.delete();
    endfunction

    function int write(int target, int index, logic [127:0] value);
      log_version.push_back(version + 1);
      log_target.push_back(target);
      log_index.push_back(index);
      log_value.push_back(entry[target][index]);
      log_known.push_back(known[target][index]);
      entry[target][index] = value & target_mask(target);
      known[target][index] = 1'b1;
      version++;
      return version;
    endfunction

    function logic [127:0] read(int target, int index, int at_version, output bit is_known);
      logic [127:0] value;
      if (probe_on && target == probe_target && index == probe_index) begin
        is_known = 1'b1;
        return probe_value & target_mask(target);
      end
      value    = entry[target][index];
      is_known = known[target][index];
      for (int n = log_version.size() - 1; n >= 0; n--) begin
        if (log_version[n] <= at_version)
          break;
        if (log_target[n] == target && log_index[n] == index) begin
          value    = log_value[n];
          is_known = log_known[n];
        end
      end
      return value;
    endfunction

    function logic [127:0] current(int target, int index, output bit is_known);
      is_known = known[target][index];
      return entry[target][index];
    endfunction

    // Drop undo records that no packet in flight can still need
    function void trim(int oldest_version);
      while (log_version.size() > 0 && log_version[0] <= oldest_version) begin
        void'(log_version.pop_front());
        void'(log_target.pop_front());
        void'(log_index.pop_front());
        void'(log_value.pop_front());
        void'(log_known.pop_front());
      end
    endfunction

  endclass

  // ==========================================================================
  //  Header processing
  // ==========================================================================

  // Output header of one packet. proc is the processor that loaded it, lost
  // marks lookups that lost a bank conflict, row_version gives the table
  // version each lookup reads. complete is cleared when a hit reaches an
  // action or instruction word that was never written.
  function automatic header_t process_header(input header_t in, input sched_t sched,
                                             input int proc, input row_mask_t lost,
                                             input row_version_t row_version,
                                             input mau_tables tables,
                                             output row_mask_t hits, output bit complete);
    logic [15:0]  write_mask [SCHED_ROWS];
    header_t      write_data [SCHED_ROWS];
    header_t      view;
    header_t      result;
    logic [63:0]  key;
    logic [7:0]   table_id;
    logic [7:0]   index;
    logic [127:0] entry;
    logic [127:0] hit_entry;
    logic [127:0] action;
    logic [127:0] instruction;
    bit           is_known;
    bit           action_known;
    bit           instruction_known;
    int           hit_way;

    hits     = '0;
    complete = 1'b1;
    for (int r = 0; r < SCHED_ROWS; r++) begin
      write_mask[r] = '0;
      write_data[r] = '0;
    end

    for (int r = 0; r <= LAST_LOOKUP_ROW; r++) begin
      if (!sched[r][31] || lost[r])
        continue;

      // match
      key       = lookup_key(in, sched[r]);
      table_id  = sched[r][23:16];
      index     = lookup_index(key, table_id);
      hit_way   = -1;
      hit_entry = '0;
      for (int w = 0; w < WAYS; w++) begin
        entry = tables.read(TARGET_MATCH + w, int'(index), row_version[r], is_known);
        if (hit_way < 0 && is_known && entry_valid(entry) &&
            entry_table_id(entry) == table_id && entry[63:0] == key) begin
          hit_way   = w;
          hit_entry = entry;
        end
      end
      if (hit_way < 0)
        continue;
      hits[r] = 1'b1;

      // action and instruction
      action      = tables.read(TARGET_ACTION + hit_way, int'(entry_action_pointer(hit_entry)),
                                row_version[r], action_known);
      instruction = tables.read(TARGET_IMEM + proc, int'(entry_instruction_pointer(hit_entry)),
                                row_version[r], instruction_known);
      if (!action_known || !instruction_known)
        complete = 1'b0;

      // Operands are captured at edge r + 9 and results land at edge r + 11,
      // so row r sees the writes of rows r - 3 and lower.
      view = in;
      for (int earlier = 0; earlier <= r - 3; earlier++)
        view = apply_writes(view, write_mask[earlier], write_data[earlier]);
      execute(instruction[63:0], action[63:0], view, write_mask[r], write_data[r]);
    end

    result = in;
    for (int r = 0; r <= LAST_LOOKUP_ROW; r++)
      result = apply_writes(result, write_mask[r], write_data[r]);
    return result;
  endfunction

  // ==========================================================================
  //  Bank conflicts
  // ==========================================================================

  // Lookups lost by packet `subject` among packets in flight together. Each
  // packet is given by its load slot (slots come every two cycles, so row r of
  // slot k issues in cycle 2k + r) and its processor. In a cycle with several
  // lookups the lowest processor proceeds.
  function automatic row_mask_t lost_lookups(input sched_t sched, input longint slot [$],
                                             input int proc [$], input int subject);
    row_mask_t lost;
    longint    cycle;
    lost = '0;
    for (int r = 0; r <= LAST_LOOKUP_ROW; r++) begin
      if (!sched[r][31])
        continue;
      cycle = 2 * slot[subject] + longint'(r);
      for (int j = 0; j < slot.size(); j++) begin
        if (j == subject)
          continue;
        for (int other = 0; other <= LAST_LOOKUP_ROW; other++)
          if (sched[other][31] && 2 * slot[j] + longint'(other) == cycle && proc[j] < proc[subject])
            lost[r] = 1'b1;
      end
    end
    return lost;
  endfunction

  // ==========================================================================
  //  Control and status
  // ==========================================================================

  // CTRL and the two sticky bits of STATUS, as the core holds them. IDLE and
  // BIST_BUSY follow the traffic and the memory test, so the caller gives them.
  class control_state;

    logic [31:0] ctrl;
    bit          conflict;
    bit          bist_end;

    function new();
      reset();
    endfunction

    // Core reset
    function void reset();
      ctrl     = '0;
      conflict = 1'b0;
      bist_end = 1'b0;
    endfunction

    function void write_ctrl(logic [31:0] data);
      ctrl = data & CTRL_FIELDS;
    endfunction

    // One core cycle. A lost lookup or the end of a BIST run in the cycle of
    // a write of 1 to its bit leaves the bit set.
    function void cycle(bit status_write, logic [31:0] data, bit lost, bit run_end);
      if (status_write && data[0])
        conflict = 1'b0;
      if (status_write && data[3])
        bist_end = 1'b0;
      if (lost)
        conflict = 1'b1;
      if (run_end)
        bist_end = 1'b1;
    endfunction

    function void write_status(logic [31:0] data);
      cycle(1'b1, data, 1'b0, 1'b0);
    endfunction

    function void lookup_lost();
      cycle(1'b0, '0, 1'b1, 1'b0);
    endfunction

    function void bist_ended();
      cycle(1'b0, '0, 1'b0, 1'b1);
    endfunction

    function logic [31:0] status(bit idle, bit bist_busy);
      return {28'h0, bist_end, bist_busy, idle, conflict};
    endfunction

    // Level that ahb_irq follows
    function bit irq();
      return (conflict && ctrl[1]) || (bist_end && ctrl[2]);
    endfunction

  endclass

  // ==========================================================================
  //  Beat framing
  // ==========================================================================

  class beat_framer;

    typedef enum int {EXPECT0, EXPECT1, SKIP} state_t;

    state_t       state;
    logic [127:0] beat0;
    longint       drops;

    function new();
      state = EXPECT0;
      beat0 = '0;
      drops = 0;
    endfunction

    function void reset();
      state = EXPECT0;
      drops = 0;
    endfunction

    function void count_drop();
      if (drops < 64'hFFFF_FFFF)
        drops++;
    endfunction

    // Returns 1 with the header when the beat completes one
    function bit push(bit last, logic [127:0] data, output header_t header);
      header = '0;
      case (state)
        EXPECT0:
          if (!last) begin
            beat0 = data;
            state = EXPECT1;
          end else begin
            count_drop();
          end
        EXPECT1:
          if (last) begin
            header = {data, beat0};
            state  = EXPECT0;
            return 1'b1;
          end else begin
            count_drop();
            state = SKIP;
          end
        default:
          if (last)
            state = EXPECT0;
      endcase
      return 1'b0;
    endfunction

  endclass

endpackage
