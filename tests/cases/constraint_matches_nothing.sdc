source constraints/srr_tile.sdc

# a port that the tile does not have
set_input_delay -clock clk -max 300 [get_ports disp_ready]
