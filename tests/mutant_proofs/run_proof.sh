#!/usr/bin/env bash
# usage: tests/mutant_proofs/run_proof.sh LEVEL PATCH PROOF OUT
# needs RTL from the Makefile's environment; BOXES, MODELS, DEPTH (induction length in solver steps, two
# a clock cycle), BASE_ENGINE, STEP_ENGINE, TIMEOUT_S and PORTS_ONLY (1: the ports' assertions alone) are
# optional.
# Exit: 0 proved, 1 a counterexample, 2 undecided (unknown, time-out), 4 a step failed.
# The designs' modules are renamed in the mutant's copy, so a patch may not change a package.
set -euo pipefail

level=$1
patch_file=$(realpath "$2")
proof=$(realpath "$3")
out=$4
depth=${DEPTH:-8}
base_engine=${BASE_ENGINE:-abc bmc3}
step_engine=${STEP_ENGINE:-smtbmc --induction yices}
timeout_s=${TIMEOUT_S:-3600}
defines=""
if [ "${PORTS_ONLY:-0}" = 1 ]; then
  defines="-D PORTS_ONLY"
fi
here=$(dirname "$(realpath "$0")")

# modules compared at their pins, each stubbed by MODULE_box.sv here in place of its RTL: at the top
# the tile, the SRAMs, the configuration and the TAP, and those named in BOXES; those named in MODELS
# are stubbed by MODULE_model.sv, which run_model_check.sh shows to hold of the RTL
case "$level" in
  srr_tile)
    box_modules=""
    shared=""
    ;;
  srr_top)
    box_modules="srr_tile srr_top_apb srr_top_config_pclk srr_top_config_core srr_top_tap"
    shared="$here/memory_box.sv"
    ;;
  *)
    echo "unknown level $level" >&2
    exit 4
    ;;
esac
box_modules="$box_modules ${BOXES:-}"
model_modules=${MODELS:-}
sources=""
for file in $RTL; do
  case " $box_modules $model_modules " in
    *" $(basename "$file" .sv) "*) continue ;;
  esac
  sources="$sources $file"
done
boxes=""
for box in $box_modules; do
  boxes="$boxes $here/${box}_box.sv"
done
for model in $model_modules; do
  boxes="$boxes $here/${model}_model.sv"
done

rm -rf "$out"
mkdir -p "$out/mutated"
out=$(realpath "$out")

# mutant copy of the level's sources, its modules renamed so that both designs elaborate together
cp --parents $sources "$out/mutated/"
if grep -E '^\+\+\+ .*_pkg\.sv' "$patch_file"; then
  echo "the patch changes a package, which both designs share" >&2
  exit 4
fi
if ! patch -d "$out/mutated" -p1 --no-backup-if-mismatch < "$patch_file" > "$out/patch.log"; then
  echo "the patch does not apply to the level's sources" >&2
  exit 4
fi
cp "$patch_file" "$out/mutant.patch"

golden_sources=""
mutant_sources=""
for file in $sources $boxes; do
  golden_sources="$golden_sources $(realpath "$file")"
  case "$file" in
    *_pkg.sv) continue ;;
  esac
  if [ -f "$out/mutated/$file" ]; then
    source="$out/mutated/$file"
  else
    source="$file"
  fi
  target="$out/mutated/$(basename "$file" .sv)_mutant.sv"
  perl -pe 's/\b(srr_(?!pkg\b|top_pkg\b)[a-z0-9_]+)\b/$1_mutant/g' "$source" > "$target"
  mutant_sources="$mutant_sources $target"
done

top=${level}_miter

# the base case by bounded model checking from reset, the step by induction over as many steps;
# the proof holds when both pass
# the base case's model is flat, or its counterexample at the top does not replay on the SMT model:
# the AIGER witness names each box's free values after the flattened wire, and the run ends in an
# error (exit 4); the induction keeps the hierarchy, as top 4's step did not end in 18 minutes on
# the flat model
cat > "$out/proof.sby" <<SBY
[tasks]
basecase
induction

[options]
basecase: mode bmc
induction: mode prove
depth $depth
multiclock on
timeout $timeout_s

[engines]
basecase: $base_engine
induction: $step_engine

[script]
read_verilog -formal $here/formal_clock.v
read_slang -I $here $golden_sources $mutant_sources $shared $here/clock_gate_model.sv $proof $defines --top $top
prep -top $top
basecase: flatten

[files]
SBY

# sby: 0 pass, 2 fail, 4 unknown, 8 time-out, 16 error; a failed induction step is no answer, and an
# induction alone ends unknown however its engine returned
verdict=0
for task in basecase induction; do
  set +e
  sby -f -d "$out/$task" "$out/proof.sby" "$task" > "$out/$task.log" 2>&1
  status=$?
  set -e
  grep -E 'summary: (engine|  failed|counterexample)|DONE' "$out/$task.log" || true
  if [ "$task" = basecase ]; then
    case $status in
      0) ;;
      2) exit 1 ;;
      4 | 8) verdict=2 ;;
      *) exit 4 ;;
    esac
  elif ! grep -q 'returned pass for induction' "$out/$task.log"; then
    case $status in
      0 | 2 | 4 | 8) verdict=2 ;;
      *) exit 4 ;;
    esac
  fi
done
exit $verdict
