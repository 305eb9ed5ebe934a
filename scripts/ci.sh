#!/usr/bin/env bash
# Runs the landing checks in order, each to its end, and closes with the count of each outcome.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$log"
  fi
}

mkdir -p build/ci

step model_check ${PYTHON:-/usr/bin/python3} model/check_model.py

step top_function signoff run signoff/sanya_atb.toml -j "$THREADS" --out build/ci/signoff_top --only lock,design,bench,coverage,mutants
step tile_function signoff run signoff/atb_tile.toml -j "$THREADS" --out build/ci/signoff_tile --only lock,design,bench

step tile_placement make THREADS="$THREADS" build/tile/4_place.def build/tile/atb_tile.lef
step tile_layout_check make THREADS="$THREADS" check-layout-tile
step tile_equivalence make THREADS="$THREADS" equivalence
step tile_early signoff run signoff/atb_tile.toml -j "$THREADS" --out build/ci/early_tile --early build/tile/4_place.def

step top_placement make THREADS="$THREADS" build/top/4_place.def
step top_layout_check make THREADS="$THREADS" check-layout-top
step top_early signoff run signoff/sanya_atb.toml -j "$THREADS" --out build/ci/early_top --early build/top/4_place.def

step reset_4state make THREADS="$THREADS" reset-4state
step stall_checks make THREADS="$THREADS" stall-checks

# Revision 1.1: the patched copy of the sources, its function checks and its own tests
step eco1_sources make THREADS="$THREADS" eco1-sources
step eco1_function signoff run signoff/sanya_atb_eco1.toml -j "$THREADS" --out build/ci/signoff_eco1 --only lock,design,bench,coverage,mutants
step eco1_reset_4state make THREADS="$THREADS" reset-4state-eco1
step eco1_stall_checks make THREADS="$THREADS" stall-checks-eco1
step eco1_faults make THREADS="$THREADS" eco1-faults

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
