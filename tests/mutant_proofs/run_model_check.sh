#!/usr/bin/env bash
# usage: tests/mutant_proofs/run_model_check.sh MODULE OUT
# needs RTL from the Makefile's environment; DEPTH and TIMEOUT_S as in run_proof.sh, MODEL in place of
# MODULE_model.sv here. Shows by k-induction, with MODULE_model_check.sv, that the model holds of the RTL.
# Exit: 0 proved, 1 a counterexample, 2 undecided (unknown, time-out), 4 a step failed.
set -euo pipefail

module=$1
out=$2
depth=${DEPTH:-4}
timeout_s=${TIMEOUT_S:-600}
here=$(dirname "$(realpath "$0")")

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

sources=""
for file in $RTL; do
  sources="$sources $(realpath "$file")"
done

# the model under its own name beside the module
perl -pe "s/\\b${module}\\b/${module}_model/g" "${MODEL:-$here/${module}_model.sv}" > "$out/${module}_model.sv"

cat > "$out/check.sby" <<SBY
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
basecase: abc bmc3
induction: smtbmc --induction yices

[script]
read_verilog -formal $here/formal_clock.v
read_slang $sources $out/${module}_model.sv $here/clock_gate_model.sv $here/${module}_model_check.sv --top ${module}_model_check
prep -top ${module}_model_check

[files]
SBY

verdict=0
for task in basecase induction; do
  set +e
  sby -f -d "$out/$task" "$out/check.sby" "$task" > "$out/$task.log" 2>&1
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
