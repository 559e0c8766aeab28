#!/bin/bash
# Revision B RTL from the frozen RTL and the arbiter patch
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_copy=${1:-build/chol_eco/rtl}
build_dir=$(dirname "$rtl_copy")
patch_file=eco/chol_bank_arbiter.patch

# refuse to patch the frozen RTL in place
if [ "$(realpath -m "$rtl_copy")" = "$(realpath rtl)" ]; then
  echo "apply: $rtl_copy is the frozen RTL, give a build folder"
  exit 1
fi

# copy the frozen RTL
echo "copying rtl/ to $rtl_copy"
rm -rf "$rtl_copy"
mkdir -p "$rtl_copy"
cp rtl/*.sv "$rtl_copy"/

# Apply the patch with no fuzz and no offset, because a hunk that moved means that the frozen
# arbiter has changed and the patch must be made again.
echo "applying $patch_file"
if ! result=$(patch -p2 -d "$rtl_copy" --fuzz=0 --forward --batch --no-backup-if-mismatch < "$patch_file" 2>&1); then
  echo "$result"
  echo "apply: $patch_file does not apply to rtl/"
  exit 1
fi
echo "$result"
if echo "$result" | grep -qiE 'offset|fuzz'; then
  echo "apply: $patch_file applies only with an offset, make it again against rtl/"
  exit 1
fi

# point a copy of the design description at the patched RTL
design_copy=$build_dir/design.json
python3 - "$rtl_copy" "$design_copy" <<'PYTHON'
import json
import sys

rtl_copy, design_copy = sys.argv[1], sys.argv[2]
with open("design.json") as source:
    design = json.load(source)
moved = 0
files = []
for name in design["files"]:
    if name.startswith("rtl/"):
        name = rtl_copy.rstrip("/") + "/" + name[len("rtl/"):]
        moved += 1
    files.append(name)
design["files"] = files
with open(design_copy, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
print(f"wrote {design_copy}: {moved} of {len(files)} RTL files in {rtl_copy}")
PYTHON

# show what differs from revision A
echo "revision B differs from rtl/ in:"
diff -rq rtl "$rtl_copy" | sed 's/^/  /' || true
