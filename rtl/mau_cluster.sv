// ==============================================================================
// mau_cluster.sv : match-action processor cluster top
// ==============================================================================

module mau_cluster #(
  parameter int NUM_PROCESSORS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,

  // Header in
  input  logic         hdr_in_valid,
  output logic         hdr_in_ready,
  input  logic         hdr_in_last,
  input  logic [127:0] hdr_in_data,

  // Header out
  output logic         hdr_out_valid,
  input  logic         hdr_out_ready,
  output logic         hdr_out_last,
  output logic [127:0] hdr_out_data,

  // AHB-Lite
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // Burst type and protection are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains are stitched in the netlist
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  output logic         scan_phase
);

  localparam int N          = NUM_PROCESSORS;
  localparam int NUM_MACROS = 8 + N;

  // A credit returns 4N + 4 cycles after the load decision that took it, and
  // a load is decided every two cycles, so 2N + 2 entries (10 for four
  // processors) keep one header every two cycles.
  localparam int OUTPUT_DEPTH = 2 * N + 2;

  // ============================================================================
  // Parameter check
  // ============================================================================

  // Three processors leave one lookup row, six or more need a further macro
  // column, so only four and five are built.
  if (N != 4 && N != 5) begin : g_bad_processor_count
    $fatal(1, "NUM_PROCESSORS must be 4 or 5");
  end

  // ============================================================================
  // Signals
  // ============================================================================

  // Clocks and resets
  logic [3:0]           clk_group;
  logic [3:0]           scan_en_group;
  logic                 hclk_fabric;
  logic                 core_rst_n;
  logic                 header_rst_n;
  logic                 core_rst_n_fabric;

  // Distributor
  logic                 distributor_ready;
  logic                 load_valid;
  logic [255:0]         load_header;
  logic                 drop_event;
  logic                 distributor_idle;

  // Processors
  logic [N-1:0]         out_valid;
  logic [N*256-1:0]     out_header;
  logic [N-1:0]         processor_idle;
  logic [N-1:0]         req_valid;
  logic [N*8-1:0]       req_index;
  logic [N*8-1:0]       req_table_id;
  logic [N*64-1:0]      req_key;
  logic [N-1:0]         imem_lookup_ce;
  logic [N*64-1:0]      imem_rdata;

  // Match crossbar
  logic                 lookup_valid;
  logic [7:0]           lookup_index;
  logic [7:0]           lookup_table_id;
  logic [63:0]          lookup_key;
  logic                 action_lookup_ce;
  logic [2:0]           conflict_lost;
  logic                 res_valid;
  logic [2:0]           res_proc;
  logic [6:0]           res_iptr;
  logic [63:0]          act_data;

  // Bank pairs
  logic [3:0]           bank_hit;
  logic [4*7-1:0]       bank_iptr;
  logic [4*64-1:0]      bank_act_rdata;
  logic [4*128-1:0]     match_rdata;
  logic [4*64-1:0]      action_rdata;

  // Collector
  logic                 collector_valid;
  logic                 credit_return;
  logic                 collector_idle;

  // Schedule table
  logic [2*N*32-1:0]    schedule_rows;
  logic                 schedule_write_en;
  logic [3:0]           schedule_write_row;
  logic [31:0]          schedule_write_data;

  // Register block and table engine
  logic                 run;
  logic                 irq;
  logic                 core_req;
  logic                 core_write;
  logic [11:0]          core_addr;
  logic [31:0]          core_wdata;
  logic                 core_ack;
  logic                 core_error;
  logic [31:0]          core_rdata;
  logic                 cmd_start;
  logic [3:0]           cmd_target;
  logic [7:0]           cmd_index;
  logic                 cmd_write;
  logic [127:0]         cmd_wdata;
  logic                 cmd_done;
  logic [127:0]         cmd_rdata;
  logic                 table_hold;
  logic [NUM_MACROS-1:0] table_ce;
  logic                 table_we;
  logic [7:0]           table_addr;
  logic [127:0]         table_wdata;

  // Memory BIST
  logic                 bist_start;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_pass;
  logic [NUM_MACROS-1:0] bist_result;
  logic                 bist_sel;
  logic                 bist_ce;
  logic                 bist_we;
  logic [7:0]           bist_addr;
  logic                 bist_pattern;
  logic                 bist_clear;
  logic                 bist_compare_en;
  logic                 bist_expect;
  logic [NUM_MACROS-1:0] bist_fail;

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  clock_reset u_clock_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .clk_group         (clk_group),
    .hclk_fabric       (hclk_fabric),
    .scan_en_group     (scan_en_group),
    .scan_phase        (scan_phase),
    .core_rst_n        (core_rst_n),
    .header_rst_n      (header_rst_n),
    .fabric_rst_n_core (),
    .core_rst_n_fabric (core_rst_n_fabric)
  );

  // ============================================================================
  // Header path
  // ============================================================================

  // Scan groups. Processor p takes group p mod 4 and bank pair b group b, so
  // group 0 holds processors 0 and 4. The output buffer entries go round
  // groups 1 to 3. The small units even up the rest: crossbar and BIST on 0,
  // register block and schedule table on 1, the distributor on 2 beside the
  // fabric flops, and the collector control, table engine and bus core side
  // on 3.

  distributor #(
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_distributor (
    .clk           (clk_group[2]),
    .rst_n         (core_rst_n),
    .hdr_in_valid  (hdr_in_valid),
    .hdr_in_ready  (distributor_ready),
    .hdr_in_last   (hdr_in_last),
    .hdr_in_data   (hdr_in_data),
    .run           (run),
    .table_hold    (table_hold),
    .credit_return (credit_return),
    .load_valid    (load_valid),
    .load_header   (load_header),
    .drop_event    (drop_event),
    .idle          (distributor_idle)
  );

  // Processor p and bank pair p share scan group p mod 4
  for (genvar p = 0; p < N; p++) begin : g_processor
    processor #(
      .PROC_ID        (p),
      .NUM_PROCESSORS (N)
    ) u_processor (
      .clk              (clk_group[p % 4]),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en_group[p % 4]),
      .load_valid       (load_valid),
      .load_header      (load_header),
      .out_valid        (out_valid[p]),
      .out_header       (out_header[256*p +: 256]),
      .idle             (processor_idle[p]),
      .sched_rows       (schedule_rows),
      .req_valid        (req_valid[p]),
      .req_index        (req_index[8*p +: 8]),
      .req_table_id     (req_table_id[8*p +: 8]),
      .req_key          (req_key[64*p +: 64]),
      .res_valid        (res_valid),
      .res_proc         (res_proc),
      .res_iptr         (res_iptr),
      .act_data         (act_data),
      .imem_lookup_ce   (imem_lookup_ce[p]),
      .imem_table_ce    (table_ce[8+p]),
      .imem_table_we    (table_we),
      .imem_table_addr  (table_addr[6:0]),
      .imem_table_wdata (table_wdata[63:0]),
      .imem_rdata       (imem_rdata[64*p +: 64]),
      .bist_sel         (bist_sel),
      .bist_ce          (bist_ce),
      .bist_we          (bist_we),
      .bist_addr        (bist_addr),
      .bist_pattern     (bist_pattern),
      .bist_clear       (bist_clear),
      .bist_compare_en  (bist_compare_en),
      .bist_expect      (bist_expect),
      .bist_fail        (bist_fail[8+p])
    );
  end

  collector #(
    .NUM_PROCESSORS (N),
    .OUTPUT_DEPTH   (OUTPUT_DEPTH)
  ) u_collector (
    .clk_group     (clk_group),
    .scan_en_group (scan_en_group),
    .rst_n         (core_rst_n),
    .out_valid     (out_valid),
    .out_header    (out_header),
    .hdr_out_valid (collector_valid),
    .hdr_out_ready (hdr_out_ready),
    .hdr_out_last  (hdr_out_last),
    .hdr_out_data  (hdr_out_data),
    .credit_return (credit_return),
    .idle          (collector_idle)
  );

  // Both handshakes fall with rst_n itself, within a cycle of the port and
  // ahead of the clk edge at which the core logic takes its synchronized
  // reset, and are held low until that reset is released. The release cannot
  // reach the ports, because both registers are still low in the cycle after
  // it, and the synchronized reset falls only while rst_n is still low, since
  // each reset lasts at least four cycles. The path from the reset
  // synchronizer to these two ports is therefore false, which the assertions
  // check. In test mode the gates take rst_n alone, as core_rst_n is rst_n.
  assign hdr_in_ready  = distributor_ready & header_rst_n;
  assign hdr_out_valid = collector_valid & header_rst_n;

  // Outside test mode every register clears at the first edge of the reset.
  // In test mode each scan group takes it at its own edge, one clk edge in
  // four, so all are clear after four.
  assert property (@(posedge clk) !test_mode && !core_rst_n |=> !distributor_ready && !collector_valid);
  assert property (@(posedge clk) test_mode && !core_rst_n && $past(test_mode && !core_rst_n, 1) &&
                   $past(test_mode && !core_rst_n, 2) && $past(test_mode && !core_rst_n, 3)
                   |=> !distributor_ready && !collector_valid);
  assert property (@(posedge clk) !test_mode && $fell(core_rst_n) |-> !rst_n);

  // ============================================================================
  // Lookup path
  // ============================================================================

  match_crossbar #(
    .NUM_PROCESSORS (N)
  ) u_match_crossbar (
    .clk              (clk_group[0]),
    .rst_n            (core_rst_n),
    .req_valid        (req_valid),
    .req_index        (req_index),
    .req_table_id     (req_table_id),
    .req_key          (req_key),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_table_id  (lookup_table_id),
    .lookup_key       (lookup_key),
    .action_lookup_ce (action_lookup_ce),
    .conflict_lost    (conflict_lost),
    .bank_hit         (bank_hit),
    .bank_iptr        (bank_iptr),
    .bank_act_rdata   (bank_act_rdata),
    .res_valid        (res_valid),
    .res_proc         (res_proc),
    .res_iptr         (res_iptr),
    .act_data         (act_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank_pair
    bank_pair #(
      .BANK_ID (b)
    ) u_bank_pair (
      .clk                (clk_group[b]),
      .rst_n              (core_rst_n),
      .lookup_valid       (lookup_valid),
      .lookup_index       (lookup_index),
      .lookup_table_id    (lookup_table_id),
      .lookup_key         (lookup_key),
      .hit                (bank_hit[b]),
      .iptr               (bank_iptr[7*b +: 7]),
      .act_rdata          (bank_act_rdata[64*b +: 64]),
      .lookup_r3_valid    (),
      .match_table_ce     (table_ce[b]),
      .match_table_we     (table_we),
      .match_table_addr   (table_addr),
      .match_table_wdata  (table_wdata),
      .action_table_ce    (table_ce[4+b]),
      .action_table_we    (table_we),
      .action_table_addr  (table_addr),
      .action_table_wdata (table_wdata[63:0]),
      .match_rdata        (match_rdata[128*b +: 128]),
      .action_rdata       (action_rdata[64*b +: 64]),
      .bist_sel           (bist_sel),
      .bist_ce            (bist_ce),
      .bist_we            (bist_we),
      .bist_addr          (bist_addr),
      .bist_pattern       (bist_pattern),
      .bist_clear         (bist_clear),
      .bist_compare_en    (bist_compare_en),
      .bist_expect        (bist_expect),
      .match_bist_fail    (bist_fail[b]),
      .action_bist_fail   (bist_fail[4+b])
    );
  end

  schedule_table #(
    .NUM_PROCESSORS (N)
  ) u_schedule_table (
    .clk        (clk_group[1]),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en_group[1]),
    .write_en   (schedule_write_en),
    .write_row  (schedule_write_row),
    .write_data (schedule_write_data),
    .rows       (schedule_rows)
  );

  // ============================================================================
  // Tables and BIST
  // ============================================================================

  table_engine #(
    .NUM_PROCESSORS (N)
  ) u_table_engine (
    .clk              (clk_group[3]),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en_group[3]),
    .cmd_start        (cmd_start),
    .cmd_target       (cmd_target),
    .cmd_index        (cmd_index),
    .cmd_write        (cmd_write),
    .cmd_wdata        (cmd_wdata),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .table_hold       (table_hold),
    .table_ce         (table_ce),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .match_lookup_ce  (lookup_valid),
    .action_lookup_ce (action_lookup_ce),
    .imem_lookup_ce   (imem_lookup_ce),
    .match_rdata      (match_rdata),
    .action_rdata     (action_rdata),
    .imem_rdata       (imem_rdata)
  );

  mbist #(
    .NUM_PROCESSORS (N)
  ) u_mbist (
    .clk             (clk_group[0]),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .pass            (bist_pass),
    .fail            (bist_result),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_clear      (bist_clear),
    .bist_compare_en (bist_compare_en),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail)
  );

  // ============================================================================
  // Registers and bus
  // ============================================================================

  register_block #(
    .NUM_PROCESSORS (N)
  ) u_register_block (
    .clk                 (clk_group[1]),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en_group[1]),
    .core_req            (core_req),
    .core_write          (core_write),
    .core_addr           (core_addr),
    .core_wdata          (core_wdata),
    .core_ack            (core_ack),
    .core_error          (core_error),
    .core_rdata          (core_rdata),
    .run                 (run),
    .irq                 (irq),
    .conflict_lost       (conflict_lost),
    .drop_event          (drop_event),
    .distributor_idle    (distributor_idle),
    .processor_idle      (processor_idle),
    .collector_idle      (collector_idle),
    .schedule_write_en   (schedule_write_en),
    .schedule_write_row  (schedule_write_row),
    .schedule_write_data (schedule_write_data),
    .schedule_rows       (schedule_rows),
    .cmd_start           (cmd_start),
    .cmd_target          (cmd_target),
    .cmd_index           (cmd_index),
    .cmd_write           (cmd_write),
    .cmd_wdata           (cmd_wdata),
    .cmd_done            (cmd_done),
    .cmd_rdata           (cmd_rdata),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_result)
  );

  ahb_slave #(
    .NUM_PROCESSORS (N)
  ) u_ahb_slave (
    .hclk_fabric       (hclk_fabric),
    .ahb_hresetn       (ahb_hresetn),
    .core_rst_n_fabric (core_rst_n_fabric),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .clk               (clk_group[3]),
    .rst_n             (core_rst_n),
    .core_req          (core_req),
    .core_write        (core_write),
    .core_addr         (core_addr),
    .core_wdata        (core_wdata),
    .core_ack          (core_ack),
    .core_error        (core_error),
    .core_rdata        (core_rdata),
    .irq               (irq)
  );

  // ============================================================================
  // Scan
  // ============================================================================

  // Chains are stitched by location after placement, which replaces these ties
  assign scan_out = '0;

endmodule
