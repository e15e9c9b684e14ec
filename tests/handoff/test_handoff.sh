#!/usr/bin/env bash
# Hand-off checks on a small routed case: each passes on the views as written and fails on a damaged copy
set -u
cd "$(dirname "$0")/../.."
project=$PWD
scripts=$project/scripts
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

openroad_run="openroad -no_init -no_splash -threads 1 -exit"
openroad_python="openroad -python -exit -threads 1"
sta_run="sta -no_init -no_splash -threads 1 -exit"
library=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
failures=0

# expect pass|fail NAME [TEXT] -- COMMAND...: the command must pass, or fail and print TEXT
expect() {
  local want=$1 name=$2 text=""
  shift 2
  if [ "$1" != -- ]; then
    text=$1
    shift
  fi
  shift
  local log=$work/$name.log
  "$@" >"$log" 2>&1
  local status=$?
  if [ "$want" = pass ] && [ $status -ne 0 ]; then
    echo "FAIL $name: failed"
    tail -n 15 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  elif [ "$want" = fail ] && [ $status -eq 0 ]; then
    echo "FAIL $name: passed on a bad input"
    failures=$((failures + 1))
  elif [ "$want" = fail ] && ! grep -q -F -- "$text" "$log"; then
    echo "FAIL $name: failed without saying \"$text\""
    tail -n 15 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  else
    echo "ok   $name${text:+ ($text)}"
  fi
}

# Case
(cd "$work" && $openroad_run "$project/tests/handoff/make_case.tcl" >make_case.log 2>&1) || {
  tail -n 20 "$work/make_case.log"
  echo "FAIL the case was not built"
  exit 1
}

# write_sdc SOURCE OUT: the SDC writer on the case, mode func at typ
write_sdc() {
  env DESIGN=hand_case MODE=func CORNER=typ CORNER_NAME=typ_1p20V_25C LIBS="$library" ODB="$work/case.odb" \
    SDC="$1" SPEF="$work/case.spef" OUT="$2" PROJECT_ROOT="$project" $openroad_run "$scripts/write_handoff_sdc.tcl"
}

# readback SDC SUMMARY: a fresh OpenSTA session on the case
readback() {
  env DESIGN=hand_case LIBS="$library" NETLIST="$work/case.v" SPEF="$work/case.spef" SDC="$1" SUMMARY="$2" \
    $sta_run "$scripts/handoff_readback.tcl"
}

# SDC
expect pass sdc -- write_sdc "$work/case.sdc" "$work/hand.sdc"
if grep -q -E '^\s*source|at_mean_arrival|reference_pin' "$work/hand.sdc"; then
  echo "FAIL sdc: the hand-off SDC still leans on /opt/signoff/sdc.tcl"
  failures=$((failures + 1))
fi
if ! grep -q -E '^set_input_delay -clock axil_clk -max [0-9.]+ \[get_ports \{ain\}\]$' "$work/hand.sdc" \
  || grep -q -E '^set_input_delay -clock clk -max 3.0000? ' "$work/hand.sdc"; then
  echo "FAIL sdc: the input budget is not resolved against the clock arrival"
  failures=$((failures + 1))
fi

sed '/^# Reset: hold is the synchronizer/d' "$work/case.sdc" >"$work/no_reason.sdc"
expect fail sdc_exception_without_reason "has no written reason" -- write_sdc "$work/no_reason.sdc" "$work/no_reason.out.sdc"

{ cat "$work/case.sdc"; printf '\n# Latch borrowing\nset_max_time_borrow 0.5 [get_clocks clk]\n'; } >"$work/unknown.sdc"
expect fail sdc_constraint_left_out "which the hand-off SDC leaves out" -- write_sdc "$work/unknown.sdc" "$work/unknown.out.sdc"

# Readback
mkdir -p "$work/readback" "$work/edited" "$work/signoff/timing/func/typ_1p20V_25C"
expect pass readback -- readback "$work/hand.sdc" "$work/readback/func_typ.tsv"

