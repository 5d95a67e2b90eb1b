{
  "top": "esf",
  "files": [
    "rtl/esf.v",
    "rtl/esf_aes_if.v",
    "rtl/esf_apb_bridge.v",
    "rtl/esf_axi.v",
    "rtl/esf_ctr_arb.v",
    "rtl/esf_ctr_mshr.v",
    "rtl/esf_ctrcache.v",
    "rtl/esf_fifo.v",
    "rtl/esf_gfmul.v",
    "rtl/esf_icg.v",
    "rtl/esf_iv_block.v",
    "rtl/esf_keystream.v",
    "rtl/esf_mac.v",
    "rtl/esf_order.v",
    "rtl/esf_refill.v",
    "rtl/esf_regs.v",
    "rtl/esf_seg_addr.v",
    "rtl/esf_slice.v",
    "rtl/esf_spill.v",
    "rtl/esf_sram_128x64.v",
    "rtl/esf_sram_256x128.v",
    "rtl/esf_sram_256x34.v",
    "rtl/esf_sync.v",
    "rtl/models/fakeram7_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esf_tb",
    "files": [
      "tb/esf_tb_pkg.sv",
      "tb/esf_tb_aes_engine.sv",
      "tb/esf_tb_axi_memory.sv",
      "tb/esf_tb_compute.sv",
      "tb/esf_tb_apb_master.sv",
      "tb/esf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=replay",
      "+test=axi_errors",
      "+test=wrap_frame",
      "+test=key_change",
      "+test=core_reset",
      "+test=apb_reset +verilator+rand+reset+2",
      "+test=ordering",
      "+test=backpressure",
      "+test=channel",
      "+test=lru"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/esf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/esf.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
