{
  "top": "pteropod_fes",
  "files": [
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/pad_supply_vdd.sv",
    "rtl/pad_supply_vss.sv",
    "rtl/pad_supply_iovdd.sv",
    "rtl/pad_supply_iovss.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/scan_output_mux.sv",
    "rtl/clock_control.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/adc_capture.sv",
    "rtl/sequencer.sv",
    "rtl/correction_lane.sv",
    "rtl/calibration.sv",
    "rtl/aperture_memory.sv",
    "rtl/output_formatter.sv",
    "rtl/spi_slave.sv",
    "rtl/spi_regs.sv",
    "rtl/mbist_controller.sv",
    "rtl/pteropod_fes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pteropod_fes_tb",
    "files": [
      "tb/pteropod_fes_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drops",
      "+test=run_stop",
      "+test=phase",
      "+test=spi_reset +then=reset_in_write",
      "+test=bist +then=run_in_bist",
      "+test=table_race",
      "+test=overrun",
      "+test=reset_rst_n",
      "+test=reset_soft",
      "+test=reset_clocks +then=firing_gap",
      "+test=command_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pteropod_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
