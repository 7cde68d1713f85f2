{
  "top": "irc_node",
  "files": [
    "rtl/irc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/gated_register.sv",
    "rtl/event_counter.sv",
    "rtl/booth_multiplier.sv",
    "rtl/element_position.sv",
    "rtl/frame_timer.sv",
    "rtl/reset_tree.sv",
    "rtl/ring_if.sv",
    "rtl/cfg_cdc.sv",
    "rtl/bcast_unit.sv",
    "rtl/sym_ctrl.sv",
    "rtl/sample_buf.sv",
    "rtl/proj_unit.sv",
    "rtl/whiten_unit.sv",
    "rtl/contrib_fifo.sv",
    "rtl/chain_unit.sv",
    "rtl/cov_unit.sv",
    "rtl/irc_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irc_node_tb",
    "files": [
      "tb/irc_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=ring",
      "+test=apply",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=errors",
      "+test=head",
      "+test=random1",
      "+test=random2",
      "+test=stress",
      "+test=factor_overlap",
      "+test=prj_disabled_start",
      "+test=rsmark_stale",
      "+test=rs_smp_full",
      "+test=cov_pending",
      "+test=status_reset",
      "+test=command_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/irc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/irc_node_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_element",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
