{
  "top": "cps_top",
  "files": [
    "rtl/cps_secded_enc.sv",
    "rtl/cps_secded_dec.sv",
    "rtl/cps_decoder.sv",
    "rtl/cps_first_one.sv",
    "rtl/cps_round_robin.sv",
    "rtl/cps_count_ones.sv",
    "rtl/cps_clock_gate.sv",
    "rtl/cps_sram_64x256.sv",
    "rtl/cps_sram_128x64.sv",
    "rtl/cps_sram_256x64.sv",
    "rtl/cps_rf_credit.sv",
    "rtl/cps_reset.sv",
    "rtl/cps_ingress.sv",
    "rtl/cps_staging.sv",
    "rtl/cps_context.sv",
    "rtl/cps_crossbar.sv",
    "rtl/cps_push.sv",
    "rtl/cps_config.sv",
    "rtl/cps_credit_accumulator.sv",
    "rtl/cps_credit_bank.sv",
    "rtl/cps_credit_port.sv",
    "rtl/cps_credit_engine.sv",
    "rtl/cps_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb",
    "files": [
      "tb/cps_pins.sv",
      "tb/cps_ref_pkg.sv",
      "tb/cps_bench_pkg.sv",
      "tb/cps_runs_pkg.sv",
      "tb/cps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shared",
      "+test=credits",
      "+test=config",
      "+test=framing",
      "+test=ecc",
      "+test=blocked",
      "+test=reset",
      "+test=windows",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=line_wait,full_break,config_break,park_late,slot_wrap,kept_read,park_queued"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cps_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cps_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
