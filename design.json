{
  "top": "mau_cluster",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_match.sv",
    "rtl/sram_action.sv",
    "rtl/sram_instr.sv",
    "rtl/clock_reset.sv",
    "rtl/distributor.sv",
    "rtl/key_crossbar.sv",
    "rtl/lookup_hash.sv",
    "rtl/instruction_decoder.sv",
    "rtl/operand_crossbar.sv",
    "rtl/alu.sv",
    "rtl/writeback_crossbar.sv",
    "rtl/processor.sv",
    "rtl/schedule_table.sv",
    "rtl/match_crossbar.sv",
    "rtl/bank_pair.sv",
    "rtl/mbist_compare.sv",
    "rtl/mbist.sv",
    "rtl/table_engine.sv",
    "rtl/collector.sv",
    "rtl/register_block.sv",
    "rtl/ahb_slave.sv",
    "rtl/mau_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mau_cluster_tb",
    "files": [
      "model/mau_model_pkg.sv",
      "tb/mau_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/mau_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tables",
      "+test=conflict +hclk_ns=3.96",
      "+test=pipeline",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=bist",
      "+test=scan",
      "+test=bist_irq +hclk_ns=4.04"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mau_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
