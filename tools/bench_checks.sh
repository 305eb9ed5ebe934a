#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/checks/stall_checks}
threads=${THREADS:-4}

mkdir -p "$work"
rm -f "$work"/run.*.log
exec > >(tee "$work/bench_checks.log") 2>&1

# SOURCE_DIR holds design.json and the rtl/, tb/ and macros/ that it names, such as a patched copy
if ! sources=$(cd "${SOURCE_DIR:-$root}" 2> /dev/null && pwd); then
  echo "FAIL bench_checks: no source folder ${SOURCE_DIR:-}"
  exit 1
fi
rtl=${RTL_DIR:-$sources/rtl}

# Files: the SRAM and clock-gate models, the design, the bench, and the checkers bound into the
# design, which sign-off's bench may not hold
python3 -c '
import json, sys
sources, rtl = sys.argv[1:3]
design = json.load(open(sources + "/design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(rtl + name[3:] if name.startswith("rtl/") else sources + "/" + name)
' "$sources" "$rtl" > "$work/files.f.body" || { echo "FAIL bench_checks: $sources/design.json unreadable"; exit 1; }
{ ls "$sources"/macros/*.sv; echo "$sources/tb/asap7_icg_model.sv"; cat "$work/files.f.body"; echo "$sources/tb/atb_stall_check.sv"; echo "$sources/tb/atb_retire_waits_check.sv"; } > "$work/files.f"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$sources/design.json")
mapfile -t runs < <(python3 -c '
import json, sys
for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(args)' "$sources/design.json")
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "FAIL bench_checks: no bench runs in $sources/design.json"
  exit 1
fi

# Every run of the bench, each passing only with its verdict and the checkers of the top and
# of all eight tiles in the design
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$work/run.$(echo "$name" | tr '=,' '._').log"
  status=0
  # The bench reads its cases from the project's tests/cases, so it runs in the project's folder
  # whatever the sources.
  # shellcheck disable=SC2086
  (cd "$root" && timeout 900 poppy sim -f "$work/files.f" --top sanya_atb_tb --timescale 1ns/1ps \
    --seed 1 --threads "$threads" --build-threads "$threads" --cache "$work/cache" $args +period_ns="$period") \
    > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  summary=$(grep -m1 '^stall checks:' "$log")
  if [[ $status -eq 0 && $verdict == "BENCH PASS" && $summary == *"top side in, tiles 11111111"* ]]; then
    echo "pass $name: ${summary#stall checks: }"
  else
    failed=$((failed + 1))
    first=$(grep -m1 -E 'Error|error|BENCH FAIL|FAIL' "$log")
    echo "FAIL bench_checks $name: exit $status, ${verdict:-no verdict}, ${summary:-no summary}; first error: ${first:-none} (log $log)"
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "FAIL bench_checks: $failed of ${#runs[@]} runs failed"
  exit 1
fi
echo "PASS bench_checks: ${#runs[@]} runs with the stall and broadcast checks bound in"
