source flow/srr_tile.settings.tcl

# in_credit left out of the pin lists
set pins_north_east {{scan_in 2 3} {scan_out 2 3} {in_data 64 127}}
