#!/bin/sh
# Builds and runs the top-level smoke test in build/unit_top (or $1).
set -e
cd "$(dirname "$0")/../../.."
out=${1:-build/unit_top}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  +define+FUNCTIONAL --top-module top_smoke_tb -Mdir "$out/obj" \
  tests/unit/top/top_smoke_pkg.sv tests/unit/top/dpp_partition.sv tests/unit/top/top_smoke_tb.sv \
  rtl/moraine_dpp.sv rtl/adc_capture.sv rtl/time_base.sv rtl/event_merge.sv rtl/event_fifo.sv \
  rtl/stream_output.sv rtl/axil_slave.sv rtl/register_file.sv rtl/memory_bist.sv rtl/jtag_tap.sv \
  rtl/test_control.sv rtl/bit_synchronizer.sv rtl/reset_synchronizer.sv rtl/reset_bypass.sv rtl/sram_512x64.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/Vtop_smoke_tb" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
