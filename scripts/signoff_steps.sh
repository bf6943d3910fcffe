#!/usr/bin/env bash
# Steps of the whole rebuild and sign-off
#
# scripts/signoff_steps.sh run FOLDER STEP NEEDS REPORT COMMAND...
#   runs COMMAND into FOLDER/STEP.log and writes its verdict to FOLDER/STEP.verdict; NEEDS is "-" or
#   steps, with commas between them, that must have passed for the step to run
# scripts/signoff_steps.sh summary FOLDER STEP...
#   prints the verdict of every step and fails unless each one passed

set -u

run_step() {
  local folder=$1 step=$2 needs=$3 report=$4
  shift 4
  local log=$folder/$step.log
  mkdir -p "$folder"
  echo "== $step: $*"

  # Skip a step whose inputs were not built
  local need verdict
  for need in ${needs//,/ }; do
    [ "$need" = "-" ] && continue
    verdict=$(cut -f 1 "$folder/$need.verdict" 2>/dev/null)
    if [ "$verdict" != PASS ]; then
      echo "   not run: $need did not pass" | tee "$log"
      printf 'FAIL\t0\t%s\tnot run, %s did not pass\n' "$report" "$need" > "$folder/$step.verdict"
      return 0
    fi
  done

  # Run, shown as it goes and kept in the log
  local start=$SECONDS status
  "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  local seconds=$((SECONDS - start))

  # A sign-off run passes only on SIGNOFF PASS; OPEN is reported as such
  local note="exit $status"
  verdict=FAIL
  if [ "$1" = signoff ]; then
    local last
    last=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
    note="$(echo "${last:-no SIGNOFF verdict}" | cut -c 1-160), exit $status"
    case "$last" in
      "SIGNOFF PASS"*) [ "$status" -eq 0 ] && verdict=PASS ;;
      "SIGNOFF OPEN"*) [ "$status" -eq 0 ] && verdict=OPEN ;;
    esac
  elif [ "$status" -eq 0 ]; then
    verdict=PASS
  fi
  printf '%s\t%s\t%s\t%s\n' "$verdict" "$seconds" "$report" "$note" > "$folder/$step.verdict"
  echo "   $step: $verdict ($note, $seconds s)"
  return 0
}

summary() {
  local folder=$1
  shift
  local step verdict seconds report note failed=0 open=0
  echo "== summary"
  printf '%-20s %-7s %8s  %-40s %s\n' Step Verdict Seconds Report Note
  for step in "$@"; do
    if [ -f "$folder/$step.verdict" ]; then
      IFS=$'\t' read -r verdict seconds report note < "$folder/$step.verdict"
    else
      verdict=FAIL seconds=0 report=- note="no verdict, the step did not run"
    fi
    case "$verdict" in
      PASS) ;;
      OPEN) open=$((open + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
    printf '%-20s %-7s %8s  %-40s %s\n' "$step" "$verdict" "$seconds" "$report" "$note"
  done
  echo "Step logs are in $folder."
  if [ $failed -eq 0 ] && [ $open -eq 0 ]; then
    echo "make signoff: SIGNED OFF, all $# steps passed"
    return 0
  fi
  echo "make signoff: NOT SIGNED OFF, $failed failed and $open open of $# steps"
  return 1
}

case "${1:-}" in
  run) shift; run_step "$@" ;;
  summary) shift; summary "$@" ;;
  *) echo "usage: $0 run FOLDER STEP NEEDS REPORT COMMAND... | summary FOLDER STEP..."; exit 2 ;;
esac
