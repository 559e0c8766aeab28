#!/bin/bash
# Bank arbiter revision test: revision B must pass, revision A must show its all-lanes stall
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/eco
mkdir -p "$out"
seed=${SEED:-1}

# Patch a copy of the RTL for revision B. ARBITER names another arbiter to test as revision B.
echo "== revision B RTL"
eco/apply.sh "$out/rtl" | sed 's/^/  /'
arbiter_b=${ARBITER:-$out/rtl/chol_bank_arbiter.sv}

# build one simulation per arbiter
build() {
  local name=$1
  local arbiter=$2
  echo "== building $name from $arbiter"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module eco_tb --Mdir "$out/obj_$name" -o eco_tb -j 3 \
    rtl/chol_pkg.sv rtl/chol_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.v "$arbiter" \
    tests/unit/eco/eco_tb.sv > "$out/build_$name.log" 2>&1 || { tail -40 "$out/build_$name.log"; exit 1; }
}

build revision_b "$arbiter_b"
build revision_a rtl/chol_bank_arbiter.sv

# run one arbiter against the issue tables of one revision
run() {
  local name=$1
  local expect=$2
  local log="$out/$name.log"
  echo "== $name, expecting revision $expect, seed $seed"
  "$out/obj_${name%%_as_*}/eco_tb" +revision="$expect" +seed="$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
  grep -m 40 -E '^(PASS|FAIL)|issue cycles|random:|error at' "$log" | sed 's/^/  /'
  result=$(grep -E '^TEST (PASS|FAIL)' "$log" | tail -1 || true)
  result=${result:-TEST FAIL no result line}
  echo "$result"
}

run revision_b B
result_b=$result
run revision_a A
result_a=$result
run revision_a_as_b B
result_cross=$result

# Revision B and revision A must each pass their own tables, and revision A must fail revision B's.
status=0
if [[ "$result_b" != "TEST PASS"* ]]; then
  echo "revision B failed: $result_b"
  status=1
fi
if [[ "$result_a" != "TEST PASS"* ]]; then
  echo "revision A failed its own tables: $result_a"
  status=1
fi
if [[ "$result_cross" != "TEST FAIL"* ]]; then
  echo "revision A passed revision B's tables, so the test does not tell the revisions apart"
  status=1
fi
if [ "$status" -eq 0 ]; then
  echo "eco test passed: revision B passes, revision A passes its own tables and fails revision B's"
fi
exit "$status"
