source constraints/srr_top_base.sdc

# scan_en and test_mode are left free here, so that the layout also repairs shift paths, and
# the mode files hold them by case analysis. Each holds one value through a whole capture or
# shift, so paths from them are bounded by the tester's 10 ns period; at the core period their
# fan-out to every reset and scan enable pin, and through the reset bypass into the other
# clocks' ports, would rule the repairs.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
