#!/usr/bin/env bash
# Builds and runs the unit testbenches in tb/unit/, one line per bench
set -uo pipefail

cd "$(dirname "$0")/.."

WORK=${WORK:-build/unit}
JOBS=${JOBS:-3}
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FILES="$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
GATE_MODEL=tb/models/sg13g2_slgcp_1.v
PARTITION="rtl/sfd_check_start.sv rtl/sfd_sync.sv rtl/sfd_clkgate.sv rtl/sfd_sram.sv rtl/mbist_march.sv rtl/demod_lane.sv
  rtl/normalizer.sv rtl/bank_writer.sv rtl/drain.sv rtl/sfd_chan.sv"
RESETS="rtl/clk_rst.sv rtl/sfd_sync.sv rtl/sfd_clkgate.sv"

passed=0
failed=0

# A run passes when its last line before Verilator's closing lines, which begin with "- ",
# is BENCH PASS and nothing printed an error
run_passes() {
  local log=$1
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"
}

# bench NAME "RUN ..." FILE ...: each RUN is one set of plusargs with commas for spaces, or - for none
bench() {
  local name=$1
  local runs=$2
  shift 2
  local dir=$WORK/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      -j "$JOBS" --Mdir "$dir/obj" --top-module "$name" -o "$name" \
      +define+FUNCTIONAL "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build (see $dir/build.log)"
    failed=$((failed + 1))
    return
  fi

  local count=0
  local bad=""
  for run in $runs; do
    local plusargs=${run//,/ }
    local log=$dir/run_${run//[^A-Za-z0-9_.=-]/_}.log
    if [ "$run" = "-" ]; then
      plusargs=""
      log=$dir/run.log
    fi
    count=$((count + 1))
    if ! timeout 300 "$dir/obj/$name" $plusargs > "$log" 2>&1 || ! run_passes "$log"; then
      bad="$bad $log"
    fi
  done

  if [ -z "$bad" ]; then
    echo "PASS $name ($count run$([ $count -gt 1 ] && echo s))"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see$bad)"
    failed=$((failed + 1))
  fi
}

# Partition
bench sfd_sram_tb - $SRAM_FILES $GATE_MODEL rtl/sfd_check_start.sv rtl/sfd_sync.sv rtl/sfd_clkgate.sv rtl/sfd_sram.sv \
  rtl/mbist_march.sv tb/unit/sfd_sram_tb.sv
bench demod_lane_tb - rtl/demod_lane.sv tb/unit/demod_lane_tb.sv
bench normalizer_tb "- +verilator+seed+2" rtl/sfd_check_start.sv rtl/normalizer.sv tb/unit/normalizer_tb.sv
bench sfd_chan_tb "- +verilator+seed+2 +verilator+seed+3" $SRAM_FILES $GATE_MODEL $PARTITION tb/unit/sfd_chan_tb.sv

# Top units; ifft_tb has its own runner, tests/run_ifft_tb.sh
bench axis_out_tb - rtl/axis_out.sv tb/unit/axis_out_tb.sv
bench clk_rst_tb - $GATE_MODEL $RESETS tb/unit/clk_rst_tb.sv
bench fetch_tb - rtl/fetch.sv tb/unit/fetch_tb.sv
bench mbist_ctl_tb - $SRAM_FILES $GATE_MODEL $RESETS rtl/sfd_check_start.sv rtl/sfd_sram.sv rtl/mbist_march.sv rtl/mbist_ctl.sv \
  tb/unit/mbist_ctl_tb.sv
references=$(printf '+reference=%s ' tests/cases/*.reference.hex)
bench norm_coef_tb "- $references" rtl/sfd_check_start.sv rtl/norm_coef.sv tb/unit/norm_coef_tb.sv
bench regs_tb - $GATE_MODEL $RESETS rtl/regs.sv tb/unit/regs_tb.sv
bench seq_tb - rtl/sfd_tables_pkg.sv rtl/sfd_check_start.sv rtl/fe_io.sv rtl/seq.sv rtl/nco.sv rtl/hub.sv tb/unit/seq_tb.sv
bench tap_tb - $GATE_MODEL $RESETS rtl/tap.sv tb/unit/tap_tb.sv

# The whole top at two FFT multipliers
TOP_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench sfd_top_m2_tb - $SRAM_FILES $GATE_MODEL $TOP_FILES tb/axil_master.sv tb/unit/sfd_top_m2_tb.sv

# Each reset alone, against the crossings between reset domains
bench reset_domains_tb - $SRAM_FILES $GATE_MODEL $TOP_FILES tb/axil_master.sv tb/tap_driver.sv tb/unit/reset_domains_tb.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
