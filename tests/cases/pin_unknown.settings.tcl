source flow/srr_tile.settings.tcl

# a pin list that names a port the tile lacks
set pins_south {{disp_quad 0 127} {disp_valid 0 1} {disp_credit 0 1} disp_ready {disp_quad 128 255}}
