#!/usr/bin/env bash
# Checks run on every landing

set -u
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result
begin=$SECONDS

# Pin the threads: 3 for the lane's function run, 6 for the top's, 2 for the flow and 1 for the
# lane's early checks beside it, 12 in all, with the short steps on the rest
LANE_FUNCTION_JOBS=3
TOP_FUNCTION_JOBS=6
FLOW_THREADS=2
EARLY_JOBS=1

# Run one step into its own log. Its result file is written only when it ends, so a step that is
# killed or never started has none and counts as failed.
step() {
  local name="$1"
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$logs/$name.result"
    echo "   $name: pass ($((SECONDS - start)) s)"
    return 0
  fi
  echo "FAIL $((SECONDS - start))" >"$logs/$name.result"
  local tail_lines
  tail_lines=$(tail -n 25 "$logs/$name.log" | sed 's/^/   | /')
  printf '   %s: FAIL (%d s), last lines of %s:\n%s\n' "$name" $((SECONDS - start)) "$logs/$name.log" "$tail_lines"
  return 1
}

# Mark steps that can't run because one they need failed
not_run() {
  local reason="$1"
  shift
  local name
  for name in "$@"; do
    echo "FAIL 0" >"$logs/$name.result"
    echo "   $name: FAIL, not run since $reason"
  done
}

# Pass a partial sign-off run on its exit code and a verdict of PARTIAL, OPEN or PASS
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

# Place the lane, check what reads it, then synthesize the top on the lane's views. The make
# steps run one after another because two make runs on one level would race on its stage keys.
# The lane's early checks read only the placed DEF, so they run beside them.
flow_steps() {
  if ! step lane-place make lane-place THREADS=$FLOW_THREADS; then
    not_run "lane-place failed" lane-early lane-equivalence lane-views top-synth top-early
    return 1
  fi
  step lane-early signoff_partial signoff/eq_lane.toml --early build/eq_lane/placed.def -j $EARLY_JOBS --out build/ci/so_lane_early &
  local early=$!
  local status=0
  step lane-equivalence make lane-equivalence THREADS=$FLOW_THREADS || status=1
  if ! step lane-views make lane-views THREADS=$FLOW_THREADS; then
    not_run "lane-views failed" top-synth top-early
    status=1
  elif ! step top-synth make top-synth THREADS=$FLOW_THREADS; then
    not_run "top-synth failed" top-early
    status=1
  else
    step top-early signoff_partial signoff/izar_dem.toml --early build/izar_dem/synth.v -j $FLOW_THREADS --out build/ci/so_top_early || status=1
  fi
  wait "$early" || status=1
  return $status
}

# Start the long steps side by side
lane_steps() {
  step lane-function signoff_partial signoff/eq_lane.toml --only lock,design,bench,coverage,mutants -j $LANE_FUNCTION_JOBS \
    --out build/ci/so_lane
}
lane_steps &
jobs_started="$!"
step top-function signoff_partial signoff/izar_dem.toml --only lock,design,bench,coverage,mutants -j $TOP_FUNCTION_JOBS --out build/ci/so_top &
jobs_started="$jobs_started $!"
flow_steps &
jobs_started="$jobs_started $!"

# Run the short steps meanwhile
step model python3 -m pytest -q tests/model
step unit make --no-print-directory unit
step floorplan-check-fails make check-floorplan-bad
step formal-mutant32 make formal-mutant32
step formal-mutant32-bad make formal-mutant32-bad
step reset-crossings make --no-print-directory check-reset-crossings
step reset-crossings-fails make --no-print-directory check-reset-crossings-bad
step read-crossings-fails make --no-print-directory check-reset-crossings-reads-bad

# Wait for every background job and note any that failed
jobs_failed=0
for job in $jobs_started; do
  wait "$job" || jobs_failed=$((jobs_failed + 1))
done

# Count the steps, in their order of dependence
passed=0
failed=0
echo "== summary after $((SECONDS - begin)) s"
for name in model unit lane-function top-function lane-place lane-equivalence lane-early lane-views top-synth top-early floorplan-check-fails \
    formal-mutant32 formal-mutant32-bad reset-crossings reset-crossings-fails read-crossings-fails; do
  if [ -f "$logs/$name.result" ]; then
    read -r verdict seconds <"$logs/$name.result"
    printf '   %-22s %s (%s s)\n' "$name" "$verdict" "$seconds"
  else
    verdict=FAIL
    printf '   %-22s FAIL, killed or never started\n' "$name"
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# Count a background job that failed without a failed step as one more failure
if [ "$jobs_failed" -gt 0 ] && [ "$failed" -eq 0 ]; then
  echo "   $jobs_failed background jobs failed without a failed step"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