{ echo "source /opt/signoff/sdc.tcl"; cat "$work/hand.sdc"; } >"$work/sourcing.sdc"
expect fail readback_sourcing_sdc "runs Tcl of its own" -- readback "$work/sourcing.sdc" "$work/sourcing.tsv"

# The case timed with its source SDC, at_mean_arrival and all, in the layout's database stands in for
# the sign-off command's timing: the resolved SDC must time every endpoint alike
expect pass source_timing -- env LIBS="$library" ODB="$work/case.odb" SPEF="$work/case.spef" SDC="$work/case.sdc" \
  SUMMARY="$work/signoff/timing/func/typ_1p20V_25C/sta.tsv" $openroad_run "$project/tests/handoff/time_source_sdc.tcl"
reference=$work/signoff/timing/func/typ_1p20V_25C/sta.tsv
setup=$(awk -F'\t' '$1 == "worst" && $2 == "max" { print $3 }' "$reference")
hold=$(awk -F'\t' '$1 == "worst" && $2 == "min" { print $3 }' "$reference")
figures="\"period_ns\": 8.0, \"setup_slack_func_typ_1p20V_25C_ns\": ${setup:-0}, \"hold_slack_func_typ_1p20V_25C_ns\": ${hold:-0}"
echo "{\"figures\": {$figures}}" >"$work/signoff/report.json"
compare() {
  python3 "$scripts/handoff_compare.py" --level hand_case --signoff "$work/signoff" --readback "$1" \
    --modes func --corners typ --table "$work/table.txt"
}
expect pass compare -- compare "$work/readback"

awk '/^set_input_delay -clock clk -max / { $5 = sprintf("%.4f", $5 + 1.0) } { print }' "$work/hand.sdc" >"$work/edited.sdc"
expect pass readback_edited -- readback "$work/edited.sdc" "$work/edited/func_typ.tsv"
expect fail compare_edited_value "r_reg/D" -- compare "$work/edited"

expect fail compare_missing_file "No such file" -- compare "$work/nothing"

mkdir -p "$work/unparsed"
sed 's/^end$/slack\tmax\tsetup\t0\tnot a number\tx\ty\nend/' "$work/readback/func_typ.tsv" >"$work/unparsed/func_typ.tsv"
expect fail compare_unparsed_line "cannot read" -- compare "$work/unparsed"

mkdir -p "$work/cut"
grep -v '^end$' "$work/readback/func_typ.tsv" >"$work/cut/func_typ.tsv"
expect fail compare_cut_off "is cut off" -- compare "$work/cut"

cp "$work/signoff/report.json" "$work/report.good.json"
echo "{\"figures\": {$figures, \"setup_slack_scan_shift_typ_1p20V_25C_ns\": 1.0}}" >"$work/signoff/report.json"
expect fail compare_mode_not_read_back "not read back" -- compare "$work/readback"
cp "$work/report.good.json" "$work/signoff/report.json"

# LEF abstract
expect pass lef_written -- env DESIGN=hand_case VIEW=abstract ODB="$work/case.odb" OUT="$work/case.lef" \
  $openroad_run "$scripts/write_handoff_views.tcl"
lef_check() {
  $openroad_python "$scripts/check_handoff_lef.py" --db "$work/case.odb" --lef "$1" --report "$work/lef.txt"
}
expect pass lef -- lef_check "$work/case.lef"

awk '/^  PIN ain$/ { skip = 1 } !skip { print } /^  END ain$/ { skip = 0 }' "$work/case.lef" >"$work/no_pin.lef"
expect fail lef_dropped_pin "pin ain is in the layout and not in the LEF" -- lef_check "$work/no_pin.lef"

awk '/^  PIN dout$/ { inside = 1 } inside && /^ *RECT / && !done { $2 = $2 + 1; $4 = $4 + 1; done = 1 } { print } /^  END dout$/ { inside = 0 }' \
  "$work/case.lef" >"$work/moved_pin.lef"
expect fail lef_moved_pin "pin dout: layout shape" -- lef_check "$work/moved_pin.lef"

