bist_end_irq.patch : BIST-end interrupt of release 1.1

STATUS.BIST_END (bit 3) sets in the cycle after BIST_STATUS.DONE rises and is
cleared by a write of 1; CTRL.BIST_IRQ_EN (bit 2) lets it drive ahb_irq. The
patch holds the register block's RTL, the reference model and the bench run
test=bist_irq. The make file applies it to a copy of the frozen sources in
build/eco, and the metal ECO stage makes the same logic on spare cells.

diff --git a/design.json b/design.json
index 8bce12d..6fb91ec 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=fabric_reset",
       "+test=registers",
       "+test=bist",
-      "+test=scan"
+      "+test=scan",
+      "+test=bist_irq"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/mau_model_pkg.sv b/model/mau_model_pkg.sv
index 50016ab..fb5d1f4 100644
--- a/model/mau_model_pkg.sv
+++ b/model/mau_model_pkg.sv
@@ -38,9 +38,12 @@ package mau_model_pkg;
   localparam logic [31:0] ID_VALUE           = 32'h4D41_5500 | NUM_PROCESSORS;
   localparam logic [31:0] CTRL_RUN           = 32'h1;
   localparam logic [31:0] CTRL_IRQ_EN        = 32'h2;
+  localparam logic [31:0] CTRL_BIST_IRQ_EN   = 32'h4;
+  localparam logic [31:0] CTRL_FIELDS        = 32'h7;
   localparam logic [31:0] STATUS_CONFLICT    = 32'h1;
   localparam logic [31:0] STATUS_IDLE        = 32'h2;
   localparam logic [31:0] STATUS_BIST_BUSY   = 32'h4;
+  localparam logic [31:0] STATUS_BIST_END    = 32'h8;
   localparam logic [31:0] SCHED_FIELDS       = 32'h80FF_FFFF;
   localparam logic [31:0] SCHED_LOOKUP       = 32'h8000_0000;
 
@@ -421,6 +424,69 @@ package mau_model_pkg;
     return lost;
   endfunction
 
