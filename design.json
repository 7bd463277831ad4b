{
  "top": "tfe",
  "files": [
    "rtl/tfe_sram_256x128.sv",
    "rtl/tfe_sram_64x256.sv",
    "rtl/tfe_clock_gate.sv",
    "rtl/tfe_adder.sv",
    "rtl/tfe_accumulate.sv",
    "rtl/tfe_ingress.sv",
    "rtl/tfe_capture.sv",
    "rtl/tfe_scheduler.sv",
    "rtl/tfe_sample_reader.sv",
    "rtl/tfe_derotator.sv",
    "rtl/tfe_interpolator.sv",
    "rtl/tfe_replica.sv",
    "rtl/tfe_lane.sv",
    "rtl/tfe_discriminator.sv",
    "rtl/tfe_loop_filter.sv",
    "rtl/tfe_metal_revision.sv",
    "rtl/tfe_state.sv",
    "rtl/tfe_egress.sv",
    "rtl/tfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tfe_tb",
    "files": [
      "tb/tfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config_traffic",
      "+test=prach_between",
      "+test=egress +ready=random +seed=3",
      "+test=egress +ready=single +seed=5",
      "+test=window",
      "+test=inflight",
      "+test=reset_traffic +ready=reset +verilator+rand+reset+2",
      "+test=doppler",
      "+test=grid",
      "+test=overrun",
      "+test=long_run +ready=hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tfe_model.c",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
