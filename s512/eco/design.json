{
  "top": "frer",
  "files": [
    "build/s512_eco/src/rtl/frer_pkg.sv",
    "build/s512_eco/src/rtl/sram_2p_256x32.sv",
    "build/s512_eco/src/rtl/sram_1p_256x64.sv",
    "build/s512_eco/src/rtl/sram_1p_512x64.sv",
    "build/s512_eco/src/rtl/clock_gate.sv",
    "build/s512_eco/src/rtl/sync_bit.sv",
    "build/s512_eco/src/rtl/reset_sync.sv",
    "build/s512_eco/src/rtl/rx_front.sv",
    "build/s512_eco/src/rtl/kbuf_reader.sv",
    "build/s512_eco/src/rtl/key_fetch.sv",
    "build/s512_eco/src/rtl/ident.sv",
    "build/s512_eco/src/rtl/rmw_engine.sv",
    "build/s512_eco/src/rtl/timeout_sweep.sv",
    "build/s512_eco/src/rtl/dsc_queue.sv",
    "build/s512_eco/src/rtl/cfg_unit.sv",
    "build/s512_eco/src/rtl/frer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "rx_clk0",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rx_clk1",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rx_clk2",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rx_clk3",
      "period_ns": 7.999,
      "target_ns": 7.999
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frer_tb",
    "files": [
      "build/s512_eco/src/model/frer_model_pkg.sv",
      "build/s512_eco/src/tb/frer_stim_pkg.sv",
      "tests/frame/frame_engine.sv",
      "build/s512_eco/src/tb/frer_scoreboard.sv",
      "build/s512_eco/src/tb/frer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=full",
      "+test=headers",
      "+test=recovery",
      "+test=config",
      "+test=collision",
      "+test=overlap",
      "+test=install_stop",
      "+test=early_stop",
      "+test=early_restart",
      "+test=early_clocks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/s512_eco/src/model/frer_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/count_crossing.sdc"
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
