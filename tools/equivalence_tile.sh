#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "${1:-$root/build/tile/4_place.v}")
work=${2:-$root/build/checks/equivalence}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
threads=${THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-1200}
top=atb_tile

if [[ ! -s $netlist ]]; then
  echo "FAIL equivalence: no netlist at $netlist" >&2
  exit 1
fi

# The checker refuses paths through links, and build/ is one
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# LIBRARIES
libraries=()
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    matches=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*)
    if [[ ! -e ${matches[0]} ]]; then
      echo "FAIL equivalence: no $group $vt library in $platform" >&2
      exit 1
    fi
    libraries+=("${matches[0]}")
  done
done

# REFERENCE
# DESIGN_FILE names another design file, such as that of a patched copy of the sources
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + name)
' "${DESIGN_FILE:-$root/design.json}" "$root")
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "FAIL equivalence: reference not written" >&2; exit 1; }

# NETLIST WITHOUT SCAN OUTPUTS
perl -0pe 's/,\s*scan_out\);/);/; s/^\s*output\s+\[3:0\]\s+scan_out;/ wire [3:0] scan_out;/m' \
  "$netlist" > "$work/in/net.v"
if grep -qE '^\s*output.*scan_out' "$work/in/net.v"; then
  echo "FAIL equivalence: scan_out is still a port of the netlist copy" >&2
  exit 1
fi

# JOB
liberty_list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty_list%, }|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$root/tools/equivalence_job.yaml.in" > "$work/job.yaml"

# Only exit 0 is a proof; 1 is a difference and 2 no answer within the budget
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference' run.log | cut -c1-400 || true
if [[ $status -ne 0 ]]; then
  echo "FAIL equivalence: $top netlist $netlist, exit $status (log $work/run.log)"
  exit 1
fi
echo "PASS equivalence: $top netlist $netlist"
