{
  "top": "magpie_l2",
  "files": [
    "build/eco2/src/rtl/magpie_secded_encode.sv",
    "build/eco2/src/rtl/magpie_secded_decode.sv",
    "build/eco2/src/rtl/magpie_tag_ram.sv",
    "build/eco2/src/rtl/magpie_data_ram.sv",
    "build/eco2/src/rtl/magpie_clock_gate.sv",
    "build/eco2/src/rtl/magpie_reset_sync.sv",
    "build/eco2/src/rtl/magpie_config.sv",
    "build/eco2/src/rtl/magpie_preload.sv",
    "build/eco2/src/rtl/magpie_scrub.sv",
    "build/eco2/src/rtl/magpie_request_window.sv",
    "build/eco2/src/rtl/magpie_response_queue.sv",
    "build/eco2/src/rtl/magpie_port0_arb.sv",
    "build/eco2/src/rtl/magpie_meb.sv",
    "build/eco2/src/rtl/magpie_snoop.sv",
    "build/eco2/src/rtl/magpie_lookup.sv",
    "build/eco2/src/rtl/magpie_l2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "magpie_l2_tb",
    "files": [
      "build/eco2/src/tb/magpie_l2_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lock_preload,preload_progress",
      "+test=queue_full,preload_reset,preload_collision",
      "+test=errors,snoop_tag_poison,inject_bit63",
      "+test=snoop_race",
      "+test=partial,backpressure",
      "+test=scrub_race",
      "+test=store_snoop,set_misses,refill_order,snoop_unlock,port1_repeat",
      "+test=uncorrectable_store,poison_writeback"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/magpie_ref.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/eco2.mk",
    "sdc": [
      "constraints/magpie_l2.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
