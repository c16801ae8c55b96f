source flow/srr_tile.settings.tcl

# in_credit listed on both halves of the north edge
set pins_north_west {{in_data 0 63} rst_n in_valid in_credit {cfg_test_enable 0 2} scan_en test_mode {scan_in 0 1} {scan_out 0 1}}
