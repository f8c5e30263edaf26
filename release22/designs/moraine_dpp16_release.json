{
  "top": "moraine_dpp16",
  "files": [
    "build/dpp16_eco/source/rtl/sram_512x64.sv",
    "build/dpp16_eco/source/rtl/sram_512x16_2p.sv",
    "build/dpp16_eco/source/rtl/memory_bist.sv",
    "build/dpp16_eco/source/rtl/channel_front_end.sv",
    "build/dpp16_eco/source/rtl/baseline_restorer.sv",
    "build/dpp16_eco/source/rtl/pulse_inspector.sv",
    "build/dpp16_eco/source/rtl/trace_buffer.sv",
    "build/dpp16_eco/source/rtl/time_interpolator.sv",
    "build/dpp16_eco/source/rtl/decimator.sv",
    "build/dpp16_eco/source/rtl/history_buffer.sv",
    "build/dpp16_eco/source/rtl/energy_filter.sv",
    "build/dpp16_eco/source/rtl/event_builder.sv",
    "build/dpp16_eco/source/rtl/partition_registers.sv",
    "build/dpp16_eco/source/rtl/dpp16_partition.sv",
    "build/dpp16_eco/source/rtl/bit_synchronizer.sv",
    "build/dpp16_eco/source/rtl/reset_bypass.sv",
    "build/dpp16_eco/source/rtl/reset_synchronizer.sv",
    "build/dpp16_eco/source/rtl/adc_capture.sv",
    "build/dpp16_eco/source/rtl/time_base.sv",
    "build/dpp16_eco/source/rtl/event_merge.sv",
    "build/dpp16_eco/source/rtl/event_fifo.sv",
    "build/dpp16_eco/source/rtl/stream_output.sv",
    "build/dpp16_eco/source/rtl/axil_slave.sv",
    "build/dpp16_eco/source/rtl/register_file.sv",
    "build/dpp16_eco/source/rtl/jtag_tap.sv",
    "build/dpp16_eco/source/rtl/test_control.sv",
    "build/dpp16_eco/source/rtl/moraine_dpp16.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.6923,
      "target_ns": 7.6923
    },
    {
      "port": "axil_clk",
      "period_ns": 15.3846,
      "target_ns": 15.3846
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moraine_dpp16_tb",
    "files": [
      "build/release22/source/tb/jtag_driver.sv",
      "build/release22/source/tb/moraine_dpp16_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release22/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_sweep",
      "+test=bist",
      "+test=restart",
      "+test=fast",
      "+test=decimation",
      "+test=registers",
      "+test=counters",
      "+test=tail_train",
      "+test=time_load"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/release22/source/model/moraine_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "dpp16_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/moraine_dpp/func.sdc"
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
