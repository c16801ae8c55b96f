# a constant on a pin of a block's timing model draws a warning (STA-3793) that the model cannot
# show what the constant does inside the block
proc allow_tied_model_pins {} {
  suppress_message STA 3793
}

# extraction
proc read_extraction_rules {file} {
  set_extraction_rules_file $file
}

# the extracted wires go to the timer alone, and faults of the layout only warn
proc extract_routed_parasitics {} {
  extract_parasitics -for_timing
}

# clock tree
proc build_clock_tree {root_buffer buffers max_skew max_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_slew $max_slew
}

# rounds of the routed tree are held against skew, not slack
proc balance_clock_arrivals {max_skew} {
  repair_clock_tree -max_skew $max_skew -judge_by skew
}

# layer range that the routers and repairs keep the nets to
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# setup repair by steps that change a few cells at a time, each timed
proc repair_setup_in_steps {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells
}

# routed repair
proc repair_routed_design {setup_margin hold_margin hold_buffer_percent} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -max_buffer_percent $hold_buffer_percent]
}
