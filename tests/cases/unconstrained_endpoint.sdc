source constraints/srr_tile.sdc

# one dispatch bit left without its output delay
unset_output_delay -clock clk [get_ports {disp_quad[0]}]
