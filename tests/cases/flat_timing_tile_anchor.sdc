# the tiles' clock entries enabled again before the func constraints are read, so that the mean
# clock arrival takes in the tiles' registers too
foreach tile [get_cells -filter "ref_name == srr_tile" *] {
  unset_disable_timing [get_pins -of_objects [get_nets [get_full_name $tile]/clk] -filter "direction == input"]
}

source constraints/srr_top_func.sdc
