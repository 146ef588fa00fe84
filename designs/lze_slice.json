{
  "top": "lze_slice",
  "files": [
    "rtl/lze_slice.v",
    "rtl/lze_slice_port.v",
    "rtl/lze_compress.v",
    "rtl/lze_hash_search.v",
    "rtl/lze_match_select.v",
    "rtl/lze_match_extend.v",
    "rtl/lze_token_pack.v",
    "rtl/lze_decompress.v",
    "rtl/lze_dec_input.v",
    "rtl/lze_decoder.v",
    "rtl/lze_copy_unit.v",
    "rtl/lze_ram_128x64.v",
    "rtl/lze_ram_64x64.v",
    "rtl/lze_clock_gate.v",
    "rtl/lze_sync.v",
    "rtl/lze_reset_sync.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "eng_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "eng_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lze_slice_tb",
    "files": [
      "tb/lze_bench_pkg.sv",
      "tb/lze_slice_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=lengths",
      "+test=offsets",
      "+test=errors",
      "+test=stalls",
      "+test=drawn",
      "+test=backpressure",
      "+test=resets",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lze_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lze_slice/setup.tcl",
    "sdc": [
      "constraints/lze_slice_func.sdc"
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
  }
}
