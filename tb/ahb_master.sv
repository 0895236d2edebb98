// ============================================================================
//  ahb_master.sv : AHB-Lite master and response checker
// ============================================================================

module ahb_master
  import mau_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int         WAIT_LIMIT    = 400;

  // ==========================================================================
  //  State
  // ==========================================================================

  ahb_request_t queue    [$];
  ahb_result_t  results  [int];
  int           next_id        = 0;
  int           errors         = 0;

  bit           address_pending = 1'b0;
  ahb_request_t address_request;
  bit           data_active     = 1'b0;
  ahb_request_t data_request;
  int           data_waits      = 0;
  bit           data_error_first = 1'b0;
  realtime      data_address_time = 0;
  bit           address_closing = 1'b0;
  bit           wdata_due       = 1'b0;
  int           foreign_left    = 0;
  bit           force_low       = 1'b0;

  int           reset_cycles    = 4;
  bit           reset_held      = 1'b0;
  int           reset_age       = 0;
  bit           checking        = 1'b0;
  bit           in_reset        = 1'b1;

  realtime      posedge_time    = 0;
  realtime      release_time    = 0;
  realtime      period          = 4.0;
  realtime      sample_time     = 0;
  realtime      drive_delay     = 0;

  assign hready = force_low ? 1'b0 : hreadyout;

  initial begin
    hresetn = 1'b0;
    hsel    = 1'b0;
    haddr   = '0;
    htrans  = HTRANS_IDLE;
    hwrite  = 1'b0;
    hsize   = 3'b010;
    hburst  = 3'b000;
    hprot   = 4'b0011;
    hwdata  = '0;
  end

  // The bench may stretch a low phase of hclk, so the end of an address
  // phase is taken from the edge itself and not from the last period.
  always @(posedge hclk) begin
    if (posedge_time > 0)
      period = $realtime - posedge_time;
    posedge_time = $realtime;
    if (address_closing) begin
      data_address_time = $realtime;
      address_closing   = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL: ahb at %0t: %s", $realtime, message);
  endfunction

  function automatic realtime next_edge();
    return posedge_time + period;
  endfunction

  function automatic void finish(ahb_request_t request, ahb_resp_t resp, logic [31:0] rdata);
    ahb_result_t result;
    result.resp         = resp;
    result.rdata        = rdata;
    result.waits        = data_waits;
    result.address_time = data_address_time;
    result.sample_time  = sample_time;
    result.done_time    = next_edge();
    results[request.id] = result;
  endfunction

  function automatic void drive_idle();
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
  endfunction

  function automatic void drive_address(ahb_request_t request);
    hsel   = request.kind != KIND_FOREIGN;
    haddr  = request.addr;
    hwrite = request.write;
    hsize  = request.size;
    hburst = request.burst;
    hprot  = request.prot;
    case (request.kind)
      KIND_IDLE: htrans = HTRANS_IDLE;
      KIND_BUSY: htrans = HTRANS_BUSY;
      default:   htrans = HTRANS_NONSEQ;
    endcase
  endfunction

  // ==========================================================================
  //  Bus engine
  // ==========================================================================

  // Everything is driven at the falling edge and sampled by the slave at the
  // next rising edge. The outputs seen here are those of the last rising edge.
  // A drive delay moves the new inputs later than the sampling of the outputs,
  // so that a slave clocked between the two is one cycle out.
  always @(negedge hclk) begin
    logic        ready_now;
    logic        resp_now;
    logic [31:0] rdata_now;
    bit          ready_next;

    ready_now   = hreadyout;
    resp_now    = hresp;
    rdata_now   = hrdata;
    sample_time = $realtime;
    if (drive_delay > 0)
      #(drive_delay);

    // fabric reset
    if (reset_cycles > 0 || reset_held) begin
      if (!in_reset) begin
        if (address_pending && address_request.kind == KIND_TRANSFER) begin
          data_waits = 0;
          finish(address_request, RESP_ABORTED, '0);
        end
        if (data_active && data_request.kind == KIND_TRANSFER)
          finish(data_request, RESP_ABORTED, '0);
        address_pending = 1'b0;
        data_active     = 1'b0;
        wdata_due       = 1'b0;
        force_low       = 1'b0;
        in_reset        = 1'b1;
        reset_age       = 0;
      end else begin
        reset_age++;
      end
      if (reset_age >= 1 && (ready_now !== 1'b1 || resp_now !== 1'b0))
        fail("HREADYOUT low or HRESP set during the fabric reset");
      hresetn = 1'b0;
      drive_idle();
      if (reset_cycles > 0)
        reset_cycles--;
    end else begin
      if (in_reset) begin
        // The first address phase goes out with the release.
        hresetn      = 1'b1;
        in_reset     = 1'b0;
        checking     = 1'b1;
        release_time = next_edge();
      end

      // write data of the transfer whose address was taken at the last edge
      if (wdata_due) begin
        hwdata    = data_request.kind == KIND_FOREIGN ? 32'hDEAD_BEEF : data_request.wdata;
        wdata_due = 1'b0;
      end

      // data phase
      ready_next = 1'b1;
      force_low  = 1'b0;
      if (data_active) begin
        case (data_request.kind)
          KIND_FOREIGN: begin
            if (ready_now !== 1'b1 || resp_now !== 1'b0)
              fail("HREADYOUT low or HRESP set during another slave's data phase");
            if (foreign_left > 0) begin
              foreign_left--;
              force_low  = 1'b1;
              ready_next = 1'b0;
            end else begin
              data_active = 1'b0;
            end
          end
          KIND_IDLE, KIND_BUSY: begin
            if (ready_now !== 1'b1 || resp_now !== 1'b0)
              fail($sformatf("%s to 0x%03h did not get a zero-wait OKAY",
                             data_request.kind == KIND_IDLE ? "IDLE" : "BUSY", data_request.addr));
            finish(data_request, RESP_OKAY, rdata_now);
            data_active = 1'b0;
          end
          default: begin
            if (ready_now === 1'b1) begin
              if (resp_now === 1'b1 && !data_error_first)
                fail($sformatf("ERROR to 0x%03h without its first cycle", data_request.addr));
              else if (resp_now === 1'b0 && data_error_first)
                fail($sformatf("ERROR to 0x%03h ended after one cycle", data_request.addr));
              else if (resp_now !== 1'b0 && resp_now !== 1'b1)
                fail("HRESP unknown");
              finish(data_request, resp_now === 1'b1 ? RESP_ERROR : RESP_OKAY, rdata_now);
              data_active = 1'b0;
            end else if (ready_now === 1'b0) begin
              ready_next = 1'b0;
              if (resp_now === 1'b1) begin
                if (data_error_first)
                  fail($sformatf("ERROR to 0x%03h held low for two cycles", data_request.addr));
                data_error_first = 1'b1;
              end else begin
                if (data_error_first)
                  fail($sformatf("wait state after the first ERROR cycle at 0x%03h",
                                 data_request.addr));
                data_waits++;
                if (data_waits == WAIT_LIMIT) begin
                  fail($sformatf("transfer to 0x%03h still waiting after %0d cycles",
                                 data_request.addr, WAIT_LIMIT));
                  finish(data_request, RESP_ABORTED, '0);
                  data_active = 1'b0;
                  ready_next  = 1'b1;
                end
              end
            end else begin
              fail("HREADYOUT unknown");
            end
          end
        endcase
      end else if (checking && (ready_now !== 1'b1 || resp_now !== 1'b0)) begin
        fail("HREADYOUT low or HRESP set with no transfer in its data phase");
      end

      // address phase
      if (!address_pending) begin
        if (queue.size() > 0) begin
          address_request = queue.pop_front();
          address_pending = 1'b1;
          drive_address(address_request);
        end else begin
          drive_idle();
        end
      end
      if (address_pending && ready_next) begin
        data_request      = address_request;
        data_active       = 1'b1;
        data_waits        = 0;
        data_error_first  = 1'b0;
        data_address_time = next_edge();
        address_closing   = 1'b1;
        foreign_left      = address_request.foreign_waits;
        wdata_due         = address_request.kind == KIND_TRANSFER || address_request.kind == KIND_FOREIGN;
        address_pending   = 1'b0;
      end
    end
  end

  // ==========================================================================
  //  Tasks
  // ==========================================================================

  task automatic issue(input ahb_request_t request, output int id);
    request.id = next_id;
    id         = next_id;
    next_id++;
    queue.push_back(request);
  endtask

  task automatic wait_result(input int id, output ahb_result_t result);
    while (!results.exists(id))
      @(posedge hclk);
    result = results[id];
    results.delete(id);
  endtask

  function automatic bit is_done(int id);
    return results.exists(id);
  endfunction

  // True once the address phase of the transfer has been taken
  function automatic bit is_taken(int id);
    return results.exists(id) || (data_active && data_request.id == id);
  endfunction

  task automatic transfer(input ahb_request_t request, output ahb_result_t result);
    int id;
    issue(request, id);
    wait_result(id, result);
  endtask

  task automatic fabric_reset(input int cycles);
    reset_cycles = cycles;
    @(posedge hclk);
    while (reset_cycles > 0 || in_reset)
      @(posedge hclk);
  endtask

  // A fabric reset held across a change of the bus clock, released at the
  // first falling edge after release_reset
  task automatic hold_reset();
    reset_held = 1'b1;
    wait (in_reset && hresetn === 1'b0);
  endtask

  task automatic release_reset();
    reset_held = 1'b0;
    wait (!in_reset);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

endmodule
