// ==============================================================================
// reset_skew.sv : core reset reaching the AHB slave one edge skewed
// ==============================================================================

// Bound into mau_cluster_tb, so it runs beside the bench with no top of its
// own. Where the slave's core reset falls between clk edges, its response
// flops see it through paths of different delay: acknowledge takes the reset
// at the first edge after the fall, and response_error takes its functional
// next value there and the reset only at the edge after. A reset that falls
// at a clk edge, from a flop, reaches both in time and is left alone. The
// names exist only in the RTL, so netlists are not run with this model.
`timescale 1ns/1ps

`define SKEW_SLAVE mau_cluster_tb.dut.u_ahb_slave

module reset_skew;

  logic    reset_previous = 1'bx;
  realtime fall_time      = 0;
  bit      fall_pending   = 1'b0;
  bit      fall_skewed    = 1'b0;
  logic    skewed_value;
  logic    apply          = 1'b0;
  bit      forced         = 1'b0;
  int      skewed         = 0;
  int      at_edge        = 0;
  int      waiting        = 0;
  int      mismatches     = 0;

  // Falls from 1 outside test mode, so the power-up reset is left out. A
  // fall at an edge is one in the time step in which the clk port rose,
  // which is ahead of every flop and gated clock behind it.
  always @(`SKEW_SLAVE.rst_n) begin
    if (reset_previous === 1'b1 && `SKEW_SLAVE.rst_n === 1'b0 &&
        mau_cluster_tb.dut.test_mode === 1'b0) begin
      fall_time    = $realtime;
      fall_pending = 1'b1;
      fall_skewed  = !($sampled(mau_cluster_tb.dut.clk) === 1'b0 &&
                       mau_cluster_tb.dut.clk === 1'b1);
      if (fall_skewed)
        skewed++;
      else
        at_edge++;
    end
    reset_previous = `SKEW_SLAVE.rst_n;
  end

  // First edge at which the slave takes the reset. Values before the edge
  // give the functional branch's result, and whether the core held a
  // transfer that it had started and not yet answered. The force goes on
  // after the edge's own updates, so that a fabric flop clocked at the same
  // instant still samples the old value.
  always @(posedge `SKEW_SLAVE.clk) begin
    if (fall_pending && $realtime > fall_time) begin
      fall_pending = 1'b0;
      if ($sampled(`SKEW_SLAVE.request_sync ^ `SKEW_SLAVE.acknowledge) === 1'b1 &&
          $sampled(`SKEW_SLAVE.busy) === 1'b1 && $sampled(`SKEW_SLAVE.core_ack) === 1'b0)
        waiting++;
      if (fall_skewed) begin
        skewed_value = $sampled(`SKEW_SLAVE.core_ack) ? $sampled(`SKEW_SLAVE.core_error) :
                                                        $sampled(`SKEW_SLAVE.response_error);
        apply <= ~apply;
      end
    end
  end

  always @(apply) begin
    force `SKEW_SLAVE.response_error = skewed_value;
    forced = 1'b1;
  end

  // Released before the next edge, where the RTL's reset branch goes on from
  // the value left behind
  always @(negedge `SKEW_SLAVE.clk) begin
    if (forced) begin
      if (`SKEW_SLAVE.response_error !== skewed_value)
        mismatches++;
      release `SKEW_SLAVE.response_error;
      forced = 1'b0;
    end
  end

  final
    $display("reset-skew: %0d skewed assertions, %0d at a clk edge, %0d with a transfer waiting in the core, %0d mismatches",
             skewed, at_edge, waiting, mismatches);

endmodule

bind mau_cluster_tb reset_skew u_reset_skew ();
