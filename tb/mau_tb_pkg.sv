// ============================================================================
//  mau_tb_pkg.sv : stimulus and scoreboard for the cluster bench
// ============================================================================

package mau_tb_pkg;

  import mau_model_pkg::*;

  // ==========================================================================
  //  Random numbers
  // ==========================================================================

  // xorshift64*, so that every simulator draws the same stimulus for a seed.
  // The language leaves open the order in which the arguments of one call
  // are evaluated, and Verilator also calls a function in the arm of ?: that
  // is not taken, so each draw is a statement of its own.
  class bench_random;

    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 1;
      repeat (4) void'(next64());
    endfunction

    function bit [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      return int'(next32() % limit);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function header_t header();
      header_t value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next64();
      return value;
    endfunction

    // Instruction with every field drawn; action operands stay legal three
    // times in four so that most B_ACT selects read real action words.
    function logic [63:0] instruction();
      logic [63:0] value;
      logic [2:0]  op;
      logic [3:0]  dest;
      logic [3:0]  src_a;
      logic [3:0]  src_b;
      bit          b_act;
      for (int i = 0; i < 4; i++) begin
        b_act = next32() % 2 == 1;
        src_b = 4'(next32());
        if (b_act && below(4) != 0)
          src_b[3:2] = 2'b00;
        op    = 3'(next32());
        dest  = 4'(next32());
        src_a = 4'(next32());
        value[16*i +: 16] = alu_slot(op, dest, src_a, b_act, src_b);
      end
      return value;
    endfunction

  endclass

  // ==========================================================================
  //  Bus transfers
  // ==========================================================================

  typedef enum int {KIND_TRANSFER, KIND_IDLE, KIND_BUSY, KIND_FOREIGN} ahb_kind_t;
  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ABORTED} ahb_resp_t;

  typedef struct {
    int          id;
    ahb_kind_t   kind;
    logic [11:0] addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [3:0]  prot;
    int          foreign_waits;
  } ahb_request_t;

  typedef struct {
    ahb_resp_t   resp;
    logic [31:0] rdata;
    int          waits;
    realtime     address_time;
    realtime     sample_time;
    realtime     done_time;
  } ahb_result_t;

  function automatic ahb_request_t ahb_transfer(logic [11:0] addr, bit write, logic [31:0] wdata);
    ahb_request_t request;
    request.id            = -1;
    request.kind          = KIND_TRANSFER;
    request.addr          = addr;
    request.write         = write;
    request.wdata         = wdata;
    request.size          = 3'b010;
    request.burst         = 3'b000;
    request.prot          = 4'b0011;
    request.foreign_waits = 0;
    return request;
  endfunction

  // ==========================================================================
  //  Packets in flight
  // ==========================================================================

  class packet_record;

    int           id;
    header_t      in;
    longint       accept_edge;
    realtime      accept_time;
    int           segment;
    int           position;
    longint       offer_edge;
    bit           offered;
    bit           beat0_taken;
    header_t      candidate      [$];
    int           hypothesis     [$];
    int           lost_count     [$];

    function new(int id, header_t in, longint accept_edge, realtime accept_time);
      this.id          = id;
      this.in          = in;
      this.accept_edge = accept_edge;
      this.accept_time = accept_time;
      this.segment     = -1;
      this.position    = 0;
      this.offer_edge  = 0;
      this.offered     = 1'b0;
      this.beat0_taken = 1'b0;
    endfunction

  endclass

  // A burst sent into an idle cluster with no table command pending. Its
  // packets take load slots in the order of their arrival, so processor and
  // bank conflicts follow from the arrival edges. The unknowns are the
  // processor of the first slot and the phase of the arrival against the
  // two-cycle slot grid, 2N hypotheses pruned by the outputs.
  localparam int HYPOTHESES = 2 * NUM_PROCESSORS;

  class burst_segment;

    packet_record packets [$];
    bit [HYPOTHESES-1:0] alive;
    longint       lost_total [HYPOTHESES];
    bit           check_latency;
    int           latency_min;
    int           latency_max;

    function new(bit check_latency);
      this.alive         = '1;
      this.check_latency = check_latency;
      this.latency_min   = 1 << 30;
      this.latency_max   = 0;
      for (int h = 0; h < HYPOTHESES; h++)
        lost_total[h] = 0;
    endfunction

    function longint slot_of(int position, int phase);
      return (packets[position].accept_edge - packets[0].accept_edge + longint'(phase)) / 2;
    endfunction

  endclass

  // Table version timing: a write can be seen from its address phase on and
  // must be seen by packets that arrive after its data phase ends.
  typedef struct {
    int      version;
    realtime issue_time;
    realtime done_time;
    bit      done;
  } version_event_t;

  // ==========================================================================
  //  Scoreboard
  // ==========================================================================

  class scoreboard;

    mau_tables      tables;
    sched_t         sched;
    packet_record   pending [$];
    burst_segment   segments [$];
    burst_segment   open_segment;
    version_event_t versions [$];
    int             next_id;
    int             errors;
    longint         headers_out;
    longint         lookups_hit;
    longint         lookups_issued;
    longint         beat1_edges [$];
    bit             expect_beat1;
    packet_record   current;
    int             max_candidates;
    int             base_version;

    function new();
      tables         = new();
      next_id        = 0;
      errors         = 0;
      headers_out    = 0;
      lookups_hit    = 0;
      lookups_issued = 0;
      expect_beat1   = 1'b0;
      open_segment   = null;
      current        = null;
      max_candidates = 0;
      base_version   = 0;
      for (int r = 0; r < SCHED_ROWS; r++)
        sched[r] = '0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("BENCH FAIL: %s", message);
    endfunction

    // ------------------------------------------------------------------------
    //  Table versions
    // ------------------------------------------------------------------------

    function int table_write(int target, int index, logic [127:0] value, realtime issue_time);
      version_event_t event_record;
      event_record.version    = tables.write(target, index, value);
      event_record.issue_time = issue_time;
      event_record.done_time  = 0;
      event_record.done       = 1'b0;
      versions.push_back(event_record);
      return event_record.version;
    endfunction

    function void table_done(int version, realtime done_time);
      foreach (versions[i])
        if (versions[i].version == version) begin
          versions[i].done      = 1'b1;
          versions[i].done_time = done_time;
        end
    endfunction

    // Memory test: every entry zero, with no packet in flight
    function void table_zero();
      tables.zero();
      versions.delete();
      base_version = tables.version;
    endfunction

    // Newest version that a packet accepted at accept_time must see
    function int version_floor(realtime accept_time);
      int floor;
      floor = base_version;
      foreach (versions[i])
        if (versions[i].done && versions[i].done_time < accept_time && versions[i].version > floor)
          floor = versions[i].version;
      return floor;
    endfunction

    // Newest version issued before now
    function int version_ceiling(realtime now);
      int ceiling;
      ceiling = base_version;
      foreach (versions[i])
        if (versions[i].issue_time < now && versions[i].version > ceiling)
          ceiling = versions[i].version;
      return ceiling;
    endfunction

    // Versions older than every packet in flight are folded into the table
    function void trim_versions(realtime now);
      int oldest;
      oldest = version_floor(now);
      foreach (pending[i])
        if (version_floor(pending[i].accept_time) < oldest)
          oldest = version_floor(pending[i].accept_time);
      while (versions.size() > 0 && versions[0].done && versions[0].version <= oldest)
        void'(versions.pop_front());
      if (oldest > base_version)
        base_version = oldest;
      tables.trim(base_version);
    endfunction

    // ------------------------------------------------------------------------
    //  Input side
    // ------------------------------------------------------------------------

    function void begin_burst(bit check_latency);
      open_segment = new(check_latency);
      segments.push_back(open_segment);
    endfunction

    function void end_burst();
      open_segment = null;
    endfunction

    function void add(header_t header, longint accept_edge, realtime accept_time);
      packet_record packet;
      packet = new(next_id, header, accept_edge, accept_time);
      next_id++;
      if (open_segment != null) begin
        packet.segment  = segments.size() - 1;
        packet.position = open_segment.packets.size();
        open_segment.packets.push_back(packet);
      end
      pending.push_back(packet);
    endfunction

    // Core reset: every header not yet sent whole is gone
    function void flush();
      pending.delete();
      current      = null;
      expect_beat1 = 1'b0;
      open_segment = null;
    endfunction

    // ------------------------------------------------------------------------
    //  Expected outputs
    // ------------------------------------------------------------------------

    function void add_candidate(packet_record packet, header_t value, int hypothesis, int lost);
      packet.candidate.push_back(value);
      packet.hypothesis.push_back(hypothesis);
      packet.lost_count.push_back(lost);
    endfunction

    function int count_bits(row_mask_t mask);
      int count;
      count = 0;
      for (int r = 0; r < SCHED_ROWS; r++)
        count += int'(mask[r]);
      return count;
    endfunction

    // Outputs for every allowed choice of table version per lookup, with the
    // versions of later rows never older than those of earlier rows.
    function void add_versions(packet_record packet, int proc, row_mask_t lost, int floor,
                               int ceiling, int hypothesis);
      row_version_t choice;
      row_mask_t    rows;
      row_mask_t    hits;
      int           row_list [$];
      int           digits   [$];
      int           combos;
      bit           complete;
      header_t      value;

      rows = lookup_rows(sched) & ~lost;
      for (int r = 0; r < SCHED_ROWS; r++) begin
        choice[r] = floor;
        if (rows[r])
          row_list.push_back(r);
      end
      combos = 1;
      foreach (row_list[i]) begin
        digits.push_back(0);
        combos = combos * (ceiling - floor + 1);
      end
      if (combos > 1024) begin
        fail($sformatf("packet %0d: %0d table versions in flight, more than the bench enumerates",
                       packet.id, ceiling - floor + 1));
        combos = 1;
      end
      for (int n = 0; n < combos; n++) begin
        int rest;
        bit ordered;
        rest    = n;
        ordered = 1'b1;
        foreach (row_list[i]) begin
          choice[row_list[i]] = floor + rest % (ceiling - floor + 1);
          rest = rest / (ceiling - floor + 1);
          if (i > 0 && choice[row_list[i]] < choice[row_list[i-1]])
            ordered = 1'b0;
        end
        if (!ordered)
          continue;
        value = process_header(packet.in, sched, proc, lost, choice, tables, hits, complete);
        if (!complete)
          fail($sformatf("packet %0d hits an action or instruction entry the bench never wrote",
                         packet.id));
        add_candidate(packet, value, hypothesis, count_bits(lost));
      end
    endfunction

    function void build_candidates(packet_record packet, realtime now);
      int        floor;
      int        ceiling;
      row_mask_t rows;
      floor   = version_floor(packet.accept_time);
      ceiling = version_ceiling(now);
      if (ceiling < floor)
        ceiling = floor;
      rows = lookup_rows(sched);

      if (packet.segment >= 0) begin
        burst_segment segment;
        segment = segments[packet.segment];
        for (int h = 0; h < HYPOTHESES; h++) begin
          longint    slot  [$];
          int        proc  [$];
          int        first;
          int        phase;
          int        subject;
          row_mask_t lost;
          if (!segment.alive[h])
            continue;
          first   = h % NUM_PROCESSORS;
          phase   = h / NUM_PROCESSORS;
          subject = -1;
          for (int j = packet.position - LAST_LOOKUP_ROW; j <= packet.position + LAST_LOOKUP_ROW; j++) begin
            longint s;
            if (j < 0 || j >= segment.packets.size())
              continue;
            s = segment.slot_of(j, phase);
            if (j == packet.position)
              subject = slot.size();
            slot.push_back(s);
            proc.push_back(int'((longint'(first) + s) % longint'(NUM_PROCESSORS)));
          end
          lost = lost_lookups(sched, slot, proc, subject);
          add_versions(packet, proc[subject], lost, floor, ceiling, h);
        end
      end else begin
        // Any processor; with a conflicting schedule any lookup may be lost
        for (int p = 0; p < NUM_PROCESSORS; p++) begin
          int subsets;
          int row_list [$];
          for (int r = 0; r < SCHED_ROWS; r++)
            if (rows[r])
              row_list.push_back(r);
          subsets = sched_conflicting(sched) ? (1 << row_list.size()) : 1;
          for (int n = 0; n < subsets; n++) begin
            row_mask_t lost;
            lost = '0;
            foreach (row_list[i])
              lost[row_list[i]] = ((n >> i) & 1) == 1;
            add_versions(packet, p, lost, floor, ceiling, -1);
          end
        end
      end
      if (packet.candidate.size() > max_candidates)
        max_candidates = packet.candidate.size();
    endfunction

    // Keep the candidates whose words of one beat match the output
    function int filter(packet_record packet, bit last, logic [127:0] data);
      header_t value  [$];
      int      tag    [$];
      int      lost   [$];
      foreach (packet.candidate[i])
        if (packet.candidate[i][128*last +: 128] === data) begin
          value.push_back(packet.candidate[i]);
          tag.push_back(packet.hypothesis[i]);
          lost.push_back(packet.lost_count[i]);
        end
      if (value.size() > 0) begin
        packet.candidate  = value;
        packet.hypothesis = tag;
        packet.lost_count = lost;
      end
      return value.size();
    endfunction

    function string describe(packet_record packet, bit last, logic [127:0] data);
      string text;
      text = $sformatf("packet %0d (accepted at edge %0d) beat %0d: got %032h, expected %032h",
                       packet.id, packet.accept_edge, last, data,
                       packet.candidate[0][128*last +: 128]);
      if (packet.candidate.size() > 1)
        text = {text, $sformatf(" or %0d other outputs", packet.candidate.size() - 1)};
      text = {text, $sformatf("; input %064h", packet.in)};
      return text;
    endfunction

    // ------------------------------------------------------------------------
    //  Output side
    // ------------------------------------------------------------------------

    // A beat offered for the first time at at_edge
    function void offer(bit last, logic [127:0] data, longint at_edge, realtime now);
      if (!last) begin
        if (expect_beat1) begin
          if (current == null)
            fail($sformatf("beat 0 at edge %0d while a beat 1 is due", at_edge));
          else
            fail($sformatf("beat 0 at edge %0d while beat 1 of packet %0d is due", at_edge,
                           current.id));
          expect_beat1 = 1'b0;
          return;
        end
        if (pending.size() == 0) begin
          fail($sformatf("header offered at edge %0d with none accepted", at_edge));
          return;
        end
        current = pending[0];
        if (!current.offered) begin
          current.offered    = 1'b1;
          current.offer_edge = at_edge;
          build_candidates(current, now);
          check_latency(current);
        end
        if (filter(current, 1'b0, data) == 0)
          fail(describe(current, 1'b0, data));
      end else begin
        if (!expect_beat1 || current == null) begin
          fail($sformatf("beat 1 at edge %0d without its beat 0", at_edge));
          return;
        end
        if (filter(current, 1'b1, data) == 0)
          fail(describe(current, 1'b1, data));
      end
    endfunction

    function void check_latency(packet_record packet);
      burst_segment segment;
      int           latency;
      if (packet.segment < 0)
        return;
      segment = segments[packet.segment];
      latency = int'(packet.offer_edge - packet.accept_edge);
      if (latency < segment.latency_min) segment.latency_min = latency;
      if (latency > segment.latency_max) segment.latency_max = latency;
      if (segment.check_latency && (latency < WINDOW + 2 || latency > WINDOW + 5))
        fail($sformatf("packet %0d: latency %0d cycles, outside %0d to %0d", packet.id,
                       latency, WINDOW + 2, WINDOW + 5));
    endfunction

    // A beat taken by the deparser
    function void taken(bit last, longint at_edge, realtime now);
      if (!last) begin
        expect_beat1 = 1'b1;
        return;
      end
      expect_beat1 = 1'b0;
      if (current == null || pending.size() == 0 || pending[0] != current)
        return;
      retire(current);
      void'(pending.pop_front());
      current = null;
      headers_out++;
      beat1_edges.push_back(at_edge);
      if (beat1_edges.size() > 4096)
        void'(beat1_edges.pop_front());
      if (headers_out % 64 == 0)
        trim_versions(now);
    endfunction

    // Hypotheses of a burst that this output rules out
    function void retire(packet_record packet);
      burst_segment segment;
      bit [HYPOTHESES-1:0] seen;
      row_mask_t    hits;
      bit           complete;
      row_version_t choice;
      if (packet.segment >= 0) begin
        segment = segments[packet.segment];
        seen    = '0;
        foreach (packet.hypothesis[i])
          if (packet.hypothesis[i] >= 0)
            seen[packet.hypothesis[i]] = 1'b1;
        if ((segment.alive & seen) == 0)
          fail($sformatf("packet %0d: output fits no single load order of its burst",
                         packet.id));
        else
          segment.alive = segment.alive & seen;
        for (int h = 0; h < HYPOTHESES; h++)
          foreach (packet.hypothesis[i])
            if (packet.hypothesis[i] == h) begin
              segment.lost_total[h] += longint'(packet.lost_count[i]);
              break;
            end
      end

      // lookup statistics for the workload
      for (int r = 0; r < SCHED_ROWS; r++)
        choice[r] = tables.version;
      void'(process_header(packet.in, sched, 0, '0, choice, tables, hits, complete));
      lookups_issued += longint'(count_bits(lookup_rows(sched)));
      lookups_hit    += longint'(count_bits(hits));
    endfunction

    // ------------------------------------------------------------------------
    //  Burst results
    // ------------------------------------------------------------------------

    // Lost lookups of a drained burst: one value if the hypotheses agree
    function bit burst_lost(burst_segment segment, longint value);
      for (int h = 0; h < HYPOTHESES; h++)
        if (segment.alive[h] && segment.lost_total[h] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    function longint burst_lost_any(burst_segment segment);
      for (int h = 0; h < HYPOTHESES; h++)
        if (segment.alive[h])
          return segment.lost_total[h];
      return -1;
    endfunction

    function int burst_first_processor(burst_segment segment);
      for (int h = 0; h < HYPOTHESES; h++)
        if (segment.alive[h])
          return h % NUM_PROCESSORS;
      return -1;
    endfunction

  endclass

endpackage
