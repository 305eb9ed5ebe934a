#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
shift
threads=${THREADS:-4}
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
label=$(basename "$work")

fail() {
  echo "FAIL scan_shift $label: $1"
  exit 1
}

# INPUTS
netlists=()
arguments=("$@")
for ((index = 0; index < ${#arguments[@]}; index++)); do
  case ${arguments[index]} in
    --netlist) netlists+=("${arguments[index + 1]}") ;;
    --stitch-log) [[ -s ${arguments[index + 1]#*=} ]] || fail "no stitching log ${arguments[index + 1]#*=}" ;;
  esac
done
[[ ${#netlists[@]} -gt 0 ]] || fail "no netlist given"
# SOURCE_DIR holds the design.json and macros/ of the level, such as a patched copy
sources=$(cd "${SOURCE_DIR:-$root}" 2> /dev/null && pwd) || fail "no source folder ${SOURCE_DIR:-}"
[[ -s $sources/design.json ]] || fail "no $sources/design.json"
for netlist in "${netlists[@]}"; do
  [[ -s $netlist ]] || fail "no netlist $netlist"
done
kit_models=("$cells"/asap7sc7p5t_*.v "$cells"/empty.v)
for model in "${kit_models[@]}"; do
  [[ -s $model ]] || fail "no cell model $model"
done

# BENCH
rm -rf "$work"
mkdir -p "$work"
model_arguments=()
for model in "${kit_models[@]}"; do
  model_arguments+=(--cells "$model")
done
for model in "$sources"/macros/*.sv; do
  model_arguments+=(--models "$model")
done
# SCAN_SHIFT_STOP_NS ends the bench early, for the self-test of a run without its closing line.
[[ -n ${SCAN_SHIFT_STOP_NS:-} ]] && model_arguments+=(--stop-ns "$SCAN_SHIFT_STOP_NS")
python3 "$root/tb/scan_shift_bench.py" "$@" "${model_arguments[@]}" --design "$sources/design.json" \
  --out "$work" > "$work/trace.log" 2>&1 || {
  tail -5 "$work/trace.log"
  fail "bench not written (log $work/trace.log)"
}
cat "$work/trace.log"
chains=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))))' "$work/chains.json")

{
  printf '%s\n' "${kit_models[@]}"
  echo "$work/threshold_aliases.v"
  ls "$sources"/macros/*.sv
  printf '%s\n' "${netlists[@]}"
  echo "$work/scan_shift_tb.sv"
} > "$work/files.f"

# SIMULATION
# Zero-delay cell models from X: the kit's specify blocks are left out, and every flop starts
# unknown, so a chain shows its length by when its output first becomes known.
status=0
start=$(date +%s)
timeout 1800 poppy sim -f "$work/files.f" --top scan_shift_tb -nospecify --seed 1 \
  --threads "$threads" --build-threads "$threads" > "$work/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(chain |design: )' "$work/sim.log"
grep -E '(^|: )(ERROR|error|Error|FATAL|fatal)\b' "$work/sim.log" | head -10

# A run that ends without a line per chain and its closing line has checked nothing
lines=$(grep -c '^chain ' "$work/sim.log")
closing=$(grep '^scan_shift: ' "$work/sim.log" | tail -1)
if [[ -n $closing && $closing != 'scan_shift: PASS'* ]]; then
  fail "${closing#scan_shift: }"
fi
if [[ $status -ne 0 ]]; then
  fail "simulator exit $status after ${seconds} s (log $work/sim.log)"
fi
[[ -n $closing ]] || fail "no closing line, $lines of $chains chain lines (log $work/sim.log)"
if [[ $lines -ne $chains ]]; then
  fail "$lines of $chains chain lines (log $work/sim.log)"
fi
echo "PASS scan_shift $label: $chains chains, simulated in ${seconds} s"
