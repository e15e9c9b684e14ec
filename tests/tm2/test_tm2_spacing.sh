#!/usr/bin/env bash
# TM2.bR check on a failing and a passing pair of lines
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-/opt/eda/bin/python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
"$python" tests/tm2/make_cases.py "$work" || exit 1
failures=0

# 4 um apart must fail on the rule itself, not on a crash
if "$python" scripts/check_tm2_spacing.py "$work/space_4um.gds" >"$work/bad.log" 2>&1; then
  echo "FAIL space_4um.gds passed"
  failures=$((failures + 1))
elif ! grep -q '^  TM2.bR space 4.000 um' "$work/bad.log"; then
  echo "FAIL space_4um.gds failed without the expected violation"
  failures=$((failures + 1))
fi
cat "$work/bad.log"

if ! "$python" scripts/check_tm2_spacing.py "$work/space_6um.gds"; then
  echo "FAIL space_6um.gds did not pass"
  failures=$((failures + 1))
fi

if "$python" scripts/check_tm2_spacing.py "$work/missing.gds"; then
  echo "FAIL a missing file passed"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ] && echo "PASS tm2 spacing test"
