{
  "top": "dbr",
  "files": [
    "rtl/dbr_clock_gate.v",
    "rtl/dbr_sync.v",
    "rtl/dbr_reset_sync.v",
    "rtl/dbr_sram.v",
    "rtl/dbr_bank.v",
    "rtl/dbr_lane_in.v",
    "rtl/dbr_window.v",
    "rtl/dbr_poly.v",
    "rtl/dbr_farrow.v",
    "rtl/dbr_sine_rom.v",
    "rtl/dbr_rotator.v",
    "rtl/dbr_weight.v",
    "rtl/dbr_lane.v",
    "rtl/dbr_combiner.v",
    "rtl/dbr_timebase.v",
    "rtl/dbr_cfg_port.v",
    "rtl/dbr_regs.v",
    "rtl/dbr_bist.v",
    "rtl/dbr.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "cfg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dbr_tb",
    "files": ["tb/dbr_tb.v"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases",
      "+test=half +cases=tests/cases",
      "+test=idle +cases=tests/cases",
      "+test=stow +cases=tests/cases",
      "+test=swaps +cases=tests/cases",
      "+test=delay +cases=tests/cases",
      "+test=resets +cases=tests/cases",
      "+test=phase +cases=tests/cases",
      "+test=bounds +cases=tests/cases",
      "+test=bist +cases=tests/cases",
      "+test=random +cases=tests/cases",
      "+test=saturation +cases=tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbr_model.py",
  "macros": ["RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_output", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
