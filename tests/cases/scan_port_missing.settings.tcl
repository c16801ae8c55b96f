source flow/srr_tile.settings.tcl

# a chain index past the tile's four scan ports
set scan_chains {clk {0 1 2 5}}
