{
  "top": "chest",
  "files": [
    "rtl/chest_cancel.v",
    "rtl/chest_capture.v",
    "rtl/chest_carry_save.v",
    "rtl/chest_clock_gate.v",
    "rtl/chest_fft.v",
    "rtl/chest_fft_delay.v",
    "rtl/chest_fft_limit.v",
    "rtl/chest_fft_memory_port.v",
    "rtl/chest_fft_stage.v",
    "rtl/chest_fft_twiddle.v",
    "rtl/chest_fft_twiddle_rom.v",
    "rtl/chest_readout.v",
    "rtl/chest_regs.v",
    "rtl/chest_reset_sync.v",
    "rtl/chest_revision.v",
    "rtl/chest_rf_128x64.v",
    "rtl/chest_rf_64x64.v",
    "rtl/chest_sequencer.v",
    "rtl/chest_sram_256x128.v",
    "rtl/chest_sram_256x64.v",
    "rtl/chest_taps.v",
    "rtl/chest.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=users_one",
      "+test=users_two",
      "+test=window_wrap",
      "+test=back_to_back",
      "+test=full_scale",
      "+test=backpressure +seed=7",
      "+test=reset_core +case=config_change",
      "+test=reset_axi +case=users_one",
      "+test=errors",
      "+test=config_change",
      "+test=registers +case=users_one"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chest_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/chest_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_ready_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
