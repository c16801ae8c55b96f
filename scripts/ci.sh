#!/usr/bin/env bash
# each step runs even when an earlier one failed; the closing line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -n 30 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# function at both levels; the RTL is frozen, so coverage is judged at every landing
step tile_function signoff run signoff/srr_tile.toml --only lock,design,bench,coverage,mutants
step top_sram_view make sram-power-view LEVEL=srr_top
step top_function signoff run signoff/srr_top.toml --only lock,design,bench,coverage

# tile through global placement, its equivalence with the RTL, and the flow's own checks
step tile_flow make detail equivalence LEVEL=srr_tile
step flow_checks tests/cases/run_cases.sh
step tile_floorplan_check make check-floorplan LEVEL=srr_tile CHECK_STAGE=placed

# constraints and taps before routing
step tile_early signoff run signoff/srr_tile.toml --early build/srr_tile/7_detail.def
step top_synthesis make synth LEVEL=srr_top
step top_early signoff run signoff/srr_top.toml --early build/srr_top/1_synth.v

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
