#!/usr/bin/env bash
# Array unit tests: generate each case, build the bench once, run every case
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

# CHOL_ARRAY_COLS builds the other array size, 2 x 1 by default
columns=${CHOL_ARRAY_COLS:-1}
out=$root/build/unit/array/columns_$columns
mkdir -p "$out"

# name pivots rows diagonal_cycles refuse_percent abort_at seed generator options
cases=(
  "n15_r60         15 60  80  0    0    0  1"
  "n15_r60_ready   15 60   0  0    0    0  2"
  "n15_r60_refuse  15 60  80  5    0    0  3"
  "n32_r56         32 56  60  3    0    0  4"
  "n7_r13           7 13  40 10    0    0  5 --specials"
  "n6_r2            6  2  30 10    0    0  6"
  "n1_r9            1  9  20 10    0    0  7"
  "n9_r21_abort     9 21  30  5  400    0  8 --specials"
  "n25_r62         25 62  50  5    0    0  9"
  "n3_r61           3 61  20 10    0    0 10"
  "n15_r60_busy    15 60  80 40    0    0 11"
  "n15_r60_reset   15 60  80 40    0  300 12"
)

echo "building the bench for a 2 x $columns array"
rtl="rtl/chol_pkg.sv rtl/chol_clock_gate.sv rtl/chol_fp_fma.sv rtl/chol_pe.sv rtl/chol_array.sv"
if ! verilator --binary --timing -j "${THREADS:-3}" -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --assert --top-module array_tb \
    -DCHOL_ARRAY_COLS="$columns" -Mdir "$out/obj" tb/models/ICGx2_ASAP7_75t_L.v $rtl tests/unit/array/array_tb.sv > "$out/build.log" 2>&1; then
  echo "bench build failed, see $out/build.log"
  echo "0 passed, ${#cases[@]} failed"
  exit 1
fi

passed=0
failed=0
for line in "${cases[@]}"; do
  read -r name pivots rows diagonal refuse abort reset seed options <<< "$line"
  echo "case $name"
  python3 tests/unit/array/array_case.py --pivots "$pivots" --rows "$rows" --seed "$seed" ${options:-} \
    --out "$out/$name" || { echo "CASE $name FAIL (generator)"; failed=$((failed + 1)); continue; }
  "$out/obj/Varray_tb" +case="$name" +dir="$out/$name" +pivots="$pivots" +rows="$rows" \
    +diagonal_cycles="$diagonal" +refuse_percent="$refuse" +abort_at="$abort" +reset_at="$reset" +seed="$seed" > "$out/$name.log" 2>&1
  grep -v "^- " "$out/$name.log" | grep -v "^\$finish\|Verilog \$finish" | sed 's/^/  /'
  if grep -q "^CASE $name PASS" "$out/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
