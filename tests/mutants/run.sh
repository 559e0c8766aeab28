#!/bin/bash
# Proofs that surviving mutants change no output, each also run on a broken copy that must fail
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/mutants
mkdir -p "$out"

# Write a copy of one RTL file with its module renamed and one change made after an anchor line,
# failing when the anchor is gone, so that a moved RTL line stops the proof instead of passing it.
mutate() {
  python3 - "$@" <<'PYTHON'
import sys
source, module, target, anchor, addition = sys.argv[1:6]
text = open(source).read()
if text.count(anchor) != 1:
    sys.exit(f"mutate: anchor not found once in {source}: {anchor!r}")
text = text.replace(anchor, anchor + addition)
text = text.replace(f"module {module}\n", f"module {module}_mutant\n", 1)
open(target, "w").write(text)
print(f"wrote {target}")
PYTHON
}

# Mutant 91: the panel tlast check stuck at fault in the logic of hunt_start_next, so every
# accepted PANEL body beat loads hunt_start from tlast. The broken copy clears it instead.
anchor=$'      if (fault) begin\n        state_next = STATE_FAULT;\n        hunt_start_next = port_last;\n      end\n'
mutate rtl/chol_stream_in.sv chol_stream_in "$out/stream_in_91.sv" "$anchor" \
  $'      if (state == STATE_PANEL_DATA) begin\n        hunt_start_next = port_last;\n      end\n'
mutate rtl/chol_stream_in.sv chol_stream_in "$out/stream_in_broken.sv" "$anchor" \
  $'      if (state == STATE_PANEL_DATA) begin\n        hunt_start_next = 1\'b0;\n      end\n'

status=0
prove() {
  local config=$1
  local task=$2
  local want=$3
  local log="$out/${config}_$task.log"
  echo "== $config $task, expecting $want"
  (cd tests/mutants && sby -f -d "../../$out/${config}_$task" "$config.sby" "$task") > "$log" 2>&1 || true
  local result
  result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$log" | tail -1 | sed 's/DONE (//' || true)
  echo "  ${result:-no result} (log $log)"
  if [ "${result:-none}" != "$want" ]; then
    status=1
  fi
}

prove stream_in proof PASS
prove stream_in broken FAIL

[ "$status" -eq 0 ] && echo "every proof passed and every broken copy failed"
exit "$status"
