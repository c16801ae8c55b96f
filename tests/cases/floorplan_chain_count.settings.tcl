source flow/srr_tile.settings.tcl

# three chains for the tile's four scan ports
set scan_chains {clk {0 1 2}}
