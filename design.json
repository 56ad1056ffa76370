{
  "top": "fretsaw_trm",
  "files": [
    "rtl/population_count.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_noreset.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_bridge.sv",
    "rtl/reset_stop.sv",
    "rtl/clear_copy.sv",
    "rtl/occ.sv",
    "rtl/async_fifo.sv",
    "rtl/coarse_counter.sv",
    "rtl/hit_encoder.sv",
    "rtl/bank_stage.sv",
    "rtl/suffix_xor_step.sv",
    "rtl/trigger_queue.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/ring_buffer.sv",
    "rtl/match_bank.sv",
    "rtl/match_control.sv",
    "rtl/derandomizer.sv",
    "rtl/formatter.sv",
    "rtl/settings_port.sv",
    "rtl/ahb_regs.sv",
    "rtl/fretsaw_trm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hit",
      "period_ns": 6.2375,
      "target_ns": 6.2375
    },
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_hit_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fretsaw_trm_tb",
    "files": [
      "tb/fretsaw_trm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=orbit",
      "+test=stall",
      "+test=overflow",
      "+test=settings",
      "+test=reset_sweep",
      "+test=reset_lengths +seed=1",
      "+test=reset_lengths +seed=2",
      "+test=hit_reset +seed=1",
      "+test=flood",
      "+test=core_stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fretsaw_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fretsaw_trm/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_trigger",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
