source flow/setup.tcl

read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off's parasitics are read before the constraints, as sign-off reads them, so that each port
# budget's reference register is chosen on the extracted wires. The flow's own extraction keeps
# the order of the flow's routed stages, constraints first.
if {[info exists ::env(CORRELATION_SPEF)]} {
  read_spef $::env(CORRELATION_SPEF)
  read_constraints $::env(FUNC_SDC)
} else {
  read_constraints $::env(FUNC_SDC)
  read_extraction_rules $platform/rcx_patterns.rules
  extract_routed_parasitics
}

# every endpoint of each side, in ps; the first timing update prints its warnings into the log
set_cmd_units -time ps
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set out $::env(CORRELATION_OUT)
report_checks -path_delay max -group_path_count 1000000 -format end -digits 3 > $out.setup.end
report_checks -path_delay min -group_path_count 1000000 -format end -digits 3 > $out.hold.end
