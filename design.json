{
  "top": "dmap_top",
  "files": [
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_metric.sv",
    "rtl/dmap_search.sv",
    "rtl/dmap_llr_tree.sv",
    "rtl/dmap_llr_scale.sv",
    "rtl/dmap_lane.sv",
    "rtl/dmap_tile.sv",
    "rtl/dmap_sync.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_sram_128x64.sv",
    "rtl/dmap_gearbox.sv",
    "rtl/dmap_packer.sv",
    "rtl/dmap_feeder.sv",
    "rtl/dmap_label_port.sv",
    "rtl/dmap_ring_commit.sv",
    "rtl/dmap_ring_scale_node.sv",
    "rtl/dmap_ring_slot_node.sv",
    "rtl/dmap_ring.sv",
    "rtl/dmap_commit_core.sv",
    "rtl/dmap_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "tb/dmap_ref_pkg.sv",
      "tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=slots",
      "+test=gaps",
      "+test=overflow",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=power_up",
      "+test=scales",
      "+test=commits",
      "+test=reset_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dmap_model.py",
  "macros": [
    "fakeram7_128x64",
    "dmap_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmap_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
