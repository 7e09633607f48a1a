{
  "top": "dbr",
  "files": [
    "build/eco/src/rtl/dbr_clock_gate.v",
    "build/eco/src/rtl/dbr_sync.v",
    "build/eco/src/rtl/dbr_reset_sync.v",
    "build/eco/src/rtl/dbr_sram.v",
    "build/eco/src/rtl/dbr_bank.v",
    "build/eco/src/rtl/dbr_lane_in.v",
    "build/eco/src/rtl/dbr_window.v",
    "build/eco/src/rtl/dbr_poly.v",
    "build/eco/src/rtl/dbr_farrow.v",
    "build/eco/src/rtl/dbr_sine_rom.v",
    "build/eco/src/rtl/dbr_rotator.v",
    "build/eco/src/rtl/dbr_weight.v",
    "build/eco/src/rtl/dbr_lane.v",
    "build/eco/src/rtl/dbr_combiner.v",
    "build/eco/src/rtl/dbr_timebase.v",
    "build/eco/src/rtl/dbr_cfg_port.v",
    "build/eco/src/rtl/dbr_regs.v",
    "build/eco/src/rtl/dbr_bist.v",
    "build/eco/src/rtl/dbr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbr_tb",
    "files": [
      "build/eco/src/tb/dbr_tb.v"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=stow",
      "+test=swaps",
      "+test=delay",
      "+test=resets",
      "+test=phase",
      "+test=bounds",
      "+test=bist",
      "+test=random",
      "+test=saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/dbr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_output",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
