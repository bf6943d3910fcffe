#!/usr/bin/env bash
# Run the unit tests of a tree in the four-state simulator
#
# Usage: scripts/unit_tests.sh [--root DIR] [--tests DIR] [--out DIR] [--expect-fail]
# DIR of --root holds design.json and the RTL that it lists (the released tree, or the patched
# copy of release 1.2); the benches are DIR/tests/unit/*_tb.sv unless --tests names another
# folder. A bench passes when the simulator exits 0 and the bench's closing line reads
# "N passed, 0 failed" with N above 0; a bench without that line fails. With --expect-fail the
# command passes only if every bench fails, which is how the runner is seen to fail on a bad input.
# The simulator's command comes from tools/tools.mk through make (FOUR_STATE_SIM).

set -u
root=.
tests=
out=build/unit
expect_fail=0
while [ $# -gt 0 ]; do
  case "$1" in
    --root) root="$2"; shift 2 ;;
    --tests) tests="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) echo "unit: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "unit: FOUR_STATE_SIM is not set (run through make)" >&2
  exit 2
fi
root=$(cd "$root" && pwd) || exit 2
tests=$(cd "${tests:-$root/tests/unit}" && pwd) || exit 2
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The RTL of the design description, packages first as listed there, the bench's SRAM models,
# and the kit's cell models for the cells that the RTL instantiates
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
python3 - "$root/design.json" "$root" > "$out/rtl.f" <<'EOF' || exit 2
import json, os, sys
design = json.load(open(sys.argv[1]))
root = sys.argv[2]
for path in design.get("inc") or []:
    print(f"+incdir+{os.path.join(root, path)}")
for path in design["files"]:
    print(os.path.join(root, path))
EOF
ls "$root"/tb/models/*_pkg.sv "$root"/tb/models/*_model.sv "$root"/tb/models/RM_*.v >> "$out/rtl.f" || exit 2

benches=$(ls "$tests"/*_tb.sv 2>/dev/null)
if [ -z "$benches" ]; then
  echo "unit: no bench in $tests" >&2
  exit 2
fi
passed=0
failed=0
for bench in $benches; do
  name=$(basename "$bench" .sv)
  log=$out/$name.log
  (cd "$out" && timeout 600 $FOUR_STATE_SIM -f rtl.f "$bench" "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
    --top "$name" --seed 1) > "$log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $status -eq 0 ] && [[ "$summary" =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'unit: %-16s %s (exit %s, %s)\n' "$name" "$verdict" "$status" "${summary:-no closing line}"
done
echo "unit: $passed of $((passed + failed)) benches passed in $root"
if [ $expect_fail -eq 1 ]; then
  if [ $passed -eq 0 ]; then
    echo "unit: every bench failed, as it must on this input"
    exit 0
  fi
  echo "unit: $passed benches passed on an input on which each must fail"
  exit 1
fi
[ $failed -eq 0 ]
