#!/usr/bin/env bash
# Checks run on every landing

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name="$1"
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "   FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# verdict of a partial sign-off run: PARTIAL or OPEN passes, anything else fails
signoff_partial() {
  local log
  log=$(mktemp)
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  rm -f "$log"
  [ "$status" -eq 0 ] || return 1
  case "$verdict" in
    "SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*|"SIGNOFF PASS"*) return 0 ;;
    *) return 1 ;;
  esac
}

step model python3 -m pytest -q tests/model
step lane-function signoff_partial signoff/eq_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/so_lane
step top-function signoff_partial signoff/izar_dem.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/so_top
step lane-place make lane-place THREADS=8
step lane-equivalence make lane-equivalence THREADS=8
step lane-early signoff_partial signoff/eq_lane.toml --early build/eq_lane/placed.def -j 6 --out build/ci/so_lane_early
step lane-views make lane-views THREADS=8
step top-synth make top-synth THREADS=8
step top-early signoff_partial signoff/izar_dem.toml --early build/izar_dem/synth.v -j 6 --out build/ci/so_top_early
step floorplan-check-fails make check-floorplan-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
