set level $::env(LEVEL)
set build $::env(BUILD)

# cells first, since the first library sets the units, then the macros
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
  read_liberty $library
}

# scan flops come with the layout; DFFHQx4 and DFFLQx4 have no scan twin, and the weak xp
# cells crowd pin access
set_dont_use {*DFFHQx4_* *DFFLQx4_* *xp*_ASAP7_* SDF*}

set_thread_count $::env(SYNTH_THREADS)

read_rtl -top $level {*}$::env(RTL)

# registers as written, so the rtl checks and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SDC)

# the wrapper's clock gate cells stay, also those whose enable is constant
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $build/1_synth_stages

report_results > $build/reports/1_synth.results.rpt
report_cell_usage > $build/reports/1_synth.cells.rpt
report_estimate > $build/reports/1_synth.estimate.rpt
report_checks -path_count 10 > $build/reports/1_synth.paths.rpt
write_netlist $build/1_synth.v
