{
  "top": "moraine_dpp16",
  "files": [
    "build/release22/source/rtl/sram_512x64.sv",
    "build/release22/source/rtl/sram_512x16_2p.sv",
    "build/release22/source/rtl/memory_bist.sv",
    "build/release22/source/rtl/channel_front_end.sv",
    "build/release22/source/rtl/baseline_restorer.sv",
    "build/release22/source/rtl/pulse_inspector.sv",
    "build/release22/source/rtl/trace_buffer.sv",
    "build/release22/source/rtl/time_interpolator.sv",
    "build/release22/source/rtl/decimator.sv",
    "build/release22/source/rtl/history_buffer.sv",
    "build/release22/source/rtl/energy_filter.sv",
    "build/release22/source/rtl/event_builder.sv",
    "build/release22/source/rtl/partition_registers.sv",
    "build/release22/source/rtl/dpp16_partition.sv",
    "build/release22/source/rtl/bit_synchronizer.sv",
    "build/release22/source/rtl/reset_bypass.sv",
    "build/release22/source/rtl/reset_synchronizer.sv",
    "build/release22/source/rtl/adc_capture.sv",
    "build/release22/source/rtl/time_base.sv",
    "build/release22/source/rtl/event_merge.sv",
    "build/release22/source/rtl/event_fifo.sv",
    "build/release22/source/rtl/stream_output.sv",
    "build/release22/source/rtl/axil_slave.sv",
    "build/release22/source/rtl/register_file.sv",
    "build/release22/source/rtl/jtag_tap.sv",
    "build/release22/source/rtl/test_control.sv",
    "build/release22/source/rtl/moraine_dpp16.sv"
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
