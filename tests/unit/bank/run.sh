#!/bin/bash
# Bank side unit testbench on both revisions, then runs that must fail
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/bank
mkdir -p "$out"
seed=${SEED:-1}
threads=${THREADS:-3}

echo "== adder vectors from the model"
python3 tests/unit/bank/make_vectors.py "$out/fp32_add_vectors.hex"

echo "== revision B RTL"
eco/apply.sh "$out/rtl_b" > "$out/apply.log" 2>&1 || { cat "$out/apply.log"; exit 1; }
grep -E "^wrote" "$out/apply.log" | sed 's/^/  /'

# build one simulation per revision, differing only in the arbiter
build() {
  local name=$1
  local arbiter=$2
  echo "== building revision $name"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module bank_tb --Mdir "$out/obj_$name" -o bank_tb -j "$threads" \
    -Itests/unit/bank \
    rtl/chol_pkg.sv rtl/chol_clock_gate.sv rtl/chol_sram_map.sv rtl/chol_sram_regfile.sv \
    rtl/chol_fp_add.sv rtl/chol_scatter.sv "$arbiter" rtl/chol_bank_crossbar.sv \
    tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram7_256x32.v tb/models/fakeregfile_128x64.v \
    tests/unit/bank/bank_tb.sv > "$out/build_$name.log" 2>&1 || { tail -40 "$out/build_$name.log"; exit 1; }
}

build A rtl/chol_bank_arbiter.sv
build B "$out/rtl_b/chol_bank_arbiter.sv"

# run one build against the issue order of one revision
run() {
  local build_name=$1
  local order=$2
  local log=$3
  shift 3
  "$out/obj_$build_name/bank_tb" +vectors="$out/fp32_add_vectors.hex" +seed="$seed" +revision="$order" \
    +verilator+rand+reset+2 +verilator+error+limit+100000 "$@" > "$log" 2>&1 || true
}

status=0
for revision in A B; do
  echo "== revision $revision, seed $seed"
  log="$out/bank_$revision.log"
  run "$revision" "$revision" "$log"
  grep -E '^(PASS|FAIL|order:)|error at' "$log" | sed 's/^/  /'
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ -z "$result" ] || [ "${result#* passed, }" != "0 failed" ]; then
    echo "revision $revision failed: ${result:-no result line}"
    status=1
  else
    echo "revision $revision: $result"
  fi
done

# Each run below breaks one rule and must show the check that guards it.
echo "== runs that must fail"
broken() {
  local name=$1
  local pattern=$2
  shift 2
  local log="$out/broken_$name.log"
  run "$1" "$2" "$log" "${@:3}"
  local found
  found=$(grep -cE "$pattern" "$log" || true)
  found=${found:-0}
  if [ "$found" -eq 0 ]; then
    echo "  $name: not caught (log $log)"
    status=1
  else
    echo "  $name: caught, $found lines match '$pattern'"
  fi
}
for revision in A B; do
  broken "hold_$revision" 'with a write in flight|^FAIL' "$revision" "$revision" +break_hold
  broken "wait_$revision" ', [1-9][0-9]* cycles over the wait bound' "$revision" "$revision" +break_wait
done
broken "A_as_B" 'revision B order' A B
broken "meeting_B" 'no lane that lost met' B B +apart
broken "B_as_A" 'revision A order' B A

[ "$status" -eq 0 ] && echo "bank testbench passed on both revisions, and every broken run was caught"
exit "$status"