awk '/^  OBS$/ { skip = 1 } !skip { print } skip && /^  END$/ { skip = 0 }' "$work/case.lef" >"$work/no_obstruction.lef"
expect fail lef_dropped_obstruction "is not covered in the LEF" -- lef_check "$work/no_obstruction.lef"

# Liberty
expect pass liberty_written -- env DESIGN=hand_case VIEW=liberty NETLIST="$work/case.v" OUT="$work/case.lib" LIBS="$library" \
  SDC="$work/case.sdc" SPEF="$work/case.spef" PROJECT_ROOT="$project" $sta_run "$scripts/write_handoff_views.tcl"
expect pass port_timing -- env DESIGN=hand_case LIBS="$library" NETLIST="$work/case.v" SPEF="$work/case.spef" \
  SDC="$work/hand.sdc" MODEL="$work/case.lib" SUMMARY="$work/ports.tsv" $sta_run "$scripts/handoff_port_timing.tcl"
sed '0,/timing_type : rising_edge;/s//timing_type : rising_edgy;/' "$work/case.lib" >"$work/unreadable.lib"
expect fail liberty_unreadable "reads with 1 warnings" -- env DESIGN=hand_case LIBS="$library" NETLIST="$work/case.v" \
  SPEF="$work/case.spef" SDC="$work/hand.sdc" MODEL="$work/unreadable.lib" SUMMARY="$work/unreadable.tsv" \
  $sta_run "$scripts/handoff_port_timing.tcl"

liberty_check() {
  python3 "$scripts/check_handoff_liberty.py" --model "$1" --ports "$work/ports.tsv" --tolerance-ps 10 \
    --report "$work/liberty.txt"
}
expect pass liberty -- liberty_check "$work/case.lib"

awk '/pin\("?dout"?\)/ { inside = 1 } inside && /values/ && !done { sub(/"[-0-9.]+/, "\"9.9"); done = 1 } { print }' \
  "$work/case.lib" >"$work/slow_arc.lib"
expect fail liberty_edited_arc "output dout: model" -- liberty_check "$work/slow_arc.lib"

awk '/pin\("?tdo"?\)/ { inside = 1 } inside && /values/ && !done { sub(/"[-0-9.]+/, "\"9.9"); done = 1 } { print }' \
  "$work/case.lib" >"$work/slow_tck_arc.lib"
expect fail liberty_edited_tck_arc "output tdo: model" -- liberty_check "$work/slow_tck_arc.lib"

awk '/pin\("?tdi"?\)/ { inside = 1 } inside && /setup_falling/ { falling = 1 }
  falling && /values/ && !done { sub(/"[-0-9.]+/, "\"1.5"); done = 1 } { print }' "$work/case.lib" >"$work/late_falling_setup.lib"
expect fail liberty_edited_falling_setup "input tdi: model" -- liberty_check "$work/late_falling_setup.lib"

# Manifest
mkdir -p "$work/views/hand_case"
for name in hand_case.odb hand_case.gds hand_case.lef hand_case.v hand_case.pg.v; do
  echo "$name" >"$work/views/hand_case/$name"
done
for corner in slow typ fast; do
  echo lib >"$work/views/hand_case/hand_case_$corner.lib"
  echo spef >"$work/views/hand_case/hand_case_$corner.spef"
  echo sdc >"$work/views/hand_case/hand_case_func_$corner.sdc"
done
manifest() {
  python3 "$scripts/handoff_manifest.py" --root "$work/views" --levels hand_case --modes func --project "$project" \
    --out "$work/manifest.rst"
}
expect pass manifest -- manifest
rm "$work/views/hand_case/hand_case_fast.spef"
expect fail manifest_missing_view "hand_case/hand_case_fast.spef is missing" -- manifest
echo spef >"$work/views/hand_case/hand_case_fast.spef"
echo stray >"$work/views/hand_case/notes.txt"
expect fail manifest_stray_file "notes.txt is no view" -- manifest

if [ "$failures" -eq 0 ]; then
  echo "PASS hand-off checks"
else
  echo "FAIL hand-off checks: $failures"
  exit 1
fi
