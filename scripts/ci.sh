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
step registers_faults make THREADS="$THREADS" registers-faults
step reset_reach make THREADS="$THREADS" reset-reach checks-selftest-reset-reach

# Revision 1.2: the revision's copy of the sources and its function checks, the new tile through
# the tree and the leaf-ordered chains, and the new top placed on it
step r12_sources make THREADS="$THREADS" r12-sources
step r12_function signoff run signoff/sanya_atb_r12.toml -j "$THREADS" --out build/ci/signoff_r12 --only lock,design,bench,coverage,mutants
step r12_tile_function signoff run signoff/atb_tile_r12.toml -j "$THREADS" --out build/ci/signoff_tile_r12 --only lock,design,bench
step r12_reset_4state make THREADS="$THREADS" reset-4state-r12
step r12_stall_checks make THREADS="$THREADS" stall-checks-r12
step r12_tile_stitch make THREADS="$THREADS" build/tile_r12/5_2_stitch.def build/tile_r12/5_2_stitch.v
step r12_tile_chains make THREADS="$THREADS" check-chains-tile-r12 checks-selftest-chains
step r12_port_reference_selftest make THREADS="$THREADS" port-reference-selftest port-registers-selftest
step r12_tile_equivalence make THREADS="$THREADS" equivalence-tile-r12
step r12_tile_early signoff run signoff/atb_tile_r12.toml -j "$THREADS" --out build/ci/early_tile_r12 --early build/tile_r12/5_2_stitch.def
step r12_top_placement make THREADS="$THREADS" build/top_r12/4_place.def
step r12_top_layout_check make THREADS="$THREADS" check-layout-top-r12
step r12_top_early signoff run signoff/sanya_atb_r12.toml -j "$THREADS" --out build/ci/early_top_r12 --early build/top_r12/4_place.def

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
