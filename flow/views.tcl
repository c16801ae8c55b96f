source flow/setup.tcl

read_db $build/7_detail.odb

# the views' constraints leave the port drivers out, so that the model does not count the clock
# port's driver into every arc.
set ::env(TIMING_VIEW) 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $build/$level.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
