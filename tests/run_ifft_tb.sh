#!/usr/bin/env bash
# Builds the ifft unit testbench with Verilator and runs each of its tests
set -euo pipefail

cd "$(dirname "$0")/.."

WORK=${WORK:-build/ifft/tb}
JOBS=${JOBS:-3}
TESTS=${TESTS:-"stream stalls backpressure reset bist"}
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$WORK"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -j "$JOBS" --Mdir "$WORK/obj" --top-module ifft_tb -o ifft_tb \
  +define+FUNCTIONAL \
  rtl/sfd_tables_pkg.sv \
  rtl/sfd_check_start.sv \
  rtl/ifft_multiplier.sv \
  rtl/ifft_product_sum.sv \
  rtl/ifft_twiddle.sv \
  rtl/ifft_butterfly.sv \
  rtl/ifft_output_buffer.sv \
  rtl/ifft_control.sv \
  rtl/ifft.sv \
  rtl/sfd_sync.sv \
  rtl/sfd_clkgate.sv \
  rtl/sfd_sram.sv \
  tb/models/sg13g2_slgcp_1.v \
  "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/unit/ifft_tb.sv \
  > "$WORK/build.log" 2>&1 || { tail -n 30 "$WORK/build.log"; exit 1; }

failed=0
for test in $TESTS; do
  log="$WORK/$test.log"
  # Verilator's own closing lines begin with "- "
  if timeout 60 "$WORK/obj/ifft_tb" "+test=$test" > "$log" 2>&1 \
      && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $log)"
    failed=1
  fi
done

exit $failed
