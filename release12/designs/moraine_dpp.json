{
  "top": "moraine_dpp",
  "files": [
    "build/release12/source/rtl/sram_512x64.sv",
    "build/release12/source/rtl/sram_512x16_2p.sv",
    "build/release12/source/rtl/memory_bist.sv",
    "build/release12/source/rtl/channel_front_end.sv",
    "build/release12/source/rtl/baseline_restorer.sv",
    "build/release12/source/rtl/pulse_inspector.sv",
    "build/release12/source/rtl/trace_buffer.sv",
    "build/release12/source/rtl/time_interpolator.sv",
    "build/release12/source/rtl/decimator.sv",
    "build/release12/source/rtl/history_buffer.sv",
    "build/release12/source/rtl/energy_filter.sv",
    "build/release12/source/rtl/event_builder.sv",
    "build/release12/source/rtl/partition_registers.sv",
    "build/release12/source/rtl/dpp_partition.sv",
    "build/release12/source/rtl/bit_synchronizer.sv",
    "build/release12/source/rtl/reset_bypass.sv",
    "build/release12/source/rtl/reset_synchronizer.sv",
    "build/release12/source/rtl/adc_capture.sv",
    "build/release12/source/rtl/time_base.sv",
    "build/release12/source/rtl/event_merge.sv",
    "build/release12/source/rtl/event_fifo.sv",
    "build/release12/source/rtl/stream_output.sv",
    "build/release12/source/rtl/axil_slave.sv",
    "build/release12/source/rtl/register_file.sv",
    "build/release12/source/rtl/jtag_tap.sv",
    "build/release12/source/rtl/test_control.sv",
    "build/release12/source/rtl/moraine_dpp.sv"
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
    "top": "moraine_dpp_tb",
    "files": [
      "build/release12/source/tb/jtag_driver.sv",
      "build/release12/source/tb/moraine_dpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release12/source/tests/cases"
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
  "model": "build/release12/source/model/moraine_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "dpp_partition"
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
