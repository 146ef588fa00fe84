{
  "top": "lze_top",
  "files": [
    "build/eco1/tree/rtl/lze_top.v",
    "build/eco1/tree/rtl/lze_desc_dispatch.v",
    "build/eco1/tree/rtl/lze_data_dist.v",
    "build/eco1/tree/rtl/lze_data_collect.v",
    "build/eco1/tree/rtl/lze_top_assembler.v",
    "build/eco1/tree/rtl/lze_top_channel.v",
    "build/eco1/tree/rtl/lze_top_pipe.v",
    "build/eco1/tree/rtl/lze_cmpl_queue.v",
    "build/eco1/tree/rtl/lze_csr.v",
    "build/eco1/tree/rtl/lze_csr_cdc.v",
    "build/eco1/tree/rtl/lze_slice.v",
    "build/eco1/tree/rtl/lze_slice_port.v",
    "build/eco1/tree/rtl/lze_compress.v",
    "build/eco1/tree/rtl/lze_hash_search.v",
    "build/eco1/tree/rtl/lze_match_select.v",
    "build/eco1/tree/rtl/lze_match_extend.v",
    "build/eco1/tree/rtl/lze_token_pack.v",
    "build/eco1/tree/rtl/lze_decompress.v",
    "build/eco1/tree/rtl/lze_dec_input.v",
    "build/eco1/tree/rtl/lze_decoder.v",
    "build/eco1/tree/rtl/lze_copy_unit.v",
    "build/eco1/tree/rtl/lze_ram_128x64.v",
    "build/eco1/tree/rtl/lze_ram_64x64.v",
    "build/eco1/tree/rtl/lze_clock_gate.v",
    "build/eco1/tree/rtl/lze_sync.v",
    "build/eco1/tree/rtl/lze_reset_sync.v"
  ],
  "inc": [
    "build/eco1/tree/rtl"
  ],
  "clocks": [
    {
      "port": "eng_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "eng_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lze_top_tb",
    "files": [
      "build/eco1/tree/tb/lze_bench_pkg.sv",
      "build/eco1/tree/tb/lze_top_tb.sv"
    ],
    "inc": [
      "build/eco1/tree/rtl",
      "build/eco1/tree/tb"
    ],
    "data": [
      "tests/cases/lanes4",
      "tests/cases/eco1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic +cases=tests/cases/lanes4",
      "+test=lengths +cases=tests/cases/lanes4",
      "+test=errors +cases=tests/cases/lanes4",
      "+test=stalls +cases=tests/cases/lanes4",
      "+test=registers +cases=tests/cases/lanes4",
      "+test=resets +cases=tests/cases/lanes4",
      "+test=csr_resets +cases=tests/cases/lanes4",
      "+test=fair +cases=tests/cases/lanes4",
      "+test=mixed +seed=2 +cases=tests/cases/lanes4",
      "+test=workload +cases=tests/cases/lanes4",
      "+test=limit +cases=tests/cases/lanes4",
      "+test=limit_workload +cases=tests/cases/lanes4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lze_model.py",
  "macros": [
    "lze_slice",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco1/eco.tcl",
    "sdc": [
      "build/eco1/tree/constraints/lze_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "compress_bytes_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "[MS-XCA] Xpress Compression Algorithm, sections 2.3 and 2.4"
    ]
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
