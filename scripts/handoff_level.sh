#!/usr/bin/env bash
# Hand-off views of one level from its final database, read back and checked
set -eu

: "${LEVEL:?}" "${FINAL:?}" "${SIGNOFF_DIR:?}" "${OUT:?}" "${MODES:?}" "${FLOW_HOME:?}" "${SRAM_LIB_DIR:?}"
PARTITION_VIEWS=${PARTITION_VIEWS:-}
WRITE_VIEWS=${WRITE_VIEWS:-no}
LIBERTY_TOLERANCE_PS=${LIBERTY_TOLERANCE_PS:?}
JOBS=${JOBS:-1}
cd "$(dirname "$0")/.."
project=$PWD
scripts=$project/scripts
corners="slow typ fast"

openroad_run="openroad -no_init -no_splash -threads 1 -exit"
openroad_python="openroad -python -exit -threads 1"
sta_run="sta -no_init -no_splash -threads 1 -exit"

corner_name() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    typ) echo typ_1p20V_25C ;;
    fast) echo fast_1p32V_m40C ;;
  esac
}

# The SRAM's fast view is characterized at -55 C
libraries() {
  local sram_corner
  sram_corner=$(corner_name "$1")
  [ "$1" = fast ] && sram_corner=fast_1p32V_m55C
  echo "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner_name "$1").lib" \
    "$SRAM_LIB_DIR/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib" \
    ${PARTITION_VIEWS:+"$PARTITION_VIEWS/sfd_chan_$1.lib"}
}

logs=$OUT/checks/logs
fail() {
  echo "FAIL $LEVEL hand-off: $*"
  exit 1
}

# step NAME COMMAND...: a step whose failure stops the hand-off, with its log
step() {
  local name=$1
  shift
  if ! "$@" >"$logs/$name.log" 2>&1; then
    tail -n 20 "$logs/$name.log"
    fail "$name, see $logs/$name.log"
  fi
}

# check NAME COMMAND...: a check that is reported and counted, and the others still run
check() {
  local name=$1
  shift
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $logs/$name.log"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    echo "$name" >>"$OUT/checks/failed.txt"
  fi
}

# beside KIND NAME COMMAND...: a step or check in the background, at most JOBS at a time;
# settle waits for them all and stops at a failed step
pids=""
beside() {
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    sleep 1
  done
  ( "$@" ) &
  pids="$pids $!"
}
settle() {
  local status=0 pid
  for pid in $pids; do
    wait "$pid" || status=1
  done
  pids=""
  [ $status -eq 0 ] || fail "a step failed, see $logs"
}

# Inputs
odb=$FINAL/6_final.odb
gds=$FINAL/6_final.gds
inputs="$odb $gds $SIGNOFF_DIR/report.json"
for corner in $corners; do
  inputs="$inputs $SIGNOFF_DIR/parasitics/$(corner_name $corner).spef $(libraries $corner)"
  [ "$WRITE_VIEWS" = yes ] || inputs="$inputs $FINAL/${LEVEL}_$corner.lib"
  for mode in $MODES; do
    inputs="$inputs $SIGNOFF_DIR/timing/$mode/$(corner_name $corner)/sta.tsv"
  done
done
[ "$WRITE_VIEWS" = yes ] || inputs="$inputs $FINAL/$LEVEL.lef"
for path in $inputs; do
  [ -f "$path" ] || fail "$path not found"
done

