{
  "top": "batik_pifo",
  "files": [
    "rtl/pifo_pkg.sv",
    "rtl/batik_pifo.sv",
    "rtl/pifo_arbiter.sv",
    "rtl/pifo_clock_gate.sv",
    "rtl/pifo_core_access.sv",
    "rtl/pifo_dequeue_port.sv",
    "rtl/pifo_enqueue_port.sv",
    "rtl/pifo_flow_table.sv",
    "rtl/pifo_leaf_stage.sv",
    "rtl/pifo_level_stage.sv",
    "rtl/pifo_multiplier.sv",
    "rtl/pifo_node_sort.sv",
    "rtl/pifo_node_work.sv",
    "rtl/pifo_rank_unit.sv",
    "rtl/pifo_refill_select.sv",
    "rtl/pifo_regs.sv",
    "rtl/pifo_reset_sync.sv",
    "rtl/pifo_root_stage.sv",
    "rtl/pifo_sram.sv",
    "rtl/pifo_sync.sv",
    "rtl/pifo_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "batik_pifo_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/cells/ICGx5_ASAP7_75t_R.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/batik_pifo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=fill_drain",
      "+test=rank_window",
      "+test=stale_tag",
      "+test=interleave",
      "+test=weight_race",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pifo_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
