# Functional mode test pins

# Hold the scan enable and the test mode low, as in functional use. The flow's own runs leave them free.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
