#!/bin/bash
# Surviving mutants, settled by proof, by a unit case or by a testbench run
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/mutants
mkdir -p "$out"
threads=${THREADS:-3}

# Write a copy of one RTL file with one anchor replaced, failing when the anchor is not there
# exactly once, so that a moved RTL line stops the script instead of proving nothing. A module
# name renames the copy for a miter, and an empty one keeps the name for a unit testbench.
mutate() {
  python3 - "$@" <<'PYTHON'
import sys
source, module, target, anchor, replacement = sys.argv[1:6]
text = open(source).read()
if text.count(anchor) != 1:
    sys.exit(f"mutate: anchor not found once in {source}: {anchor!r}")
text = text.replace(anchor, replacement)
if module:
    text = text.replace(f"module {module}\n", f"module {module}_mutant\n", 1)
open(target, "w").write(text)
print(f"wrote {target}")
PYTHON
}

# Mutant 91: the panel tlast check stuck at fault in the logic of hunt_start_next, so every
# accepted PANEL body beat loads hunt_start from tlast. The broken copy clears it instead.
anchor=$'      if (fault) begin\n        state_next = STATE_FAULT;\n        hunt_start_next = port_last;\n      end\n'
mutate rtl/chol_stream_in.sv chol_stream_in "$out/stream_in_91.sv" "$anchor" \
  "$anchor"$'      if (state == STATE_PANEL_DATA) begin\n        hunt_start_next = port_last;\n      end\n'
mutate rtl/chol_stream_in.sv chol_stream_in "$out/stream_in_broken.sv" "$anchor" \
  "$anchor"$'      if (state == STATE_PANEL_DATA) begin\n        hunt_start_next = 1\'b0;\n      end\n'

# Mutant 105: the case match of STATE_CLEAR_WAIT stuck at 1 in the logic of current, so in
# every state but STATE_IDLE a clear_done steps current as the clear wait does. The broken
# copy steps current in every cycle of the clear wait, as if clear_done were always 1 there.
anchor=$'        set_busy <= 2\'b00;\n      end else begin\n'
mutate rtl/chol_sequencer.sv chol_sequencer "$out/sequencer_105.sv" "$anchor" \
  "$anchor"$'        if ((state != STATE_IDLE) && clear_done && !hold_clear && (current != last_supernode)) begin\n          current <= current + 7\'d1;\n        end\n'
mutate rtl/chol_sequencer.sv chol_sequencer "$out/sequencer_broken.sv" "$anchor" \
  "$anchor"$'        if ((state == STATE_CLEAR_WAIT) && !hold_clear && (current != last_supernode)) begin\n          current <= current + 7\'d1;\n        end\n'

# Mutant 103: the reset term of the array's write request stuck at 0
mkdir -p "$out/array_103"
mutate rtl/chol_array.sv "" "$out/array_103/chol_array.sv" \
  $'    if (!rst_n || abort) begin\n      wr_req <= 1\'b0;\n' \
  $'    if (1\'b0 || abort) begin\n      wr_req <= 1\'b0;\n'

# Mutant 110: the row fault term of stage 1 stuck at 1, so the tile read in the cycle of a
# row fault enters stage 1
mkdir -p "$out/scatter_110"
mutate rtl/chol_scatter.sv "" "$out/scatter_110/chol_scatter.sv" \
  $'      stage1_valid <= panel_accept || (tile_read && !row_fault);\n' \
  $'      stage1_valid <= panel_accept || (tile_read && 1\'b1);\n'

status=0

# Run one SBY task and compare its result with the one expected.
prove() {
  local config=$1
  local task=$2
  local want=$3
  local log="$out/${config}_$task.log"
  echo "== proof $config $task, expecting $want"
  (cd tests/mutants && sby -f -d "../../$out/${config}_$task" "$config.sby" "$task") > "$log" 2>&1 || true
  local result
  result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$log" | tail -1 | sed 's/DONE (//' || true)
  local step
  step=$(grep -oE 'failed assertion .* step [0-9]+' "$log" | grep -oE 'step [0-9]+' | tail -1 || true)
  local seconds
  seconds=$(grep -oE 'Elapsed clock time \[H:MM:SS \(secs\)\]: [0-9:]+ \([0-9]+\)' "$log" | grep -oE '\([0-9]+\)' | tr -d '()' | tail -1 || true)
  echo "  ${result:-no result}${step:+ at $step}, ${seconds:-?} s (log $log)"
  if [ "${result:-none}" != "$want" ]; then
    status=1
  fi
}

# Check that a unit testbench log holds the verdict expected of one case.
expect_case() {
  local label=$1
  local log=$2
  local pattern=$3
  local want=$4
  local found=no
  if grep -qE "$pattern" "$log"; then
    found=yes
  fi
  if [ "$found" = "$want" ]; then
    echo "  $label: as expected (log $log)"
  else
    echo "  $label: not as expected, '$pattern' found: $found (log $log)"
    status=1
  fi
}

