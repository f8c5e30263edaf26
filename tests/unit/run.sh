#!/bin/sh
# Builds and runs the unit testbenches in build/unit (or $1).
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/unit}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module memory_bist_tb -Mdir "$out/memory_bist" \
  tests/unit/memory_bist_tb.sv tests/unit/memory_bist_harness.sv \
  rtl/memory_bist.sv rtl/sram_512x64.sv rtl/sram_512x16_2p.sv \
  "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$models/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/memory_bist.build.log" 2>&1
"$out/memory_bist/Vmemory_bist_tb" | tee "$out/memory_bist.log"
grep -q "^PASS" "$out/memory_bist.log"

verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module jtag_tap_tb -Mdir "$out/jtag_tap" tests/unit/jtag_tap_tb.sv rtl/jtag_tap.sv \
  > "$out/jtag_tap.build.log" 2>&1
"$out/jtag_tap/Vjtag_tap_tb" | tee "$out/jtag_tap.log"
grep -q "^PASS" "$out/jtag_tap.log"

verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module test_control_tb -Mdir "$out/test_control" tests/unit/test_control_tb.sv \
  rtl/test_control.sv rtl/bit_synchronizer.sv > "$out/test_control.build.log" 2>&1
"$out/test_control/Vtest_control_tb" | tee "$out/test_control.log"
grep -q "^PASS" "$out/test_control.log"
