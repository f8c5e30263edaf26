{
  "top": "dpp_partition",
  "files": [
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16_2p.sv",
    "rtl/memory_bist.sv",
    "rtl/channel_front_end.sv",
    "rtl/baseline_restorer.sv",
    "rtl/pulse_inspector.sv",
    "rtl/trace_buffer.sv",
    "rtl/time_interpolator.sv",
    "rtl/decimator.sv",
    "rtl/history_buffer.sv",
    "rtl/energy_filter.sv",
    "rtl/event_builder.sv",
    "rtl/partition_registers.sv",
    "rtl/dpp_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.6923,
      "target_ns": 7.6923
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "moraine_dpp_tb",
    "files": [
      "rtl/bit_synchronizer.sv",
      "rtl/reset_bypass.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/adc_capture.sv",
      "rtl/time_base.sv",
      "rtl/event_merge.sv",
      "rtl/event_fifo.sv",
      "rtl/stream_output.sv",
      "rtl/axil_slave.sv",
      "rtl/register_file.sv",
      "rtl/jtag_tap.sv",
      "rtl/test_control.sv",
      "rtl/moraine_dpp.sv",
      "build/eco/source/tb/jtag_driver.sv",
      "build/eco/source/tb/moraine_dpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition0",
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
  "model": "build/eco/source/model/moraine_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpp_partition/func.sdc"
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
