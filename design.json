{
  "top": "pearlite",
  "files": [
    "rtl/pearl_pkg.sv",
    "rtl/pearl_clock_gate.sv",
    "rtl/pearl_sram_256x128.sv",
    "rtl/pearl_sram_256x64.sv",
    "rtl/pearl_ring_rx.sv",
    "rtl/pearl_parser.sv",
    "rtl/pearl_decompress.sv",
    "rtl/pearl_rule_matcher.sv",
    "rtl/pearl_drop_fifo.sv",
    "rtl/pearl_section_filter.sv",
    "rtl/pearl_insert_port.sv",
    "rtl/pearl_merge_buffer.sv",
    "rtl/pearl_merge.sv",
    "rtl/pearl_recompress.sv",
    "rtl/pearl_packer.sv",
    "rtl/pearl_direction.sv",
    "rtl/pearl_wrap_stage.sv",
    "rtl/pearl_egress.sv",
    "rtl/pearl_axil_slave.sv",
    "rtl/pearl_regs.sv",
    "rtl/pearl_counters.sv",
    "rtl/pearlite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.482,
      "target_ns": 1.482
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pearlite_tb",
    "files": [
      "tb/pearlite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=widths",
      "+test=rules",
      "+test=buffer",
      "+test=drop_ready",
      "+test=links",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=registers",
      "+test=inserts",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pearl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pearlite_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ring_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}