#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

make=${CHECKS_MAKE:-make}
out=build/checks/cases
passed=0
failed=0
mkdir -p $out

# a case passes when the check exits non-zero, ends in FAIL and prints the words of its failure
expect_failure() {
  local name=$1 words=$2
  shift 2
  $make "$@" CHECKS=$out/$name > $out/$name.log 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif ! grep -q -- "$words" $out/$name.log; then
    echo "FAIL $name: the check failed, but without '$words'"
    failed=$((failed + 1))
  elif ! grep -E ': FAIL' $out/$name.log | tail -n 1 | grep -q FAIL; then
    echo "FAIL $name: no FAIL summary line"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m 1 -- "$words" $out/$name.log)"
    passed=$((passed + 1))
  fi
}

# a bad design from a case script, or no case when the script fails
edit() {
  local case=$1 level=$2
  $make check-case-design CASE=tests/cases/$case.tcl CASE_SOURCE=build/$level/7_detail.odb \
    CASE_CHAINS=build/$level/scan_chains.txt CHECKS=$out/designs > $out/$case.edit.log 2>&1 \
    || echo "FAIL $case: the bad design was not made"
}

# floorplan and scan targets
tile="check-floorplan LEVEL=srr_tile"
top="check-floorplan LEVEL=srr_top"
expect_failure floorplan_utilization "utilization: settings ask for 0.62" \
  $tile SETTINGS=tests/cases/floorplan_utilization.settings.tcl
expect_failure floorplan_signal_layer "layers: signal_layers M2-M7 reaches above M6" \
  $tile SETTINGS=tests/cases/floorplan_signal_layer.settings.tcl
expect_failure floorplan_chain_count "chains: settings give 'clk {0 1 2}'" \
  $tile SETTINGS=tests/cases/floorplan_chain_count.settings.tcl
expect_failure floorplan_no_halo "keep-out: settings give no halo" \
  $top SETTINGS=tests/cases/floorplan_no_halo.settings.tcl
edit floorplan_pin_north srr_tile
expect_failure floorplan_pin_north "pins: disp_valid\[0\] is on the north edge, not south" \
  $tile CHECK_DESIGN=$out/designs/cases/floorplan_pin_north.odb
edit floorplan_clock_off_centre srr_tile
expect_failure floorplan_clock_off_centre "pins: clk is 4.986 um from the centre of the edge" \
  $tile CHECK_DESIGN=$out/designs/cases/floorplan_clock_off_centre.odb
edit floorplan_wire_m7 srr_tile
expect_failure floorplan_wire_m7 "signal nets reach above M6, such as in_data\[0\]" \
  $tile CHECK_STAGE=routed CHECK_DESIGN=$out/designs/cases/floorplan_wire_m7.odb
edit floorplan_tile_flipped srr_top
expect_failure floorplan_tile_flipped "macros: u_tile3 is MX, not R0" \
  $top CHECK_DESIGN=$out/designs/cases/floorplan_tile_flipped.odb
edit floorplan_wide_channel srr_top
expect_failure floorplan_wide_channel "um between u_tile6 and u_tile7, outside 0..10.0 um" \
  $top CHECK_DESIGN=$out/designs/cases/floorplan_wide_channel.odb
edit floorplan_sram_turned srr_top
expect_failure floorplan_sram_turned "macros: slot 2 SRAMs face the wrong way" \
  $top CHECK_DESIGN=$out/designs/cases/floorplan_sram_turned.odb
edit floorplan_sram_outward_back srr_top
expect_failure floorplan_sram_outward_back "macros: slot 3 SRAMs face the wrong way" \
  $top CHECK_DESIGN=$out/designs/cases/floorplan_sram_outward_back.odb
edit floorplan_cell_in_halo srr_top
expect_failure floorplan_cell_in_halo "lies within the halo of u_tile4" \
  $top CHECK_DESIGN=$out/designs/cases/floorplan_cell_in_halo.odb
edit floorplan_chain_mixed srr_top
expect_failure floorplan_chain_mixed "chains: chain 0 on clk holds 1 flops of another clock" \
  $top CHECK_DESIGN=$out/designs/cases/floorplan_chain_mixed.odb

# SLVT share, scan flush and reset state, on small netlists
expect_failure slvt_share "SLVT share srr_tile: FAIL (75.0% SLVT" \
  check-slvt LEVEL=srr_tile CHECK_NETLIST=tests/cases/slvt_share.v
expect_failure flush_broken_chain "scan flush srr_tile: FAIL (1 of 4 chains failed)" \
  check-scan-flush LEVEL=srr_tile CHECK_NETLIST=tests/cases/flush_broken_chain.v CHECK_CHAINS=tests/cases/flush_broken_chain.chains
expect_failure reset_unknown "reset state srr_tile: FAIL" \
  check-reset-state LEVEL=srr_tile CHECK_NETLIST=tests/cases/reset_unknown.v

# MBIST on the routed top, with a bit stuck at 1 in the run that must read no fail bit
expect_failure mbist_stuck_in_pass_run "MBIST srr_top: FAIL (2 errors, fail 8000, expected 0000)" \
  check-mbist LEVEL=srr_top CHECK_STAGE=routed MBIST_PASS_FAULT="--stuck-path u_slot7.u_ram.u_hi --stuck-bit 63"

# flat timing without the levels' parasitics, with the core clock too fast for the tiles' boundary,
# and with port budgets that count from a tile's register
expect_failure flat_timing_no_parasitics "flat timing func slow: FAIL (the check did not finish" \
  check-flat-timing LEVEL=srr_top SIGNOFF_OUT=$out/no_signoff
expect_failure flat_timing_tight_clock "FAIL setup into the tiles: worst slack -" \
  check-flat-timing LEVEL=srr_top SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff} FLAT_MODES=func FLAT_CORNERS=slow \
  FLAT_SDC_func=tests/cases/flat_timing_tight_clock.sdc
expect_failure flat_timing_tile_anchor "FAIL port budgets: 1 of 3 reference registers lie inside a tile" \
  check-flat-timing LEVEL=srr_top SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff} FLAT_MODES=func FLAT_CORNERS=fast \
  FLAT_SDC_func=tests/cases/flat_timing_tile_anchor.sdc

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
