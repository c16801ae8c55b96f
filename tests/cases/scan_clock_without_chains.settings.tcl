source flow/srr_tile.settings.tcl

# chains only for a clock that the tile does not have
set scan_chains {pclk {0 1 2 3}}