# The sign-off run and the reused views must be of this database
for path in "$SIGNOFF_DIR/report.json" "$SIGNOFF_DIR"/parasitics/*.spef; do
  [ "$path" -nt "$odb" ] || fail "$path is older than $odb: run the sign-off command on the final layout first"
done
if [ "$WRITE_VIEWS" != yes ]; then
  for path in "$FINAL/$LEVEL.lef" "$FINAL/${LEVEL}"_*.lib; do
    [ "$path" -nt "$odb" ] || fail "$path is older than $odb: write the level's views again"
  done
fi

rm -rf "$OUT"
mkdir -p "$logs" "$OUT/checks/readback" "$OUT/checks/liberty"
: >"$OUT/checks/failed.txt"
echo "$LEVEL hand-off from $FINAL and $SIGNOFF_DIR into $OUT"

# Database, layout and parasitics
cp "$odb" "$OUT/$LEVEL.odb"
cp "$gds" "$OUT/$LEVEL.gds"
for corner in $corners; do
  cp "$SIGNOFF_DIR/parasitics/$(corner_name $corner).spef" "$OUT/${LEVEL}_$corner.spef"
done

# Netlists
step netlist env DESIGN="$LEVEL" VIEW=netlist ODB="$odb" OUT="$OUT/$LEVEL" LOG_STEM="$logs/netlist" \
  $openroad_run "$scripts/write_handoff_views.tcl"

# Abstract and timing models. The partition's are written by its view stage, one corner a
# session, and the top reads them, so they are taken as they are.
if [ "$WRITE_VIEWS" = yes ]; then
  step abstract env DESIGN="$LEVEL" VIEW=abstract ODB="$odb" OUT="$OUT/$LEVEL.lef" LOG_STEM="$logs/abstract" \
    $openroad_run "$scripts/write_handoff_views.tcl"
  for corner in $corners; do
    beside step "model_$corner" env DESIGN="$LEVEL" VIEW=liberty NETLIST="$OUT/$LEVEL.v" OUT="$OUT/${LEVEL}_$corner.lib" \
      LOG_STEM="$logs/model_$corner" \
      LIBS="$(libraries $corner)" SDC="constraints/$LEVEL/$LEVEL.sdc" SPEF="$OUT/${LEVEL}_$corner.spef" \
      PROJECT_ROOT="$project" $sta_run "$scripts/write_handoff_views.tcl"
  done
  settle
else
  cp "$FINAL/$LEVEL.lef" "$OUT/$LEVEL.lef"
  for corner in $corners; do
    cp "$FINAL/${LEVEL}_$corner.lib" "$OUT/${LEVEL}_$corner.lib"
  done
fi

# Constraints, one mode and corner a session as the sign-off command times them
for mode in $MODES; do
  for corner in $corners; do
    beside step "sdc_${mode}_$corner" env DESIGN="$LEVEL" MODE="$mode" CORNER="$corner" CORNER_NAME="$(corner_name $corner)" \
      LIBS="$(libraries $corner)" ODB="$odb" SDC="constraints/$LEVEL/$LEVEL.sdc" SPEF="$OUT/${LEVEL}_$corner.spef" \
      OUT="$OUT/${LEVEL}_${mode}_$corner.sdc" LOG_STEM="$logs/sdc_${mode}_$corner" PROJECT_ROOT="$project" \
      $openroad_run "$scripts/write_handoff_sdc.tcl"
  done
done
settle

# Readback in fresh sessions from the hand-off files alone
for mode in $MODES; do
  for corner in $corners; do
    beside check "readback_${mode}_$corner" env DESIGN="$LEVEL" LIBS="$(libraries $corner)" NETLIST="$OUT/$LEVEL.v" \
      SPEF="$OUT/${LEVEL}_$corner.spef" SDC="$OUT/${LEVEL}_${mode}_$corner.sdc" \
      SUMMARY="$OUT/checks/readback/${mode}_$corner.tsv" $sta_run "$scripts/handoff_readback.tcl"
  done
done
settle
check readback_compare python3 "$scripts/handoff_compare.py" --level "$LEVEL" --signoff "$SIGNOFF_DIR" \
  --readback "$OUT/checks/readback" --modes $MODES --corners $corners --table "$OUT/checks/readback.txt"

# Abstract against the layout
check lef $openroad_python "$scripts/check_handoff_lef.py" --db "$odb" --lef "$OUT/$LEVEL.lef" \
  --report "$OUT/checks/lef.txt"

# Timing models against the netlist at the same ports, with the functional clocks and loads
liberty_check() {
  local corner=$1
  check "port_timing_$corner" env DESIGN="$LEVEL" LIBS="$(libraries $corner)" NETLIST="$OUT/$LEVEL.v" \
    SPEF="$OUT/${LEVEL}_$corner.spef" SDC="$OUT/${LEVEL}_func_$corner.sdc" MODEL="$OUT/${LEVEL}_$corner.lib" \
    SUMMARY="$OUT/checks/liberty/ports_$corner.tsv" $sta_run "$scripts/handoff_port_timing.tcl"
  check "liberty_$corner" python3 "$scripts/check_handoff_liberty.py" --model "$OUT/${LEVEL}_$corner.lib" \
    --ports "$OUT/checks/liberty/ports_$corner.tsv" --tolerance-ps "$LIBERTY_TOLERANCE_PS" \
    --report "$OUT/checks/liberty/$corner.txt"
}
for corner in $corners; do
  beside liberty_check "$corner"
done
settle

if [ -s "$OUT/checks/failed.txt" ]; then
  fail "failed: $(tr '\n' ' ' <"$OUT/checks/failed.txt")"
fi
echo "PASS $LEVEL hand-off, views in $OUT"