+  // ==========================================================================
+  //  Control and status
+  // ==========================================================================
+
+  // CTRL and the two sticky bits of STATUS, as the core holds them. IDLE and
+  // BIST_BUSY follow the traffic and the memory test, so the caller gives them.
+  class control_state;
+
+    logic [31:0] ctrl;
+    bit          conflict;
+    bit          bist_end;
+
+    function new();
+      reset();
+    endfunction
+
+    // Core reset
+    function void reset();
+      ctrl     = '0;
+      conflict = 1'b0;
+      bist_end = 1'b0;
+    endfunction
+
+    function void write_ctrl(logic [31:0] data);
+      ctrl = data & CTRL_FIELDS;
+    endfunction
+
+    // One core cycle. A lost lookup or the end of a BIST run in the cycle of
+    // a write of 1 to its bit leaves the bit set.
+    function void cycle(bit status_write, logic [31:0] data, bit lost, bit run_end);
+      if (status_write && data[0])
+        conflict = 1'b0;
+      if (status_write && data[3])
+        bist_end = 1'b0;
+      if (lost)
+        conflict = 1'b1;
+      if (run_end)
+        bist_end = 1'b1;
+    endfunction
+
+    function void write_status(logic [31:0] data);
+      cycle(1'b1, data, 1'b0, 1'b0);
+    endfunction
+
+    function void lookup_lost();
+      cycle(1'b0, '0, 1'b1, 1'b0);
+    endfunction
+
+    function void bist_ended();
+      cycle(1'b0, '0, 1'b0, 1'b1);
+    endfunction
+
+    function logic [31:0] status(bit idle, bit bist_busy);
+      return {28'h0, bist_end, bist_busy, idle, conflict};
+    endfunction
+
+    // Level that ahb_irq follows
+    function bit irq();
+      return (conflict && ctrl[1]) || (bist_end && ctrl[2]);
+    endfunction
+
+  endclass
+
   // ==========================================================================
   //  Beat framing
   // ==========================================================================
diff --git a/rtl/register_block.sv b/rtl/register_block.sv
index bc7b6c5..7a87a9d 100644
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -75,7 +75,10 @@ module register_block #(
   logic         table_pending;
   logic         table_read_done;
   logic         irq_en;
+  logic         bist_irq_en;
   logic         conflict;
+  logic         bist_done_seen;
+  logic         bist_end;
   logic         idle;
   logic [31:0]  conflict_count;
   logic [32:0]  conflict_sum;
@@ -177,12 +180,14 @@ module register_block #(
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      run    <= 1'b0;
-      irq_en <= 1'b0;
+      run         <= 1'b0;
+      irq_en      <= 1'b0;
+      bist_irq_en <= 1'b0;
     end
     else if (write_access & select_ctrl) begin
-      run    <= core_wdata[0];
-      irq_en <= core_wdata[1];
+      run         <= core_wdata[0];
+      irq_en      <= core_wdata[1];
+      bist_irq_en <= core_wdata[2];
     end
   end
 
@@ -204,6 +209,25 @@ module register_block #(
     end
   end
 
+  // BIST_END sets in the cycle after BIST_STATUS.DONE rises, which is the
+  // end of every run. As for CONFLICT, the end of a run in the cycle of a
+  // write of 1 leaves the bit set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bist_done_seen <= 1'b0;
+      bist_end       <= 1'b0;
+    end
+    else begin
+      bist_done_seen <= bist_done;
+      if (bist_done & ~bist_done_seen) begin
+        bist_end <= 1'b1;
+      end
+      else if (write_access & select_status & core_wdata[3]) begin
+        bist_end <= 1'b0;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       idle <= 1'b1;
@@ -211,7 +235,7 @@ module register_block #(
     end
     else begin
       idle <= distributor_idle & (&processor_idle) & collector_idle;
-      irq  <= conflict & irq_en;
+      irq  <= (conflict & irq_en) | (bist_end & bist_irq_en);
     end
   end
 
@@ -291,10 +315,10 @@ module register_block #(
   always_comb begin
     read_value = 32'd0;
     if (select_ctrl) begin
-      read_value = {30'd0, irq_en, run};
+      read_value = {29'd0, bist_irq_en, irq_en, run};
     end
     if (select_status) begin
-      read_value = {29'd0, bist_busy, idle, conflict};
+      read_value = {28'd0, bist_end, bist_busy, idle, conflict};
     end
     if (select_conflict_count) begin
       read_value = conflict_count;
diff --git a/tb/mau_cluster_tb.sv b/tb/mau_cluster_tb.sv
index 1695ab5..ac4dd3d 100644
--- a/tb/mau_cluster_tb.sv
+++ b/tb/mau_cluster_tb.sv
@@ -17,8 +17,9 @@ module mau_cluster_tb;
   string   test_name   = "workload";
   int      seed        = 1;
 
-  logic    clk  = 1'b0;
-  logic    hclk = 1'b0;
+  logic    clk       = 1'b0;
+  logic    hclk      = 1'b0;
+  int      hclk_slip = 0;
 
   bench_random test_random;
   bench_random traffic_random;
@@ -47,7 +48,13 @@ module mau_cluster_tb;
       forever #(clk_period / 2) clk = ~clk;
       begin
         #(0.37 * clk_period);
-        forever #(hclk_period / 2) hclk = ~hclk;
+        forever begin
+          #(hclk_period / 2) hclk = ~hclk;
+          if (hclk === 1'b0 && hclk_slip > 0) begin
+            #(hclk_slip * clk_period);
+            hclk_slip = 0;
+          end
+        end
       end
     join_none
   end
@@ -147,8 +154,9 @@ module mau_cluster_tb;
   //  Errors
   // ==========================================================================
 
-  scoreboard sb = new();
-  int        errors = 0;
+  scoreboard    sb     = new();
+  control_state regs   = new();
+  int           errors = 0;
 
   function automatic void fail(string message);
     errors++;
@@ -254,6 +262,7 @@ module mau_cluster_tb;
       reset_assert_time  = $realtime;
       framer.reset();
       sb.flush();
+      regs.reset();
       sink_prev_valid = 1'b0;
       sink_block      = 1'b1;
       if (!source_valid) begin
@@ -381,10 +390,10 @@ module mau_cluster_tb;
 
   // The level may move as soon as the core register changes, before the
   // transfer ends, so it is free until then.
-  task automatic irq_write(input logic [11:0] addr, input logic [31:0] data, input int level);
+  task automatic irq_write(input logic [11:0] addr, input logic [31:0] data);
     irq_expect = -1;
     reg_write(addr, data);
-    expect_irq(level);
+    expect_irq(int'(regs.irq()));
   endtask
 
   always @(negedge hclk)
@@ -404,9 +413,19 @@ module mau_cluster_tb;
     return value;
   endfunction
 
+  // CTRL and STATUS writes that the core took
+  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
+    if (addr == REG_CTRL)
+      regs.write_ctrl(data);
+    if (addr == REG_STATUS)
+      regs.write_status(data);
+  endfunction
+
   task automatic bus(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                      output ahb_result_t result);
     u_ahb.transfer(request(addr, write, wdata), result);
+    if (write && result.resp == RESP_OKAY && result.address_time > reset_assert_time)
+      note_write(addr, wdata);
   endtask
 
   task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
@@ -460,24 +479,25 @@ module mau_cluster_tb;
   //  Control and schedule
   // ==========================================================================
 
-  logic [31:0] ctrl_value = '0;
-
+  // The model's CONFLICT is only as current as the caller keeps it, so with
+  // IRQ_EN set and unchanged the level is left to the caller.
   task automatic set_ctrl(input logic [31:0] value);
     ahb_result_t result;
-    if (!value[0] && ctrl_value[0])
+    logic [31:0] previous;
+    previous = regs.ctrl;
+    if (!value[0] && previous[0])
       run_set_at = 0;
-    if (value[0] && !ctrl_value[0])
+    if (value[0] && !previous[0])
       run_set_at = $realtime;
-    if (value[1] != ctrl_value[1])
+    if (value[2:1] != previous[2:1])
       irq_expect = -1;
     bus(REG_CTRL, 1'b1, value, result);
     if (result.resp != RESP_OKAY)
       fail($sformatf("CTRL write got %s", result.resp.name()));
-    if (!value[0] && ctrl_value[0])
+    if (!value[0] && previous[0])
       run_cleared_at = result.done_time;
-    ctrl_value = value;
-    if (!value[1])
-      expect_irq(0);
+    if (value[2:1] != previous[2:1] || !value[1])
+      expect_irq(int'(regs.irq()));
   endtask
 
   task automatic wait_drain(input int limit = 20000);
@@ -989,11 +1009,12 @@ module mau_cluster_tb;
              what, segment.packets.size(), sb.burst_first_processor(segment), count,
              segment.latency_min, segment.latency_max);
     if (count != 0) begin
-      reg_check(REG_STATUS, STATUS_CONFLICT | STATUS_IDLE, 32'h7, "STATUS after conflicts");
+      regs.lookup_lost();
+      reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after conflicts");
       reg_write(REG_STATUS, STATUS_CONFLICT);
       reg_write(REG_CONFLICT_COUNT, 32'h0);
     end
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
   endtask
 
   // ==========================================================================
@@ -1022,6 +1043,7 @@ module mau_cluster_tb;
     reg_check(REG_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST_STATUS at the end of the BIST");
     if (cycles < 0)
       fail("BIST_STATUS.DONE not set 3,000 cycles after the start");
+    regs.bist_ended();
     sb.table_zero();
   endtask
 
@@ -1031,8 +1053,8 @@ module mau_cluster_tb;
     wait (started);
     wait_core_ready();
     reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
-    reg_check(REG_CTRL, 32'h0, 32'h3, "CTRL");
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS");
+    reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
     reg_check(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS at reset");
     run_bist(start_time, cycles);
   endtask
@@ -1071,7 +1093,7 @@ module mau_cluster_tb;
       send_stream(count, 1'b1, 1'b0, 0);
       begin
         clk_cycles(600);
-        reg_check(REG_STATUS, 32'h0, 32'h7, "STATUS in mid-traffic");
+        reg_check(REG_STATUS, regs.status(1'b0, 1'b0), 32'hFFFF_FFFF, "STATUS in mid-traffic");
         reg_check(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT");
       end
     join
@@ -1173,7 +1195,8 @@ module mau_cluster_tb;
           if (accepted_beats != beats)
             fail("beats accepted with CTRL.RUN clear after hdr_in_ready fell");
         end
-        reg_check(REG_STATUS, 32'h0, 32'h2, "STATUS.IDLE with headers waiting");
+        reg_check(REG_STATUS, regs.status(1'b0, 1'b0), 32'hFFFF_FFFF,
+                  "STATUS.IDLE with headers waiting");
         set_ctrl(CTRL_RUN);
       end
     join
@@ -1211,7 +1234,7 @@ module mau_cluster_tb;
 
     reg_check(REG_DROP_COUNT, 32'(framer.drops), 32'hFFFF_FFFF, "DROP_COUNT");
     reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT");
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
   endtask
 
   // ==========================================================================
@@ -1284,7 +1307,7 @@ module mau_cluster_tb;
     $display("  %0d table commands under traffic, longest data phase %0d hclk cycles",
              cmd_count, cmd_phase_max);
     reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT");
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
   endtask
 
   // ==========================================================================
@@ -1322,7 +1345,8 @@ module mau_cluster_tb;
 
     // continuous burst: the lowest processor proceeds
     send_stream(24, 1'b1, 1'b1, 0);
-    reg_check(REG_STATUS, STATUS_CONFLICT | STATUS_IDLE, 32'h7, "STATUS after the burst");
+    regs.lookup_lost();
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the burst");
     begin
       burst_segment segment;
       logic [31:0]  count;
@@ -1338,13 +1362,12 @@ module mau_cluster_tb;
     // interrupt
     clk_cycles(40);
     set_ctrl(CTRL_RUN | CTRL_IRQ_EN);
-    expect_irq(1);
     u_ahb.idle(8);
     reg_write(REG_STATUS, 32'h0);
-    reg_check(REG_STATUS, STATUS_CONFLICT | STATUS_IDLE, 32'h7, "STATUS after writing 0");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after writing 0");
     u_ahb.idle(8);
-    irq_write(REG_STATUS, STATUS_CONFLICT, 0);
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS after W1C");
+    irq_write(REG_STATUS, STATUS_CONFLICT);
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after W1C");
     reg_write(REG_CONFLICT_COUNT, 32'hFFFF_0000);
     reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT after a write");
     u_ahb.idle(8);
@@ -1362,10 +1385,12 @@ module mau_cluster_tb;
                        sb.burst_lost_any(segment)));
       $display("  gapped burst: first processor %0d, %0d lookups lost",
                sb.burst_first_processor(segment), count);
-      expect_irq(count != 0 ? 1 : 0);
+      if (count != 0)
+        regs.lookup_lost();
+      expect_irq(int'(regs.irq()));
       u_ahb.idle(8);
     end
-    irq_write(REG_STATUS, STATUS_CONFLICT, 0);
+    irq_write(REG_STATUS, STATUS_CONFLICT);
     reg_write(REG_CONFLICT_COUNT, 32'h0);
     set_ctrl(CTRL_RUN);
 
@@ -1389,7 +1414,9 @@ module mau_cluster_tb;
       end
     join
     wait_drain();
-    reg_check(REG_STATUS, STATUS_CONFLICT | STATUS_IDLE, 32'h7, "STATUS after conflicting traffic");
+    regs.lookup_lost();
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF,
+              "STATUS after conflicting traffic");
     begin
       logic [31:0] count;
       reg_read(REG_CONFLICT_COUNT, count);
@@ -1397,7 +1424,7 @@ module mau_cluster_tb;
         fail("CONFLICT_COUNT zero after conflicting traffic");
     end
     reg_write(REG_STATUS, STATUS_CONFLICT);
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
   endtask
 
   // ==========================================================================
@@ -1559,7 +1586,7 @@ module mau_cluster_tb;
     core_reset_at_beat1 = 1'b1;
     core_reset_request  = 1'b1;
     wait (core_in_reset && rst_n === 1'b0);
-    expect_irq(0);
+    expect_irq(int'(regs.irq()));
     u_ahb.wait_result(id, result);
     if (result.done_time > reset_assert_time && result.resp != RESP_ERROR)
       fail($sformatf("TBL_CMD waiting at the core reset ended with %s", result.resp.name()));
@@ -1653,9 +1680,8 @@ module mau_cluster_tb;
     end
     sb.sched = empty_schedule();
     check_schedule();
-    ctrl_value = '0;
-    reg_check(REG_CTRL, 32'h0, 32'h3, "CTRL after the core reset");
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS after the core reset");
+    reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL after the core reset");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the core reset");
     reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT after the core reset");
     for (int w = 0; w < 4; w++)
       reg_check(REG_TBL_DATA0 + 12'(4 * w), 32'h0, 32'hFFFF_FFFF, "TBL_DATA after the core reset");
@@ -1680,7 +1706,7 @@ module mau_cluster_tb;
     traffic_phase(150, 3, 10);
     wait_drain();
     reg_check(REG_DROP_COUNT, 32'(framer.drops), 32'hFFFF_FFFF, "DROP_COUNT");
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
   endtask
 
   // ==========================================================================
@@ -1746,11 +1772,11 @@ module mau_cluster_tb;
       @(posedge hclk);
     @(posedge hclk);
     reset_then(REG_CTRL, 1'b1, CTRL_RUN | CTRL_IRQ_EN, result);
-    ctrl_value = CTRL_RUN | CTRL_IRQ_EN;
+    regs.write_ctrl(CTRL_RUN | CTRL_IRQ_EN);
     u_ahb.wait_result(id, result);
     if (result.resp != RESP_ABORTED)
       fail("bench: the table command was not cut by the fabric reset");
-    reg_check(REG_CTRL, CTRL_RUN | CTRL_IRQ_EN, 32'h3, "CTRL written after the fabric reset");
+    reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL written after the fabric reset");
     clk_cycles(100);
     table_resolve(target, index, old_value, new_value, version);
     clk_cycles(100);
@@ -1764,7 +1790,7 @@ module mau_cluster_tb;
     clk_cycles(100);
     feeder_on = 1'b0;
     wait_drain();
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
     reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT");
   endtask
 
@@ -1805,9 +1831,9 @@ module mau_cluster_tb;
     end
     check_schedule();
     reg_write(REG_CTRL, CTRL_IRQ_EN);
-    reg_check(REG_CTRL, CTRL_IRQ_EN, 32'h3, "CTRL");
+    reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL");
     reg_write(REG_CTRL, 32'h0);
-    reg_check(REG_CTRL, 32'h0, 32'h3, "CTRL");
+    reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL");
 
     // read-only registers ignore writes
     reg_write(REG_ID, 32'h0);
@@ -1817,7 +1843,7 @@ module mau_cluster_tb;
     reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
     reg_check(REG_FABRIC_STATUS, 32'h1, 32'hFFFF_FFFF, "FABRIC_STATUS after a write");
     reg_check(REG_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST_STATUS after a write");
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS after a write");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after a write");
     reg_write(REG_CONFLICT_COUNT, 32'h5);
     reg_check(REG_CONFLICT_COUNT, 32'h0, 32'hFFFF_FFFF, "CONFLICT_COUNT after a write");
 
@@ -1944,7 +1970,7 @@ module mau_cluster_tb;
       table_read_check(target, index);
       table_read_check(target, (index + 1) % target_depth(target));
     end
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS");
   endtask
 
   // ==========================================================================
@@ -1978,7 +2004,8 @@ module mau_cluster_tb;
     if (source_queue.size() > 0 || source_valid)
       fail("a header offered with CTRL.RUN clear was not taken into the distributor");
     clk_cycles(4);
-    reg_check(REG_STATUS, 32'h0, 32'h2, "STATUS.IDLE with a header waiting");
+    reg_check(REG_STATUS, regs.status(1'b0, 1'b0), 32'hFFFF_FFFF,
+              "STATUS.IDLE with a header waiting");
     reg_error(REG_BIST_CTRL, 1'b1, 32'h1, "BIST start while not idle");
     set_ctrl(CTRL_RUN);
     wait_drain();
@@ -1991,7 +2018,8 @@ module mau_cluster_tb;
       fail($sformatf("BIST start got %s", result.resp.name()));
     start_time = result.done_time;
     start_edge = edge_count;
-    reg_check(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, "STATUS.BIST_BUSY during the BIST");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b1), 32'hFFFF_FFFF,
+              "STATUS.BIST_BUSY during the BIST");
     reg_check(REG_BIST_STATUS, 32'h0, 32'h1, "BIST_STATUS.DONE during the BIST");
     reg_error(REG_BIST_CTRL, 1'b1, 32'h1, "BIST start while it runs");
     reg_error(REG_TBL_CMD, 1'b1, tbl_cmd(TARGET_MATCH, 0, 1'b0), "table read during the BIST");
@@ -2005,7 +2033,8 @@ module mau_cluster_tb;
       u_ahb.idle(40);
     end
     reg_check(REG_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST_STATUS 3,000 cycles after the start");
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS after the BIST");
+    regs.bist_ended();
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the BIST");
     if (done_edge >= 0)
       $display("  BIST done seen %0d cycles after the start", done_edge - start_edge);
     sb.table_zero();
@@ -2148,11 +2177,11 @@ module mau_cluster_tb;
     wait (core_in_reset);
     checks_paused = 1'b0;
     wait (!core_in_reset);
-    expect_irq(0);
+    expect_irq(int'(regs.irq()));
     wait_core_ready();
-    ctrl_value = '0;
-    sb.sched   = empty_schedule();
-    reg_check(REG_STATUS, STATUS_IDLE, 32'h7, "STATUS after test mode and reset");
+    sb.sched = empty_schedule();
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF,
+              "STATUS after test mode and reset");
     set_ctrl(CTRL_RUN);
     source_enable = 1'b1;
     for (int n = 0; n < 20; n++)
@@ -2160,6 +2189,326 @@ module mau_cluster_tb;
     wait_drain();
   endtask
 
+  // ==========================================================================
+  //  Test: BIST end flag and its interrupt
+  // ==========================================================================
+
+  // Offsets count clk cycles from the address phase of the BIST_CTRL write
+  // that starts a run to the address phase of a later transfer. The run
+  // length is fixed, and a transfer whose address phase keeps the phase of
+  // the start's to clk crosses in the same number of cycles, so an offset
+  // reaches the core in the same cycle of every run. A write may cross later
+  // than a read, since its data follow its address, so read offsets and
+  // write offsets are not compared.
+  int      status_seen [int];
+  int      done_seen   [int];
+  int      start_seen  [int];
+  realtime run_edge  = -1;
+  int      run_count = 0;
+
+  task automatic bist_start(output realtime start_edge);
+    ahb_result_t result;
+    bus(REG_BIST_CTRL, 1'b1, 32'h1, result);
+    if (result.resp != RESP_OKAY)
+      fail($sformatf("BIST start got %s", result.resp.name()));
+    start_edge = result.address_time;
+    run_count++;
+  endtask
+
+  function automatic int offset_of(realtime start_edge, realtime address_time);
+    real cycles;
+    int  whole;
+    cycles = (address_time - start_edge) / clk_period;
+    whole  = $rtoi($floor(cycles + 0.5));
+    if (cycles - whole > 0.01 || whole - cycles > 0.01)
+      fail($sformatf("bench: address phase %0.3f clk cycles after the BIST start", cycles));
+    return whole;
+  endfunction
+
+  // STATUS around the end of a run: 0 running, 1 ended with BIST_END still
+  // clear, 2 BIST_END set
+  function automatic int status_class(logic [31:0] data);
+    if ((data & ~(STATUS_BIST_BUSY | STATUS_BIST_END)) !== STATUS_IDLE ||
+        (data[3] === 1'b1 && data[2] !== 1'b0))
+      fail($sformatf("STATUS 0x%08h around the end of a run", data));
+    if (data[3] === 1'b1)
+      return 2;
+    return data[2] === 1'b1 ? 0 : 1;
+  endfunction
+
+  // Largest offset seen below level and smallest seen at or above it. Every
+  // offset below level must lie below every offset at or above it.
+  function automatic void bracket(int seen [int], int level, output int below, output int above);
+    below = -1;
+    above = 1 << 30;
+    foreach (seen[offset]) begin
+      if (seen[offset] < level && offset > below)
+        below = offset;
+      if (seen[offset] >= level && offset < above)
+        above = offset;
+    end
+    if (below > above)
+      fail($sformatf("bench: the end of the run moved between runs (offsets %0d and %0d)", below,
+                     above));
+  endfunction
+
+  // The run that a taken probe started, else a new one, with BIST_END clear
+  task automatic run_start(output realtime start_edge);
+    if (regs.bist_end)
+      irq_write(REG_STATUS, STATUS_BIST_END);
+    if (run_edge >= 0)
+      start_edge = run_edge;
+    else
+      bist_start(start_edge);
+    run_edge = -1;
+  endtask
+
+  task automatic run_finish();
+    logic [31:0] data;
+    int          polls;
+    polls = 0;
+    do begin
+      reg_read(REG_BIST_STATUS, data);
+      polls++;
+    end while (data[0] !== 1'b1 && polls < 300);
+    if (data !== 32'h3)
+      fail($sformatf("BIST_STATUS 0x%08h at the end of a run", data));
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the run");
+    expect_irq(int'(regs.irq()));
+    sb.table_zero();
+  endtask
+
+  // A transfer whose address phase falls `offset` cycles after start_edge.
+  // The next low phase of hclk is stretched by whole clk cycles, which moves
+  // the later hclk edges onto the offset and keeps their phase to clk. The
+  // interrupt is free from there on, since the flag may change.
+  task automatic probe(input realtime start_edge, input int offset, input logic [11:0] addr,
+                       input bit write, input logic [31:0] wdata, input bit refusable,
+                       output ahb_result_t result);
+    realtime target;
+    int      id;
+    target    = start_edge + offset * clk_period;
+    hclk_slip = offset % $rtoi(hclk_period / clk_period + 0.5);
+    do
+      @(posedge hclk);
+    while ($realtime < target - hclk_period - 0.25 * clk_period);
+    irq_expect = -1;
+    u_ahb.issue(request(addr, write, wdata), id);
+    u_ahb.wait_result(id, result);
+    if (result.resp != RESP_OKAY && !(refusable && result.resp == RESP_ERROR))
+      fail($sformatf("%s of 0x%03h at offset %0d got %s", write ? "write" : "read", addr, offset,
+                     result.resp.name()));
+    if (offset_of(start_edge, result.address_time) != offset)
+      fail($sformatf("bench: transfer meant for offset %0d went out at offset %0d", offset,
+                     offset_of(start_edge, result.address_time)));
+  endtask
+
+  // A start taken at the end of a run begins the next one. The flag is set
+  // by then, so ahb_irq must be high within four hclk cycles.
+  task automatic probe_start(input int offset);
+    realtime     start_edge;
+    ahb_result_t result;
+    run_start(start_edge);
+    probe(start_edge, offset, REG_BIST_CTRL, 1'b1, 32'h1, 1'b1, result);
+    start_seen[offset] = result.resp == RESP_OKAY;
+    regs.bist_ended();
+    if (start_seen[offset]) begin
+      expect_irq(int'(regs.irq()));
+      run_edge = result.address_time;
+      run_count++;
+      sb.table_zero();
+    end else begin
+      run_finish();
+    end
+  endtask
+
+  // The model takes the write and the end in the order in which they reach
+  // the core. end_offset is the write offset of the first cycle after the run.
+  task automatic probe_clear(input int offset, input int end_offset);
+    realtime     start_edge;
+    ahb_result_t result;
+    run_start(start_edge);
+    probe(start_edge, offset, REG_STATUS, 1'b1, STATUS_BIST_END, 1'b0, result);
+    if (offset < end_offset) begin
+      regs.write_status(STATUS_BIST_END);
+      regs.bist_ended();
+    end else if (offset == end_offset) begin
+      regs.cycle(1'b1, STATUS_BIST_END, 1'b0, 1'b1);
+    end else begin
+      regs.bist_ended();
+      regs.write_status(STATUS_BIST_END);
+    end
+    run_finish();
+    $display("  W1C at write offset %0d: BIST_END %0d", offset, regs.bist_end);
+  endtask
+
+  task automatic test_bist_irq();
+    realtime     start_edge;
+    real         ratio;
+    ahb_result_t result;
+    logic [11:0] addr;
+    logic [31:0] data;
+    int          offset;
+    int          reads;
+    bit          seen_done;
+    bit          seen_flag;
+    int          running;
+    int          ended;
+    int          undone;
+    int          done;
+    int          unflagged;
+    int          flagged;
+    int          refused;
+    int          taken;
+
+    ratio = hclk_period / clk_period;
+    if (ratio - $floor(ratio + 0.5) > 0.001 || $floor(ratio + 0.5) - ratio > 0.001)
+      fail("bench: test bist_irq needs an hclk period of whole clk periods");
+
+    // set by the first run, and sticky
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the first run");
+    clk_cycles(200);
+    reg_write(REG_STATUS, 32'h0);
+    reg_write(REG_STATUS, ~STATUS_BIST_END);
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF,
+              "STATUS after writes that keep BIST_END");
+    irq_write(REG_STATUS, STATUS_BIST_END);
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after its W1C");
+
+    // CTRL fields, reserved bits written as ones
+    for (int value = 0; value < 8; value++) begin
+      set_ctrl(32'hFFFF_FFF8 | value);
+      reg_check(REG_CTRL, regs.ctrl, 32'hFFFF_FFFF, "CTRL");
+      reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS with a new CTRL");
+    end
+
+    // Masked run, with IRQ_EN alone: STATUS and BIST_STATUS read in turn
+    // through the end. BIST_END must read 1 only from the cycle after DONE
+    // rises and BIST_BUSY falls, and ahb_irq stays low.
+    set_ctrl(CTRL_IRQ_EN);
+    bist_start(start_edge);
+    reads     = 0;
+    seen_done = 1'b0;
+    seen_flag = 1'b0;
+    do begin
+      addr = reads % 2 == 0 ? REG_STATUS : REG_BIST_STATUS;
+      bus(addr, 1'b0, '0, result);
+      if (result.resp != RESP_OKAY)
+        fail($sformatf("read of 0x%03h during the BIST got %s", addr, result.resp.name()));
+      offset = offset_of(start_edge, result.address_time);
+      if (addr == REG_STATUS) begin
+        status_seen[offset] = status_class(result.rdata);
+        seen_flag           = seen_flag || result.rdata[3] === 1'b1;
+      end else begin
+        if (result.rdata !== 32'h0 && result.rdata !== 32'h3)
+          fail($sformatf("BIST_STATUS 0x%08h around the end of a run", result.rdata));
+        done_seen[offset] = result.rdata[0];
+        seen_done         = seen_done || result.rdata[0] === 1'b1;
+      end
+      reads++;
+    end while (!(seen_done && seen_flag) && result.done_time < start_edge + 3200 * clk_period);
+    regs.bist_ended();
+    reg_check(REG_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST_STATUS after the masked run");
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the masked run");
+    sb.table_zero();
+    bracket(status_seen, 1, running, ended);
+    bracket(done_seen, 1, undone, done);
+    bracket(status_seen, 2, unflagged, flagged);
+    $display("  masked run: %0d reads; by read offset, BIST_BUSY falls in (%0d, %0d],",
+             reads, running, ended);
+    $display("  DONE rises in (%0d, %0d] and BIST_END sets in (%0d, %0d]", undone, done,
+             unflagged, flagged);
+    if (running >= done || undone >= ended)
+      fail("BIST_BUSY and BIST_STATUS.DONE disagree on the end of the run");
+    if (flagged < undone + 2 || unflagged > done)
+      fail("BIST_END does not set in the cycle after DONE rises");
+
+    // enables over the set flag
+    u_ahb.idle(12);
+    set_ctrl(CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
+    u_ahb.idle(8);
+    set_ctrl(CTRL_IRQ_EN);
+    u_ahb.idle(8);
+    set_ctrl(CTRL_BIST_IRQ_EN);
+    u_ahb.idle(8);
+    reg_write(REG_STATUS, 32'h0);
+    reg_write(REG_STATUS, STATUS_CONFLICT);
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after writes of 0");
+    u_ahb.idle(8);
+    irq_write(REG_STATUS, STATUS_BIST_END);
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after the W1C");
+
+    // Starts written back to back from well before the end. They are
+    // refused while the run lasts, and the first one taken begins the next.
+    bist_start(start_edge);
+    while ($realtime < start_edge + (unflagged - 100) * clk_period)
+      @(posedge hclk);
+    irq_expect = -1;
+    do begin
+      bus(REG_BIST_CTRL, 1'b1, 32'h1, result);
+      start_seen[offset_of(start_edge, result.address_time)] = result.resp == RESP_OKAY;
+    end while (result.resp != RESP_OKAY && result.done_time < start_edge + 3200 * clk_period);
+    if (result.resp != RESP_OKAY)
+      fail("BIST_CTRL still refused 3,200 cycles after the start");
+    regs.bist_ended();
+    expect_irq(int'(regs.irq()));
+    run_edge = result.address_time;
+    run_count++;
+    sb.table_zero();
+
+    // one start per run from there, halving the gap
+    forever begin
+      bracket(start_seen, 1, refused, taken);
+      if (taken - refused < 2)
+        break;
+      probe_start((refused + taken) / 2);
+    end
+    $display("  write offsets: start refused at %0d, taken at %0d", refused, taken);
+
+    // Write 1 to BIST_END one cycle after the end, one before, and in the
+    // cycle of the end, which must leave it set
+    probe_clear(taken + 1, taken);
+    probe_clear(taken - 1, taken);
+    probe_clear(taken, taken);
+    $display("  %0d BIST runs after the first", run_count);
+
+    // Both sources. Lookups in rows 0 to 3 are lost to conflicts, and all
+    // miss, since the BIST left every word zero.
+    write_schedule(random_schedule(rows_up_to(3), 1'b1));
+    set_ctrl(CTRL_RUN);
+    send_stream(12, 1'b1, 1'b0, 0);
+    reg_read(REG_CONFLICT_COUNT, data);
+    if (data == 0)
+      fail("no lookup lost under rows 0 to 3");
+    regs.lookup_lost();
+    set_ctrl(32'h0);
+    wait_idle();
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS with both flags");
+    set_ctrl(CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
+    u_ahb.idle(8);
+    set_ctrl(CTRL_BIST_IRQ_EN);
+    u_ahb.idle(8);
+    set_ctrl(CTRL_IRQ_EN);
+    u_ahb.idle(8);
+    set_ctrl(CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
+    irq_write(REG_STATUS, STATUS_CONFLICT);
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after clearing CONFLICT");
+    u_ahb.idle(8);
+
+    // conflicts again while BIST_END holds the interrupt
+    set_ctrl(CTRL_RUN | CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
+    send_stream(12, 1'b1, 1'b0, 0);
+    regs.lookup_lost();
+    set_ctrl(CTRL_IRQ_EN | CTRL_BIST_IRQ_EN);
+    wait_idle();
+    irq_write(REG_STATUS, STATUS_BIST_END);
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after clearing BIST_END");
+    u_ahb.idle(8);
+    irq_write(REG_STATUS, STATUS_CONFLICT);
+    reg_check(REG_STATUS, regs.status(1'b1, 1'b0), 32'hFFFF_FFFF, "STATUS after clearing both");
+    set_ctrl(32'h0);
+  endtask
+
   // ==========================================================================
   //  Sequence
   // ==========================================================================
@@ -2180,6 +2529,7 @@ module mau_cluster_tb;
       "registers":    test_registers();
       "bist":         test_bist();
       "scan":         test_scan();
+      "bist_irq":     test_bist_irq();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
