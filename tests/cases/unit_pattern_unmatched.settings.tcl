source flow/srr_tile.settings.tcl

# a unit that the tile does not have
set unit_patterns {u_input_buffer.* u_history.*}
