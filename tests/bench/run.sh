#!/bin/bash
# Top-level testbench runs
set -e
cd "$(dirname "$0")/../.."

# A design description other than design.json (CHOL_DESIGN, for example the revision B copy)
# gives the RTL, and its runs go beside it.
design=${CHOL_DESIGN:-design.json}
out=build/bench
if [ "$design" != design.json ]; then
  out=$(dirname "$design")/bench
  echo "design $design"
fi

# CHOL_ARRAY_COLS builds the other array size, and its runs go in their own folder
columns=${CHOL_ARRAY_COLS:-}
if [ -n "$columns" ]; then
  out=$out/columns_$columns
  echo "array of 2 x $columns PEs"
fi
mkdir -p "$out/logs"

# take the RTL and the runs from the design description
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# run only the plusargs given on the command line
if [ $# -gt 0 ]; then
  runs=("$*")
fi

echo "building the testbench"
verilator --binary --timing -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --timescale 1ns/1ps -j "${THREADS:-3}" \
  --top-module chol_tb -Mdir "$out/obj" -o chol_tb ${columns:+-DCHOL_ARRAY_COLS=$columns} \
  $rtl tb/models/*.v tb/chol_tb.sv tb/chol_hold_monitor.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

# The hold monitor, bound into the arbiter here and not in the sign-off testbench, must see
# same-word updates at distances 1 and 2 in every collide run.
failures=0
start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g')
  log="$out/logs/$name.log"
  monitor=""
  if [[ " $plusargs " == *" +case=collide "* ]]; then
    monitor="+expect_holds"
  fi
  run_start=$(date +%s.%N)
  "$out/obj/chol_tb" $plusargs $monitor +period_ns=1.111 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  last=$(grep -vE '^(- |HOLDS )' "$log" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    failures=$((failures + 1))
    printf '%-52s FAIL %6.2f s  %s\n' "$name" "$seconds" "${result:-$last}"
  else
    printf '%-52s pass %6.2f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  fi
  if [ -n "$monitor" ]; then
    grep '^HOLDS' "$log" | sed 's/^/  /'
  fi
done

# show that the hold count fails a run that never reaches those distances
if [ $# -eq 0 ]; then
  log="$out/logs/merge_expect_holds.log"
  "$out/obj/chol_tb" +case=merge +expect_holds +period_ns=1.111 > "$log" 2>&1 || true
  if grep -q 'BENCH FAIL the run did not reach' "$log"; then
    echo "hold count check: fails on the merge case, as it must"
  else
    echo "hold count check: passed the merge case, which has no same-word updates"
    failures=$((failures + 1))
  fi
fi
total=$(echo "$(date +%s.%N) - $start" | bc)
echo "${#runs[@]} runs, $failures failed, $total s"
[ "$failures" -eq 0 ]
