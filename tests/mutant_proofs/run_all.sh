#!/usr/bin/env bash
# each proof runs even when an earlier one failed; the closing line counts them
set -uo pipefail
cd "$(dirname "$0")/../.."

passed=0
failed=0

# $1 name, $2 the level, $3 the expected exit of the proof script, then the make arguments
proof() {
  local name=$1
  local level=$2
  local expected=$3
  shift 3
  local start=$SECONDS
  local out=build/$level/mutant_proofs/$name
  rm -f "$out/exit"
  make -s mutant-proof LEVEL="$level" BUILD="build/$level" "$@"
  local status
  status=$(cat "$out/exit" 2> /dev/null || echo 4)
  if [ "$status" -eq "$expected" ]; then
    passed=$((passed + 1))
    echo "PASS  $name (exit $status, $((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status where $expected was expected, $((SECONDS - start)) s)"
  fi
}

proof srr_tile_recirc_entry4_reset srr_tile 0 MUTANT=tb/mutants/srr_tile_recirc_entry4_reset.patch
proof srr_top_port0_empty srr_top 0 MUTANT=tb/mutants/srr_top_port0_empty.patch
proof srr_top_mbist_element0_drain srr_top 0 MUTANT=tb/mutants/srr_top_mbist_element0_drain.patch

# a mutant that shows at the ports must fail the entry 4 proof, and its ports' assertions alone
proof srr_tile_quad_gate0_always srr_tile 1 MUTANT=tb/mutants/srr_tile_quad_gate0_always.patch \
  PROOF=tests/mutant_proofs/srr_tile_recirc_entry4_reset.sv
PORTS_ONLY=1 proof srr_tile_quad_gate0_always srr_tile 1 MUTANT=tb/mutants/srr_tile_quad_gate0_always.patch \
  PROOF=tests/mutant_proofs/srr_tile_recirc_entry4_reset.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
