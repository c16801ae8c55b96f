#!/usr/bin/env bash
# each proof runs even when an earlier one failed; the closing line counts them
set -uo pipefail
cd "$(dirname "$0")/../.."

passed=0
failed=0

# $1 name (the output folder), $2 the level, $3 the expected exit of the script, $4 the make target,
# then its arguments
proof() {
  local name=$1
  local level=$2
  local expected=$3
  local target=$4
  shift 4
  local start=$SECONDS
  local out=build/$level/mutant_proofs/$name
  rm -f "$out/exit"
  make -s "$target" LEVEL="$level" BUILD="build/$level" "$@"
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

proof srr_tile_recirc_entry4_reset srr_tile 0 mutant-proof MUTANT=tb/mutants/srr_tile_recirc_entry4_reset.patch
proof srr_top_neighbour_model srr_top 0 model-check MODULE=srr_top_neighbour
proof srr_top_port0_empty srr_top 0 mutant-proof MUTANT=tb/mutants/srr_top_port0_empty.patch
proof srr_top_mbist_element0_drain srr_top 0 mutant-proof MUTANT=tb/mutants/srr_top_mbist_element0_drain.patch
proof srr_top_slot_test_read_reset srr_top 0 mutant-proof MUTANT=tb/mutants/srr_top_slot_test_read_reset.patch

# a mutant that shows at the ports must fail the entry 4 proof, and its ports' assertions alone
proof srr_tile_quad_gate0_always srr_tile 1 mutant-proof MUTANT=tb/mutants/srr_tile_quad_gate0_always.patch \
  PROOF=tests/mutant_proofs/srr_tile_recirc_entry4_reset.sv
PORTS_ONLY=1 proof srr_tile_quad_gate0_always srr_tile 1 mutant-proof \
  MUTANT=tb/mutants/srr_tile_quad_gate0_always.patch PROOF=tests/mutant_proofs/srr_tile_recirc_entry4_reset.sv

# and top 4's and top 16's miters likewise: a port ready only when its fifo is full, and a march
# that never blocks the ports
proof srr_top_port_ready_full srr_top 1 mutant-proof MUTANT=tb/mutants/srr_top_port_ready_full.patch \
  PROOF=tests/mutant_proofs/srr_top_port0_empty.sv
PORTS_ONLY=1 proof srr_top_port_ready_full srr_top 1 mutant-proof \
  MUTANT=tb/mutants/srr_top_port_ready_full.patch PROOF=tests/mutant_proofs/srr_top_port0_empty.sv
proof srr_top_mbist_block_never srr_top 1 mutant-proof MUTANT=tb/mutants/srr_top_mbist_block_never.patch \
  PROOF=tests/mutant_proofs/srr_top_mbist_element0_drain.sv
PORTS_ONLY=1 proof srr_top_mbist_block_never srr_top 1 mutant-proof \
  MUTANT=tb/mutants/srr_top_mbist_block_never.patch PROOF=tests/mutant_proofs/srr_top_mbist_element0_drain.sv

# and top 20's: the active bit in a slot that keeps its value through the core reset
proof srr_top_slot_active_reset srr_top 1 mutant-proof MUTANT=tb/mutants/srr_top_slot_active_reset.patch \
  PROOF=tests/mutant_proofs/srr_top_slot_test_read_reset.sv
PORTS_ONLY=1 proof srr_top_slot_active_reset srr_top 1 mutant-proof \
  MUTANT=tb/mutants/srr_top_slot_active_reset.patch PROOF=tests/mutant_proofs/srr_top_slot_test_read_reset.sv

# a neighbour model whose disc valid bits come a cycle early must fail its check
mkdir -p build/srr_top/mutant_proofs
early_model=build/srr_top/mutant_proofs/srr_top_neighbour_model_early.sv
sed 's/assign disc_valid = n1_valid;/assign disc_valid = valid;/' tests/mutant_proofs/srr_top_neighbour_model.sv > "$early_model"
proof srr_top_neighbour_model srr_top 1 model-check MODULE=srr_top_neighbour MODEL="$(realpath "$early_model")"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
