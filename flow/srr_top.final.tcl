source flow/setup.tcl

# the top's eco stage ends in its slew patch
read_db $build/11_patch.odb

# every gap in the rows is filled, and the taps stay
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose

set violations [count_violations $build/reports/12_final.drc.rpt]
if {$violations} {
  error "the filled design has $violations violations"
}

# the final database is written before any extraction, which would drop the router's patches
file mkdir $build/final
write_db $build/final/$level.odb
write_def $build/final/$level.def
write_verilog $build/final/$level.v

# constraints of the built tree for the hand-off
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
write_sdc $build/$level.sdc
