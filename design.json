{
  "top": "openbill_icd",
  "files": [
    "rtl/icd_code_pkg.sv",
    "rtl/icd_pkg.sv",
    "rtl/icd_decoder_pkg.sv",
    "rtl/icd_clock_gate.sv",
    "rtl/icd_reset_sync.sv",
    "rtl/icd_rf_32x46.sv",
    "rtl/icd_rf_64x64.sv",
    "rtl/icd_rf_128x64.sv",
    "rtl/icd_sram_256x32.sv",
    "rtl/icd_detector.sv",
    "rtl/icd_arrival.sv",
    "rtl/icd_tx_capture.sv",
    "rtl/icd_app_file.sv",
    "rtl/icd_forward_rotator.sv",
    "rtl/icd_reverse_rotator.sv",
    "rtl/icd_decoder_lane.sv",
    "rtl/icd_check_node.sv",
    "rtl/icd_decoder_store.sv",
    "rtl/icd_layer_scheduler.sv",
    "rtl/icd_syndrome.sv",
    "rtl/icd_decoder.sv",
    "rtl/icd_mapper.sv",
    "rtl/icd_booth_recoder.sv",
    "rtl/icd_canceller_tap.sv",
    "rtl/icd_canceller_echo.sv",
    "rtl/icd_compressor.sv",
    "rtl/icd_canceller.sv",
    "rtl/icd_redetect.sv",
    "rtl/icd_output.sv",
    "rtl/icd_axi_regs.sv",
    "rtl/icd_control.sv",
    "rtl/openbill_icd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "axi_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "openbill_icd_tb",
    "files": [
      "build/bench/tb/macros/fakeram7_256x32.sv",
      "build/bench/tb/macros/fakeregfile_128x64.sv",
      "build/bench/tb/macros/fakeregfile_32x46.sv",
      "build/bench/tb/macros/fakeregfile_64x64.sv",
      "build/bench/tb/cells/ICGx2_ASAP7_75t_R.sv",
      "build/bench/tb/icd_model_pkg.sv",
      "build/bench/tb/openbill_icd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=partial +seed=3",
      "+test=idle +seed=4",
      "+test=pattern +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi +seed=8",
      "+test=framing +seed=9",
      "+test=first +seed=10",
      "+test=saturation +seed=12",
      "+test=spacing +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/bench/tb/icd_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/openbill_icd_func.sdc",
      "flow/constraints/openbill_icd_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Killpack, Mercer and Myers, Standard-Cell Self-Timed Multiplier"
    ]
  }
}
