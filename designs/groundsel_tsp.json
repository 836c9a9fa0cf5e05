{
  "top": "groundsel_tsp",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/ring_node.sv",
    "rtl/quadrant_input.sv",
    "rtl/pedestal_bank.sv",
    "rtl/matched_filter.sv",
    "rtl/pulse_finder.sv",
    "rtl/crossing_divider.sv",
    "rtl/hit_output.sv",
    "rtl/quadrant_regs.sv",
    "rtl/tsp_quadrant.sv",
    "rtl/bunch_counter.sv",
    "rtl/hit_receiver.sv",
    "rtl/hit_merge.sv",
    "rtl/coef_sram.sv",
    "rtl/coef_store.sv",
    "rtl/walk_correction.sv",
    "rtl/slot_table.sv",
    "rtl/cluster_builder.sv",
    "rtl/event_sram.sv",
    "rtl/crc16.sv",
    "rtl/frame_builder.sv",
    "rtl/top_regs.sv",
    "rtl/groundsel_tsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "groundsel_tsp_tb",
    "files": [
      "views/link_serializer_pkg.sv",
      "tb/models/sram_model_pkg.sv",
      "tb/tsp_bench_pkg.sv",
      "tb/groundsel_tsp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=slot_return_sparse,slot_return_full,slot_return_backlog",
      "+test=basic",
      "+test=clusters",
      "+test=overflow",
      "+test=core_reset +then=record_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=slots",
      "+test=config",
      "+test=link",
      "+test=close_edge +then=close_delay,close_edge_floor,close_delay_range"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/groundsel_model.py",
  "macros": [
    "tsp_quadrant",
    "link_serializer",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/groundsel_tsp/settings.tcl",
    "sdc": [
      "constraints/groundsel_tsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
