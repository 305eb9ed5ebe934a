#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/checks/reset_4state}
shift || true
threads=${THREADS:-4}
rtl=${RTL_DIR:-$root/rtl}

mkdir -p "$work"
python3 -c '
import json, sys
root, rtl = sys.argv[1:3]
for name in json.load(open(root + "/design.json"))["files"]:
    print(rtl + name[3:] if name.startswith("rtl/") else root + "/" + name)
' "$root" "$rtl" > "$work/files.f"
ls "$root"/macros/*.sv >> "$work/files.f"
echo "$root/tb/asap7_icg_model.sv" >> "$work/files.f"
echo "$root/tb/reset_4state_tb.sv" >> "$work/files.f"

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
