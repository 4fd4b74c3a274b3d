# Functional mode pins without the clocks: the clock report must fail on it
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
