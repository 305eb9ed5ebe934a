#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/checks/reset_4state}
shift || true
threads=${THREADS:-4}

# SOURCE_DIR holds design.json and the rtl/, tb/ and macros/ that it names, such as a patched copy
if ! sources=$(cd "${SOURCE_DIR:-$root}" 2> /dev/null && pwd); then
  echo "FAIL reset_4state: no source folder ${SOURCE_DIR:-}"
  exit 1
fi
rtl=${RTL_DIR:-$sources/rtl}

mkdir -p "$work"
python3 -c '
import json, sys
sources, rtl = sys.argv[1:3]
for name in json.load(open(sources + "/design.json"))["files"]:
    print(rtl + name[3:] if name.startswith("rtl/") else sources + "/" + name)
' "$sources" "$rtl" > "$work/files.f" || { echo "FAIL reset_4state: $sources/design.json unreadable"; exit 1; }
ls "$sources"/macros/*.sv >> "$work/files.f"
echo "$sources/tb/asap7_icg_model.sv" >> "$work/files.f"
echo "$sources/tb/reset_4state_tb.sv" >> "$work/files.f"

# The simulator runs in four states from X, so every register starts unknown
status=0
(cd "$root" && timeout 600 poppy sim -f "$work/files.f" --top reset_4state_tb --timescale 1ns/1ps \
  --seed 1 --threads "$threads" --build-threads "$threads" "$@") > "$work/sim.log" 2>&1 || status=$?
grep -E 'reset_4state|Error|error' "$work/sim.log" | head -20 || true

# A run that ends without its closing line has checked nothing
if [[ $status -ne 0 ]] || ! grep -q 'reset_4state: PASS' "$work/sim.log"; then
  echo "FAIL reset_4state: exit $status (log $work/sim.log)"
  exit 1
fi
echo "PASS reset_4state"
