// ==============================================================================
// bist_macros_tb.sv : memory BIST over AHB, result per macro
// ==============================================================================

`timescale 1ns/1ps

// ------------------------------------------------------------------------------
// Macro array probes
// ------------------------------------------------------------------------------

package bist_probe_pkg;

  bit    counting = 1'b0;
  event  sample;

  int    min_writes [string];
  int    min_reads  [string];
  int    nonzero    [string];
  int    depth      [string];

endpackage

// Bound into every macro model. It counts the writes and reads of each word at
// the macro pins while the BIST runs, and afterwards counts the words that are
// not zero, which also catches an array made unknown by an unknown write.
module bist_array_probe #(
  parameter int WORDS     = 256,
  parameter int WIDTH     = 128,
  parameter int ADDR_BITS = 8
) (
  input logic                 clk,
  input logic                 ce_in,
  input logic                 we_in,
  input logic [ADDR_BITS-1:0] addr_in,
  input logic [WIDTH-1:0]     mem [0:WORDS-1]
);

  int writes [WORDS];
  int reads  [WORDS];

  always @(posedge clk) begin
    if (bist_probe_pkg::counting && ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1)
        writes[addr_in]++;
      else if (we_in === 1'b0)
        reads[addr_in]++;
    end
  end

  always @(bist_probe_pkg::sample) begin
    string path;
    string suffix;
    int    fewest_writes;
    int    fewest_reads;
    int    set_words;

    path   = $sformatf("%m");
    suffix = ".u_bist_probe";
    path   = path.substr(0, path.len() - suffix.len() - 1);
    fewest_writes = writes[0];
    fewest_reads  = reads[0];
    set_words     = 0;
    for (int i = 0; i < WORDS; i++) begin
      fewest_writes = writes[i] < fewest_writes ? writes[i] : fewest_writes;
      fewest_reads  = reads[i] < fewest_reads ? reads[i] : fewest_reads;
      if (mem[i] !== '0)
        set_words++;
    end
    bist_probe_pkg::min_writes[path] = fewest_writes;
    bist_probe_pkg::min_reads[path]  = fewest_reads;
    bist_probe_pkg::nonzero[path]    = set_words;
    bist_probe_pkg::depth[path]      = WORDS;
  end

endmodule

bind fakeram_256x128 bist_array_probe #(.WORDS(256), .WIDTH(128), .ADDR_BITS(8)) u_bist_probe (
  .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .mem (mem)
);

bind fakeram_256x64 bist_array_probe #(.WORDS(256), .WIDTH(64), .ADDR_BITS(8)) u_bist_probe (
  .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .mem (mem)
);

bind fakeram7_128x64 bist_array_probe #(.WORDS(128), .WIDTH(64), .ADDR_BITS(7)) u_bist_probe (
  .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .mem (mem)
);

// ------------------------------------------------------------------------------
// Testbench
// ------------------------------------------------------------------------------

module bist_macros_tb;

  localparam real PERIOD      = 1.0;
  localparam real HCLK_PERIOD = 4.0;
  localparam int  RESET       = 24;
  localparam int  BIST_CYCLES = 3000;
  localparam int  WAIT_LIMIT  = 400;

  // March C- reads and writes every word five times
  localparam int  MARCH_OPS   = 5;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_FABRIC_STATUS = 12'h004;
  localparam logic [11:0] REG_BIST_CTRL     = 12'h0A0;
  localparam logic [11:0] REG_BIST_STATUS   = 12'h0A4;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  logic         clk         = 1'b0;
  logic         hclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel    = 1'b0;
  logic [11:0]  ahb_haddr   = '0;
  logic [1:0]   ahb_htrans  = 2'b00;
  logic         ahb_hwrite  = 1'b0;
  logic [31:0]  ahb_hwdata  = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          ahb_irq;
  wire          hdr_in_ready;
  wire          hdr_out_valid;
  wire          hdr_out_last;
  wire  [127:0] hdr_out_data;
  wire  [15:0]  scan_out;
  wire          scan_phase;

  always #(PERIOD / 2) clk = ~clk;

  // hclk runs off the clk grid, so that no edges of the two coincide
  initial begin
    #(0.37 * PERIOD);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // The cluster is the only slave
  assign ahb_hready = ahb_hreadyout;

  mau_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hdr_in_valid  (1'b0),
    .hdr_in_ready  (hdr_in_ready),
    .hdr_in_last   (1'b0),
    .hdr_in_data   (128'd0),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_ready (1'b1),
    .hdr_out_last  (hdr_out_last),
    .hdr_out_data  (hdr_out_data),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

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
  // AHB-Lite transfers
  // ----------------------------------------------------------------------------

  // One single word transfer. Inputs change at falling hclk edges, and the
  // outputs are read there before the next drive, so they hold the values that
  // the following rising edge takes.
  task automatic bus(input  logic        write,
                     input  logic [11:0] address,
                     input  logic [31:0] wdata,
                     output logic [31:0] rdata,
                     output logic        error,
                     output realtime     address_time);
    logic ready;
    int   waits;

    @(negedge hclk);
    ahb_hsel     = 1'b1;
    ahb_haddr    = address;
    ahb_htrans   = 2'b10;
    ahb_hwrite   = write;
    address_time = $realtime;

    waits = 0;
    @(negedge hclk);
    ready = ahb_hreadyout;
    error = ahb_hresp;
    rdata = ahb_hrdata;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    while (ready !== 1'b1 && waits < WAIT_LIMIT) begin
      if (ready !== 1'b0)
        fail($sformatf("HREADYOUT %b in the data phase at 0x%03h", ready, address));
      waits++;
      @(negedge hclk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      rdata = ahb_hrdata;
    end
    if (waits == WAIT_LIMIT)
      fail($sformatf("transfer to 0x%03h still waiting after %0d hclk cycles", address, WAIT_LIMIT));
    if (error !== 1'b0)
      fail($sformatf("%s 0x%03h ended with HRESP %b", write ? "write to" : "read of", address, error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata, output realtime address_time);
    logic error;
    bus(1'b0, address, '0, rdata, error, address_time);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    realtime     address_time;
    bus(1'b1, address, wdata, rdata, error, address_time);
  endtask

  // ----------------------------------------------------------------------------
  // Macros in BIST_STATUS.FAIL order
  // ----------------------------------------------------------------------------

  function automatic string macro_name(int index);
    if (index < 4)
      return $sformatf("match%0d", index);
    else if (index < 8)
      return $sformatf("action%0d", index - 4);
    else
      return $sformatf("imem%0d", index - 8);
  endfunction

  function automatic string macro_path(int index);
    if (index < 4)
      return $sformatf("g_bank_pair[%0d].u_bank_pair.u_match.u_ram", index);
    else if (index < 8)
      return $sformatf("g_bank_pair[%0d].u_bank_pair.u_action.u_ram", index - 4);
    else
      return $sformatf("g_processor[%0d].u_processor.u_imem.u_ram", index - 8);
  endfunction

  // Table row in fixed columns
  typedef string row_t [8];

  function automatic string row(row_t cells);
    int    widths [8] = '{9, 5, 44, 7, 14, 14, 6, 6};
    string text = "";
    for (int c = 0; c < 8; c++) begin
      text = {text, cells[c]};
      for (int i = cells[c].len(); i < widths[c] && c < 7; i++)
        text = {text, " "};
    end
    return text;
  endfunction

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    realtime     address_time;
    realtime     started;
    int          macros;
    int          found;
    int          cycles;
    bit          done;
    logic [12:0] fail_field;
    string       failing;
    string       path;
    string       array_text;
    string       counts_text;
    string       words_text;
    bit          macro_failed;

    // Both resets held for six hclk cycles. The fabric reset is released after
    // a falling hclk edge, since the system releases it synchronously.
    repeat (RESET) @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    ahb_hresetn = 1'b1;

    // Core ready and processor count
    found = 0;
    for (int i = 0; i < 16 && !found; i++) begin
      reg_read(REG_FABRIC_STATUS, data, address_time);
      found = data[0] === 1'b1;
    end
    if (!found)
      fail("FABRIC_STATUS.CORE_READY not set after 16 reads");
    reg_read(REG_ID, data, address_time);
    if (data[31:8] !== 24'h4D4155 || $isunknown(data[7:0]) || !(data[7:0] inside {8'd4, 8'd5})) begin
      fail($sformatf("ID reads 0x%08h", data));
      macros = 13;
    end else begin
      macros = 8 + data[7:0];
    end
    reg_read(REG_BIST_STATUS, data, address_time);
    if (data !== 32'h0)
      fail($sformatf("BIST_STATUS 0x%08h at reset", data));

    // Start, then poll until DONE. A read whose address phase comes later than
    // 3,000 cycles after the end of the start write must not be the first to
    // see DONE.
    bist_probe_pkg::counting = 1'b1;
    reg_write(REG_BIST_CTRL, 32'h1);
    started = $realtime;
    done    = 1'b0;
    while (!done) begin
      reg_read(REG_BIST_STATUS, data, address_time);
      done = data[0] === 1'b1;
      if (address_time - started > BIST_CYCLES * PERIOD)
        break;
    end
    cycles = int'((address_time - started) / PERIOD);
    if (!done)
      fail($sformatf("BIST_STATUS.DONE not set %0d cycles after the start", cycles));
    else if (address_time - started > BIST_CYCLES * PERIOD)
      fail($sformatf("BIST_STATUS.DONE first seen %0d cycles after the start", cycles));
    bist_probe_pkg::counting = 1'b0;
    repeat (4) @(negedge clk);
    -> bist_probe_pkg::sample;
    #(PERIOD / 4);

    // Status fields
    fail_field = data[28:16];
    if ($isunknown(data))
      fail($sformatf("BIST_STATUS 0x%08h has unknown bits", data));
    if (data[1] !== (fail_field === '0))
      fail($sformatf("BIST_STATUS.PASS %b with FAIL 0x%04h", data[1], fail_field));
    if (data[31:29] !== '0 || data[15:2] !== '0 || (fail_field >> macros) !== '0)
      fail($sformatf("BIST_STATUS 0x%08h sets a reserved bit", data));
    if (bist_probe_pkg::depth.num() != macros)
      fail($sformatf("%0d macro models in the netlist, %0d expected", bist_probe_pkg::depth.num(), macros));

    // One line for each macro
    failing = "";
    $display("%s", row('{"macro", "bit", "instance", "words", "writes/reads", "array", "bist", "result"}));
    for (int m = 0; m < macros; m++) begin
      path = {"bist_macros_tb.dut.", macro_path(m)};
      macro_failed = fail_field[m] !== 1'b0;
      if (!bist_probe_pkg::depth.exists(path)) begin
        fail($sformatf("no macro model at %s", path));
        macro_failed = 1'b1;
        counts_text  = "-";
        array_text   = "missing";
        words_text   = "-";
      end else begin
        if (bist_probe_pkg::min_writes[path] < MARCH_OPS || bist_probe_pkg::min_reads[path] < MARCH_OPS)
          macro_failed = 1'b1;
        if (bist_probe_pkg::nonzero[path] != 0)
          macro_failed = 1'b1;
        counts_text = $sformatf("%0d/%0d", bist_probe_pkg::min_writes[path], bist_probe_pkg::min_reads[path]);
        array_text  = bist_probe_pkg::nonzero[path] == 0 ? "zero" :
                      $sformatf("%0d word%s set", bist_probe_pkg::nonzero[path],
                                bist_probe_pkg::nonzero[path] == 1 ? "" : "s");
        words_text  = $sformatf("%0d", bist_probe_pkg::depth[path]);
      end
      $display("%s", row('{macro_name(m), $sformatf("%0d", 16 + m), macro_path(m), words_text, counts_text,
                            array_text, fail_field[m] === 1'b0 ? "pass" : "fail", macro_failed ? "FAIL" : "PASS"}));
      if (macro_failed)
        failing = failing == "" ? macro_name(m) : {failing, " ", macro_name(m)};
    end

    if (errors == 0 && failing == "")
      $display("bist-macros PASS  %0d macros, DONE seen %0d cycles after the start", macros, cycles);
    else if (errors == 0)
      $error("bist-macros FAIL  failing macros: %s", failing);
    else if (failing != "")
      $error("bist-macros FAIL  %0d errors, failing macros: %s", errors, failing);
    else
      $error("bist-macros FAIL  %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $error("bist-macros FAIL  watchdog");
    $finish;
  end

endmodule
