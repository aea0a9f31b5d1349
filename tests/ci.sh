#!/usr/bin/env bash
# steps of the landing check; each step's log is in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
  fi
}

# reference model and generated files
step model python3 -m pytest -q -p no:cacheprovider model/

# specification, bench and mutants at both levels
step lane_function signoff run signoff/pcs_lane.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_lane"
step tile_function signoff run signoff/pcs_tile.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_tile"

# release 1.2's patched copy of the sources, its bench at the top and its register bench
step eco_source make eco-source
step eco_function signoff run signoff/pcs_tile_lock_lost.toml --only lock,design,bench --out "$out/signoff_eco"
step eco_register_bench make eco-register-bench

# lane through placement, with the flow's own stops on constraints, macros and supplies
step lane_place make pcs_lane-place
step lane_layout flow/checks/check_layout.sh pcs_lane
step layout_check_faults flow/checks/flow_faults.sh

# constraints and taps before routing at every level
step lane_early signoff run signoff/pcs_lane.toml --early build/pcs_lane/place.odb --out "$out/early_lane"
step tile_synth make pcs_tile-synth
step tile_early signoff run signoff/pcs_tile.toml --early build/pcs_tile/synth.v --out "$out/early_tile"

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
