{
  "top": "jet_finder",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/table_ram.sv",
    "rtl/bx_timer.sv",
    "rtl/split_unit.sv",
    "rtl/share_queue.sv",
    "rtl/share_xbar.sv",
    "rtl/accum_bank.sv",
    "rtl/box_sum.sv",
    "rtl/local_max.sv",
    "rtl/jet_select.sv",
    "rtl/regs_fabric.sv",
    "rtl/regs_core.sv",
    "rtl/ahb_regs.sv",
    "rtl/jet_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.998,
      "target_ns": 0.998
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jet_finder_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/INVx1_ASAP7_75t_R.v",
      "tb/models/AOI22x1_ASAP7_75t_R.v",
      "tb/jet_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=balanced",
      "+test=random_order",
      "+test=overflow",
      "+test=queues",
      "+test=jets",
      "+test=ahb",
      "+test=readback",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=within_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jet_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jet_finder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
