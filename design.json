{
  "top": "darlingtonia",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/adc_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/front_end.sv",
    "rtl/bin_mapper.sv",
    "rtl/bank_steering.sv",
    "rtl/sram_bank.sv",
    "rtl/bank_update.sv",
    "rtl/readout_mux.sv",
    "rtl/ln_table.sv",
    "rtl/dead_time_corrector.sv",
    "rtl/reciprocal.sv",
    "rtl/readout_serializer.sv",
    "rtl/spi_slave.sv",
    "rtl/register_file.sv",
    "rtl/sequencer.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_controller.sv",
    "rtl/test_control.sv",
    "rtl/hist_core.sv",
    "rtl/darlingtonia.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "darlingtonia_tb",
    "files": [
      "tb/darlingtonia_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=bins",
      "+test=replay +verilator+rand+reset+1",
      "+test=resets",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=large",
      "+test=test_access"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/histogram.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/darlingtonia.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
