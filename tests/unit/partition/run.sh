#!/bin/sh
# Builds and runs the partition smoke test in build/partition (or $1).
set -e
cd "$(dirname "$0")/../../.."
out=${1:-build/partition}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module partition_tb -Mdir "$out/obj" \
  tests/unit/partition/partition_tb.sv \
  rtl/dpp_partition.sv rtl/channel_front_end.sv rtl/baseline_restorer.sv rtl/pulse_inspector.sv \
  rtl/trace_buffer.sv rtl/time_interpolator.sv rtl/event_builder.sv rtl/partition_registers.sv \
  rtl/decimator.sv rtl/history_buffer.sv rtl/energy_filter.sv \
  rtl/memory_bist.sv rtl/sram_512x64.sv rtl/sram_512x16_2p.sv \
  "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$models/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/build.log" 2>&1
"$out/obj/Vpartition_tb" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
