source flow/srr_tile.settings.tcl

# signals allowed onto M7, which the top owns over the tile
set signal_layers M2-M7
