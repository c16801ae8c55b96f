#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

tile="LEVEL=srr_tile NETLIST=build/srr_tile/1_synth.v"
passed=0
failed=0

expect_failure() {
  local name=$1 log=$2 words=$3
  shift 3
  rm -rf "build/cases/$name"
  if make "$@" BUILD="build/cases/$name" > "build/cases/$name.make.log" 2>&1; then
    echo "FAIL $name: the flow passed"
    failed=$((failed + 1))
  elif grep -q -- "$words" "build/cases/$name/$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the flow stopped, but not with '$words'"
    failed=$((failed + 1))
  fi
}

mkdir -p build/cases
make synth LEVEL=srr_tile > build/cases/synth.make.log 2>&1 || { echo "FAIL synthesis of srr_tile"; echo "0 passed, 1 failed"; exit 1; }

expect_failure constraint_matches_nothing 2_floorplan.log "warnings or errors while reading the constraints" \
  floorplan $tile SDC=tests/cases/constraint_matches_nothing.sdc
expect_failure unconstrained_endpoint 2_floorplan.log "check_setup found unconstrained" \
  floorplan $tile SDC=tests/cases/unconstrained_endpoint.sdc
macro_case="LEVEL=macro_case NETLIST=tests/cases/illegal_macro/macro_case.v SDC=tests/cases/illegal_macro/macro_case.sdc"
expect_failure illegal_macro 2_floorplan.log "u_ram1" \
  floorplan $macro_case SETTINGS=tests/cases/illegal_macro/settings.tcl MACRO_LEFS='$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef'
expect_failure unplaced_macro 2_floorplan.log "macro u_ram1 has no fixed place" \
  floorplan $macro_case SETTINGS=tests/cases/unplaced_macro.settings.tcl MACRO_LEFS='$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef'
expect_failure pin_missing 2_floorplan.log "port in_credit has no place" \
  floorplan $tile SETTINGS=tests/cases/pin_missing.settings.tcl
expect_failure unconnected_supply 3_pdn.log "supply pins on no net" \
  pdn $tile SETTINGS=tests/cases/unconnected_supply.settings.tcl
expect_failure scan_clock_without_chains 6_scan_stitch.log "which has no chains" \
  scan_stitch $tile SETTINGS=tests/cases/scan_clock_without_chains.settings.tcl
expect_failure scan_no_chain_end 6_scan_stitch.log "holds only flops that no chain may end on" \
  scan_stitch $tile SETTINGS=tests/cases/scan_no_chain_end.settings.tcl
expect_failure pin_twice 2_floorplan.log "port in_credit stands twice in the pin lists" \
  floorplan $tile SETTINGS=tests/cases/pin_twice.settings.tcl
expect_failure pin_unknown 2_floorplan.log "pin list names disp_ready, which is no port" \
  floorplan $tile SETTINGS=tests/cases/pin_unknown.settings.tcl
expect_failure scan_twin_missing 2_floorplan.log "no scan twin SDFHx9_ASAP7_75t_" \
  floorplan $tile SETTINGS=tests/cases/scan_twin_missing.settings.tcl
expect_failure scan_port_missing 6_scan_stitch.log "no scan ports for chain 5" \
  scan_stitch $tile SETTINGS=tests/cases/scan_port_missing.settings.tcl
expect_failure unit_pattern_unmatched 8_timing.log "unit pattern u_history.\* matches no register" \
  timing $tile SETTINGS=tests/cases/unit_pattern_unmatched.settings.tcl

# the queue SRAM's power view for sign-off refuses a view with no internal power to remove
if python3 scripts/sram_power_view.py tests/cases/sram_view_without_power.lib build/cases/sram_view.lib \
	> build/cases/sram_view.log 2>&1; then
  echo "FAIL sram_view_without_power: the script passed"
  failed=$((failed + 1))
elif grep -q "expected internal_power groups" build/cases/sram_view.log; then
  echo "PASS sram_view_without_power"
  passed=$((passed + 1))
else
  echo "FAIL sram_view_without_power: the script stopped, but not with 'expected internal_power groups'"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