# Array unit case n15_r60_reset on the real RTL and on mutant 103
echo "== array unit case n15_r60_reset against mutant 103"
python3 tests/unit/array/array_case.py --pivots 15 --rows 60 --seed 12 --out "$out/array_103/case" > "$out/array_103/case.log"
for version in real mutant; do
  array_rtl=rtl/chol_array.sv
  if [ "$version" = mutant ]; then
    array_rtl=$out/array_103/chol_array.sv
  fi
  verilator --binary --timing -j "$threads" -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --assert --top-module array_tb \
    -DCHOL_ARRAY_COLS=1 -Mdir "$out/array_103/obj_$version" tb/models/ICGx2_ASAP7_75t_L.v rtl/chol_pkg.sv \
    rtl/chol_clock_gate.sv rtl/chol_fp_fma.sv rtl/chol_pe.sv "$array_rtl" tests/unit/array/array_tb.sv \
    > "$out/array_103/build_$version.log" 2>&1 || { tail -20 "$out/array_103/build_$version.log"; exit 1; }
  "$out/array_103/obj_$version/Varray_tb" +case=n15_r60_reset +dir="$out/array_103/case" +pivots=15 +rows=60 \
    +diagonal_cycles=80 +refuse_percent=40 +abort_at=0 +reset_at=300 +seed=12 > "$out/array_103/$version.log" 2>&1 || true
done
expect_case "real RTL passes" "$out/array_103/real.log" '^CASE n15_r60_reset PASS' yes
expect_case "mutant fails" "$out/array_103/mutant.log" '^CASE n15_r60_reset FAIL' yes
grep -m 2 'request in reset' "$out/array_103/mutant.log" | sed 's/^/    /' || true

# Bank unit case index_fault on the real RTL and on mutant 110
echo "== bank unit case index_fault against mutant 110"
python3 tests/unit/bank/make_vectors.py "$out/scatter_110/fp32_add_vectors.hex" > /dev/null
for version in real mutant; do
  scatter_rtl=rtl/chol_scatter.sv
  if [ "$version" = mutant ]; then
    scatter_rtl=$out/scatter_110/chol_scatter.sv
  fi
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module bank_tb --Mdir "$out/scatter_110/obj_$version" -o bank_tb -j "$threads" -Itests/unit/bank \
    rtl/chol_pkg.sv rtl/chol_clock_gate.sv rtl/chol_sram_map.sv rtl/chol_sram_regfile.sv \
    rtl/chol_fp_add.sv "$scatter_rtl" rtl/chol_bank_arbiter.sv rtl/chol_bank_crossbar.sv \
    tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram7_256x32.v tb/models/fakeregfile_128x64.v \
    tests/unit/bank/bank_tb.sv > "$out/scatter_110/build_$version.log" 2>&1 || { tail -20 "$out/scatter_110/build_$version.log"; exit 1; }
  "$out/scatter_110/obj_$version/bank_tb" +vectors="$out/scatter_110/fp32_add_vectors.hex" +seed=1 +revision=A \
    +verilator+rand+reset+2 +verilator+error+limit+100000 > "$out/scatter_110/$version.log" 2>&1 || true
done
expect_case "real RTL passes" "$out/scatter_110/real.log" '^17 passed, 0 failed$' yes
expect_case "mutant fails" "$out/scatter_110/mutant.log" '^FAIL index_fault' yes
grep '^FAIL' "$out/scatter_110/mutant.log" | sed 's/^/    /' || true

# The strip's last-fill term at 2 x 2 (ARRAY_COLS = 2) compared with the count plus 0 in
# place of plus 1, so a strip slot is never seen full and the loader stalls. The sign-off
# command's draw builds only the 2 x 1 default, so the top-level testbench's workload run
# at 2 x 2 (make bench-2x2, which CI runs) must catch it.
echo "== top-level testbench at 2 x 2 against the strip last-fill mutant"
mkdir -p "$out/strip_fill"
mutate rtl/chol_array.sv "" "$out/strip_fill/chol_array.sv" \
  $'? strip_count[1] : strip_count[0]) + 6\'d1 == loader_words);\n' \
  $'? strip_count[1] : strip_count[0]) + 6\'d0 == loader_words);\n'
python3 - "$out/strip_fill" <<'PYTHON'
import json, sys
design = json.load(open("design.json"))
design["files"] = [f"{sys.argv[1]}/chol_array.sv" if f == "rtl/chol_array.sv" else f for f in design["files"]]
json.dump(design, open(f"{sys.argv[1]}/design.json", "w"), indent=1)
PYTHON
CHOL_ARRAY_COLS=2 THREADS="$threads" tests/bench/run.sh +case=workload > "$out/strip_fill/real.log" 2>&1 || true
CHOL_DESIGN="$out/strip_fill/design.json" CHOL_ARRAY_COLS=2 THREADS="$threads" tests/bench/run.sh +case=workload \
  > "$out/strip_fill/mutant.log" 2>&1 || true
expect_case "real RTL passes" "$out/strip_fill/real.log" '^case=workload +pass ' yes
expect_case "mutant fails" "$out/strip_fill/mutant.log" '^case=workload +FAIL .*no progress' yes
grep '^case=workload' "$out/strip_fill/mutant.log" | sed 's/^/    /' || true

# The proofs take minutes each, so they come last. Each stops at one hour with TIMEOUT,
# which counts as a failure. The sequencer proof runs from zeros and again from any state
# after the minimum reset.
prove stream_in proof PASS
prove stream_in broken FAIL
prove sequencer proof PASS
prove sequencer broken FAIL
prove sequencer start PASS
prove sequencer start_broken FAIL

if [ "$status" -eq 0 ]; then
  echo "every proof passed, every broken copy failed, and every unit case and testbench run caught its mutant"
fi
exit "$status"
