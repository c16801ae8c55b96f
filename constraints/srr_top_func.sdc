source constraints/srr_top_base.sdc

# capture: the tester holds scan enable and test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
