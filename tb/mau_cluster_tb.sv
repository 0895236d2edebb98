// ============================================================================
//  mau_cluster_tb.sv : self-checking testbench of the cluster
// ============================================================================

module mau_cluster_tb;

  import mau_model_pkg::*;
  import mau_tb_pkg::*;

  // ==========================================================================
  //  Run options and clocks
  // ==========================================================================

  realtime clk_period  = 1.0;
  realtime hclk_period = 4.0;
  realtime watchdog_ns = 250000.0;
  string   test_name   = "workload";
  int      seed        = 1;

  // The tester drives clk at 1.0 GHz in test mode
  localparam realtime TEST_PERIOD_NS = 1.0;

  logic    clk          = 1'b0;
  logic    hclk         = 1'b0;
  bit      hclk_run     = 1'b1;
  realtime hclk_rise_at = 0;

  bench_random test_random;
  bench_random bus_random;
  bench_random traffic_random;

  // Each run draws its own schedules and tables, also under one seed. The
  // multiplier is sized because Verilator reads the unsized 41-bit literal
  // as a negative number.
  function automatic longint name_hash(string name);
    longint value;
    value = 1469598103;
    for (int i = 0; i < name.len(); i++)
      value = (value ^ longint'(name[i])) * 64'd1099511628211;
    return value;
  endfunction

  // hclk starts off the clk grid. A transfer placed on a chosen clk cycle
  // sets hclk_rise_at, which stretches one low phase of hclk. The seeds are
  // computed before the generators are made, because Verilator drops a
  // function call inside the argument of new.
  initial begin
    real    value;
    longint test_seed;
    longint bus_seed;
    longint traffic_seed;
    if ($value$plusargs("period_ns=%f", value))
      clk_period = value;
    if ($value$plusargs("hclk_ns=%f", value))
      hclk_period = value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_seed      = longint'(seed) ^ name_hash(test_name);
    bus_seed       = longint'(seed) ^ name_hash({"bus ", test_name});
    traffic_seed   = longint'(seed) * 7919 + 17;
    test_random    = new(test_seed);
    bus_random     = new(bus_seed);
    traffic_random = new(traffic_seed);
    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(0.37 * clk_period);
        forever begin
          #(hclk_period / 2) hclk = ~hclk & hclk_run;
          if (hclk === 1'b0 && hclk_rise_at > 0) begin
            if (hclk_rise_at - $realtime > hclk_period / 2)
              #(hclk_rise_at - $realtime - hclk_period / 2);
            hclk_rise_at = 0;
          end
        end
      end
    join_none
  end

  // ==========================================================================
  //  Device under test
  // ==========================================================================

  logic         rst_n         = 1'b0;
  logic         hdr_in_valid  = 1'b0;
  logic         hdr_in_ready;
  logic         hdr_in_last   = 1'b0;
  logic [127:0] hdr_in_data   = '0;
  logic         hdr_out_valid;
  logic         hdr_out_ready = 1'b0;
  logic         hdr_out_last;
  logic [127:0] hdr_out_data;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;
  logic         scan_phase;

  mau_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hdr_in_valid  (hdr_in_valid),
    .hdr_in_ready  (hdr_in_ready),
    .hdr_in_last   (hdr_in_last),
    .hdr_in_data   (hdr_in_data),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_ready (hdr_out_ready),
    .hdr_out_last  (hdr_out_last),
    .hdr_out_data  (hdr_out_data),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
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

  // The master follows hclk, or in test mode a copy of the scan_clk2 grid
  logic bus_clk      = 1'b0;
  logic scan_bus_clk = 1'b1;
  bit   scan_bus     = 1'b0;

  always @(hclk or scan_bus_clk or scan_bus)
    bus_clk = scan_bus ? scan_bus_clk : hclk;

  ahb_master u_ahb (
    .hclk      (bus_clk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // ==========================================================================
  //  Errors
  // ==========================================================================

  scoreboard    sb     = new();
  control_state regs   = new();
  int           errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL: at %0t: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + sb.errors + u_ahb.errors;
  endfunction

  // The limit scales with the clock so that slower runs keep their margin
  initial begin
    #1;
    #(watchdog_ns * clk_period);
    fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
    $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  end

  // ==========================================================================
  //  Header streams
  // ==========================================================================

  typedef struct {
    bit           last;
    logic [127:0] data;
  } beat_t;

  beat_framer framer = new();

  longint  edge_count       = 0;
  beat_t   source_queue [$];
  bit      source_valid     = 1'b0;
  beat_t   source_beat;
  bit      source_enable    = 1'b1;
  bit      source_pause     = 1'b0;
  int      source_gap_pct   = 0;
  int      sink_stall_pct   = 0;
  bit      sink_hold        = 1'b0;
  bit      sink_block       = 1'b0;
  bit      sink_prev_valid  = 1'b0;
  bit      sink_prev_taken  = 1'b0;
  bit      sink_prev_last   = 1'b0;
  logic [127:0] sink_prev_data = '0;
  longint  accepted_beats   = 0;
  longint  in_ready_low_edge = -1;
  realtime run_cleared_at   = 0;
  realtime run_set_at       = 0;

  // drop count after each accepted beat, for reads in mid-traffic
  realtime drop_time  [$];
  longint  drop_value [$];

  // core reset control
  bit      core_reset_request  = 1'b0;
  bit      core_reset_at_beat1 = 1'b0;
  int      core_reset_length   = 0;
  int      core_reset_left     = 10;
  bit      core_in_reset       = 1'b1;
  longint  quiet_from          = 2;
  longint  quiet_until         = 1 << 40;
  realtime reset_assert_time   = 0;
  realtime reset_release_time  = 0;
  longint  release_edge        = 0;
  bit      started             = 1'b0;
  bit      checks_paused       = 1'b0;

  // scan phase
  longint  scan_toggle_edges [$];
  longint  test_mode_left_edge = 0;
  logic    scan_phase_prev     = 1'b0;

  // A pair of headers is let go at the edge before its arrival
  longint pair_arrival = -1;

  always @(posedge clk) begin
    edge_count++;
    if (edge_count == pair_arrival - 1)
      source_enable = 1'b1;
  end

  // Inputs change at the falling edge; outputs seen here are those of the
  // last rising edge and hold until the next one.
  always @(negedge clk) begin
    logic         in_ready;
    logic         out_valid;
    logic         out_last;
    logic [127:0] out_data;
    bit           take;
    bit           ready;
    bit           quiet;
    header_t      header;

    in_ready  = hdr_in_ready;
    out_valid = hdr_out_valid;
    out_last  = hdr_out_last;
    out_data  = hdr_out_data;

    // core reset, at beat 1 either queued next or held against a low ready
    if (core_reset_request && (!core_reset_at_beat1 ||
                               (framer.state == beat_framer::EXPECT1 && !source_valid &&
                                source_queue.size() > 0 && source_queue[0].last) ||
                               (framer.state == beat_framer::EXPECT1 && source_valid &&
                                source_beat.last && in_ready === 1'b0))) begin
      rst_n              = 1'b0;
      core_reset_request = 1'b0;
      core_in_reset      = 1'b1;
      core_reset_left    = core_reset_length;
      quiet_from         = edge_count + 1;
      quiet_until        = 1 << 40;
      reset_assert_time  = $realtime;
      framer.reset();
      sb.flush();
      regs.reset();
      sink_prev_valid = 1'b0;
      sink_block      = 1'b1;
      if (!source_valid) begin
        source_pause = 1'b1;
        if (core_reset_at_beat1) begin
          source_beat  = source_queue.pop_front();
          source_valid = 1'b1;
        end
      end
      source_queue.delete();
      source_enable = 1'b0;
    end else if (core_in_reset) begin
      if (core_reset_left > 0)
        core_reset_left--;
      if (core_reset_left == 0 && rst_n === 1'b0) begin
        rst_n              = 1'b1;
        quiet_until        = edge_count + 1;
        reset_release_time = $realtime;
        if (test_mode === 1'b0)
          release_edge = edge_count;
      end else if (rst_n === 1'b1 && edge_count > quiet_until) begin
        core_in_reset = 1'b0;
        started       = 1'b1;
      end
    end

    // outputs held low by the core reset
    quiet = edge_count >= quiet_from && edge_count <= quiet_until;
    if (quiet && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("hdr_in_ready %b, hdr_out_valid %b during the core reset", in_ready,
                     out_valid));
    if (started && !core_in_reset && !checks_paused) begin
      if ($isunknown(in_ready))
        fail("hdr_in_ready unknown");
      if ($isunknown(out_valid))
        fail("hdr_out_valid unknown");
      if (out_valid === 1'b1 && ($isunknown(out_last) || $isunknown(out_data)))
        fail("hdr_out_last or hdr_out_data unknown while valid");
      // The reset sets the core's bits within a clk cycle, and ahb_irq
      // follows them within four hclk cycles. The first core reset is
      // shorter than that, so the copy may still be unknown at its release.
      if ($isunknown(ahb_irq) && $realtime > reset_assert_time + clk_period + 4 * hclk_period)
        fail("ahb_irq unknown");
    end

    // scan phase
    if (edge_count >= 2) begin
      if (test_mode === 1'b0 && edge_count > test_mode_left_edge + 2 && scan_phase !== 1'b0)
        fail($sformatf("scan_phase %b in functional mode", scan_phase));
      if (test_mode === 1'b1 && scan_phase !== scan_phase_prev)
        scan_toggle_edges.push_back(edge_count);
      scan_phase_prev = scan_phase;
    end

    // parser
    if (source_pause) begin
      hdr_in_valid = 1'b0;
      source_pause = 1'b0;
    end else begin
      if (!source_valid && source_enable && source_queue.size() > 0 &&
          !(source_gap_pct > 0 && traffic_random.percent(source_gap_pct))) begin
        source_beat  = source_queue.pop_front();
        source_valid = 1'b1;
      end
      hdr_in_valid = source_valid;
      if (source_valid) begin
        hdr_in_last = source_beat.last;
        hdr_in_data = source_beat.data;
      end else begin
        hdr_in_last = traffic_random.next32() % 2 == 1;
        hdr_in_data[127:64] = traffic_random.next64();
        hdr_in_data[63:0]   = traffic_random.next64();
      end
      if (source_valid && in_ready === 1'b1) begin
        accepted_beats++;
        if (framer.push(source_beat.last, source_beat.data, header))
          sb.add(header, edge_count + 1, $realtime + clk_period / 2);
        drop_time.push_back($realtime + clk_period / 2);
        drop_value.push_back(framer.drops);
        if (drop_time.size() > 64) begin
          void'(drop_time.pop_front());
          void'(drop_value.pop_front());
        end
        source_valid = 1'b0;
      end
    end
    if (in_ready === 1'b0 && started)
      in_ready_low_edge = edge_count;

    // deparser
    if (checks_paused || sink_block)
      quiet = 1'b1;
    if (sink_prev_valid && !sink_prev_taken && !quiet) begin
      if (out_valid !== 1'b1)
        fail("hdr_out_valid fell before the beat was taken");
      else if (out_last !== sink_prev_last || out_data !== sink_prev_data)
        fail("hdr_out beat changed before it was taken");
    end
    if (out_valid === 1'b1 && !quiet && !(sink_prev_valid && !sink_prev_taken)) begin
      if (!out_last && sb.pending.size() > 0 && run_cleared_at > 0 &&
          sb.pending[0].accept_time > run_cleared_at &&
          (run_set_at == 0 || $realtime < run_set_at))
        fail($sformatf("packet %0d accepted after CTRL.RUN was cleared left before it was set",
                       sb.pending[0].id));
      sb.offer(out_last, out_data, edge_count, $realtime);
    end
    ready         = !sink_block && !sink_hold && !(sink_stall_pct > 0 && traffic_random.percent(sink_stall_pct));
    hdr_out_ready = ready;
    take          = out_valid === 1'b1 && ready && !quiet;
    if (take)
      sb.taken(out_last, edge_count + 1, $realtime);
    sink_prev_valid = out_valid === 1'b1 && !quiet;
    sink_prev_taken = take;
    sink_prev_last  = out_last;
    sink_prev_data  = out_data;
    sink_block      = 1'b0;
  end

  // ==========================================================================
  //  Interrupt
  // ==========================================================================

  // -1 when the level is free, else the level it must have from irq_from on
  int      irq_expect = 0;
  realtime irq_from   = 0;

  task automatic expect_irq(input int level);
    irq_expect = level;
    irq_from   = $realtime + 4 * hclk_period;
  endtask

  // The level may move as soon as the core register changes, before the
  // transfer ends, so it is free until then.
  task automatic irq_write(input logic [11:0] addr, input logic [31:0] data);
    irq_expect = -1;
    reg_write(addr, data);
    expect_irq(int'(regs.irq()));
  endtask

  // checked on the master's clock, which follows scan_clk2 in test mode
  always @(negedge bus_clk)
    if (started && !core_in_reset && ahb_hresetn === 1'b1 && irq_expect >= 0 &&
        $realtime > irq_from && ahb_irq !== irq_expect[0])
      fail($sformatf("ahb_irq %b, expected %0d", ahb_irq, irq_expect));

  // ==========================================================================
  //  Register access
  // ==========================================================================

  // The burst and protection fields draw from a stream of their own. The
  // number of status polls follows the clocks, and must move no table.
  function automatic ahb_request_t request(logic [11:0] addr, bit write, logic [31:0] wdata);
    ahb_request_t value;
    value       = ahb_transfer(addr, write, wdata);
    value.burst = 3'(bus_random.next32());
    value.prot  = 4'(bus_random.next32());
    return value;
  endfunction

  // CTRL and STATUS writes that the core took
  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    if (addr == REG_CTRL)
      regs.write_ctrl(data);
    if (addr == REG_STATUS)
      regs.write_status(data);
  endfunction

  task automatic bus(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                     output ahb_result_t result);
    u_ahb.transfer(request(addr, write, wdata), result);
    if (write && result.resp == RESP_OKAY && result.address_time > reset_assert_time)
      note_write(addr, wdata);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_result_t result;
    bus(addr, 1'b1, data, result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("write 0x%08h to 0x%03h got %s", data, addr, result.resp.name()));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_result_t result;
    bus(addr, 1'b0, '0, result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("read of 0x%03h got %s", addr, result.resp.name()));
    data = result.rdata;
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("0x%03h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, what, data,
                     expected, mask));
  endtask

  task automatic reg_error(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                           input string what);
    ahb_result_t result;
    bus(addr, write, wdata, result);
    if (result.resp != RESP_ERROR)
      fail($sformatf("%s: %s of 0x%03h got %s, expected ERROR", what, write ? "write" : "read",
                     addr, result.resp.name()));
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    for (int n = 0; n < 64; n++) begin
      reg_read(REG_FABRIC_STATUS, data);
      if (data[0] === 1'b1)
        return;
    end
    fail("FABRIC_STATUS.CORE_READY never set");
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  //  Control and schedule
  // ==========================================================================

  // The model's CONFLICT is only as current as the caller keeps it, so with
  // IRQ_EN set and unchanged the level is left to the caller.
  task automatic set_ctrl(input logic [31:0] value);
    ahb_result_t result;
    logic [31:0] previous;
    previous = regs.ctrl;
    if (!value[0] && previous[0])
      run_set_at = 0;
    if (value[0] && !previous[0])
      run_set_at = $realtime;
    if (value[2:1] != previous[2:1])
      irq_expect = -1;
    bus(REG_CTRL, 1'b1, value, result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("CTRL write got %s", result.resp.name()));
    if (!value[0] && previous[0])
      run_cleared_at = result.done_time;
    if (value[2:1] != previous[2:1] || !value[1])
      expect_irq(int'(regs.irq()));
  endtask

  task automatic wait_drain(input int limit = 20000);
    int count;
    count = 0;
    while ((source_queue.size() > 0 || source_valid || sb.pending.size() > 0) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit)
      fail($sformatf("traffic did not drain: %0d beats queued, %0d headers pending",
                     source_queue.size(), sb.pending.size()));
    clk_cycles(4);
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    wait_drain();
    for (int n = 0; n < 32; n++) begin
      reg_read(REG_STATUS, data);
      if (data[1] === 1'b1)
        return;
    end
    fail("STATUS.IDLE never set after the traffic drained");
  endtask

  task automatic write_schedule(input sched_t value);
    for (int r = 0; r < SCHED_ROWS; r++)
      reg_write(REG_SCHED0 + 12'(4 * r), value[r]);
    sb.sched = value;
  endtask

  task automatic check_schedule();
    for (int r = 0; r < SCHED_ROWS; r++)
      reg_check(REG_SCHED0 + 12'(4 * r), sb.sched[r], SCHED_FIELDS, $sformatf("SCHED%0d", r));
  endtask

  function automatic sched_t empty_schedule();
    sched_t value;
    for (int r = 0; r < SCHED_ROWS; r++)
      value[r] = '0;
    return value;
  endfunction

  // Lookup rows with table IDs and word selects drawn at random. distinct
  // keeps the key words of different rows apart and takes the words of
  // `first` before the others.
  function automatic sched_t random_schedule(row_mask_t rows, bit distinct,
                                             logic [15:0] first = 16'hFFFF);
    sched_t value;
    int     words [16];
    int     next;
    for (int i = 0; i < 16; i++)
      words[i] = i;
    for (int i = 15; i > 0; i--) begin
      int j;
      int swap;
      j        = test_random.below(i + 1);
      swap     = words[i];
      words[i] = words[j];
      words[j] = swap;
    end
    for (int i = 1; i < 16; i++)
      for (int j = i; j > 0 && first[words[j]] && !first[words[j - 1]]; j--) begin
        int swap;
        swap         = words[j];
        words[j]     = words[j - 1];
        words[j - 1] = swap;
      end
    value = empty_schedule();
    next  = 0;
    for (int r = 0; r <= LAST_LOOKUP_ROW; r++) begin
      logic [3:0] select [4];
      if (!rows[r])
        continue;
      for (int k = 0; k < 4; k++) begin
        if (distinct)
          select[k] = 4'(words[next % 16]);
        else
          select[k] = 4'(test_random.below(16));
        next++;
      end
      value[r] = sched_row(1'b1, 8'(16 * r + 1 + test_random.below(15)), select[3], select[2],
                           select[1], select[0]);
    end
    return value;
  endfunction

  // One even and one odd lookup row: never two lookups in one cycle
  function automatic row_mask_t random_correct_rows();
    row_mask_t rows;
    rows = '0;
    rows[2 * test_random.below(LAST_LOOKUP_ROW / 2 + 1)]     = 1'b1;
    rows[2 * test_random.below((LAST_LOOKUP_ROW + 1) / 2) + 1] = 1'b1;
    return rows;
  endfunction

  function automatic row_mask_t rows_up_to(int last);
    row_mask_t rows;
    rows = '0;
    for (int r = 0; r <= last; r++)
      rows[r] = 1'b1;
    return rows;
  endfunction

  // ==========================================================================
  //  Tables
  // ==========================================================================

  logic [31:0] tbl_data       [4];
  bit          tbl_data_known [4];
  int          cmd_phase_max  = 0;
  int          cmd_count      = 0;

  initial
    for (int w = 0; w < 4; w++) begin
      tbl_data[w]       = '0;
      tbl_data_known[w] = 1'b1;
    end

  function automatic logic [31:0] tbl_cmd(int target, int index, bit write);
    return {15'b0, write, 4'b0, 4'(target), 8'(index)};
  endfunction

  task automatic check_cmd_phase(input ahb_result_t result, input string what, input bit bound);
    int cycles;
    cycles = result.waits + 1;
    cmd_count++;
    if (cycles > cmd_phase_max)
      cmd_phase_max = cycles;
    if (bound && cycles > 16)
      fail($sformatf("%s: TBL_CMD data phase lasted %0d hclk cycles, more than 16", what, cycles));
  endtask

  task automatic load_data(input int target, input logic [127:0] value);
    int words;
    words = target < TARGET_ACTION ? 4 : 2;
    for (int w = 0; w < words; w++)
      if (!tbl_data_known[w] || tbl_data[w] !== value[32*w +: 32]) begin
        reg_write(REG_TBL_DATA0 + 12'(4 * w), value[32*w +: 32]);
        tbl_data[w]       = value[32*w +: 32];
        tbl_data_known[w] = 1'b1;
      end
  endtask

  bit wrote [TARGETS][MATCH_DEPTH];

  task automatic table_write(input int target, input int index, input logic [127:0] value);
    ahb_result_t result;
    int          version;
    wrote[target][index] = 1'b1;
    load_data(target, value);
    version = sb.table_write(target, index, value, $realtime);
    bus(REG_TBL_CMD, 1'b1, tbl_cmd(target, index, 1'b1), result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("table write of target %0d index %0d got %s", target, index,
                     result.resp.name()));
    check_cmd_phase(result, $sformatf("write of target %0d index %0d", target, index), 1'b1);
    sb.table_done(version, result.done_time);
  endtask

  task automatic table_read_check(input int target, input int index);
    ahb_result_t  result;
    logic [127:0] expected;
    logic [31:0]  data;
    bit           known;
    bus(REG_TBL_CMD, 1'b1, tbl_cmd(target, index, 1'b0), result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("table read of target %0d index %0d got %s", target, index,
                     result.resp.name()));
    check_cmd_phase(result, $sformatf("read of target %0d index %0d", target, index), 1'b1);
    expected = sb.tables.current(target, index, known);
    for (int w = 0; w < 4; w++) begin
      reg_read(REG_TBL_DATA0 + 12'(4 * w), data);
      if (known && data !== expected[32*w +: 32])
        fail($sformatf("target %0d index %0d: TBL_DATA%0d reads 0x%08h, expected 0x%08h", target,
                       index, w, data, expected[32*w +: 32]));
      tbl_data[w]       = data;
      tbl_data_known[w] = 1'b1;
    end
  endtask

  // Reads an entry whose last write may have been lost and takes it as the
  // new contents. It must be the whole old or the whole new value.
  task automatic table_resolve(input int target, input int index, input logic [127:0] old_value,
                               input logic [127:0] new_value, input int version);
    ahb_result_t  result;
    logic [127:0] seen;
    logic [31:0]  data;
    bus(REG_TBL_CMD, 1'b1, tbl_cmd(target, index, 1'b0), result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("table read of target %0d index %0d got %s", target, index,
                     result.resp.name()));
    for (int w = 0; w < 4; w++) begin
      reg_read(REG_TBL_DATA0 + 12'(4 * w), data);
      seen[32*w +: 32]  = data;
      tbl_data[w]       = data;
      tbl_data_known[w] = 1'b1;
    end
    if (seen === new_value) begin
      $display("  entry %0d of target %0d holds the new value", index, target);
      sb.table_done(version, $realtime);
    end else if (seen === old_value) begin
      $display("  entry %0d of target %0d holds the old value", index, target);
      sb.table_done(sb.table_write(target, index, old_value, $realtime), $realtime);
    end else
      fail($sformatf("target %0d index %0d holds %032h, neither old %032h nor new %032h", target,
                     index, seen, old_value, new_value));
  endtask

  // --------------------------------------------------------------------------
  //  Table plan
  // --------------------------------------------------------------------------

  // Entries are made from template headers: each lookup row of the schedule
  // gets an entry for the key that the template gives it.
  header_t     templates   [$];
  bit [3:0]    ways_used   [256];
  int          action_pool [4][$];
  int          imem_pool   [SCHED_ROWS][$];
  bit          imem_by_row = 1'b0;
  bit          structured  = 1'b0;
  int          plan_target [$];
  int          plan_index  [$];
  logic [127:0] plan_value [$];

  initial begin
    for (int i = 0; i < 256; i++)
      ways_used[i] = '0;
    for (int t = 0; t < TARGETS; t++)
      for (int i = 0; i < MATCH_DEPTH; i++)
        wrote[t][i] = 1'b0;
  end

  function automatic void plan_add(int target, int index, logic [127:0] value);
    plan_target.push_back(target);
    plan_index.push_back(index);
    plan_value.push_back(value);
  endfunction

  function automatic bit planned(int target, int index);
    foreach (plan_target[i])
      if (plan_target[i] == target && plan_index[i] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // Instructions whose operands read the results of other rows. Row r owns
  // word 7 + r, and reads the words of rows r - 3 and r - 4 (visible) and of
  // rows r - 1 and r - 2 (not yet written when its operands are taken).
  function automatic int row_word(int row);
    return 7 + (row + LAST_LOOKUP_ROW + 1) % (LAST_LOOKUP_ROW + 1);
  endfunction

  function automatic logic [63:0] structured_instruction(int row, int proc);
    logic [2:0]  own_op [5];
    logic [63:0] value;
    own_op = '{3'd2, 3'd6, 3'd3, 3'd5, 3'd7};
    value  = test_random.instruction();
    value[15:0]  = alu_slot(own_op[proc % 5], 4'(row_word(row)), 4'(row_word(row)), 1'b1,
                            4'(proc % 4));
    value[31:16] = alu_slot(3'd2, 4'(row % 7), 4'(row_word(row - 3)), 1'b0, 4'(row_word(row - 1)));
    value[47:32] = alu_slot(3'd6, 4'((row + 3) % 7), 4'(row_word(row - 2)), 1'b0,
                            4'(row_word(row - 4)));
    return value;
  endfunction

  function automatic int pick_action(int way);
    int pointer;
    if (action_pool[way].size() < 6) begin
      pointer = test_random.below(256);
      action_pool[way].push_back(pointer);
    end else begin
      pointer = action_pool[way][test_random.below(action_pool[way].size())];
    end
    if (!planned(TARGET_ACTION + way, pointer) && !wrote[TARGET_ACTION + way][pointer])
      plan_add(TARGET_ACTION + way, pointer, {64'h0, test_random.next64()});
    return pointer;
  endfunction

  // In Verilator, push_back on an element of imem_pool, and a write through
  // a reference to it, kept one entry. The pool is copied, extended and
  // written back.
  function automatic int pick_instruction(int row);
    int pool;
    int pointer;
    int pointers [$];
    pool = imem_by_row ? row : 0;
    if (imem_pool[pool].size() < (imem_by_row ? 2 : 6)) begin
      pointer  = test_random.below(128);
      pointers = imem_pool[pool];
      pointers.push_back(pointer);
      imem_pool[pool] = pointers;
    end else begin
      pointer = imem_pool[pool][test_random.below(imem_pool[pool].size())];
    end
    for (int p = 0; p < NUM_PROCESSORS; p++)
      if (!planned(TARGET_IMEM + p, pointer) && !wrote[TARGET_IMEM + p][pointer]) begin
        logic [63:0] instruction;
        if (structured)
          instruction = structured_instruction(row, p);
        else
          instruction = test_random.instruction();
        plan_add(TARGET_IMEM + p, pointer, {64'h0, instruction});
      end
    return pointer;
  endfunction

  // Match entries for one key, in free ways at its index. Nothing is placed,
  // and 0 returned, where fewer ways are free than copies.
  function automatic bit plan_entry(logic [63:0] key, logic [7:0] table_id, int row, int copies);
    int index;
    int free [$];
    index = int'(lookup_index(key, table_id));
    if (copies > WAYS - $countones(ways_used[index]))
      return 1'b0;
    for (int c = 0; c < copies; c++) begin
      int           way;
      int           action;
      int           instruction;
      logic [127:0] entry;
      free.delete();
      for (int w = 0; w < WAYS; w++)
        if (!ways_used[index][w])
          free.push_back(w);
      if (free.size() == 0)
        break;
      way         = free[test_random.below(free.size())];
      action      = pick_action(way);
      instruction = pick_instruction(row);
      entry       = match_entry(key, table_id, 8'(action), 7'(instruction), 1'b1);
      if (test_random.percent(30)) begin
        entry[127:96] = test_random.next32();
        entry[94:87]  = 8'(test_random.next32());
      end
      ways_used[index][way] = 1'b1;
      plan_add(TARGET_MATCH + way, index, entry);
    end
    return 1'b1;
  endfunction

  // Adds count templates for the current schedule. duplicate_pct gives the
  // share of keys that also get an entry in a second way. A template whose
  // entries do not all fit is taken back and another one drawn.
  task automatic plan_tables(input int count, input int duplicate_pct);
    plan_target.delete();
    plan_index.delete();
    plan_value.delete();
    for (int n = 0; n < count; n++) begin
      header_t  header;
      bit [3:0] ways_before [256];
      int       planned_before;
      bit       placed;
      for (int draw = 0; draw < 16; draw++) begin
        header         = test_random.header();
        ways_before    = ways_used;
        planned_before = plan_target.size();
        placed         = 1'b1;
        for (int r = 0; r <= LAST_LOOKUP_ROW && placed; r++)
          if (sb.sched[r][31])
            placed = plan_entry(lookup_key(header, sb.sched[r]), sb.sched[r][23:16], r,
                                test_random.percent(duplicate_pct) ? 2 : 1);
        if (placed)
          break;
        ways_used = ways_before;
        while (plan_target.size() > planned_before) begin
          void'(plan_target.pop_back());
          void'(plan_index.pop_back());
          void'(plan_value.pop_back());
        end
      end
      if (!placed)
        fail("bench: plan_tables found no free ways for a template's entries in 16 draws");
      else
        templates.push_back(header);
    end
    foreach (plan_target[i])
      table_write(plan_target[i], plan_index[i], plan_value[i]);
  endtask

  function automatic logic [15:0] selected_words();
    logic [15:0] words;
    words = '0;
    for (int r = 0; r <= LAST_LOOKUP_ROW; r++)
      if (sb.sched[r][31])
        for (int k = 0; k < 4; k++)
          words[sb.sched[r][4*k +: 4]] = 1'b1;
    return words;
  endfunction

  // Header built on a template: key words from it, the rest random. A miss
  // changes one key word.
  function automatic header_t make_header(int template_index, int miss_pct);
    header_t     header;
    logic [15:0] words;
    int          key_words [$];
    header = test_random.header();
    words  = selected_words();
    if (templates.size() == 0)
      return header;
    for (int i = 0; i < 16; i++)
      if (words[i]) begin
        header[16*i +: 16] = templates[template_index % templates.size()][16*i +: 16];
        key_words.push_back(i);
      end
    if (key_words.size() > 0 && test_random.percent(miss_pct)) begin
      int word;
      word = key_words[test_random.below(key_words.size())];
      header[16*word +: 16] = header[16*word +: 16] ^ 16'(1 + test_random.below(65535));
    end
    return header;
  endfunction

  task automatic send_header(input header_t header);
    beat_t beat;
    beat.last = 1'b0;
    beat.data = header[127:0];
    source_queue.push_back(beat);
    beat.last = 1'b1;
    beat.data = header[255:128];
    source_queue.push_back(beat);
  endtask

  // Templates whose packets show a table change, drawn half of the time
  int focus [$];

  task automatic send_random(input int miss_pct);
    if (focus.size() > 0 && test_random.percent(50))
      send_header(make_header(focus[test_random.below(focus.size())], 0));
    else
      send_header(make_header(test_random.below(1 << 16), miss_pct));
  endtask

  // Templates whose output changes on some processor when the entry takes
  // the new value
  function automatic int find_focus(int target, int index, logic [127:0] value);
    row_version_t choice;
    row_mask_t    hits;
    bit           complete;
    header_t      header;
    header_t      old_output;
    header_t      new_output;
    focus.delete();
    for (int r = 0; r < SCHED_ROWS; r++)
      choice[r] = sb.tables.version;
    foreach (templates[t]) begin
      header = make_header(t, 0);
      for (int p = 0; p < NUM_PROCESSORS; p++) begin
        sb.tables.probe_on = 1'b0;
        old_output = process_header(header, sb.sched, p, '0, choice, sb.tables, hits, complete);
        sb.tables.probe_target = target;
        sb.tables.probe_index  = index;
        sb.tables.probe_value  = value;
        sb.tables.probe_on     = 1'b1;
        new_output = process_header(header, sb.sched, p, '0, choice, sb.tables, hits, complete);
        sb.tables.probe_on = 1'b0;
        if (new_output !== old_output) begin
          focus.push_back(t);
          break;
        end
      end
    end
    return focus.size();
  endfunction

  // A change to an entry in use that some packets will show
  task automatic visible_change(input int target, output int index, output logic [127:0] value);
    for (int attempt = 0; attempt < 16; attempt++) begin
      index = used_entry(target);
      if (index < 0)
        break;
      value = changed_entry(target, index);
      if (find_focus(target, index, value) > 0)
        return;
    end
    fail($sformatf("bench: no change to target %0d that traffic would show", target));
  endtask

  // Frames that the distributor must discard
  task automatic send_malformed();
    beat_t beat;
    beat.data = test_random.next64();
    if (test_random.percent(50)) begin
      beat.last = 1'b1;
      source_queue.push_back(beat);
    end else begin
      beat.last = 1'b0;
      source_queue.push_back(beat);
      source_queue.push_back(beat);
      repeat (test_random.below(3)) source_queue.push_back(beat);
      beat.last = 1'b1;
      source_queue.push_back(beat);
    end
  endtask

  // Traffic kept flowing from a separate process until stopped
  bit feeder_on       = 1'b0;
  int feeder_miss_pct = 0;

  task automatic feeder();
    while (feeder_on) begin
      while (source_queue.size() < 16)
        send_random(feeder_miss_pct);
      @(posedge clk);
    end
  endtask

  // Bursts into an idle cluster. gap gives idle cycles after each header, or
  // a random 0 to 3 with -1.
  task automatic send_burst(input int count, input int gap, input bit check_latency,
                            input bit rotate);
    sb.begin_burst(check_latency);
    for (int n = 0; n < count; n++) begin
      header_t header;
      int idle_cycles;
      if (rotate)
        header = make_header(n, 0);
      else
        header = make_header(test_random.below(1 << 16), 15);
      send_header(header);
      if (gap < 0)
        idle_cycles = test_random.below(4);
      else
        idle_cycles = gap;
      // idle cycles are made by holding the source back
      while (source_queue.size() > 0 || source_valid)
        @(posedge clk);
      if (idle_cycles > 0) begin
        source_enable = 1'b0;
        clk_cycles(idle_cycles);
        source_enable = 1'b1;
      end
    end
    wait_drain();
    sb.end_burst();
  endtask

  // Continuous burst: every header queued at once
  task automatic send_stream(input int count, input bit check_latency, input bit rotate,
                             input int miss_pct);
    sb.begin_burst(check_latency);
    for (int n = 0; n < count; n++)
      if (rotate)
        send_header(make_header(n, 0));
      else
        send_header(make_header(test_random.below(1 << 16), miss_pct));
    wait_drain();
    sb.end_burst();
  endtask

  task automatic check_burst_conflicts(input string what);
    burst_segment segment;
    logic [31:0]  count;
    segment = sb.segments[sb.segments.size() - 1];
    reg_read(REG_CONFLICT_COUNT, count);
    if (!sb.burst_lost(segment, longint'(count)))
      fail($sformatf("%s: CONFLICT_COUNT %0d, the model loses %0d lookups", what, count,
                     sb.burst_lost_any(segment)));
    $display("  %s: %0d packets, first processor %0d, %0d lookups lost, latency %0d to %0d",
             what, segment.packets.size(), sb.burst_first_processor(segment), count,
             segment.latency_min, segment.latency_max);
    if (count != 0) begin
      regs.lookup_lost();
      reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after conflicts");
      reg_write(REG_STATUS, STATUS_CONFLICT);
      reg_write(REG_CONFLICT_COUNT, 32'h0);
    end
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
  endtask

  // ==========================================================================
  //  Common start
  // ==========================================================================

  // Runs the memory test and waits for its end. It leaves every word zero,
  // so no lookup meets a word that was never written.
  task automatic run_bist(output realtime start_time, output longint cycles);
    ahb_result_t result;
    logic [31:0] data;
    bus(REG_BIST_CTRL, 1'b1, 32'h1, result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("BIST start got %s", result.resp.name()));
    start_time = result.done_time;
    cycles     = -1;
    for (int n = 0; n < 200; n++) begin
      reg_read(REG_BIST_STATUS, data);
      if (data[0] === 1'b1) begin
        cycles = longint'(($realtime - start_time) / clk_period);
        break;
      end
      if ($realtime > start_time + 3000 * clk_period)
        break;
    end
    reg_check(REG_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST_STATUS at the end of the BIST");
    if (cycles < 0)
      fail("BIST_STATUS.DONE not set 3,000 cycles after the start");
    regs.bist_ended();
    sb.table_zero();
  endtask

  task automatic start_cluster();
    realtime start_time;
    longint  cycles;
    wait (started);
    wait_core_ready();
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL");
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
    reg_check(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS at reset");
    run_bist(start_time, cycles);
  endtask

  task automatic finish_test();
    int total;
    clk_cycles(8);
    total = total_errors();
    $display("  headers out %0d, table commands %0d (longest data phase %0d hclk cycles)",
             sb.headers_out, cmd_count, cmd_phase_max);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // ==========================================================================
  //  Test: workload
  // ==========================================================================

  task automatic test_workload();
    sched_t  value;
    longint  first;
    longint  last;
    real     interval;
    int      count;

    value = random_schedule(row_mask_t'(3), 1'b1);
    write_schedule(value);
    plan_tables(16, 0);
    set_ctrl(CTRL_RUN);

    count = 1200;
    fork
      send_stream(count, 1'b1, 1'b0, 0);
      begin
        clk_cycles(600);
        reg_check(REG_STATUS, regs.status(1'b0, 1'b0), 32'hFFFF_FFFF, "STATUS in mid-traffic");
        reg_check(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT");
      end
    join

    if (sb.lookups_issued != 2 * count || sb.lookups_hit != sb.lookups_issued)
      fail($sformatf("workload: %0d of %0d lookups hit, expected all of %0d", sb.lookups_hit,
                     sb.lookups_issued, 2 * count));
    if (sb.beat1_edges.size() < 1101)
      fail("workload: fewer than 1,100 headers measured");
    else begin
      first    = sb.beat1_edges[sb.beat1_edges.size() - 1 - 1000 - 50];
      last     = sb.beat1_edges[sb.beat1_edges.size() - 1 - 50];
      interval = real'(last - first) / 1000.0;
      $display("FIGURE cycles_per_packet %0.3f", interval);
      if (interval > 2.0)
        fail($sformatf("workload: %0.3f cycles per header, more than 2.0", interval));
    end
    check_burst_conflicts("workload");
    check_schedule();
  endtask

  // ==========================================================================
  //  Test: random traffic
  // ==========================================================================

  task automatic traffic_phase(input int count, input int malformed_pct, input int miss_pct);
    for (int n = 0; n < count; n++) begin
      if (test_random.percent(malformed_pct))
        send_malformed();
      send_random(miss_pct);
      while (source_queue.size() > 24)
        @(posedge clk);
    end
  endtask

  task automatic check_drop_range(input ahb_result_t result);
    longint low;
    longint high;
    low  = 0;
    high = framer.drops;
    foreach (drop_time[i]) begin
      if (drop_time[i] < result.address_time - 12 * clk_period)
        low = drop_value[i];
      if (drop_time[i] <= result.done_time)
        high = drop_value[i];
    end
    if (longint'(result.rdata) < low || longint'(result.rdata) > high)
      fail($sformatf("DROP_COUNT %0d in mid-traffic, expected %0d to %0d", result.rdata, low,
                     high));
  endtask

  task automatic test_random_traffic();
    ahb_result_t result;
    sched_t      value;
    int          stall;
    int          gap;

    gap   = seed % 2 == 1 ? 25 : 45;
    stall = seed % 2 == 1 ? 35 : 15;
    value = random_schedule(random_correct_rows(), 1'b1);
    write_schedule(value);
    plan_tables(12, 20);
    set_ctrl(CTRL_RUN);

    // gaps, stalls and bad frames
    source_gap_pct = gap;
    sink_stall_pct = stall;
    traffic_phase(120, 6, 20);
    bus(REG_DROP_COUNT, 1'b0, '0, result);
    if (result.resp != RESP_OKAY)
      fail("DROP_COUNT read in mid-traffic failed");
    else
      check_drop_range(result);
    traffic_phase(60, 6, 20);
    wait_drain();
    reg_check(REG_DROP_COUNT, 32'(framer.drops), 32'hFFFF_FFFF, "DROP_COUNT");
    reg_write(REG_DROP_COUNT, 32'h1234_5678);
    framer.drops = 0;
    reg_check(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT after a write");
    $display("  random phase 1 done: %0d headers out", sb.headers_out);

    // run bit cleared in mid-traffic
    source_gap_pct = 0;
    sink_stall_pct = 0;
    fork
      traffic_phase(60, 0, 20);
      begin
        longint cleared_edge;
        clk_cycles(40);
        set_ctrl(32'h0);
        cleared_edge = edge_count;
        clk_cycles(150);
        if (in_ready_low_edge < cleared_edge)
          fail("hdr_in_ready stayed high for 150 cycles with CTRL.RUN clear");
        begin
          longint beats;
          beats = accepted_beats;
          clk_cycles(50);
          if (accepted_beats != beats)
            fail("beats accepted with CTRL.RUN clear after hdr_in_ready fell");
        end
        reg_check(REG_STATUS, regs.status(1'b0, 1'b0), 32'hFFFF_FFFF,
                  "STATUS.IDLE with headers waiting");
        set_ctrl(CTRL_RUN);
      end
    join
    wait_drain();
    run_cleared_at = 0;
    $display("  random phase 2 done: %0d headers out", sb.headers_out);

    // output held for a long time
    source_gap_pct = 10;
    fork
      traffic_phase(50, 4, 20);
      begin
        clk_cycles(30);
        sink_hold = 1'b1;
        clk_cycles(300);
        sink_hold = 1'b0;
      end
    join
    sink_stall_pct = stall;
    wait_drain();
    $display("  random phase 3 done: %0d headers out", sb.headers_out);

    // new schedule keyed on the words that the first one left out
    set_ctrl(32'h0);
    wait_idle();
    value = random_schedule(random_correct_rows(), 1'b1, ~selected_words());
    write_schedule(value);
    check_schedule();
    plan_tables(10, 20);
    set_ctrl(CTRL_RUN);
    source_gap_pct = gap;
    traffic_phase(120, 6, 20);
    wait_drain();
    $display("  random phase 4 done: %0d headers out", sb.headers_out);

    reg_check(REG_DROP_COUNT, 32'(framer.drops), 32'hFFFF_FFFF, "DROP_COUNT");
    reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT");
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
  endtask

  // ==========================================================================
  //  Test: table commands under full traffic
  // ==========================================================================

  function automatic int used_entry(int target);
    int choices [$];
    for (int i = 0; i < target_depth(target); i++)
      if (wrote[target][i] && (target >= TARGET_ACTION || entry_valid(sb.tables.entry[target][i])))
        choices.push_back(i);
    if (choices.size() == 0)
      return -1;
    return choices[test_random.below(choices.size())];
  endfunction

  // A new value for an entry that traffic uses
  function automatic logic [127:0] changed_entry(int target, int index);
    logic [127:0] value;
    value = sb.tables.entry[target][index];
    if (target < TARGET_ACTION) begin
      int way;
      way = target;
      value[79:72]  = 8'(action_pool[way][test_random.below(action_pool[way].size())]);
      value[86:80]  = 7'(imem_pool[0][test_random.below(imem_pool[0].size())]);
      value[127:96] = test_random.next32();
      if (value === sb.tables.entry[target][index])
        value[127:96] = ~value[127:96];
    end else if (target < TARGET_IMEM) begin
      value = {64'h0, test_random.next64()};
    end else begin
      value = {64'h0, test_random.instruction()};
    end
    return value;
  endfunction

  task automatic test_tables();
    sched_t value;

    value = random_schedule(row_mask_t'(3), 1'b1);
    write_schedule(value);
    plan_tables(16, 0);
    set_ctrl(CTRL_RUN);

    feeder_on = 1'b1;
    fork
      feeder();
      begin
        clk_cycles(100);
        for (int target = 0; target < TARGETS; target++) begin
          int           index;
          int           other;
          logic [127:0] value;
          visible_change(target, index, value);
          if (index < 0)
            continue;
          $display("  target %2d entry %3d: changed, %0d templates show it", target, index,
                   focus.size());
          table_write(target, index, value);
          table_read_check(target, index);
          other = test_random.below(target_depth(target));
          table_read_check(target, other);
          clk_cycles(160);
        end
        feeder_on = 1'b0;
        focus.delete();
      end
    join
    wait_drain();
    $display("  %0d table commands under traffic, longest data phase %0d hclk cycles",
             cmd_count, cmd_phase_max);
    reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT");
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
  endtask

  // ==========================================================================
  //  Test: bank conflicts and schedule rules
  // ==========================================================================

  task automatic test_conflict();
    sched_t      value;
    logic [31:0] row;

    // lookup rows above 4 and writes while running
    for (int r = LAST_LOOKUP_ROW + 1; r < SCHED_ROWS; r++) begin
      row = sched_row(1'b1, 8'(test_random.next32()), 4'(r), 4'd1, 4'd2, 4'd3);
      reg_error(REG_SCHED0 + 12'(4 * r), 1'b1, row, $sformatf("LOOKUP in SCHED%0d", r));
      reg_check(REG_SCHED0 + 12'(4 * r), 32'h0, SCHED_FIELDS, "schedule row after ERROR");
      row[31] = 1'b0;
      reg_write(REG_SCHED0 + 12'(4 * r), row);
      reg_check(REG_SCHED0 + 12'(4 * r), row, SCHED_FIELDS, "schedule row without LOOKUP");
      reg_write(REG_SCHED0 + 12'(4 * r), 32'h0);
    end
    reg_write(REG_SCHED0 + 12'(4 * LAST_LOOKUP_ROW), sched_row(1'b1, 8'h5A, 4'd4, 4'd3, 4'd2, 4'd1));
    reg_check(REG_SCHED0 + 12'(4 * LAST_LOOKUP_ROW), sched_row(1'b1, 8'h5A, 4'd4, 4'd3, 4'd2, 4'd1),
              SCHED_FIELDS, "LOOKUP in the last lookup row");

    value = random_schedule(rows_up_to(3), 1'b1);
    write_schedule(value);
    plan_tables(16, 10);
    set_ctrl(CTRL_RUN);
    reg_error(REG_SCHED0 + 12'd4, 1'b1, ~value[1] & SCHED_FIELDS, "SCHED1 write while running");
    reg_error(REG_SCHED0 + 12'(4 * LAST_LOOKUP_ROW), 1'b1, 32'h0,
              "last lookup row written while running");
    check_schedule();
    reg_write(REG_CONFLICT_COUNT, 32'h0);
    reg_write(REG_STATUS, STATUS_CONFLICT);

    // continuous burst: the lowest processor proceeds
    send_stream(24, 1'b1, 1'b1, 0);
    regs.lookup_lost();
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the burst");
    begin
      burst_segment segment;
      logic [31:0]  count;
      segment = sb.segments[sb.segments.size() - 1];
      reg_read(REG_CONFLICT_COUNT, count);
      if (!sb.burst_lost(segment, longint'(count)))
        fail($sformatf("CONFLICT_COUNT %0d, the model loses %0d lookups", count,
                       sb.burst_lost_any(segment)));
      $display("  continuous burst: first processor %0d, %0d lookups lost",
               sb.burst_first_processor(segment), count);
    end

    // interrupt
    clk_cycles(40);
    set_ctrl(CTRL_RUN | CTRL_IRQ_EN);
    u_ahb.idle(8);
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after writing 0");
    u_ahb.idle(8);
    irq_write(REG_STATUS, STATUS_CONFLICT);
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after W1C");
    reg_write(REG_CONFLICT_COUNT, 32'hFFFF_0000);
    reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT after a write");
    u_ahb.idle(8);

    // burst with idle cycles, interrupt enabled
    irq_expect = -1;
    send_burst(24, -1, 1'b1, 1'b1);
    begin
      burst_segment segment;
      logic [31:0]  count;
      segment = sb.segments[sb.segments.size() - 1];
      reg_read(REG_CONFLICT_COUNT, count);
      if (!sb.burst_lost(segment, longint'(count)))
        fail($sformatf("CONFLICT_COUNT %0d after the gapped burst, the model loses %0d", count,
                       sb.burst_lost_any(segment)));
      $display("  gapped burst: first processor %0d, %0d lookups lost",
               sb.burst_first_processor(segment), count);
      if (count != 0)
        regs.lookup_lost();
      expect_irq(int'(regs.irq()));
      u_ahb.idle(8);
    end
    irq_write(REG_STATUS, STATUS_CONFLICT);
    reg_write(REG_CONFLICT_COUNT, 32'h0);
    set_ctrl(CTRL_RUN);

    // table commands under the conflicting schedule
    feeder_on       = 1'b1;
    feeder_miss_pct = 10;
    fork
      feeder();
      begin
        clk_cycles(60);
        for (int w = 0; w < WAYS; w++) begin
          int target;
          int index;
          target = w % 2 == 0 ? TARGET_MATCH + w : TARGET_ACTION + w;
          index  = used_entry(target);
          table_write(target, index, changed_entry(target, index));
          table_read_check(target, index);
          clk_cycles(60);
        end
        feeder_on = 1'b0;
      end
    join
    wait_drain();
    regs.lookup_lost();
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF,
              "STATUS after conflicting traffic");
    begin
      logic [31:0] count;
      reg_read(REG_CONFLICT_COUNT, count);
      if (count == 0)
        fail("CONFLICT_COUNT zero after conflicting traffic");
    end
    reg_write(REG_STATUS, STATUS_CONFLICT);
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
    test_conflict_same_cycle();
    test_drop_same_cycle();
  endtask

  // ==========================================================================
  //  Same-cycle rules of CONFLICT and CONFLICT_COUNT
  // ==========================================================================

  // Two headers back to back under lookups in rows 0 and 2 lose one lookup,
  // where row 2 of the first meets row 0 of the second. Beat 0 of the first
  // is taken at a clk edge of one phase to the slot grid, so that lookup is
  // lost in the same cycle of every pair. Offsets count clk edges from that
  // edge to the launch of a placed transfer.
  longint pair_phase = -1;

  task automatic send_pair(input int offset, input logic [11:0] addr, input bit write,
                           input logic [31:0] wdata, output ahb_result_t result);
    longint       arrival;
    int           period;
    burst_segment segment;
    period  = 2 * NUM_PROCESSORS;
    arrival = placement_lead() + 16;
    if (pair_phase < 0)
      pair_phase = arrival % period;
    arrival += (pair_phase - arrival % period + period) % period;
    source_enable = 1'b0;
    pair_arrival  = arrival;
    sb.begin_burst(1'b1);
    send_header(make_header(test_random.below(1 << 16), 0));
    send_header(make_header(test_random.below(1 << 16), 0));
    place_transfer(arrival + offset, addr, write, wdata, result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("%s of 0x%03h at pair offset %0d got %s", write ? "write" : "read", addr,
                     offset, result.resp.name()));
    wait_drain();
    sb.end_burst();
    segment = sb.segments[sb.segments.size() - 1];
    if (segment.packets.size() != 2 || segment.packets[0].accept_edge != arrival + 1)
      fail("bench: the pair was not taken at its planned edge");
    if (!sb.burst_lost(segment, 1))
      fail("bench: the model does not lose exactly one lookup in the pair");
  endtask

  // One pair with CONFLICT and CONFLICT_COUNT cleared before it. Returns
  // the placed read's data, or STATUS and CONFLICT_COUNT after a placed write.
  task automatic conflict_pair(input int offset, input logic [11:0] addr, input bit write,
                               input logic [31:0] wdata, output logic [31:0] seen,
                               output logic [31:0] status, output logic [31:0] count);
    ahb_result_t result;
    reg_write(REG_STATUS, STATUS_CONFLICT);
    reg_write(REG_CONFLICT_COUNT, 32'h0);
    send_pair(offset, addr, write, wdata, result);
    seen = result.rdata;
    reg_read(REG_STATUS, status);
    reg_read(REG_CONFLICT_COUNT, count);
  endtask

  // First offset at which a read of addr sees the lost lookup, halving the
  // gap with one read a pair. The field under mask reads 0 before it and
  // value from then on.
  task automatic find_conflict_cycle(input logic [11:0] addr, input logic [31:0] mask,
                                     input logic [31:0] value, output int first);
    int          low;
    int          high;
    int          offset;
    logic [31:0] seen;
    logic [31:0] status;
    logic [31:0] count;
    low  = -2;
    high = 64;
    first = high;
    for (int n = 0; n < 2; n++) begin
      offset = n == 0 ? low : high;
      conflict_pair(offset, addr, 1'b0, '0, seen, status, count);
      if ((seen & mask) !== (n == 0 ? 32'h0 : value)) begin
        fail($sformatf("0x%03h reads 0x%08h at pair offset %0d", addr, seen, offset));
        return;
      end
    end
    while (high - low > 1) begin
      offset = (low + high) / 2;
      conflict_pair(offset, addr, 1'b0, '0, seen, status, count);
      if ((seen & mask) === value) begin
        high = offset;
      end else if ((seen & mask) === 32'h0) begin
        low = offset;
      end else begin
        fail($sformatf("0x%03h reads 0x%08h at pair offset %0d", addr, seen, offset));
        return;
      end
    end
    first = high;
  endtask

  task automatic test_conflict_same_cycle();
    int          flag_first;
    int          count_first;
    logic [31:0] seen;
    logic [31:0] status;
    logic [31:0] count;

    set_ctrl(32'h0);
    wait_idle();
    write_schedule(random_schedule(row_mask_t'(5), 1'b1));
    set_ctrl(CTRL_RUN);

    // The lost lookup sets CONFLICT in the cycle before flag_first. A W1C
    // before that cycle or in it leaves the bit set, and one after clears it.
    find_conflict_cycle(REG_STATUS, STATUS_CONFLICT, STATUS_CONFLICT, flag_first);
    for (int offset = flag_first - 2; offset <= flag_first; offset++) begin
      conflict_pair(offset, REG_STATUS, 1'b1, STATUS_CONFLICT, seen, status, count);
      if (offset < flag_first - 1) begin
        regs.write_status(STATUS_CONFLICT);
        regs.lookup_lost();
      end else if (offset == flag_first - 1) begin
        regs.cycle(1'b1, STATUS_CONFLICT, 1'b1, 1'b0);
      end else begin
        regs.lookup_lost();
        regs.write_status(STATUS_CONFLICT);
      end
      if (status !== regs.status(1'b1, 1'b0) || count !== 32'h1)
        fail($sformatf({"STATUS 0x%08h and CONFLICT_COUNT %0d after a W1C at pair offset %0d, ",
                        "expected 0x%08h and 1"}, status, count, offset, regs.status(1'b1, 1'b0)));
    end

    // A write to CONFLICT_COUNT in the cycle of the lost lookup wins
    find_conflict_cycle(REG_CONFLICT_COUNT, 32'hFFFF_FFFF, 32'h1, count_first);
    for (int offset = count_first - 2; offset <= count_first; offset++) begin
      conflict_pair(offset, REG_CONFLICT_COUNT, 1'b1, 32'h0, seen, status, count);
      regs.lookup_lost();
      if (status !== regs.status(1'b1, 1'b0) ||
          count !== (offset < count_first - 1 ? 32'h1 : 32'h0))
        fail($sformatf("STATUS 0x%08h and CONFLICT_COUNT %0d after a write of 0 at pair offset %0d",
                       status, count, offset));
    end
    $display("  pairs: CONFLICT first reads 1 at offset %0d, CONFLICT_COUNT at %0d", flag_first,
             count_first);
    reg_write(REG_STATUS, STATUS_CONFLICT);
    reg_write(REG_CONFLICT_COUNT, 32'h0);
  endtask

  // ==========================================================================
  //  Test: operand visibility and context reuse
  // ==========================================================================

  // Eight schedules of rows 0 and 1 between them put every header word in
  // every key slot. The entries stay, because the index depends on the key
  // values alone, and each header places its keys under the current selects.
  task automatic select_sweep();
    logic [63:0] keys [2][$];
    logic [7:0]  table_id [2];
    sched_t      value;
    longint      issued;
    longint      hit;

    plan_target.delete();
    plan_index.delete();
    plan_value.delete();
    for (int row = 0; row < 2; row++) begin
      table_id[row] = 8'(8'hC0 + 16 * row + test_random.below(16));
      for (int n = 0; n < 6; n++) begin
        logic [63:0] key;
        bit          placed;
        placed = 1'b0;
        for (int draw = 0; draw < 16 && !placed; draw++) begin
          key    = test_random.next64();
          placed = plan_entry(key, table_id[row], row, 1);
        end
        if (!placed)
          fail($sformatf("bench: select sweep found no free way for a key of row %0d in 16 draws",
                         row));
        else
          keys[row].push_back(key);
      end
    end
    foreach (plan_target[i])
      table_write(plan_target[i], plan_index[i], plan_value[i]);

    issued = sb.lookups_issued;
    hit    = sb.lookups_hit;
    for (int m = 0; m < 8; m++) begin
      set_ctrl(32'h0);
      wait_idle();
      value = empty_schedule();
      for (int row = 0; row < 2; row++) begin
        int first;
        first      = 2 * m + row;
        value[row] = sched_row(1'b1, table_id[row], 4'(first + 12), 4'(first + 8), 4'(first + 4),
                               4'(first));
      end
      write_schedule(value);
      set_ctrl(CTRL_RUN);
      sb.begin_burst(1'b1);
      for (int n = 0; n < 3 * NUM_PROCESSORS; n++) begin
        header_t header;
        header = test_random.header();
        for (int row = 0; row < 2; row++) begin
          logic [63:0] key;
          key = keys[row][test_random.below(keys[row].size())];
          for (int k = 0; k < 4; k++)
            header[16 * value[row][4*k +: 4] +: 16] = key[16*k +: 16];
        end
        send_header(header);
      end
      wait_drain();
      sb.end_burst();
      check_burst_conflicts($sformatf("key selects %0d", m));
    end
    if (sb.lookups_hit - hit != sb.lookups_issued - issued)
      fail($sformatf("bench: %0d of %0d lookups of the select sweep hit", sb.lookups_hit - hit,
                     sb.lookups_issued - issued));
  endtask

  task automatic test_pipeline();
    sched_t value;
    sched_t pair;
    int     sparse;

    // every lookup row, one processor at a time
    imem_by_row = 1'b1;
    structured  = 1'b1;
    sparse      = 2 * NUM_PROCESSORS - 2;
    value = random_schedule(rows_up_to(LAST_LOOKUP_ROW), 1'b0);
    write_schedule(value);
    plan_tables(12, 25);
    set_ctrl(CTRL_RUN);
    send_burst(20, sparse, 1'b1, 1'b1);
    check_burst_conflicts("all lookup rows, one processor");
    clk_cycles(3);
    send_burst(20, sparse, 1'b1, 1'b1);
    check_burst_conflicts("all lookup rows, another processor");

    // First and last lookup rows: a new packet keys on row 0 at the edge of
    // the old one's capture, which follows the last row's writes.
    for (int n = 0; n < 2; n++) begin
      int last;
      last = n == 0 ? LAST_LOOKUP_ROW : 4;
      set_ctrl(32'h0);
      wait_idle();
      pair       = empty_schedule();
      pair[0]    = value[0];
      pair[last] = value[last];
      write_schedule(pair);
      set_ctrl(CTRL_RUN);
      send_stream(30, 1'b1, 1'b1, 0);
      check_burst_conflicts($sformatf("rows 0 and %0d, continuous", last));
      send_burst(24, sparse, 1'b1, 1'b1);
      check_burst_conflicts($sformatf("rows 0 and %0d, one processor", last));
    end

    select_sweep();

    // rows 0 and 3: dependent actions under full traffic
    set_ctrl(32'h0);
    wait_idle();
    pair    = empty_schedule();
    pair[0] = value[0];
    pair[3] = value[3];
    write_schedule(pair);
    set_ctrl(CTRL_RUN);
    send_stream(40, 1'b1, 1'b1, 0);
    check_burst_conflicts("rows 0 and 3, continuous");
  endtask

  // ==========================================================================
  //  Test: core reset in mid-traffic
  // ==========================================================================

  realtime ready_earliest = 0;

  task automatic test_core_reset();
    sched_t       value;
    ahb_result_t  result;
    int           id;
    int           target;
    int           index;
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [31:0]  data;
    int           version;

    value = random_schedule(row_mask_t'(9'h180), 1'b1);
    write_schedule(value);
    plan_tables(12, 0);
    set_ctrl(CTRL_RUN);

    feeder_on      = 1'b1;
    source_gap_pct = 10;
    sink_stall_pct = 10;
    fork
      feeder();
    join_none
    clk_cycles(200);
    source_gap_pct = 0;
    sink_stall_pct = 0;
    clk_cycles(40);

    // A table command waiting in the core when the reset asserts. Lookups in
    // rows 7 and 8 in every cycle hold a match bank command about 15 clk
    // cycles in the core, which the request reaches two or three edges after
    // its launch. A reset that falls four edges after the launch therefore
    // meets the command still waiting, with or without the synchronizer's
    // latency.
    target    = TARGET_MATCH + 2;
    index     = used_entry(target);
    old_value = sb.tables.entry[target][index];
    new_value = changed_entry(target, index);
    load_data(target, new_value);
    version = sb.table_write(target, index, new_value, $realtime);
    u_ahb.issue(request(REG_TBL_CMD, 1'b1, tbl_cmd(target, index, 1'b1)), id);
    while (!u_ahb.is_taken(id))
      @(posedge hclk);
    @(posedge hclk);
    clk_cycles(3);
    feeder_on           = 1'b0;
    core_reset_length   = 240;
    core_reset_at_beat1 = 1'b1;
    core_reset_request  = 1'b1;
    wait (core_in_reset && rst_n === 1'b0);
    expect_irq(int'(regs.irq()));
    u_ahb.wait_result(id, result);
    if (result.done_time > reset_assert_time && result.resp != RESP_ERROR)
      fail($sformatf("TBL_CMD waiting at the core reset ended with %s", result.resp.name()));
    $display("  TBL_CMD in flight at the reset ended with %s", result.resp.name());

    // during the reset
    u_ahb.idle(4);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during the core reset");
    reg_check(REG_FABRIC_STATUS, 32'h0, 32'h1, "FABRIC_STATUS during the core reset");
    reg_error(REG_CTRL, 1'b0, '0, "CTRL during the core reset");
    reg_error(REG_SCHED0, 1'b1, 32'h1, "SCHED0 during the core reset");
    reg_error(REG_DROP_COUNT, 1'b0, '0, "DROP_COUNT during the core reset");
    if (rst_n !== 1'b0)
      fail("bench: the core reset ended before its transfers");

    // FABRIC_STATUS in every hclk cycle across the release. CORE_READY may
    // rise at the second hclk edge after the earliest core release (the
    // second clk edge after rst_n rises), and no read sampled before it may
    // see 1.
    wait (core_reset_left <= 8);
    begin
      int          early_id [$];
      ahb_result_t status;
      bit          after_release;
      ready_earliest = 0;
      fork
        begin
          wait (rst_n === 1'b1);
          repeat (2) @(posedge clk);
          repeat (2) @(posedge hclk);
          ready_earliest = $realtime;
        end
      join_none
      do begin
        @(posedge hclk);
        u_ahb.issue(request(REG_FABRIC_STATUS, 1'b0, '0), id);
        early_id.push_back(id);
      end while (rst_n !== 1'b1);
      after_release = 1'b0;
      foreach (early_id[n]) begin
        u_ahb.wait_result(early_id[n], status);
        wait (ready_earliest > 0);
        if (status.resp != RESP_OKAY)
          fail("FABRIC_STATUS read at the core release failed");
        else if (status.sample_time < ready_earliest) begin
          if (status.rdata[0] !== 1'b0)
            fail($sformatf("CORE_READY read 1 at %0t, before %0t", status.sample_time,
                           ready_earliest));
          if (status.address_time > reset_release_time)
            after_release = 1'b1;
        end
      end
      if (!after_release)
        fail("bench: no FABRIC_STATUS read between the release and the earliest CORE_READY");
    end

    // after the reset: core access as soon as CORE_READY reads 1
    wait (rst_n === 1'b1);
    begin
      int          status_id [12];
      int          core_id   [12];
      ahb_result_t status;
      ahb_result_t core;
      bit          ready;
      realtime     bound;
      bound = reset_release_time + 3 * clk_period + 4 * hclk_period;
      for (int n = 0; n < 12; n++) begin
        u_ahb.issue(request(REG_FABRIC_STATUS, 1'b0, '0), status_id[n]);
        u_ahb.issue(request(REG_SCHED0, 1'b0, '0), core_id[n]);
      end
      ready = 1'b0;
      for (int n = 0; n < 12; n++) begin
        u_ahb.wait_result(status_id[n], status);
        u_ahb.wait_result(core_id[n], core);
        if (status.resp != RESP_OKAY)
          fail("FABRIC_STATUS read after the core reset failed");
        if (status.address_time > bound && status.rdata[0] !== 1'b1)
          fail("FABRIC_STATUS.CORE_READY still 0 four hclk cycles after the core left reset");
        if (ready && (core.resp != RESP_OKAY || core.rdata !== 32'h0))
          fail($sformatf("SCHED0 after CORE_READY: %s 0x%08h", core.resp.name(), core.rdata));
        ready = ready || status.rdata[0] === 1'b1;
      end
      if (!ready)
        fail("CORE_READY never read 1 after the core reset");
    end

    // registers cleared, SRAM kept
    for (int w = 0; w < 4; w++) begin
      tbl_data[w]       = '0;
      tbl_data_known[w] = 1'b1;
    end
    sb.sched = empty_schedule();
    check_schedule();
    reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL after the core reset");
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the core reset");
    reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT after the core reset");
    for (int w = 0; w < 4; w++)
      reg_check(REG_TBL_DATA0 + 12'(4 * w), 32'h0, 32'hFFFF_FFFF, "TBL_DATA after the core reset");
    reg_check(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after the core reset");
    while (source_valid)
      @(posedge clk);
    clk_cycles(4);
    reg_check(REG_DROP_COUNT, 32'h1, 32'hFFFF_FFFF, "DROP_COUNT with the held beat 1");
    if (result.resp == RESP_ERROR)
      table_resolve(target, index, old_value, new_value, version);
    else begin
      sb.table_done(version, result.done_time);
      table_read_check(target, index);
    end
    table_read_check(TARGET_ACTION + 1, used_entry(TARGET_ACTION + 1));
    table_read_check(TARGET_IMEM + 3, used_entry(TARGET_IMEM + 3));

    // traffic again
    write_schedule(value);
    set_ctrl(CTRL_RUN);
    source_enable = 1'b1;
    traffic_phase(150, 3, 10);
    wait_drain();
    reg_check(REG_DROP_COUNT, 32'(framer.drops), 32'hFFFF_FFFF, "DROP_COUNT");
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
  endtask

  // ==========================================================================
  //  Test: fabric reset
  // ==========================================================================

  // A transfer queued during the reset goes out in the first cycle after it
  task automatic reset_then(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            output ahb_result_t result);
    int id;
    fork
      u_ahb.fabric_reset(3);
      begin
        @(posedge hclk);
        u_ahb.issue(request(addr, write, wdata), id);
      end
    join
    u_ahb.wait_result(id, result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("transfer to 0x%03h in the first cycle after the fabric reset got %s", addr,
                     result.resp.name()));
    if (result.address_time > u_ahb.release_time + 0.5 * hclk_period)
      fail("transfer after the fabric reset was not taken in the first cycle");
  endtask

  task automatic test_fabric_reset();
    sched_t       value;
    ahb_result_t  result;
    int           id;
    int           target;
    int           index;
    logic [127:0] old_value;
    logic [127:0] new_value;
    int           version;

    // idle
    reset_then(REG_TBL_DATA0, 1'b1, 32'hC0DE_0001, result);
    tbl_data[0] = 32'hC0DE_0001;
    reg_check(REG_TBL_DATA0, 32'hC0DE_0001, 32'hFFFF_FFFF, "TBL_DATA0 written after the fabric reset");
    reset_then(REG_ID, 1'b0, '0, result);
    if (result.rdata !== ID_VALUE)
      fail($sformatf("ID read after the fabric reset gave 0x%08h", result.rdata));

    // Mid-traffic with a table command in flight. Lookups in rows 7 and 8
    // keep the match banks busy longest once loads stop, so the command is
    // still open when the write after the reset wants to launch.
    value = random_schedule(row_mask_t'(9'h180), 1'b1);
    write_schedule(value);
    plan_tables(12, 0);
    set_ctrl(CTRL_RUN);
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    clk_cycles(150);

    target    = TARGET_MATCH + 1;
    index     = used_entry(target);
    old_value = sb.tables.entry[target][index];
    new_value = changed_entry(target, index);
    load_data(target, new_value);
    version = sb.table_write(target, index, new_value, $realtime);
    u_ahb.issue(request(REG_TBL_CMD, 1'b1, tbl_cmd(target, index, 1'b1)), id);
    while (!u_ahb.is_taken(id))
      @(posedge hclk);
    @(posedge hclk);
    reset_then(REG_CTRL, 1'b1, CTRL_RUN | CTRL_IRQ_EN, result);
    regs.write_ctrl(CTRL_RUN | CTRL_IRQ_EN);
    u_ahb.wait_result(id, result);
    if (result.resp != RESP_ABORTED)
      fail("bench: the table command was not cut by the fabric reset");
    reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL written after the fabric reset");
    clk_cycles(100);
    table_resolve(target, index, old_value, new_value, version);
    clk_cycles(100);
    table_read_check(target, index);

    // the bus serves table commands again
    target = TARGET_MATCH + 3;
    index  = used_entry(target);
    table_write(target, index, changed_entry(target, index));
    table_read_check(target, index);
    clk_cycles(100);
    feeder_on = 1'b0;
    wait_drain();
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
    reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT");
  endtask

  // ==========================================================================
  //  Test: register access rules
  // ==========================================================================

  task automatic test_registers();
    ahb_result_t  result;
    ahb_request_t item;
    logic [31:0]  data;
    logic [11:0]  unmapped [$];

    // reset values
    reg_check(REG_FABRIC_STATUS, 32'h1, 32'hFFFF_FFFF, "FABRIC_STATUS");
    reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT");
    reg_check(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT");
    check_schedule();
    for (int w = 0; w < 4; w++)
      reg_check(REG_TBL_DATA0 + 12'(4 * w), 32'h0, 32'hFFFF_FFFF, "TBL_DATA");
    reg_check(REG_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST_STATUS after the first BIST");
    reg_check(REG_TBL_CMD, 32'h0, 32'hFFFF_FFFF, "TBL_CMD (write-only)");
    reg_check(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL (write-only)");

    // read and write
    for (int w = 0; w < 4; w++) begin
      data = test_random.next32();
      reg_write(REG_TBL_DATA0 + 12'(4 * w), data);
      tbl_data[w] = data;
    end
    for (int w = 0; w < 4; w++)
      reg_check(REG_TBL_DATA0 + 12'(4 * w), tbl_data[w], 32'hFFFF_FFFF, "TBL_DATA");
    for (int r = 0; r < SCHED_ROWS; r++) begin
      sb.sched[r] = test_random.next32() & SCHED_FIELDS;
      if (r > LAST_LOOKUP_ROW)
        sb.sched[r][31] = 1'b0;
      reg_write(REG_SCHED0 + 12'(4 * r), sb.sched[r]);
    end
    check_schedule();
    reg_write(REG_CTRL, CTRL_IRQ_EN);
    reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL");
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL");

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_FABRIC_STATUS, 32'h0);
    reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_check(REG_FABRIC_STATUS, 32'h1, 32'hFFFF_FFFF, "FABRIC_STATUS after a write");
    reg_check(REG_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST_STATUS after a write");
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after a write");
    reg_write(REG_CONFLICT_COUNT, 32'h5);
    reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT after a write");

    // sizes
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      item      = request(REG_TBL_DATA0, 1'b1, 32'hBAD0_0000 | size);
      item.size = 3'(size);
      u_ahb.transfer(item, result);
      if (result.resp != RESP_ERROR)
        fail($sformatf("write of size %0d got %s", size, result.resp.name()));
      item       = request(REG_ID, 1'b0, '0);
      item.size  = 3'(size);
      u_ahb.transfer(item, result);
      if (result.resp != RESP_ERROR)
        fail($sformatf("read of size %0d got %s", size, result.resp.name()));
    end
    reg_check(REG_TBL_DATA0, tbl_data[0], 32'hFFFF_FFFF, "TBL_DATA0 after bad sizes");

    // unaligned
    for (int offset = 1; offset < 4; offset++) begin
      reg_error(REG_TBL_DATA0 + 12'(offset), 1'b1, 32'hBAD1_0000, "unaligned write");
      reg_error(REG_CTRL + 12'(offset), 1'b0, '0, "unaligned read");
      reg_error(REG_ID + 12'(offset), 1'b0, '0, "unaligned read");
    end
    reg_check(REG_TBL_DATA0, tbl_data[0], 32'hFFFF_FFFF, "TBL_DATA0 after unaligned writes");

    // unmapped
    unmapped = '{12'h008, 12'h00C, 12'h020, 12'h03C, 12'h094, 12'h098, 12'h09C, 12'h0A8,
                 12'h0FC, 12'h100, 12'h140, 12'h800, 12'hFFC};
    for (int a = REG_SCHED0 + 4 * SCHED_ROWS; a < REG_TBL_DATA0; a += 4)
      unmapped.push_back(12'(a));
    foreach (unmapped[i]) begin
      reg_error(unmapped[i], 1'b0, '0, "unmapped read");
      reg_error(unmapped[i], 1'b1, 32'hFFFF_FFFF, "unmapped write");
    end
    for (int n = 0; n < 8; n++) begin
      logic [11:0] addr;
      bit          write;
      logic [31:0] wdata;
      addr  = 12'(test_random.below(1024 - 44) * 4 + 176);
      write = test_random.percent(50);
      wdata = test_random.next32();
      reg_error(addr, write, wdata, "unmapped");
    end
    check_schedule();

    // IDLE and BUSY, and a transfer for another slave
    item       = request(REG_TBL_DATA0, 1'b1, 32'h1D1E_0000);
    item.kind  = KIND_IDLE;
    u_ahb.transfer(item, result);
    item.kind  = KIND_BUSY;
    u_ahb.transfer(item, result);
    item       = request((REG_TBL_DATA0 + 12'h4), 1'b1, 32'h0);
    item.kind  = KIND_FOREIGN;
    item.foreign_waits = 3;
    begin
      int ids [4];
      u_ahb.issue(item, ids[0]);
      u_ahb.issue(request((REG_TBL_DATA0 + 12'h4), 1'b1, 32'h600D_0001), ids[1]);
      item.foreign_waits = 2;
      u_ahb.issue(item, ids[2]);
      u_ahb.issue(request((REG_TBL_DATA0 + 12'h4), 1'b0, '0), ids[3]);
      u_ahb.wait_result(ids[1], result);
      if (result.resp != RESP_OKAY)
        fail("write behind another slave's wait states failed");
      u_ahb.wait_result(ids[3], result);
      if (result.resp != RESP_OKAY || result.rdata !== 32'h600D_0001)
        fail($sformatf("read behind another slave's wait states: %s 0x%08h", result.resp.name(),
                       result.rdata));
      tbl_data[1] = 32'h600D_0001;
    end
    reg_check(REG_TBL_DATA0, tbl_data[0], 32'hFFFF_FFFF, "TBL_DATA0 after IDLE and BUSY");

    // back-to-back transfers
    begin
      int          ids   [12];
      logic [31:0] value [4];
      for (int w = 0; w < 4; w++) begin
        value[w] = test_random.next32();
        u_ahb.issue(request(REG_TBL_DATA0 + 12'(4 * w), 1'b1, value[w]), ids[w]);
      end
      for (int w = 0; w < 4; w++)
        u_ahb.issue(request(REG_TBL_DATA0 + 12'(4 * w), 1'b0, '0), ids[4 + w]);
      u_ahb.issue(request(12'h00C, 1'b0, '0), ids[8]);
      u_ahb.issue(request(REG_ID, 1'b0, '0), ids[9]);
      u_ahb.issue(request(REG_TBL_DATA0 + 12'h2, 1'b1, 32'h0), ids[10]);
      u_ahb.issue(request((REG_TBL_DATA0 + 12'hC), 1'b0, '0), ids[11]);
      for (int n = 0; n < 12; n++) begin
        u_ahb.wait_result(ids[n], result);
        if (n < 4 && result.resp != RESP_OKAY)
          fail("back-to-back write failed");
        if (n >= 4 && n < 8 && (result.resp != RESP_OKAY || result.rdata !== value[n - 4]))
          fail($sformatf("back-to-back read of TBL_DATA%0d: %s 0x%08h, expected 0x%08h", n - 4,
                         result.resp.name(), result.rdata, value[n - 4]));
        if ((n == 8 || n == 10) && result.resp != RESP_ERROR)
          fail("back-to-back transfer to a bad address did not get ERROR");
        if (n == 9 && (result.resp != RESP_OKAY || result.rdata !== ID_VALUE))
          fail("back-to-back read of ID after an ERROR failed");
        if (n == 11 && (result.resp != RESP_OKAY || result.rdata !== value[3]))
          fail("back-to-back read after an ERROR failed");
      end
      for (int w = 0; w < 4; w++)
        tbl_data[w] = value[w];
    end

    // table command errors
    for (int target = TARGETS; target < 16; target++)
      reg_error(REG_TBL_CMD, 1'b1, tbl_cmd(target, 3, 1'b1), "TBL_CMD with an unused TARGET");
    for (int p = 0; p < NUM_PROCESSORS; p++) begin
      table_write(TARGET_IMEM + p, 5, {64'h0, test_random.instruction()});
      reg_error(REG_TBL_CMD, 1'b1, tbl_cmd(TARGET_IMEM + p, 128 + 5, 1'b1),
                "TBL_CMD with INDEX bit 7 for an instruction memory");
      reg_error(REG_TBL_CMD, 1'b1, tbl_cmd(TARGET_IMEM + p, 128 + 5, 1'b0),
                "TBL_CMD read with INDEX bit 7 for an instruction memory");
      table_read_check(TARGET_IMEM + p, 5);
    end

    // every macro: write, read back, unused match bits kept
    for (int target = 0; target < TARGETS; target++) begin
      int           index;
      logic [127:0] entry;
      index         = test_random.below(target_depth(target));
      entry[127:64] = test_random.next64();
      entry[63:0]   = test_random.next64();
      table_write(target, index, entry);
      table_write(target, (index + 1) % target_depth(target), ~entry);
      table_read_check(target, index);
      table_read_check(target, (index + 1) % target_depth(target));
    end
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
  endtask

  // ==========================================================================
  //  Test: memory BIST
  // ==========================================================================

  task automatic test_bist();
    ahb_result_t result;
    logic [31:0] data;
    realtime     start_time;
    longint      start_edge;
    longint      done_edge;
    int          indexes [$];

    // entries to be cleared
    for (int target = 0; target < TARGETS; target++) begin
      int           index;
      logic [127:0] entry;
      index         = test_random.below(target_depth(target));
      entry[127:64] = test_random.next64();
      entry[63:0]   = test_random.next64() | 64'h1;
      table_write(target, index, entry);
      table_write(target, target_depth(target) - 1, {128{1'b1}});
    end

    // starts that must be refused
    set_ctrl(CTRL_RUN);
    reg_error(REG_BIST_CTRL, 1'b1, 32'h1, "BIST start while running");
    set_ctrl(32'h0);
    reg_check(REG_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST_STATUS after a refused start");
    send_header(test_random.header());
    for (int n = 0; n < 200 && (source_queue.size() > 0 || source_valid); n++)
      @(posedge clk);
    if (source_queue.size() > 0 || source_valid)
      fail("a header offered with CTRL.RUN clear was not taken into the distributor");
    clk_cycles(4);
    reg_check(REG_STATUS, regs.status(1'b0, 1'b0), 32'hFFFF_FFFF,
              "STATUS.IDLE with a header waiting");
    reg_error(REG_BIST_CTRL, 1'b1, 32'h1, "BIST start while not idle");
    set_ctrl(CTRL_RUN);
    wait_drain();
    set_ctrl(32'h0);
    wait_idle();

    // the run
    bus(REG_BIST_CTRL, 1'b1, 32'h1, result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("BIST start got %s", result.resp.name()));
    start_time = result.done_time;
    start_edge = edge_count;
    reg_check(REG_STATUS, regs.status(1'b1, 1'b1), 32'hFFFF_FFFF,
              "STATUS.BIST_BUSY during the BIST");
    reg_check(REG_BIST_STATUS, 32'h0, 32'h1, "BIST_STATUS.DONE during the BIST");
    reg_error(REG_BIST_CTRL, 1'b1, 32'h1, "BIST start while it runs");
    reg_error(REG_TBL_CMD, 1'b1, tbl_cmd(TARGET_MATCH, 0, 1'b0), "table read during the BIST");
    reg_error(REG_TBL_CMD, 1'b1, tbl_cmd(TARGET_ACTION + 2, 7, 1'b1), "table write during the BIST");

    done_edge = -1;
    while ($realtime < start_time + 3000 * clk_period) begin
      reg_read(REG_BIST_STATUS, data);
      if (data[0] === 1'b1 && done_edge < 0)
        done_edge = edge_count;
      u_ahb.idle(40);
    end
    reg_check(REG_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST_STATUS 3,000 cycles after the start");
    regs.bist_ended();
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the BIST");
    if (done_edge >= 0)
      $display("  BIST done seen %0d cycles after the start", done_edge - start_edge);
    sb.table_zero();

    // every macro reads zero
    for (int target = 0; target < TARGETS; target++) begin
      table_read_check(target, 0);
      table_read_check(target, target_depth(target) - 1);
      table_read_check(target, test_random.below(target_depth(target)));
    end

    // lookups all miss
    write_schedule(random_schedule(row_mask_t'(3), 1'b1));
    set_ctrl(CTRL_RUN);
    for (int n = 0; n < 40; n++)
      send_header(test_random.header());
    wait_drain();
    if (sb.lookups_hit != 0)
      fail("bench: lookups hit after the BIST");
  endtask

  // ==========================================================================
  //  Test: scan phase and fabric transfers in test mode
  // ==========================================================================

  bit scan_bus_run  = 1'b0;
  bit scan_bus_idle = 1'b1;

  // scan_clk2 rises two clk edges after each scan_clk0 edge, which toggles
  // scan_phase. The master clock falls a quarter clk period after scan_clk2
  // rises, and the drive delay puts the new inputs after the following
  // falling edge of clk.
  task automatic scan_bus_clock();
    logic phase;
    int   count;
    scan_bus_idle = 1'b0;
    phase         = scan_phase;
    count         = 0;
    do begin
      @(negedge clk);
      count++;
    end while (scan_phase === phase && count < 8);
    if (scan_phase === phase)
      fail("scan_phase did not toggle in test mode");
    repeat (2) @(posedge clk);
    while (scan_bus_run) begin
      #(0.25 * clk_period) scan_bus_clk = 1'b0;
      #(2.0 * clk_period)  scan_bus_clk = 1'b1;
      repeat (2) @(posedge clk);
    end
    scan_bus_idle = 1'b1;
  endtask

  // Master onto the scan_clk2 grid
  task automatic scan_bus_on();
    scan_bus_run = 1'b1;
    fork
      scan_bus_clock();
    join_none
    @(negedge scan_bus_clk);
    wait (hclk === scan_bus_clk);
    u_ahb.drive_delay = 0.5 * clk_period;
    scan_bus          = 1'b1;
  endtask

  // Master back onto hclk, which must be running
  task automatic scan_bus_off();
    scan_bus_run = 1'b0;
    wait (scan_bus_idle);
    wait (hclk === scan_bus_clk);
    scan_bus          = 1'b0;
    u_ahb.drive_delay = 0;
  endtask

  task automatic scan_transfers();
    logic [11:0] addr [7];
    int          id   [7];
    ahb_result_t result;

    scan_bus_on();

    // ID and FABRIC_STATUS alternate, so a late slave shows the other value
    addr = '{REG_FABRIC_STATUS, REG_ID, REG_FABRIC_STATUS, REG_ID, REG_ID, 12'h008,
             REG_FABRIC_STATUS};
    foreach (addr[n])
      u_ahb.issue(request(addr[n], 1'b0, '0), id[n]);
    foreach (addr[n]) begin
      logic [31:0] expected;
      u_ahb.wait_result(id[n], result);
      expected = addr[n] == REG_ID ? ID_VALUE : 32'h1;
      if (addr[n] == 12'h008) begin
        if (result.resp != RESP_ERROR)
          fail($sformatf("unmapped read in test mode got %s", result.resp.name()));
      end else if (result.resp != RESP_OKAY || result.waits != 0 || result.rdata !== expected)
        fail($sformatf("read of 0x%03h in test mode: %s after %0d waits, 0x%08h, expected 0x%08h",
                       addr[n], result.resp.name(), result.waits, result.rdata, expected));
    end

    u_ahb.idle(2);
    scan_bus_off();
  endtask

  // scan_phase toggles every four clk edges from test mode's first cycles on
  task automatic check_scan_phase(input longint entered, input string what);
    longint cycles;
    cycles = edge_count - entered;
    if (scan_toggle_edges.size() == 0) begin
      fail($sformatf("%s: scan_phase never toggled in %0d cycles of test mode", what, cycles));
      return;
    end
    if (scan_toggle_edges.size() < cycles / 4 - 2)
      fail($sformatf("%s: scan_phase toggled %0d times in %0d cycles of test mode", what,
                     scan_toggle_edges.size(), cycles));
    if (scan_toggle_edges[0] - entered > 5)
      fail($sformatf("%s: first scan_phase toggle %0d cycles after test_mode rose", what,
                     scan_toggle_edges[0] - entered));
    for (int i = 1; i < scan_toggle_edges.size(); i++)
      if (scan_toggle_edges[i] - scan_toggle_edges[i - 1] != 4)
        fail($sformatf("%s: scan_phase toggles %0d cycles apart at edge %0d", what,
                       scan_toggle_edges[i] - scan_toggle_edges[i - 1], scan_toggle_edges[i]));
    // Group 0 takes the (4m + 1)th edge after the core leaves reset outside
    // test mode, which is the second or third edge after rst_n rises
    if (!((scan_toggle_edges[0] - release_edge) % 4 inside {0, 3}))
      fail($sformatf("%s: scan_phase toggles at edge %0d, %0d edges after the last functional release of rst_n",
                     what, scan_toggle_edges[0], scan_toggle_edges[0] - release_edge));
  endtask

  // Back to functional mode through a core reset, after which every check
  // applies again
  task automatic leave_test_mode(input longint entered, input string what);
    @(negedge clk);
    test_mode           = 1'b0;
    test_mode_left_edge = edge_count;
    check_scan_phase(entered, what);
    clk_cycles(8);

    core_reset_length  = 12;
    core_reset_request = 1'b1;
    wait (core_in_reset);
    checks_paused = 1'b0;
    wait (!core_in_reset);
    expect_irq(int'(regs.irq()));
    wait_core_ready();
    sb.sched = empty_schedule();
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF,
              $sformatf("STATUS after %s and reset", what));
  endtask

  // Core reset in test mode. The tester stops hclk and holds the fabric in
  // reset while it enters test mode, then releases the fabric on the
  // scan_clk2 grid and writes core registers there. The core reset must
  // clear them, the output buffer and the STATUS bits, with the phase
  // counter and scan_phase running on through it.
  task automatic scan_core_reset();
    realtime     run_period;
    longint      entered;
    longint      released;
    logic [31:0] row;
    logic [31:0] word;
    ahb_result_t result;
    int          status_id;
    int          core_id;

    // six headers held in the output buffer, then RUN cleared
    write_schedule(empty_schedule());
    set_ctrl(CTRL_RUN);
    sink_hold = 1'b1;
    for (int n = 0; n < 6; n++)
      send_header(test_random.header());
    while (source_queue.size() > 0 || source_valid)
      @(posedge clk);
    clk_cycles(40);
    if (hdr_out_valid !== 1'b1)
      fail("bench: no header waiting on hdr_out_ before test mode");
    set_ctrl(32'h0);

    // test mode with the fabric in reset and hclk stopped
    irq_expect    = -1;
    checks_paused = 1'b1;
    u_ahb.hold_reset();
    @(posedge clk);
    #(0.1 * clk_period);
    test_mode  = 1'b1;
    run_period = clk_period;
    clk_period = TEST_PERIOD_NS;
    hclk_run   = 1'b0;
    entered    = edge_count;
    scan_toggle_edges.delete();
    scan_bus_on();
    while (edge_count < entered + 40)
      @(posedge clk);
    u_ahb.release_reset();

    // core registers written and read on the scan_clk2 grid
    row  = sched_row(1'b0, 8'(test_random.below(256)), 4'(test_random.below(16)),
                     4'(test_random.below(16)), 4'(test_random.below(16)),
                     4'(test_random.below(16)));
    word = test_random.next32() | 32'h1;
    reg_write(REG_SCHED0, row);
    reg_write(REG_TBL_DATA0, word);
    reg_write(REG_CTRL, CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
    tbl_data[0] = word;
    reg_check(REG_SCHED0, row, 32'hFFFF_FFFF, "SCHED0 written in test mode");
    reg_check(REG_TBL_DATA0, word, 32'hFFFF_FFFF, "TBL_DATA0 written in test mode");
    reg_check(REG_CTRL, CTRL_IRQ_EN | CTRL_BIST_IRQ_EN, 32'hFFFF_FFFF,
              "CTRL written in test mode");
    if (ahb_irq !== regs.irq())
      fail($sformatf("ahb_irq %b in test mode with CTRL 0x%08h and STATUS 0x%08h", ahb_irq,
                     regs.ctrl, regs.status(1'b0, 1'b0)));

    // core reset in test mode, between clk edges
    sink_hold          = 1'b0;
    core_reset_length  = 30;
    core_reset_request = 1'b1;
    wait (core_in_reset && rst_n === 1'b0);
    u_ahb.issue(request(REG_FABRIC_STATUS, 1'b0, '0), status_id);
    u_ahb.issue(request(REG_SCHED0, 1'b0, '0), core_id);
    u_ahb.wait_result(status_id, result);
    if (result.resp != RESP_OKAY || result.rdata[0] !== 1'b0)
      fail($sformatf("FABRIC_STATUS during the core reset in test mode: %s 0x%08h",
                     result.resp.name(), result.rdata));
    u_ahb.wait_result(core_id, result);
    if (result.resp != RESP_ERROR)
      fail($sformatf("SCHED0 read during the core reset in test mode got %s", result.resp.name()));
    if (rst_n !== 1'b0)
      fail("bench: the core reset in test mode ended before its transfers");

    // every check again from the release on
    wait (rst_n === 1'b1);
    released      = edge_count;
    checks_paused = 1'b0;
    expect_irq(int'(regs.irq()));
    for (int w = 0; w < 4; w++) begin
      tbl_data[w]       = '0;
      tbl_data_known[w] = 1'b1;
    end
    sb.sched = empty_schedule();
    while (edge_count < released + 24)
      @(posedge clk);
    reg_check(REG_FABRIC_STATUS, 32'h1, 32'hFFFF_FFFF,
              "FABRIC_STATUS after the core reset in test mode");
    reg_check(REG_SCHED0, 32'h0, 32'hFFFF_FFFF, "SCHED0 after the core reset in test mode");
    reg_check(REG_TBL_DATA0, 32'h0, 32'hFFFF_FFFF, "TBL_DATA0 after the core reset in test mode");
    reg_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the core reset in test mode");
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF,
              "STATUS after the core reset in test mode");
    if (hdr_out_valid !== 1'b0)
      fail("hdr_out_valid high after the core reset in test mode");

    // hclk and functional mode again
    hclk_run = 1'b1;
    scan_bus_off();
    clk_period = run_period;
    leave_test_mode(entered, "the core reset in test mode");
    source_enable = 1'b1;
  endtask

  task automatic test_scan();
    longint entered;
    sched_t value;

    scan_core_reset();

    // a little traffic before test mode
    value = random_schedule(row_mask_t'(3), 1'b1);
    write_schedule(value);
    plan_tables(4, 0);
    set_ctrl(CTRL_RUN);
    for (int n = 0; n < 20; n++)
      send_random(20);
    wait_drain();

    // Test mode entered without a core reset leaves the core's state to the
    // tester, so the header and interrupt checks rest until a core reset has
    // followed it.
    irq_expect    = -1;
    checks_paused = 1'b1;
    @(negedge clk);
    test_mode = 1'b1;
    entered   = edge_count;
    scan_toggle_edges.delete();
    scan_transfers();
    clk_cycles(96);
    leave_test_mode(entered, "test mode");

    // traffic again
    set_ctrl(CTRL_RUN);
    source_enable = 1'b1;
    for (int n = 0; n < 20; n++)
      send_header(test_random.header());
    wait_drain();
  endtask

  // ==========================================================================
  //  Placed transfers
  // ==========================================================================

  // Rising edges of both clocks. A core transfer is timed by the clk edges
  // before the hclk edge that launches it (the end of the address phase of a
  // read, the next edge, at which HWDATA is sampled, of a write), so two transfers
  // launched between the same two clk edges reach the core in one cycle.
  realtime clk_rises  [$];
  realtime hclk_rises [$];

  always @(posedge clk)
    clk_rises.push_back($realtime);

  always @(posedge hclk)
    hclk_rises.push_back($realtime);

  // clk edges before time t. tie is set where an edge falls on t, since the
  // synchronizer may then take the transfer one cycle later.
  function automatic longint clk_edges_before(realtime t, output bit tie);
    int low;
    int high;
    low  = 0;
    high = clk_rises.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (clk_rises[middle] < t - 0.0005)
        low = middle + 1;
      else
        high = middle;
    end
    tie = low < clk_rises.size() && clk_rises[low] <= t + 0.0005;
    return longint'(low);
  endfunction

  function automatic realtime launch_time(ahb_result_t result, bit write);
    for (int i = hclk_rises.size() - 1; i >= 0; i--)
      if (hclk_rises[i] > result.address_time - 0.0005 &&
          hclk_rises[i] < result.address_time + 0.0005) begin
        if (!write)
          return hclk_rises[i];
        if (i + 1 < hclk_rises.size())
          return hclk_rises[i + 1];
      end
    fail($sformatf("bench: no hclk edge launches the transfer with address phase at %0t",
                   result.address_time));
    return 0;
  endfunction

  function automatic longint launch_count(ahb_result_t result, bit write, output bit tie);
    return clk_edges_before(launch_time(result, write), tie);
  endfunction

  // Earliest clk edge count that a placed transfer can be launched after
  function automatic longint placement_lead();
    return longint'(edge_count) + longint'($ceil(5.0 * hclk_period / clk_period)) + 2;
  endfunction

  // A transfer launched half a clk period after clk edge number count. The
  // low phase of hclk before its address phase is stretched by up to one
  // hclk period to put the edges there.
  task automatic place_transfer(input longint count, input logic [11:0] addr, input bit write,
                                input logic [31:0] wdata, output ahb_result_t result);
    realtime clk_step;
    realtime launch_at;
    realtime address_at;
    longint  launched;
    bit      tie;
    int      id;
    clk_step   = clk_rises[clk_rises.size() - 1] - clk_rises[clk_rises.size() - 2];
    launch_at  = clk_rises[clk_rises.size() - 1] + (count - clk_rises.size()) * clk_step +
                 clk_step / 2;
    address_at = write ? launch_at - hclk_period : launch_at;
    if (address_at < $realtime + 3 * hclk_period)
      fail($sformatf("bench: transfer placed on clk edge %0d, too close to edge %0d", count,
                     edge_count));
    do
      @(posedge hclk);
    while ($realtime < address_at - 3 * hclk_period);
    if ($realtime > address_at - 2 * hclk_period)
      fail("bench: no hclk edge left to stretch before a placed transfer");
    hclk_rise_at = address_at - hclk_period;
    @(posedge hclk);
    u_ahb.issue(request(addr, write, wdata), id);
    u_ahb.wait_result(id, result);
    launched = launch_count(result, write, tie);
    if (launched != count || tie)
      fail($sformatf("bench: transfer meant for clk edge %0d launched at %0d%s", count, launched,
                     tie ? " on a clk edge" : ""));
  endtask

  // ==========================================================================
  //  Test: BIST end flag and its interrupt
  // ==========================================================================

  // Offsets count clk edges from the launch of the BIST_CTRL write that
  // started the run to the launch of a later transfer. The run length is
  // fixed, so one offset meets the same cycle of every run, for reads and
  // writes alike.
  int     status_seen [int];
  int     done_seen   [int];
  longint run_count_at = -1;
  int     run_count    = 0;

  task automatic bist_start(output longint start_count);
    ahb_result_t result;
    start_count = placement_lead();
    place_transfer(start_count, REG_BIST_CTRL, 1'b1, 32'h1, result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("BIST start got %s", result.resp.name()));
    run_count++;
  endtask

  // STATUS around the end of a run: 0 running, 1 ended with BIST_END still
  // clear, 2 BIST_END set
  function automatic int status_class(logic [31:0] data);
    if ((data & ~(STATUS_BIST_BUSY | STATUS_BIST_END)) !== STATUS_IDLE ||
        (data[3] === 1'b1 && data[2] !== 1'b0))
      fail($sformatf("STATUS 0x%08h around the end of a run", data));
    if (data[3] === 1'b1)
      return 2;
    return data[2] === 1'b1 ? 0 : 1;
  endfunction

  // Largest offset seen below level and smallest seen at or above it. Every
  // offset below level must lie below every offset at or above it.
  function automatic void bracket(int seen [int], int level, output int below, output int above);
    below = -1;
    above = 1 << 30;
    foreach (seen[offset]) begin
      if (seen[offset] < level && offset > below)
        below = offset;
      if (seen[offset] >= level && offset < above)
        above = offset;
    end
    if (below > above)
      fail($sformatf("bench: the end of the run moved between runs (offsets %0d and %0d)", below,
                     above));
  endfunction

  // The run that a taken start began, else a new one, with BIST_END clear
  task automatic run_start(output longint start_count);
    if (regs.bist_end)
      irq_write(REG_STATUS, STATUS_BIST_END);
    if (run_count_at >= 0)
      start_count = run_count_at;
    else
      bist_start(start_count);
    run_count_at = -1;
  endtask

  task automatic run_finish();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 300);
    if (data !== 32'h3)
      fail($sformatf("BIST_STATUS 0x%08h at the end of a run", data));
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the run");
    expect_irq(int'(regs.irq()));
    sb.table_zero();
  endtask

  // One transfer placed at offset in a run. The interrupt is free from
  // there on, since the flag may change.
  task automatic probe(input int offset, input logic [11:0] addr, input bit write,
                       input logic [31:0] wdata, input bit refusable, output ahb_result_t result);
    longint start_count;
    run_start(start_count);
    irq_expect = -1;
    place_transfer(start_count + offset, addr, write, wdata, result);
    if (result.resp != RESP_OKAY && !(refusable && result.resp == RESP_ERROR))
      fail($sformatf("%s of 0x%03h at offset %0d got %s", write ? "write" : "read", addr, offset,
                     result.resp.name()));
  endtask

  // A read placed at offset, with the run then finished
  task automatic probe_read(input int offset, input logic [11:0] addr, output logic [31:0] data);
    ahb_result_t result;
    probe(offset, addr, 1'b0, '0, 1'b0, result);
    data = result.rdata;
    regs.bist_ended();
    run_finish();
  endtask

  // A start taken at the end of a run begins the next one. The flag is set
  // by then, so ahb_irq must follow within four hclk cycles.
  task automatic probe_start(input int offset, output bit taken);
    ahb_result_t result;
    bit          tie;
    probe(offset, REG_BIST_CTRL, 1'b1, 32'h1, 1'b1, result);
    taken = result.resp == RESP_OKAY;
    regs.bist_ended();
    if (taken) begin
      expect_irq(int'(regs.irq()));
      run_count_at = launch_count(result, 1'b1, tie);
      run_count++;
      sb.table_zero();
    end else begin
      run_finish();
    end
  endtask

  // The model takes the write and the end in the order in which they reach
  // the core. end_offset is the offset of the cycle that sets BIST_END.
  task automatic probe_clear(input int offset, input int end_offset);
    ahb_result_t result;
    probe(offset, REG_STATUS, 1'b1, STATUS_BIST_END, 1'b0, result);
    if (offset < end_offset) begin
      regs.write_status(STATUS_BIST_END);
      regs.bist_ended();
    end else if (offset == end_offset) begin
      regs.cycle(1'b1, STATUS_BIST_END, 1'b0, 1'b1);
    end else begin
      regs.bist_ended();
      regs.write_status(STATUS_BIST_END);
    end
    run_finish();
    $display("  W1C at offset %0d: BIST_END %0d", offset - end_offset, regs.bist_end);
  endtask

  task automatic test_bist_irq();
    longint      start_count;
    ahb_result_t result;
    logic [11:0] addr;
    logic [31:0] data;
    int          offset;
    bit          tie;
    int          reads;
    int          ties;
    bit          seen_done;
    bit          seen_flag;
    int          running;
    int          ended;
    int          undone;
    int          done;
    int          unflagged;
    int          flagged;
    bit          taken;

    // set by the first run, and sticky
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the first run");
    clk_cycles(200);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_STATUS, ~STATUS_BIST_END);
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF,
              "STATUS after writes that keep BIST_END");
    irq_write(REG_STATUS, STATUS_BIST_END);
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after its W1C");

    // CTRL fields, reserved bits written as ones
    for (int value = 0; value < 8; value++) begin
      set_ctrl(32'hFFFF_FFF8 | value);
      reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL");
      reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS with a new CTRL");
    end

    // Masked run, with IRQ_EN alone: STATUS and BIST_STATUS read in turn
    // through the end, and ahb_irq stays low. A read launched on a clk edge
    // is not counted.
    set_ctrl(CTRL_IRQ_EN);
    bist_start(start_count);
    reads     = 0;
    ties      = 0;
    seen_done = 1'b0;
    seen_flag = 1'b0;
    do begin
      addr = reads % 2 == 0 ? REG_STATUS : REG_BIST_STATUS;
      bus(addr, 1'b0, '0, result);
      if (result.resp != RESP_OKAY)
        fail($sformatf("read of 0x%03h during the BIST got %s", addr, result.resp.name()));
      offset = int'(launch_count(result, 1'b0, tie) - start_count);
      if (tie) begin
        ties++;
      end else if (addr == REG_STATUS) begin
        status_seen[offset] = status_class(result.rdata);
        seen_flag           = seen_flag || result.rdata[3] === 1'b1;
      end else begin
        if (result.rdata !== 32'h0 && result.rdata !== 32'h3)
          fail($sformatf("BIST_STATUS 0x%08h around the end of a run", result.rdata));
        done_seen[offset] = result.rdata[0];
        seen_done         = seen_done || result.rdata[0] === 1'b1;
      end
      reads++;
    end while (!(seen_done && seen_flag) && edge_count < start_count + 3200);
    regs.bist_ended();
    reg_check(REG_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST_STATUS after the masked run");
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the masked run");
    sb.table_zero();
    bracket(status_seen, 1, running, ended);
    bracket(done_seen, 1, undone, done);
    bracket(status_seen, 2, unflagged, flagged);
    $display("  masked run: %0d reads (%0d launched on a clk edge); BIST_BUSY falls in (%0d, %0d],",
             reads, ties, running, ended);
    $display("  DONE rises in (%0d, %0d] and BIST_END sets in (%0d, %0d]", undone, done,
             unflagged, flagged);
    if (running >= done || undone >= ended)
      fail("BIST_BUSY and BIST_STATUS.DONE disagree on the end of the run");
    if (flagged <= undone + 1 || unflagged > done)
      fail("BIST_END does not set in the cycle after DONE rises");

    // enables over the set flag
    u_ahb.idle(12);
    set_ctrl(CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
    u_ahb.idle(8);
    set_ctrl(CTRL_IRQ_EN);
    u_ahb.idle(8);
    set_ctrl(CTRL_BIST_IRQ_EN);
    u_ahb.idle(8);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_STATUS, STATUS_CONFLICT);
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after writes of 0");
    u_ahb.idle(8);
    irq_write(REG_STATUS, STATUS_BIST_END);
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the W1C");

    // Starts written back to back from well before the end are refused
    // while the run lasts, and the first one taken begins the next run.
    bist_start(start_count);
    while (edge_count < start_count + undone - 100)
      @(posedge hclk);
    irq_expect = -1;
    do
      bus(REG_BIST_CTRL, 1'b1, 32'h1, result);
    while (result.resp != RESP_OKAY && edge_count < start_count + 3200);
    if (result.resp != RESP_OKAY)
      fail("BIST_CTRL still refused 3,200 cycles after the start");
    regs.bist_ended();
    expect_irq(int'(regs.irq()));
    run_count++;
    sb.table_zero();
    run_finish();

    // The first read offset at which DONE reads 1, halving the gap with one
    // read a run
    while (done - undone > 1) begin
      offset = (undone + done) / 2;
      probe_read(offset, REG_BIST_STATUS, data);
      if (data !== 32'h0 && data !== 32'h3)
        fail($sformatf("BIST_STATUS 0x%08h around the end of a run", data));
      if (data[0] === 1'b1)
        done = offset;
      else
        undone = offset;
    end
    $display("  DONE first reads 1 at offset %0d", done);

    // BIST_BUSY falls with DONE, and BIST_END sets in the next cycle
    probe_read(done - 1, REG_STATUS, data);
    if (data !== (STATUS_IDLE | STATUS_BIST_BUSY))
      fail($sformatf("STATUS 0x%08h in the last cycle of a run, expected 0x%08h", data,
                     STATUS_IDLE | STATUS_BIST_BUSY));
    probe_read(done, REG_STATUS, data);
    if (data !== STATUS_IDLE)
      fail($sformatf("STATUS 0x%08h in the cycle in which DONE rises, expected 0x%08h", data,
                     STATUS_IDLE));
    probe_read(done + 1, REG_STATUS, data);
    if (data !== (STATUS_IDLE | STATUS_BIST_END))
      fail($sformatf("STATUS 0x%08h in the cycle after DONE rises, expected 0x%08h", data,
                     STATUS_IDLE | STATUS_BIST_END));

    // A start is refused in the last cycle of a run and taken in the next
    probe_start(done - 1, taken);
    if (taken)
      fail("BIST_CTRL start taken in the last cycle of a run");
    probe_start(done, taken);
    if (!taken)
      fail("BIST_CTRL start refused in the cycle in which DONE rises");

    // A W1C of BIST_END in the cycle after the one that sets it, in the
    // cycle before, and in that cycle, which must leave it set for the
    // interrupt checks that follow
    probe_clear(done + 1, done);
    probe_clear(done - 1, done);
    probe_clear(done, done);
    $display("  %0d BIST runs after the first", run_count);

    // Both sources. Lookups in rows 0 to 3 are lost to conflicts, and all
    // miss, since the BIST left every word zero.
    write_schedule(random_schedule(rows_up_to(3), 1'b1));
    set_ctrl(CTRL_RUN);
    send_stream(12, 1'b1, 1'b0, 0);
    reg_read(REG_CONFLICT_COUNT, data);
    if (data == 0)
      fail("no lookup lost under rows 0 to 3");
    regs.lookup_lost();
    set_ctrl(32'h0);
    wait_idle();
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS with both flags");
    set_ctrl(CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
    u_ahb.idle(8);
    set_ctrl(CTRL_BIST_IRQ_EN);
    u_ahb.idle(8);
    set_ctrl(CTRL_IRQ_EN);
    u_ahb.idle(8);
    set_ctrl(CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
    irq_write(REG_STATUS, STATUS_CONFLICT);
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after clearing CONFLICT");
    u_ahb.idle(8);

    // conflicts again while BIST_END holds the interrupt
    set_ctrl(CTRL_RUN | CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
    send_stream(12, 1'b1, 1'b0, 0);
    regs.lookup_lost();
    set_ctrl(CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
    wait_idle();
    irq_write(REG_STATUS, STATUS_BIST_END);
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after clearing BIST_END");
    u_ahb.idle(8);
    irq_write(REG_STATUS, STATUS_CONFLICT);
    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after clearing both");
    set_ctrl(32'h0);
  endtask

  // ==========================================================================
  //  Same-cycle rule of DROP_COUNT
  // ==========================================================================

  // A lone beat 1 offered at idle is discarded at the edge that takes it.
  // Offsets count clk edges from that edge to the launch of a placed
  // transfer, so a transfer launched before the beat has a negative offset.
  localparam int DROP_LEAD = 24;

  task automatic send_drop(input int offset, input logic [11:0] addr, input bit write,
                           input logic [31:0] wdata, output ahb_result_t result);
    longint arrival;
    longint beats;
    beat_t  beat;
    arrival = placement_lead() + DROP_LEAD;
    beats   = accepted_beats;
    source_enable = 1'b0;
    pair_arrival  = arrival;
    beat.last = 1'b1;
    beat.data = '1;
    source_queue.push_back(beat);
    place_transfer(arrival + offset, addr, write, wdata, result);
    if (result.resp != RESP_OKAY)
      fail($sformatf("%s of 0x%03h at drop offset %0d got %s", write ? "write" : "read", addr,
                     offset, result.resp.name()));
    while (edge_count < arrival + 8)
      @(posedge clk);
    if (accepted_beats != beats + 1 || framer.state != beat_framer::EXPECT0 ||
        drop_time[drop_time.size() - 1] - clk_rises[arrival - 1] > clk_period / 4 ||
        clk_rises[arrival - 1] - drop_time[drop_time.size() - 1] > clk_period / 4)
      fail("bench: the lone beat 1 was not taken at its planned edge");
  endtask

  // One discarded beat with DROP_COUNT cleared before it. Returns the placed
  // read's data, or the data of a placed write, and DROP_COUNT afterwards.
  task automatic drop_probe(input int offset, input bit write, input logic [31:0] wdata,
                            output logic [31:0] seen, output logic [31:0] count);
    ahb_result_t result;
    reg_write(REG_DROP_COUNT, 32'h0);
    framer.drops = 0;
    send_drop(offset, REG_DROP_COUNT, write, wdata, result);
    seen = result.rdata;
    reg_read(REG_DROP_COUNT, count);
  endtask

  // The first offset at which a read sees the drop, found by halving the gap
  // with one read a beat. A write of DROP_COUNT one offset before it meets
  // the drop in its cycle and must win, one two offsets before it comes
  // first and leaves 1, and one at that offset comes after it.
  task automatic test_drop_same_cycle();
    int          low;
    int          high;
    int          offset;
    logic [31:0] seen;
    logic [31:0] count;
    logic [31:0] expected;

    low  = -DROP_LEAD / 2;
    high = DROP_LEAD / 2;
    for (int n = 0; n < 2; n++) begin
      offset = n == 0 ? low : high;
      drop_probe(offset, 1'b0, '0, seen, count);
      if (seen !== 32'(n) || count !== 32'h1) begin
        fail($sformatf("DROP_COUNT reads %0d at drop offset %0d and %0d afterwards", seen,
                       offset, count));
        return;
      end
    end
    while (high - low > 1) begin
      offset = (low + high) / 2;
      drop_probe(offset, 1'b0, '0, seen, count);
      if (count !== 32'h1 || (seen !== 32'h0 && seen !== 32'h1)) begin
        fail($sformatf("DROP_COUNT reads %0d at drop offset %0d and %0d afterwards", seen,
                       offset, count));
        return;
      end
      if (seen === 32'h1)
        high = offset;
      else
        low = offset;
    end

    for (offset = high - 2; offset <= high; offset++) begin
      drop_probe(offset, 1'b1, 32'hFFFF_FFFF, seen, count);
      expected = offset < high - 1 ? 32'h1 : 32'h0;
      framer.drops = longint'(expected);
      if (count !== expected)
        fail($sformatf("DROP_COUNT %0d after a write at drop offset %0d, expected %0d", count,
                       offset, expected));
    end
    $display("  lone beats 1: DROP_COUNT first reads 1 at drop offset %0d", high);
    reg_write(REG_DROP_COUNT, 32'h0);
    framer.drops = 0;
  endtask

  // ==========================================================================
  //  Sequence
  // ==========================================================================

  initial begin
    #1;
    $display("  test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period,
             hclk_period);
    start_cluster();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random_traffic();
      "tables":       test_tables();
      "conflict":     test_conflict();
      "pipeline":     test_pipeline();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "registers":    test_registers();
      "bist":         test_bist();
      "scan":         test_scan();
      "bist_irq":     test_bist_irq();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
