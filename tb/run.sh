#!/usr/bin/env bash
# Build and run the top-level testbench
#
# Usage: tb/run.sh [--sim verilator|simulator] [--threads N] [RUN ...]
# A RUN is a plusargs entry such as "+test=workload"; with none given, every run is made.

set -u
cd "$(dirname "$0")/.."

sim=verilator

# the four-state simulator's command comes from tools/tools.mk through make (make bench-4state)
threads=4
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --sim) sim="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done

out=build/tb/$sim
mkdir -p "$out"

# design files and runs from the design description, else every RTL file with packages first
design=design.json
if [ -f "$design" ]; then
  python3 - "$design" > "$out/rtl.f" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for path in design.get("inc") or []:
    print(f"+incdir+{path}")
for path in design["files"]:
    print(path)
EOF
  if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c "import json,sys; [print(p) for p in json.load(open(sys.argv[1]))['bench']['plusargs']]" "$design")
  fi
else
  echo "note: $design not found, taking every file under rtl/"
  { ls rtl/*/*_pkg.sv; ls rtl/*/*.sv | grep -v '_pkg\.sv$'; } > "$out/rtl.f"
fi

if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=reset_core +then=win_reset_core"
    "+test=reset_axi +then=win_reset_axi"
    "+test=reset_fe +then=win_reset_fe"
    "+test=reset_tap +then=win_lock"
    "+test=conflict +then=win_enable_pulse"
    "+test=reuse +then=drop_runs"
    "+test=overflow +then=win_disable"
    "+test=bist"
    "+test=bist_fault +bist_fault=u_buf1:2:5:1001,u_lane1*u_surv:255:9:1,u_bank6:1000:33:0 +bist_expect=9:2"
    "+test=bist_fault +bist_fault=u_lane0*u_mdiff:3:0:1001,u_lane1*u_surv:3:0:1001,u_lane1*u_mdiff:3:0:1001 +bist_expect=11:3 +then=bist_reset_read"
    "+test=access"
  )
  # Cases from the ordering models' counterexamples go into the access run, which runs after its own
  # cases any given as +cases=NAME,NAME.
fi

# the bench's SRAM models, and the kit's models of the clock gate and lockup latch cells
ls tb/models/*_pkg.sv tb/models/*_model.sv tb/models/RM_*.v > "$out/models.f"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# checks that watch nets inside the design, which the sign-off's bench leaves out
printf '%s\n' tb/tb_test_mode_check.sv tb/tb_win_copy_check.sv > "$out/inside.f"

# build
period=9.434
echo "== build with $sim"
start=$SECONDS
case "$sim" in
  verilator)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top izar_dem_tb -Mdir "$out/obj" -j "$threads" --build-jobs "$threads" \
      --output-split 20000 --output-split-cfuncs 2000 \
      -f "$out/rtl.f" -f "$out/models.f" -f tb/izar_dem_tb.f -f "$out/inside.f" "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
      > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; echo "build failed"; exit 1; }
    ;;
  simulator)
    { cat "$out/rtl.f" "$out/models.f" tb/izar_dem_tb.f "$out/inside.f"; echo "$cells/sg13g2_udp.v"; echo "-v $cells/sg13g2_stdcell.v"; } > "$out/all.f"
    ;;
  *)
    echo "unknown simulator $sim"; exit 2 ;;
esac
echo "   $((SECONDS - start)) s"

# run
passed=0
failed=0
summary=()
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$out/run$index-$(echo "$run" | sed -e 's/^+test=//' -e 's/ .*//').log"
  echo "== $run"
  start=$SECONDS
  # shellcheck disable=SC2086
  case "$sim" in
    verilator) "$out/obj/Vizar_dem_tb" $run +period_ns=$period > "$log" 2>&1 ;;
    simulator) $FOUR_STATE_SIM -f "$out/all.f" --timescale 1ns/1ps --top izar_dem_tb --seed 1 $run +period_ns=$period > "$log" 2>&1 ;;
  esac
  last=$(grep -v '^- ' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E '^\[.*\] ERROR|%Error' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    grep -E 'ERROR|%Error' "$log" | head -n 8 | sed 's/^/   | /'
  fi
  echo "   $verdict ($((SECONDS - start)) s) $figures"
  summary+=("$verdict  $name  $figures")
done

echo "== summary"
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
