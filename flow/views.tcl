source flow/setup.tcl

read_db $build/final/$level.odb

# the views' constraints leave the port drivers out, so that the model does not count the clock
# port's driver into every arc. each corner is written in a session of its own, since with
# several loaded every view gets the slow clock-to-output.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

extract_parasitics
write_spef $build/$level.$corner.spef
read_spef $build/$level.$corner.spef

write_timing_model -library_name ${level}_$corner $build/$level.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  write_verilog $build/$level.v
}
